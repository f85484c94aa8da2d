module halfband_mac #(
  parameter int ANTENNAS = 4,
  parameter int STAGE = 0,
  parameter bit SHARED = 1'b1,
  parameter int SHIFT = 17,
  parameter int BASE_SHIFT = 16,
  parameter int OUTPUT_BITS = 18,
  parameter bit AUX = 1'b0,
  parameter logic signed [17:0] AUX_OFFSET = 18'sd32768,
  parameter bit FIXED_BASE = 1'b0,
  parameter logic signed [18:0] BASE_VALUE = 19'sd1,
  parameter bit TAGGED = 1'b1,
  parameter bit START_EVERY_INPUT = 1'b0,
  parameter int UNIQUE = dsp_coefficients_pkg::unique_count(ANTENNAS, STAGE)
) (
  input  logic                          clock,
  input  logic                          reset,
  input  logic                          start,
  input  logic [UNIQUE-1:0][17:0]       near_i,
  input  logic [UNIQUE-1:0][17:0]       far_i,
  input  logic [UNIQUE-1:0][17:0]       near_q,
  input  logic [UNIQUE-1:0][17:0]       far_q,

  // unused with a fixed base or without a tag
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                          start_tag,
  input  logic signed [18:0]            base_i,
  input  logic signed [18:0]            base_q,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                          result_valid,
  output logic                          result_tag,
  output logic signed [OUTPUT_BITS-1:0] result_i,
  output logic signed [OUTPUT_BITS-1:0] result_q,

  // a product of another unit in a cycle in which the lane is idle
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]                    aux_request,
  input  logic [1:0][17:0]              aux_a,
  input  logic [1:0][17:0]              aux_b,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]                    aux_grant,
  output logic [1:0][39:0]              aux_term
);

  localparam int PRODUCTS = SHARED ? 2 * UNIQUE : UNIQUE;
  localparam int LANES = SHARED ? 1 : 2;
  localparam int LATENCY = PRODUCTS + 5;
  localparam int POSITION_BITS = $clog2(PRODUCTS + 1);
  localparam int ACCUMULATOR_BITS = 40;
  localparam int SHIFTED_BITS = ACCUMULATOR_BITS - SHIFT;

  function automatic logic [18*PRODUCTS-1:0] coefficient_list();
    logic [18*PRODUCTS-1:0] list;
    for (int p = 0; p < PRODUCTS; p++)
      list[18*p +: 18] = dsp_coefficients_pkg::coefficient(ANTENNAS, STAGE, p % UNIQUE);
    return list;
  endfunction

  localparam logic [18*PRODUCTS-1:0] COEFFICIENTS = coefficient_list();

  function automatic logic signed [OUTPUT_BITS-1:0] saturate(
      input logic signed [ACCUMULATOR_BITS-1:0] total);
    logic signed [SHIFTED_BITS-1:0] shifted;
    logic [SHIFTED_BITS-OUTPUT_BITS:0] upper;
    shifted = SHIFTED_BITS'(total >>> SHIFT);
    upper = shifted[SHIFTED_BITS-1:OUTPUT_BITS-1];
    if (!(&upper) && (|upper))
      return shifted[SHIFTED_BITS-1] ? {1'b1, {(OUTPUT_BITS-1){1'b0}}}
                                     : {1'b0, {(OUTPUT_BITS-1){1'b1}}};
    return shifted[OUTPUT_BITS-1:0];
  endfunction

  logic [LANES-1:0] lane_done;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane

    logic [PRODUCTS-1:0][17:0] near;
    logic [PRODUCTS-1:0][17:0] far;
    logic [18:0]               operand_sum;
    logic [POSITION_BITS-1:0]  position;

    if (SHARED) begin : g_both_rails
      assign near = {near_q, near_i};
      assign far = {far_q, far_i};
    end else if (lane == 0) begin : g_rail_i
      assign near = near_i;
      assign far = far_i;
    end else begin : g_rail_q
      assign near = near_q;
      assign far = far_q;
    end

    // product sequence
    logic busy;
    logic first_product;
    logic last_product;
    logic rail_q;

    assign busy = (position != POSITION_BITS'(PRODUCTS));
    assign first_product = (position == '0) || (SHARED && position == POSITION_BITS'(UNIQUE));
    assign last_product = (position == POSITION_BITS'(UNIQUE - 1))
                       || (position == POSITION_BITS'(PRODUCTS - 1));
    assign rail_q = (lane == 1) || (SHARED && position >= POSITION_BITS'(UNIQUE));

    always_ff @(posedge clock)
      if (reset) position <= POSITION_BITS'(PRODUCTS);
      else if (start) position <= '0;
      else if (busy) position <= position + 1'b1;

    // The pairs are needed as they were in the start cycle. Where the history moves only with a start, the
    // taps that a job reads after its start cycle stay as they were, so each pair is picked a cycle ahead
    // from the live taps and added after its register. Otherwise a rotator holds the sums, and its top element
    // repeats, because a zero fill would give its flip-flops a reset net of their own; either is read only
    // while busy.
    if (START_EVERY_INPUT) begin : g_pick
      logic [17:0] next_near;
      logic [17:0] next_far;
      logic [17:0] picked_near;
      logic [17:0] picked_far;

      // The tap index is kept in a register of its own, the position plus one while that is still a
      // product and 0 otherwise, because the compare and priority chain on the position register took six
      // levels and missed a fifth of the period on A seed 4.
      logic [POSITION_BITS-1:0] following;
      logic [POSITION_BITS-1:0] index;

      always_ff @(posedge clock)
        if (reset) following <= '0;
        else if (start) following <= POSITION_BITS'(1);
        else if (following == '0 || following == POSITION_BITS'(PRODUCTS - 1)) following <= '0;
        else following <= following + 1'b1;

      assign index = start ? '0 : following;
      assign next_near = near[index];
      assign next_far = far[index];

      always_ff @(posedge clock) begin
        picked_near <= next_near;
        picked_far <= next_far;
      end

      assign operand_sum = {picked_near[17], picked_near} + {picked_far[17], picked_far};
    end else begin : g_rotate
      logic [PRODUCTS-1:0][18:0] load;
      logic [PRODUCTS-1:0][18:0] rotator;

      for (genvar e = 0; e < PRODUCTS; e++) begin : g_sum
        assign load[e] = {near[e][17], near[e]} + {far[e][17], far[e]};
      end

      always_ff @(posedge clock)
        if (start) rotator <= load;
        else rotator <= {rotator[PRODUCTS-1], rotator[PRODUCTS-1:1]};

      assign operand_sum = rotator[0];
    end

    // operand registers
    logic signed [17:0] coefficient;
    logic               operand_low;
    logic signed [17:0] operand_coefficient;
    logic operand_valid, operand_first, operand_last, operand_rail;

    assign coefficient = busy ? COEFFICIENTS[18*position +: 18] : '0;

    // a granted product leaves the term register three cycles later as 2ab + AUX_OFFSET, which with 2^15
    // makes bits 16 and up ab rounded half up at bit 15
    logic grant;

    assign grant = AUX && aux_request[lane] && !busy;
    assign aux_grant[lane] = grant;

    always_ff @(posedge clock) begin
      operand_low <= grant || operand_sum[0];
      operand_coefficient <= grant ? AUX_OFFSET : coefficient;
    end

    // a pair sum has 19 bits and the multiplier takes 18, so c*s is formed as
    // 2*c*(s >>> 1) plus s[0]*c
    logic signed [35:0] product;
    logic signed [17:0] correction;
    logic product_valid, product_first, product_last, product_rail;

    // an idle lane multiplies by aux_b whether granted or not, because only a granted product is used
    dsp_multiplier multiplier (
      .clock   (clock),
      .a       (grant ? aux_a[lane] : operand_sum[18:1]),
      .b       (busy || !AUX ? coefficient : aux_b[lane]),
      .product (product)
    );

    always_ff @(posedge clock)
      correction <= operand_low ? operand_coefficient : '0;

    logic signed [ACCUMULATOR_BITS-1:0] term;
    logic signed [18:0] term_base;
    logic term_valid, term_first, term_last, term_rail;

    always_ff @(posedge clock)
      term <= (ACCUMULATOR_BITS'(product) <<< 1) + ACCUMULATOR_BITS'(correction);

    // base, taken at the start and kept in step with the first term of its rail
    if (FIXED_BASE) begin : g_fixed_base
      assign term_base = BASE_VALUE;
    end else begin : g_base
      logic signed [18:0] base_current;
      logic signed [18:0] base_next;
      logic signed [18:0] operand_base;
      logic signed [18:0] product_base;

      // the Q base waits in base_next while the I rail runs
      always_ff @(posedge clock)
        if (start) begin
          base_current <= (lane == 1) ? base_q : base_i;
          base_next <= base_q;
        end else if (SHARED && position == POSITION_BITS'(UNIQUE - 1)) begin
          base_current <= base_next;
        end

      always_ff @(posedge clock) begin
        operand_base <= base_current;
        product_base <= operand_base;
        term_base <= product_base;
      end
    end

    assign aux_term[lane] = term;

    // accumulate
    logic signed [ACCUMULATOR_BITS-1:0] accumulator;
    logic signed [ACCUMULATOR_BITS-1:0] initial_value;
    logic accumulator_last, accumulator_rail;

    assign initial_value = ACCUMULATOR_BITS'(term_base) <<< BASE_SHIFT;

    always_ff @(posedge clock)
      if (term_valid) accumulator <= (term_first ? initial_value : accumulator) + term;

    always_ff @(posedge clock)
      if (reset) begin
        operand_valid <= 1'b0;
        operand_first <= 1'b0;
        operand_last <= 1'b0;
        operand_rail <= 1'b0;
        product_valid <= 1'b0;
        product_first <= 1'b0;
        product_last <= 1'b0;
        product_rail <= 1'b0;
        term_valid <= 1'b0;
        term_first <= 1'b0;
        term_last <= 1'b0;
        term_rail <= 1'b0;
        accumulator_last <= 1'b0;
        accumulator_rail <= 1'b0;
      end else begin
        operand_valid <= busy;
        operand_first <= busy && first_product;
        operand_last <= busy && last_product;
        operand_rail <= rail_q;
        product_valid <= operand_valid;
        product_first <= operand_first;
        product_last <= operand_last;
        product_rail <= operand_rail;
        term_valid <= product_valid;
        term_first <= product_first;
        term_last <= product_last;
        term_rail <= product_rail;
        accumulator_last <= term_valid && term_last;
        accumulator_rail <= term_rail;
      end

    // results
    logic signed [OUTPUT_BITS-1:0] rail_result;

    always_ff @(posedge clock)
      if (reset) rail_result <= '0;
      else if (accumulator_last) rail_result <= saturate(accumulator);

    assign lane_done[lane] = accumulator_last && accumulator_rail;

  end

  if (LANES == 1) begin : g_single
    assign aux_grant[1] = 1'b0;
    assign aux_term[1] = '0;
  end

  // in the shared lane the I result is held while the Q rail runs
  if (SHARED) begin : g_hold
    always_ff @(posedge clock)
      if (reset) result_i <= '0;
      else if (g_lane[0].accumulator_last && !g_lane[0].accumulator_rail)
        result_i <= saturate(g_lane[0].accumulator);
  end else begin : g_split
    assign result_i = g_lane[0].rail_result;
  end

  assign result_q = g_lane[LANES-1].rail_result;

  always_ff @(posedge clock)
    if (reset) result_valid <= 1'b0;
    else result_valid <= |lane_done;

  // job tag
  if (TAGGED) begin : g_tag
    logic [LATENCY-1:0] tag_line;

    always_ff @(posedge clock)
      if (reset) tag_line <= '0;
      else tag_line <= {tag_line[LATENCY-2:0], start && start_tag};

    assign result_tag = tag_line[LATENCY-1];
  end else begin : g_untagged
    assign result_tag = 1'b0;
  end

endmodule
