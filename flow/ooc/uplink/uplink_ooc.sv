// the engine under the instance name of qru_top, so that its cells carry the full design's names
module uplink_ooc #(
  parameter int ANTENNAS = 4
) (
  input  logic                   conv_clock,
  input  logic                   conv_reset,
  input  logic [32*ANTENNAS-1:0] iq,
  input  logic [ANTENNAS-1:0]    iq_valid,
  input  logic [ANTENNAS-1:0]    iq_first,
  input  logic [15*ANTENNAS-1:0] iq_slot,

  input  logic                   sys_clock,
  input  logic                   sys_reset,
  input  logic                   slot_event,
  input  logic [14:0]            slot_event_number,
  input  logic [7:0]             slot_event_flags,
  input  logic [1:0]             slot_event_direction,
  input  logic [31:0]            slot_event_zero_slots,
  input  logic [15:0]            slot_event_default_slots,
  input  logic [32*ANTENNAS-1:0] slot_event_powers,
  input  logic                   slot_event_power_whole,
  input  logic                   timeline_valid,
  input  logic [1:0]             link_up,
  input  logic [47:0]            local_mac,
  input  logic [47:0]            server_mac,
  input  logic [15:0]            uplink_guard,
  input  logic [31:0]            frame_drops,
  input  logic [15:0]            control_drops,

  output logic [7:0]             tx0_data,
  output logic                   tx0_valid,
  output logic                   tx0_last,
  input  logic                   tx0_ready,
  output logic [7:0]             tx1_data,
  output logic                   tx1_valid,
  output logic                   tx1_last,
  input  logic                   tx1_ready,

  output logic [15:0]            uplink_drops,
  output logic [15:0]            parity_errors
);

  uplink_engine #(.ANTENNAS(ANTENNAS)) uplink (.*);

endmodule
