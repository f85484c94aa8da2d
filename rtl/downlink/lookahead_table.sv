module lookahead_table #(
  parameter int ANTENNAS = 4
) (
  input  logic sys_clock,
  input  logic sys_reset,
  input  logic write_enable,
  input  logic [3:0] write_address,
  input  logic [14:0] write_slot,
  // the gains of unfitted antennas are not kept
  /* verilator lint_off UNUSEDSIGNAL */
  input  qru_pkg::slot_config_t write_config,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic clear,

  input  logic conv_clock,
  input  logic conv_reset,
  input  logic [3:0] table_address,
  output logic [16+qru_pkg::SLOT_CONFIG_BITS-1:0] table_entry
);

  import qru_pkg::*;

  // the gains of fitted antennas are kept in block RAM, and the rest of the entry in LUT RAM
  localparam int GAIN_BITS = 16 * ANTENNAS;
  localparam int ALL_GAIN_BITS = $bits(write_config.gain);
  localparam int HEAD_BITS = SLOT_BITS + SLOT_CONFIG_BITS - ALL_GAIN_BITS;

  logic [15:0] valid;
  (* ram_style = "distributed" *) logic [HEAD_BITS-1:0] entries [16];
  (* ram_style = "block" *) logic [GAIN_BITS-1:0] gains [16];

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) valid <= '0;
    else if (clear) valid <= '0;
    else if (write_enable) valid[write_address] <= 1'b1;

  always_ff @(posedge sys_clock)
    if (write_enable) begin
      entries[write_address] <= {write_slot, write_config[SLOT_CONFIG_BITS-1:ALL_GAIN_BITS]};
      gains[write_address] <= write_config[GAIN_BITS-1:0];
    end

  // valid crosses into conv unsynchronized: an entry is written only while it is outside the window the
  // timer reads, and the bits are cleared only while the timer is stopped. The gains leave the block RAM
  // through a flip-flop of their own, because the entry crosses into the timer region, so they follow the
  // rest of the entry by a cycle. The timer holds the address for a whole slot.
  logic [HEAD_BITS:0]    head_read;
  logic [GAIN_BITS-1:0]  gain_read;
  logic [GAIN_BITS-1:0]  gain_entry;

  always_ff @(posedge conv_clock or posedge conv_reset)
    if (conv_reset) head_read <= '0;
    else head_read <= {valid[table_address], entries[table_address]};

  always_ff @(posedge conv_clock)
    gain_read <= gains[table_address];

  always_ff @(posedge conv_clock or posedge conv_reset)
    if (conv_reset) gain_entry <= '0;
    else gain_entry <= gain_read;

  assign table_entry = {head_read, ALL_GAIN_BITS'(gain_entry)};

endmodule
