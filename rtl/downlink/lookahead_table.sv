module lookahead_table (
  input  logic sys_clock,
  input  logic sys_reset,
  input  logic write_enable,
  input  logic [3:0] write_address,
  input  logic [14:0] write_slot,
  input  qru_pkg::slot_config_t write_config,
  input  logic clear,
  input  logic [3:0] lookup_address,
  output logic lookup_valid,
  output logic [14:0] lookup_slot,
  output logic lookup_downlink,

  input  logic conv_clock,
  input  logic conv_reset,
  input  logic [3:0] table_address,
  output logic [16+qru_pkg::SLOT_CONFIG_BITS-1:0] table_entry
);

  import qru_pkg::*;

  logic [15:0] valid;
  (* ram_style = "distributed" *) logic [15+SLOT_CONFIG_BITS-1:0] entries [16];
  (* ram_style = "distributed" *) logic [15:0] decision_entries [16];

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) valid <= '0;
    else if (clear) valid <= '0;
    else if (write_enable) valid[write_address] <= 1'b1;

  always_ff @(posedge sys_clock)
    if (write_enable) begin
      entries[write_address] <= {write_slot, write_config};
      decision_entries[write_address] <= {write_slot, write_config.direction[DIRECTION_DOWNLINK]};
    end

  assign lookup_valid = valid[lookup_address];
  assign {lookup_slot, lookup_downlink} = decision_entries[lookup_address];

  // valid crosses into conv unsynchronized: an entry is written only while it is outside the window the
  // timer reads, and the bits are cleared only while the timer is stopped
  always_ff @(posedge conv_clock or posedge conv_reset)
    if (conv_reset) table_entry <= '0;
    else table_entry <= {valid[table_address], entries[table_address]};

endmodule
