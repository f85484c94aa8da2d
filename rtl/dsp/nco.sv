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

  logic [31:0] accumulator;
  logic [31:0] frequency;

  always_ff @(posedge clock)
    if (reset) begin
      accumulator <= '0;
      frequency <= '0;
    end else if (sample_valid) begin
      accumulator <= load ? {load_phase, 16'h0000} : accumulator + frequency;
      if (load) frequency <= load_frequency;
    end

  // quarter-wave folding
  logic [1:0] quadrant;
  logic [10:0] index;
  logic        cosine_turn;
  logic [10:0] address;
  logic       negative;

  assign quadrant = accumulator[31:30];
  assign index = accumulator[29:19];

  // cos(p) is sin(p + 2048)
  assign address = (cosine_turn ~^ quadrant[0]) ? index : ~index;
  assign negative = cosine_turn ? (quadrant[1] ^ quadrant[0]) : !quadrant[1];

  logic [15:0] table_data;
  logic [15:0] magnitude;
  logic        table_negative;
  logic        magnitude_negative;
  logic [3:0]  valid_line;

  nco_table sine_table (
    .clock   (clock),
    .address (address),
    .data    (table_data)
  );

  assign cosine_turn = valid_line[0];

  // the table output goes straight into a register because the block ram clock-to-out is slow
  always_ff @(posedge clock)
    if (reset) begin
      valid_line <= '0;
      table_negative <= 1'b0;
      magnitude <= '0;
      magnitude_negative <= 1'b0;
      value <= '0;
    end else begin
      valid_line <= {valid_line[2:0], sample_valid};
      table_negative <= negative;
      magnitude <= table_data;
      magnitude_negative <= table_negative;
      value <= magnitude_negative ? -$signed(magnitude) : $signed(magnitude);
    end

  assign cosine_valid = valid_line[3];

endmodule
