module halfband_decimator #(
  parameter int ANTENNAS = 4,
  parameter int STAGE = 0,
  parameter int INPUT_PERIOD = 2,
  parameter int OUTPUT_BITS = 18,
  parameter bit AUX = 1'b0
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          input_valid,
  input  logic                          input_first,
  input  logic signed [17:0]            input_i,
  input  logic signed [17:0]            input_q,
  output logic                          output_valid,
  output logic                          output_first,
  output logic signed [OUTPUT_BITS-1:0] output_i,
  output logic signed [OUTPUT_BITS-1:0] output_q,
  input  logic [1:0]                    aux_request,
  input  logic [1:0][17:0]              aux_a,
  input  logic [1:0][17:0]              aux_b,
  output logic [1:0]                    aux_grant,
  output logic [1:0][39:0]              aux_term
);

  localparam int UNIQUE = dsp_coefficients_pkg::unique_count(ANTENNAS, STAGE);
  localparam int TAPS = 4 * UNIQUE - 1;
  localparam int CENTER = 2 * UNIQUE - 1;
  localparam bit SHARED = (2 * UNIQUE <= 2 * INPUT_PERIOD);

  // history, newest sample at index 0
  logic [TAPS-1:0][17:0] line_i;
  logic [TAPS-1:0][17:0] line_q;
  logic [TAPS-1:0]       line_first;

  // an output starts when an odd sample arrives, counting from the latest flag
  // to enter the stage, which puts an even sample in the centre
  logic odd;
  logic start;

  always_ff @(posedge clock)
    if (reset) begin
      line_i <= '0;
      line_q <= '0;
      line_first <= '0;
      odd <= 1'b0;
      start <= 1'b0;
    end else begin
      start <= input_valid && !input_first && !odd;
      if (input_valid) begin
        line_i <= {line_i[TAPS-2:0], input_i};
        line_q <= {line_q[TAPS-2:0], input_q};
        line_first <= {line_first[TAPS-2:0], input_first};
        odd <= !input_first && !odd;
      end
    end

  // pairs, element j takes the taps at offsets +-(2M-1-2j)
  logic [UNIQUE-1:0][17:0] near_i;
  logic [UNIQUE-1:0][17:0] far_i;
  logic [UNIQUE-1:0][17:0] near_q;
  logic [UNIQUE-1:0][17:0] far_q;

  for (genvar j = 0; j < UNIQUE; j++) begin : g_pair
    assign near_i[j] = line_i[2*j];
    assign far_i[j] = line_i[TAPS-1-2*j];
    assign near_q[j] = line_q[2*j];
    assign far_q[j] = line_q[TAPS-1-2*j];
  end

  // centre tap 2^16 and the rounding constant 2^16 together are (x + 1) <<< 16
  logic signed [18:0] base_i;
  logic signed [18:0] base_q;

  assign base_i = {line_i[CENTER][17], line_i[CENTER]} + 19'sd1;
  assign base_q = {line_q[CENTER][17], line_q[CENTER]} + 19'sd1;

  halfband_mac #(
    .ANTENNAS    (ANTENNAS),
    .STAGE       (STAGE),
    .SHARED      (SHARED),
    .SHIFT       (17),
    .BASE_SHIFT  (16),
    .OUTPUT_BITS (OUTPUT_BITS),
    .AUX         (AUX),
    .AUX_OFFSET  (18'sd0)
  ) mac (
    .clock        (clock),
    .reset        (reset),
    .start        (start),
    .start_tag    (line_first[CENTER]),
    .near_i       (near_i),
    .far_i        (far_i),
    .near_q       (near_q),
    .far_q        (far_q),
    .base_i       (base_i),
    .base_q       (base_q),
    .result_valid (output_valid),
    .result_tag   (output_first),
    .result_i     (output_i),
    .result_q     (output_q),
    .aux_request  (aux_request),
    .aux_a        (aux_a),
    .aux_b        (aux_b),
    .aux_grant    (aux_grant),
    .aux_term     (aux_term)
  );

endmodule
