module dac_transmitter #(
  parameter int ANTENNAS = 4,
  parameter int ADDRESS_BITS = 4
) (
  input  logic conv_clock,
  input  logic conv_reset,
  input  logic strobe,
  input  logic [63:0] dac_samples,

  input  logic dac_clock,
  input  logic dac_edge_clock,
  input  logic dac_reset,
  output logic [7:0] dac_data,
  output logic [3:0] dac_frame_clock,
  output logic started,
  output logic underflow
);

  localparam int HALF_FULL = 1 << (ADDRESS_BITS - 1);

  // conv side
  logic [63:0] fitted_samples;
  logic [ADDRESS_BITS:0] write_count;
  logic half_full;

  always_comb begin
    fitted_samples = '0;
    fitted_samples[16*ANTENNAS-1:0] = dac_samples[16*ANTENNAS-1:0];
  end

  logic unused_samples;
  assign unused_samples = ^dac_samples;

  always_ff @(posedge conv_clock or posedge conv_reset)
    if (conv_reset) half_full <= 1'b0;
    else half_full <= write_count >= (ADDRESS_BITS+1)'(HALF_FULL);

  // The reader restarts after a reset of either side, so every start begins half full.
  logic read_reset;
  logic conv_reset_at_dac;
  logic half_full_at_dac;
  logic read_enable;
  logic read_empty;
  logic [63:0] read_data;

  reset_sync conv_reset_sync (.clock(dac_clock), .reset_in(conv_reset), .reset(conv_reset_at_dac));
  assign read_reset = dac_reset || conv_reset_at_dac;

  async_fifo #(.WIDTH(64), .ADDRESS_BITS(ADDRESS_BITS)) crossing (
    .write_clock(conv_clock), .write_reset(conv_reset),
    .write_enable(strobe), .write_data(fitted_samples),
    .write_full(), .write_count(write_count),
    .read_clock(dac_clock), .read_reset(read_reset),
    .read_enable(read_enable), .read_data(read_data), .read_empty(read_empty)
  );

  sync_bit half_full_sync (.clock(dac_clock), .reset(read_reset), .data_in(half_full), .data_out(half_full_at_dac));

  logic fetch_cycle;
  logic [63:0] current;

  assign read_enable = started && fetch_cycle && !read_empty;

  always_ff @(posedge dac_clock or posedge read_reset)
    if (read_reset) begin
      started <= 1'b0;
      underflow <= 1'b0;
      current <= '0;
    end else begin
      if (half_full_at_dac && !fetch_cycle) started <= 1'b1;
      if (started && fetch_cycle) begin
        current <= read_empty ? '0 : read_data;
        if (read_empty) underflow <= 1'b1;
      end
    end

  // nibble order and frame clock
  logic [7:0][3:0] nibbles;

  always_ff @(posedge dac_clock or posedge dac_reset)
    if (dac_reset) fetch_cycle <= 1'b0;
    else fetch_cycle <= !fetch_cycle;

  always_ff @(posedge dac_clock or posedge dac_reset)
    if (dac_reset) nibbles <= '0;
    else
      for (int lane = 0; lane < 8; lane++)
        nibbles[lane] <= fetch_cycle ? current[8*(lane ^ 1) +: 4] : current[8*(lane ^ 1) + 4 +: 4];

  logic [3:0][3:0] frame_nibbles;

  always_ff @(posedge dac_clock or posedge dac_reset)
    if (dac_reset) frame_nibbles <= '0;
    else frame_nibbles <= {4{fetch_cycle ? 4'b0000 : 4'b1111}};

  for (genvar lane = 0; lane < 8; lane++) begin : data_lane
    dac_lane serializer (
      .clock(dac_clock), .edge_clock(dac_edge_clock), .reset(dac_reset),
      .nibble(nibbles[lane]), .serial(dac_data[lane])
    );
  end

  for (genvar d = 0; d < 4; d++) begin : frame_lane
    dac_lane serializer (
      .clock(dac_clock), .edge_clock(dac_edge_clock), .reset(dac_reset),
      .nibble(frame_nibbles[d]), .serial(dac_frame_clock[d])
    );
  end

endmodule
