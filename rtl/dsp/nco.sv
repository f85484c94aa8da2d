module nco (
  input  logic               clock,
  input  logic               reset,
  input  logic               sample_valid,
  input  logic               load,
  input  logic [31:0]        load_frequency,
  input  logic [15:0]        load_phase,
  output logic               cosine_valid,
  output logic signed [15:0] value
);

  // the table is read twice per sample, so samples must be at least two cycles apart

  // ahead is the accumulator plus one frequency word, ready from the cycle after each step. The cosine of
  // a sample is then read in the cycle of its sample valid, a cycle earlier than the accumulator allows,
  // which pays for the second register on the table output.
  logic [31:0] accumulator;
  logic [31:0] ahead;
  logic [31:0] frequency;
  logic [15:0] next_phase;

  assign next_phase = load ? load_phase : ahead[31:16];

  always_ff @(posedge clock)
    if (reset) begin
      accumulator[31:16] <= '0;
      frequency <= '0;
    end else if (sample_valid) begin
      accumulator[31:16] <= next_phase;
      if (load) frequency <= load_frequency;
    end

  // a load clears the lower half through the flip-flops' own reset, which takes no LUT per bit
  always_ff @(posedge clock)
    if (reset || (sample_valid && load)) accumulator[15:0] <= '0;
    else if (sample_valid) accumulator[15:0] <= ahead[15:0];

  always_ff @(posedge clock)
    if (reset) ahead <= '0;
    else ahead <= accumulator + frequency;

  // quarter-wave folding. cos(p) is sin(p + 2048), so the sine address of a phase is the complement of its
  // cosine address, and the sine read in the cycle after the step takes the complement of the last address.
  logic        cosine_turn;
  logic [10:0] cosine_address;
  logic [10:0] address;
  logic [10:0] address_held;
  logic        negative;

  assign cosine_turn = sample_valid;
  assign cosine_address = next_phase[14] ? next_phase[13:3] : ~next_phase[13:3];
  assign address = cosine_turn ? cosine_address : ~address_held;
  assign negative = cosine_turn ? next_phase[15] ^ next_phase[14] : !accumulator[31];

  always_ff @(posedge clock)
    if (reset) address_held <= '0;
    else address_held <= address;

  logic [15:0] table_data;
  logic [15:0] magnitude;
  logic [15:0] magnitude_sent;
  logic        table_negative;
  logic        magnitude_negative;
  logic        sent_negative;
  logic [3:0]  valid_line;

  nco_table sine_table (
    .clock   (clock),
    .address (address),
    .data    (table_data)
  );

  // the table output goes straight into a register because the block ram clock-to-out is slow, and the
  // table's row lies across the slot band from the mixer, so the magnitude takes a second register
  always_ff @(posedge clock)
    if (reset) begin
      valid_line <= '0;
      table_negative <= 1'b0;
      magnitude <= '0;
      magnitude_negative <= 1'b0;
      magnitude_sent <= '0;
      sent_negative <= 1'b0;
      value <= '0;
    end else begin
      valid_line <= {valid_line[2:0], sample_valid};
      table_negative <= negative;
      magnitude <= table_data;
      magnitude_negative <= table_negative;
      magnitude_sent <= magnitude;
      sent_negative <= magnitude_negative;
      value <= sent_negative ? -$signed(magnitude_sent) : $signed(magnitude_sent);
    end

  assign cosine_valid = valid_line[3];

endmodule
