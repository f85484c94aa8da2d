module serial_multiplier #(
  parameter int WORDS = 1,
  parameter int LOW_BITS = 16,
  parameter int OFFSET = 0,
  parameter int MULTIPLICAND_BITS = 16
) (
  input  logic                                     clock,
  input  logic                                     reset,
  input  logic                                     start,
  input  logic signed [MULTIPLICAND_BITS-1:0]      multiplicand,
  input  logic [WORDS-1:0][15:0]                   multiplier,
  output logic signed [MULTIPLICAND_BITS-1:0]      held,
  output logic [WORDS-1:0]                         done,
  output logic signed [MULTIPLICAND_BITS+15:0]     product
);

  // radix-4 Booth, least significant digit first: eight steps of one addition each, so a product
  // is ready eight cycles after its operands and the next may start in the cycle it finishes. partial
  // holds the sum above the bits already final, and OFFSET is added to the product. The words of
  // multiplier are taken one after the other by the same multiplicand, word 0 first, and done[w] marks
  // the cycle in which product holds word w's product.
  localparam int STEPS = 8 * WORDS;
  localparam int STEP_BITS = $clog2(STEPS);
  localparam int WIDTH = MULTIPLICAND_BITS + 3;

  logic [STEP_BITS-1:0]     step;
  logic                     busy;
  logic                     word_end;
  logic [16*WORDS-1:0]      digits;
  logic                     take_one;
  logic                     take_two;
  logic                     negative;
  logic signed [WIDTH-1:0]  partial;
  logic [LOW_BITS-1:0]      low;

  function automatic logic [2:0] booth(input logic [2:0] triple);
    // one, two, negative
    case (triple)
      3'b001, 3'b010: return 3'b100;
      3'b011: return 3'b010;
      3'b100: return 3'b011;
      3'b101, 3'b110: return 3'b101;
      default: return 3'b000;
    endcase
  endfunction

  // operand of this step and the sum, whose two lowest bits are final
  logic signed [WIDTH-1:0] operand;
  logic signed [WIDTH-1:0] total;

  always_comb begin
    operand = '0;
    if (take_one) operand = WIDTH'(held);
    else if (take_two) operand = WIDTH'(held) <<< 1;
    if (negative) operand = ~operand;
  end

  assign total = partial + operand + WIDTH'(negative);
  assign word_end = busy && step[2:0] == 3'd7;

  always_ff @(posedge clock)
    if (reset) begin
      step <= '0;
      busy <= 1'b0;
      done <= '0;
      take_one <= 1'b0;
      take_two <= 1'b0;
      negative <= 1'b0;
    end else begin
      for (int w = 0; w < WORDS; w++)
        done[w] <= word_end && (step >> 3) == STEP_BITS'(w);
      if (start) begin
        step <= '0;
        busy <= 1'b1;
        {take_one, take_two, negative} <= booth({multiplier[0][1:0], 1'b0});
      end else if (busy) begin
        step <= step + 1'b1;
        if (step == STEP_BITS'(STEPS - 1)) busy <= 1'b0;
        {take_one, take_two, negative} <= booth(digits[2:0]);

        // the next word's first digit has no bit below it
        if (word_end) {take_one, take_two, negative} <= booth({digits[2:1], 1'b0});
      end
    end

  // each digit's bits move down two places a step
  logic [16*WORDS-1:0] words;

  assign words = multiplier;

  always_ff @(posedge clock)
    if (start) digits <= {words[16*WORDS-1], words[16*WORDS-1:1]};
    else digits <= {2'b00, digits[16*WORDS-1:2]};

  always_ff @(posedge clock)
    if (start) held <= multiplicand;

  // the upper half is kept at the last step, because a product may start in the cycle another finishes
  logic signed [MULTIPLICAND_BITS-1:0] high;

  always_ff @(posedge clock)
    if (start || word_end) partial <= WIDTH'(OFFSET);
    else if (busy) partial <= total >>> 2;

  always_ff @(posedge clock)
    if (busy) begin
      low <= LOW_BITS'({total[1:0], low} >> 2);
      if (word_end) high <= MULTIPLICAND_BITS'(total >>> 2);
    end

  assign product = {high, 16'(low) << (16 - LOW_BITS)};

endmodule
