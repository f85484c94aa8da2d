module halfband_interpolator #(
  parameter int ANTENNAS = 4,
  parameter int STAGE = 0,
  parameter int INPUT_PERIOD = 16,
  parameter bit AUX = 1'b0
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               input_valid,
  input  logic               input_first,
  input  logic signed [17:0] input_i,
  input  logic signed [17:0] input_q,
  output logic               output_valid,
  output logic               output_first,
  output logic signed [17:0] output_i,
  output logic signed [17:0] output_q,
  input  logic [1:0]         aux_request,
  input  logic [1:0][17:0]   aux_a,
  input  logic [1:0][17:0]   aux_b,
  output logic [1:0]         aux_grant,
  output logic [1:0][39:0]   aux_term
);

  localparam int UNIQUE = dsp_coefficients_pkg::unique_count(ANTENNAS, STAGE);
  localparam bit SHARED = (2 * UNIQUE <= INPUT_PERIOD);
  localparam int PRODUCTS = SHARED ? 2 * UNIQUE : UNIQUE;
  localparam bit FIRST = (INPUT_PERIOD == 4 * ANTENNAS);

  // the even output (the centre sample) leaves half an input period before the
  // odd one and is taken from wherever that sample sits in the history by then
  localparam int MAC_DELAY = PRODUCTS + 6;
  localparam int EVEN_DELAY = MAC_DELAY - INPUT_PERIOD / 2;
  localparam int REGULAR = (EVEN_DELAY - 1) / INPUT_PERIOD;
  localparam int EVEN_TAP = UNIQUE + REGULAR;

  // An input that comes while the previous job still issues products starts no job, and where no input
  // comes within the even delay in steady operation (REGULAR of 0) neither does one within that delay,
  // so that the history moves at most as often as in steady operation before an even sample leaves.
  // It can then have moved once less, in a stage that expects one move (EARLY).
  localparam int TAKEN_WINDOW = (REGULAR == 0 && EVEN_DELAY > PRODUCTS) ? EVEN_DELAY - 1 : PRODUCTS - 1;
  localparam bit EARLY = REGULAR > 0;
  localparam int EARLY_TAP = EARLY ? EVEN_TAP - 1 : EVEN_TAP;
  localparam int LENGTH = (EVEN_TAP + 1 > 2 * UNIQUE) ? EVEN_TAP + 1 : 2 * UNIQUE;
  localparam int TAKEN_LENGTH = (TAKEN_WINDOW > EVEN_DELAY) ? TAKEN_WINDOW : EVEN_DELAY;

  // history, newest sample at index 0
  logic [LENGTH-1:0][17:0]     line_i;
  logic [LENGTH-1:0][17:0]     line_q;
  logic [LENGTH-1:0]           line_first;
  logic                        start;
  logic [TAKEN_LENGTH-1:0]     taken_line;
  logic                        taken;

  // An input that starts no job lets the older job finish and keep its odd output. After the first
  // stage it is dropped. In the first stage it may be the flagged sample, so it replaces the newest
  // entry instead of shifting.
  assign taken = input_valid && !(|taken_line[TAKEN_WINDOW-1:0]);
  assign start = taken_line[0];

  always_ff @(posedge clock)
    if (reset) begin
      line_i <= '0;
      line_q <= '0;
      line_first <= '0;
      taken_line <= '0;
    end else begin
      taken_line <= {taken_line[TAKEN_LENGTH-2:0], taken};
      if (taken) begin
        line_i <= {line_i[LENGTH-2:0], input_i};
        line_q <= {line_q[LENGTH-2:0], input_q};
        line_first <= {line_first[LENGTH-2:0], input_first};
      end else if (FIRST && input_valid) begin
        line_i[0] <= input_i;
        line_q[0] <= input_q;
        line_first[0] <= input_first;
      end
    end

  // pairs, element j pairs u[n+1-i] and u[n+i] for i = M-j
  logic [UNIQUE-1:0][17:0] near_i;
  logic [UNIQUE-1:0][17:0] far_i;
  logic [UNIQUE-1:0][17:0] near_q;
  logic [UNIQUE-1:0][17:0] far_q;

  for (genvar j = 0; j < UNIQUE; j++) begin : g_pair
    assign near_i[j] = line_i[j];
    assign far_i[j] = line_i[2*UNIQUE-1-j];
    assign far_q[j] = line_q[2*UNIQUE-1-j];
    if (j > 0 || !(FIRST && SHARED)) begin : g_live
      assign near_q[j] = line_q[j];
    end
  end

  // A shared lane picks the newest Q sample UNIQUE cycles after the start, by which time a replacing
  // input can have overwritten it, so the first stage keeps its own copy from the start.
  if (FIRST && SHARED) begin : g_newest_q
    logic [17:0] newest_q;

    always_ff @(posedge clock)
      if (reset) newest_q <= '0;
      else if (taken) newest_q <= input_q;

    assign near_q[0] = newest_q;
  end

  logic               odd_valid;
  logic signed [17:0] odd_i;
  logic signed [17:0] odd_q;

  // base 1 at shift 15 is the rounding constant 2^15, and odd outputs never carry the flag
  /* verilator lint_off PINCONNECTEMPTY */
  halfband_mac #(
    .ANTENNAS    (ANTENNAS),
    .STAGE       (STAGE),
    .SHARED      (SHARED),
    .SHIFT       (16),
    .BASE_SHIFT  (15),
    .OUTPUT_BITS (18),
    .AUX         (AUX),
    .FIXED_BASE  (1'b1),
    .BASE_VALUE  (19'sd1),
    .TAGGED      (1'b0),
    .START_EVERY_INPUT (1'b1)
  ) mac (
    .clock        (clock),
    .reset        (reset),
    .start        (start),
    .start_tag    (1'b0),
    .near_i       (near_i),
    .far_i        (far_i),
    .near_q       (near_q),
    .far_q        (far_q),
    .base_i       (19'sd0),
    .base_q       (19'sd0),
    .result_valid (odd_valid),
    .result_tag   (),
    .result_i     (odd_i),
    .result_q     (odd_q),
    .aux_request  (aux_request),
    .aux_a        (aux_a),
    .aux_b        (aux_b),
    .aux_grant    (aux_grant),
    .aux_term     (aux_term)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // even outputs
  // Only a taken input gets an even output. Taken inputs are more than half a period apart, so an even
  // output never leaves ahead of or with the previous input's odd output, which would put it into the
  // next stage's history out of order.
  logic even_valid;
  logic even_early;

  assign even_valid = taken_line[EVEN_DELAY-1];
  assign even_early = EARLY && !(|taken_line[EVEN_DELAY-2:0]);

  always_ff @(posedge clock)
    if (reset) begin
      output_valid <= 1'b0;
      output_first <= 1'b0;
      output_i <= '0;
      output_q <= '0;
    end else begin
      output_valid <= even_valid || odd_valid;
      if (even_valid) begin
        if (even_early) begin
          output_first <= line_first[EARLY_TAP];
          output_i <= line_i[EARLY_TAP];
          output_q <= line_q[EARLY_TAP];
        end else begin
          output_first <= line_first[EVEN_TAP];
          output_i <= line_i[EVEN_TAP];
          output_q <= line_q[EVEN_TAP];
        end
      end else if (odd_valid) begin
        output_first <= 1'b0;
        output_i <= odd_i;
        output_q <= odd_q;
      end
    end

endmodule
