module gain_stage #(
  parameter bit SHARED = 1'b0
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               boundary,
  input  logic [15:0]        boundary_gain,
  input  logic               input_valid,
  input  logic               input_first,
  input  logic signed [15:0] input_i,
  input  logic signed [15:0] input_q,
  input  logic               loop,
  output logic               output_valid,
  output logic               output_first,
  output logic               output_looped,
  output logic signed [15:0] output_i,
  output logic signed [15:0] output_q,
  output logic               gain_saturated,

  // the second interpolator's multipliers in their idle cycles, one lane a rail or one for both
  output logic [1:0]         mac_request,
  output logic [1:0][17:0]   mac_a,
  output logic [1:0][17:0]   mac_b,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]         mac_grant,
  input  logic [1:0][39:0]   mac_term
  /* verilator lint_on UNUSEDSIGNAL */
);

  // sample to output, the timer's gain_delay
  localparam int DELAY = SHARED ? 18 : 10;

  // the gain changes at the boundary, because no sample starts between a boundary and its flagged
  // sample and every multiply keeps the factor it started with
  logic [15:0] gain;

  always_ff @(posedge clock)
    if (reset) gain <= '0;
    else if (boundary) gain <= boundary_gain;

  // valid and flag, bit k set in the (k+1)-th cycle after the input
  logic [DELAY-2:0] valid_line;
  logic [DELAY-2:0] first_line;

  always_ff @(posedge clock)
    if (reset) begin
      valid_line <= '0;
      first_line <= '0;
    end else begin
      valid_line <= {valid_line[DELAY-3:0], input_valid};
      first_line <= {first_line[DELAY-3:0], input_valid && input_first};
    end

  // x + ((x * g + 2^14) >>> 15) is (x * (g + 2^15) + 2^14) >>> 15, so each rail multiplies the sample by
  // the gain with its sign bit inverted, an unsigned 16-bit factor, and needs no addition after it
  logic signed [16:0] factor;

  assign factor = {1'b0, ~gain[15], gain[14:0]};

  function automatic logic signed [15:0] limit(input logic signed [17:0] value);
    if (value[17:15] == {3{value[17]}}) return value[15:0];
    return value[17] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  function automatic logic limited(input logic [2:0] top);
    return top != {3{top[2]}};
  endfunction

  logic limited_i;
  logic limited_q;

  // the loop bit of a slot is taken when its flagged sample leaves, so the words still in the stage keep the
  // bit of their own slot
  logic loop_slot;

  always_ff @(posedge clock)
    if (reset) begin
      output_valid <= 1'b0;
      output_first <= 1'b0;
      output_looped <= 1'b0;
      gain_saturated <= 1'b0;
      loop_slot <= 1'b0;
    end else begin
      output_valid <= valid_line[DELAY-2];
      output_first <= first_line[DELAY-2];
      output_looped <= valid_line[DELAY-2] && (first_line[DELAY-2] ? loop : loop_slot);
      gain_saturated <= valid_line[DELAY-2] && (limited_i || limited_q);
      if (first_line[DELAY-2]) loop_slot <= loop;
    end

  // held sample and its factor, read by the lender stage until both products are granted
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [16:0] held_factor;

  always_ff @(posedge clock)
    if (input_valid) begin
      held_i <= input_i;
      held_q <= input_q;
      held_factor <= factor;
    end

  if (SHARED) begin : g_shared
    // The lane takes I and then Q. A new sample takes the request over, which the lane has always granted by
    // then at the spacings that the gate gives. A sample that follows the previous one by 4 cycles can have
    // its products before the previous one leaves, so each result waits in the entry of its sample's parity.
    logic [1:0]         pending;
    logic [2:0]         grant_line;
    logic [2:0]         rail_line;
    logic [2:0]         parity_line;
    logic               arrival_parity;
    logic               leaving_parity;
    logic signed [15:0] result;
    logic               result_limited;

    always_ff @(posedge clock)
      if (reset) begin
        pending <= '0;
        grant_line <= '0;
        rail_line <= '0;
        parity_line <= '0;
        arrival_parity <= 1'b0;
        leaving_parity <= 1'b0;
      end else begin
        grant_line <= {grant_line[1:0], mac_grant[0]};
        rail_line <= {rail_line[1:0], !pending[0]};
        parity_line <= {parity_line[1:0], arrival_parity};
        if (input_valid) begin
          pending <= 2'b11;
          arrival_parity <= !arrival_parity;
        end else if (mac_grant[0]) begin
          pending <= {pending[1] && pending[0], 1'b0};
        end
        if (valid_line[DELAY-2]) leaving_parity <= !leaving_parity;
      end

    assign mac_request = {1'b0, |pending};
    assign mac_a = {18'd0, 18'(pending[0] ? held_i : held_q)};
    assign mac_b = {18'd0, 18'(held_factor)};

    assign result = limit(mac_term[0][33:16]);
    assign result_limited = limited(mac_term[0][33:31]);

    // the entries sit in LUT RAM, because as flip-flops they took A's DSP region past its tile figure
    (* ram_style = "distributed" *) logic [16:0] entries_i [2];
    (* ram_style = "distributed" *) logic [16:0] entries_q [2];
    logic [16:0] leaving_i;
    logic [16:0] leaving_q;

    always_ff @(posedge clock)
      if (grant_line[2] && !rail_line[2]) entries_i[parity_line[2]] <= {result_limited, result};

    always_ff @(posedge clock)
      if (grant_line[2] && rail_line[2]) entries_q[parity_line[2]] <= {result_limited, result};

    assign leaving_i = entries_i[!leaving_parity];
    assign leaving_q = entries_q[!leaving_parity];

    always_ff @(posedge clock)
      if (reset) begin
        output_i <= '0;
        output_q <= '0;
      end else begin
        if (valid_line[DELAY-2]) begin
          output_i <= leaving_i[15:0];
          output_q <= leaving_q[15:0];
        end
      end

    assign limited_i = leaving_i[16];
    assign limited_q = leaving_q[16];
  end else begin : g_lanes
    // Each rail asks its lane for one product from the sample on and takes the result into its output
    // register when the term comes, because the next stage reads it only with output_valid.
    logic [1:0]      pending;
    logic [1:0][2:0] grant_line;
    logic [1:0]      limited_held;

    always_ff @(posedge clock)
      if (reset) begin
        pending <= '0;
        grant_line <= '0;
      end else begin
        grant_line <= {grant_line[1][1:0], mac_grant[1], grant_line[0][1:0], mac_grant[0]};
        pending <= input_valid ? 2'b11 : pending & ~mac_grant;
      end

    assign mac_request = pending;
    assign mac_a[0] = 18'(held_i);
    assign mac_a[1] = 18'(held_q);
    assign mac_b[0] = 18'(held_factor);
    assign mac_b[1] = 18'(held_factor);

    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0][39:0] term;
    /* verilator lint_on UNUSEDSIGNAL */

    assign term = mac_term;

    always_ff @(posedge clock)
      if (reset) begin
        output_i <= '0;
        output_q <= '0;
        limited_held <= '0;
      end else begin
        if (grant_line[0][2]) begin
          output_i <= limit(term[0][33:16]);
          limited_held[0] <= limited(term[0][33:31]);
        end
        if (grant_line[1][2]) begin
          output_q <= limit(term[1][33:16]);
          limited_held[1] <= limited(term[1][33:31]);
        end
      end

    // a term that comes in the last cycle is limited on its way to the flag
    assign limited_i = grant_line[0][2] ? limited(term[0][33:31]) : limited_held[0];
    assign limited_q = grant_line[1][2] ? limited(term[1][33:31]) : limited_held[1];
  end

endmodule
