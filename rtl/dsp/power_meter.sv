module power_meter #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               sample_valid,
  input  logic               sample_first,
  input  logic signed [15:0] sample_i,
  input  logic signed [15:0] sample_q,
  input  logic [14:0]        window_slot,
  input  logic               window_steady,
  output logic               record_valid,
  output logic [31:0]        record_power,
  output logic [14:0]        record_slot,
  output logic               record_whole,
  output logic [1:0]         mac_request,
  output logic [1:0][17:0]   mac_a,
  output logic [1:0][17:0]   mac_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         mac_grant,
  input  logic [1:0][39:0]   mac_term
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int PERIOD = 4 * ANTENNAS;
  localparam int WINDOW = SLOT_CYCLES / PERIOD;
  localparam int COUNT_BITS = $clog2(WINDOW + 1);
  localparam int SUM_BITS = 31 + $clog2(WINDOW);

  // the window length is an odd factor times a power of two, so the mean is a shift and a serial division
  // by the odd factor
  function automatic int power_of_two(input int value);
    int shift;
    shift = 0;
    while (value % 2 == 0) begin
      value = value / 2;
      shift++;
    end
    return shift;
  endfunction

  localparam int SHIFT = power_of_two(WINDOW);
  localparam int DIVISOR = WINDOW >> SHIFT;
  localparam int DIVIDEND_BITS = SUM_BITS - SHIFT;
  localparam int REMAINDER_BITS = $clog2(DIVISOR);
  localparam int STEP_BITS = $clog2(DIVIDEND_BITS + 1);

  // In A the last stage's multiplier takes I and then Q in cycles that its jobs leave idle, the first one
  // right after the sample, and in B, where the samples come twice as fast, a MULT18X18D does. The sum
  // moves to the divider after the previous sample's Q square and before the flagged sample's I square.
  localparam bit SHARED = PERIOD >= 16;
  localparam int CLOSE = SHARED ? 2 : 1;

  // window of the flagged sample and its count
  logic                  open;
  logic [14:0]           slot;
  logic                  steady;
  logic [COUNT_BITS-1:0] count;
  logic                  over;
  logic                  counted;
  logic                  full;
  logic                  closing_open;
  logic [14:0]           closing_slot;
  logic                  closing_whole;

  always_ff @(posedge clock)
    if (reset) begin
      open <= 1'b0;
      slot <= '0;
      steady <= 1'b0;
      count <= '0;
      over <= 1'b0;
      closing_open <= 1'b0;
      closing_slot <= '0;
      closing_whole <= 1'b0;
    end else begin
      if (sample_valid && sample_first) begin
        closing_open <= open;
        closing_slot <= slot;
        closing_whole <= open && steady && window_steady && !over && full;
        open <= 1'b1;
        slot <= window_slot;
        steady <= window_steady;
        count <= COUNT_BITS'(1);
        over <= 1'b0;
      end else if (sample_valid && open) begin
        if (full) over <= 1'b1;
        else count <= count + 1'b1;
      end
    end

  assign full = count == COUNT_BITS'(WINDOW);
  assign counted = sample_valid && (sample_first || open && !full);

  // squares of the counted samples; bit k of a line is set in the (k+1)-th cycle after its sample
  logic [CLOSE:0]          first_line;
  logic                    term_valid;
  logic [31:0]             term;

  always_ff @(posedge clock)
    if (reset) begin
      first_line <= '0;
    end else begin
      first_line <= {first_line[CLOSE-1:0], sample_valid && sample_first};
    end

  if (SHARED) begin : g_lane
    // a granted square is in the lane's term register 3 cycles later, as 2x^2
    logic signed [15:0] held_i;
    logic signed [15:0] held_q;
    logic signed [15:0] operand;
    logic [1:0]         pending;
    logic [2:0]         grant_line;

    always_ff @(posedge clock)
      if (sample_valid) begin
        held_i <= sample_i;
        held_q <= sample_q;
      end

    always_ff @(posedge clock)
      if (reset) begin
        pending <= '0;
        grant_line <= '0;
      end else begin
        grant_line <= {grant_line[1:0], mac_grant[0]};
        if (counted) pending <= 2'b11;
        else if (mac_grant[0]) pending <= pending[0] ? {pending[1], 1'b0} : 2'b00;
      end

    assign operand = pending[0] ? held_i : held_q;
    assign mac_request = {1'b0, |pending};
    assign mac_a = {18'd0, 18'(operand)};
    assign mac_b = {18'd0, 18'(operand)};

    always_ff @(posedge clock)
      if (reset) term_valid <= 1'b0;
      else term_valid <= grant_line[2];

    always_ff @(posedge clock)
      term <= mac_term[0][32:1];
  end else begin : g_block
    logic [2:0]         counted_line;
    logic signed [15:0] held_q;
    logic signed [15:0] operand;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] square;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clock)
      if (sample_valid) held_q <= sample_q;

    always_ff @(posedge clock)
      if (reset) counted_line <= '0;
      else counted_line <= {counted_line[1:0], counted};

    assign operand = sample_valid ? sample_i : held_q;

    dsp_multiplier multiply (
      .clock   (clock),
      .a       (18'(operand)),
      .b       (18'(operand)),
      .product (square)
    );

    // the I square follows its sample by 2 cycles and the Q square by 3
    always_ff @(posedge clock)
      if (reset) term_valid <= 1'b0;
      else term_valid <= counted_line[1] || counted_line[2];

    always_ff @(posedge clock)
      term <= square[31:0];

    assign mac_request = '0;
    assign mac_a = '0;
    assign mac_b = '0;
  end

  // sum of the window; it moves to the divider between the last square of one window and the first of
  // the next, which arrive at least 8 cycles apart

  logic [SUM_BITS-1:0] sum;
  logic                close;

  assign close = first_line[CLOSE];

  always_ff @(posedge clock)
    if (reset || close) sum <= '0;
    else if (term_valid) sum <= sum + SUM_BITS'(term);

  // restoring division of sum >> SHIFT by DIVISOR, one quotient bit a cycle into the dividend's place
  logic                      dividing;
  logic [STEP_BITS-1:0]      step;
  logic [DIVIDEND_BITS-1:0]  dividend;
  logic [REMAINDER_BITS-1:0] remainder;
  logic [REMAINDER_BITS:0]   trial;
  logic                      fits;

  assign trial = {remainder, dividend[DIVIDEND_BITS-1]};
  assign fits = trial >= (REMAINDER_BITS+1)'(DIVISOR);

  always_ff @(posedge clock)
    if (reset) begin
      dividing <= 1'b0;
      step <= '0;
      record_valid <= 1'b0;
      record_power <= '0;
      record_slot <= '0;
      record_whole <= 1'b0;
    end else begin
      record_valid <= 1'b0;
      if (close) begin
        dividing <= closing_open;
        step <= '0;
      end else if (dividing) begin
        step <= step + 1'b1;
        if (step == STEP_BITS'(DIVIDEND_BITS - 1)) begin
          dividing <= 1'b0;
          record_valid <= 1'b1;
          record_power <= 32'({dividend[DIVIDEND_BITS-2:0], fits});
          record_slot <= closing_slot;
          record_whole <= closing_whole;
        end
      end
    end

  always_ff @(posedge clock)
    if (close) begin
      dividend <= sum[SUM_BITS-1:SHIFT];
      remainder <= '0;
    end else if (dividing) begin
      dividend <= {dividend[DIVIDEND_BITS-2:0], fits};
      remainder <= fits ? REMAINDER_BITS'(trial - (REMAINDER_BITS+1)'(DIVISOR)) : trial[REMAINDER_BITS-1:0];
    end

endmodule
