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

  // the even output (the centre sample) leaves half an input period before the
  // odd one and is taken from wherever that sample sits in the history by then
  localparam int MAC_DELAY = PRODUCTS + 6;
  localparam int EVEN_DELAY = MAC_DELAY - INPUT_PERIOD / 2;
  localparam int EVEN_TAP = UNIQUE + (EVEN_DELAY - 1) / INPUT_PERIOD;
  localparam int LENGTH = (EVEN_TAP + 1 > 2 * UNIQUE) ? EVEN_TAP + 1 : 2 * UNIQUE;

  // history, newest sample at index 0
  logic [LENGTH-1:0][17:0] line_i;
  logic [LENGTH-1:0][17:0] line_q;
  logic [LENGTH-1:0]       line_first;
  logic                    start;
  logic [EVEN_DELAY-1:0]   even_line;

  always_ff @(posedge clock)
    if (reset) begin
      line_i <= '0;
      line_q <= '0;
      line_first <= '0;
      start <= 1'b0;
      even_line <= '0;
    end else begin
      start <= input_valid;
      even_line <= {even_line[EVEN_DELAY-2:0], input_valid};
      if (input_valid) begin
        line_i <= {line_i[LENGTH-2:0], input_i};
        line_q <= {line_q[LENGTH-2:0], input_q};
        line_first <= {line_first[LENGTH-2:0], input_first};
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
    assign near_q[j] = line_q[j];
    assign far_q[j] = line_q[2*UNIQUE-1-j];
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

  // both outputs can fall in one cycle only after an irregular boundary, and
  // then the even sample wins because it may carry the flag
  always_ff @(posedge clock)
    if (reset) begin
      output_valid <= 1'b0;
      output_first <= 1'b0;
      output_i <= '0;
      output_q <= '0;
    end else begin
      output_valid <= even_line[EVEN_DELAY-1] || odd_valid;
      if (even_line[EVEN_DELAY-1]) begin
        output_first <= line_first[EVEN_TAP];
        output_i <= line_i[EVEN_TAP];
        output_q <= line_q[EVEN_TAP];
      end else if (odd_valid) begin
        output_first <= 1'b0;
        output_i <= odd_i;
        output_q <= odd_q;
      end
    end

endmodule
