module gain_stage (
  input  logic               clock,
  input  logic               reset,
  input  logic               boundary,
  input  logic [15:0]        boundary_gain,
  input  logic               input_valid,
  input  logic               input_first,
  input  logic signed [15:0] input_i,
  input  logic signed [15:0] input_q,
  output logic               output_valid,
  output logic               output_first,
  output logic signed [15:0] output_i,
  output logic signed [15:0] output_q,
  output logic               gain_saturated
);

  // eight multiply steps, the sum and the output register; the timer's GAIN_DELAY is this figure
  localparam int DELAY = 10;

  // the gain changes at the boundary, because no sample starts between a boundary and its flagged
  // sample and every multiply keeps the digits it started with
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

  // x * g + 2^14 on each rail
  logic signed [15:0] held_i;
  logic signed [15:0] held_q;
  logic signed [31:0] product_i;
  logic signed [31:0] product_q;

  /* verilator lint_off PINCONNECTEMPTY */
  serial_multiplier #(.LOW_BITS(2), .OFFSET(1 << 14)) multiply_i (
    .clock(clock), .reset(reset), .start(input_valid),
    .multiplicand(input_i), .multiplier(gain),
    .held(held_i), .done(), .product(product_i)
  );

  serial_multiplier #(.LOW_BITS(2), .OFFSET(1 << 14)) multiply_q (
    .clock(clock), .reset(reset), .start(input_valid),
    .multiplicand(input_q), .multiplier(gain),
    .held(held_q), .done(), .product(product_q)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // the sample is copied in the multiply's last cycle, which can be the next sample's first
  logic signed [15:0] sample_i;
  logic signed [15:0] sample_q;

  always_ff @(posedge clock)
    if (valid_line[DELAY-3]) begin
      sample_i <= held_i;
      sample_q <= held_q;
    end

  // x + ((x * g + 2^14) >>> 15), limited to 16 bits
  logic signed [17:0] sum_i;
  logic signed [17:0] sum_q;
  logic               limited_i;
  logic               limited_q;

  assign sum_i = 18'(sample_i) + 18'(product_i >>> 15);
  assign sum_q = 18'(sample_q) + 18'(product_q >>> 15);
  assign limited_i = sum_i[17:15] != {3{sum_i[17]}};
  assign limited_q = sum_q[17:15] != {3{sum_q[17]}};

  function automatic logic signed [15:0] limit(input logic signed [17:0] value);
    if (value[17:15] == {3{value[17]}}) return value[15:0];
    return value[17] ? 16'sh8000 : 16'sh7FFF;
  endfunction

  always_ff @(posedge clock)
    if (reset) begin
      output_valid <= 1'b0;
      output_first <= 1'b0;
      output_i <= '0;
      output_q <= '0;
      gain_saturated <= 1'b0;
    end else begin
      output_valid <= valid_line[DELAY-2];
      output_first <= first_line[DELAY-2];
      gain_saturated <= valid_line[DELAY-2] && (limited_i || limited_q);
      if (valid_line[DELAY-2]) begin
        output_i <= limit(sum_i);
        output_q <= limit(sum_q);
      end
    end

endmodule
