module uplink_engine #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440,
  parameter int STREAM_STAGES = 4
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

  localparam int ANTENNA_BITS = uplink_pkg::antenna_bits(ANTENNAS);
  localparam int ADDRESS_BITS = uplink_pkg::address_bits(ANTENNAS, SLOT_CYCLES);
  localparam int CREDITS = uplink_pkg::stream_credits(STREAM_STAGES);

  // sys inputs, registered once. The received powers and their flag come from registers that change a
  // cycle after the event, and the scheduler and the framers take them directly.
  logic        event_valid;
  logic [14:0] event_number;
  logic [7:0]  event_flags;
  logic [1:0]  event_direction;
  logic [31:0] event_zero_slots;
  logic [15:0] event_default_slots;
  logic        timeline;
  logic [1:0]  links;
  logic [47:0] local_address;
  logic [47:0] server_address;
  logic [15:0] guard;
  logic [31:0] downlink_frame_drops;
  logic [15:0] downlink_control_drops;

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) begin
      event_valid <= 1'b0;
      timeline <= 1'b0;
      links <= '0;
    end else begin
      event_valid <= slot_event;
      timeline <= timeline_valid;
      links <= link_up;
    end

  always_ff @(posedge sys_clock) begin
    event_number <= slot_event_number;
    event_flags <= slot_event_flags;
    event_direction <= slot_event_direction;
    event_zero_slots <= slot_event_zero_slots;
    event_default_slots <= slot_event_default_slots;
    local_address <= local_mac;
    server_address <= server_mac;
    guard <= uplink_guard;
    downlink_frame_drops <= frame_drops;
    downlink_control_drops <= control_drops;
  end

  // buffer and crossbar
  logic                    complete_valid;
  logic [14:0]             complete_slot;
  logic                    read_valid;
  logic                    read_stream;
  logic [ANTENNA_BITS-1:0] read_antenna;
  logic [ADDRESS_BITS-1:0] read_address;
  logic                    data_valid;
  logic                    data_stream;
  logic [31:0]             data;
  logic                    data_parity_error;

  slot_buffer #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) buffer (
    .conv_clock, .conv_reset, .iq, .iq_valid, .iq_first, .iq_slot,
    .sys_clock, .sys_reset,
    .complete_valid, .complete_slot,
    .read_valid, .read_stream, .read_antenna, .read_address,
    .data_valid, .data_stream, .data, .data_parity_error
  );

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) parity_errors <= '0;
    else if (data_parity_error) parity_errors <= parity_errors + 1'b1;

  // schedule
  logic [1:0]                framer_idle;
  logic [1:0]                framer_tick_done;
  logic [1:0]                start;
  logic [1:0]                start_tick;
  logic [5:0]                start_fragment;
  logic [2*ADDRESS_BITS-1:0] start_address;
  logic [9:0]                iq_sfn;
  logic [4:0]                iq_slot_index;
  logic [9:0]                tick_sfn;
  logic [4:0]                tick_slot_index;
  logic [7:0]                tick_flags;
  logic [31:0]               tick_zero_slots;
  logic [31:0]               tick_frame_drops;
  logic [15:0]               tick_control_drops;
  logic [15:0]               tick_uplink_drops;
  logic [15:0]               tick_default_slots;

  uplink_scheduler #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) scheduler (
    .clock(sys_clock), .reset(sys_reset),
    .slot_event(event_valid), .slot_event_number(event_number), .slot_event_flags(event_flags),
    .slot_event_direction(event_direction), .slot_event_zero_slots(event_zero_slots),
    .slot_event_default_slots(event_default_slots), .slot_event_power_whole(slot_event_power_whole),
    .timeline_valid(timeline), .link_up(links), .uplink_guard(guard),
    .frame_drops(downlink_frame_drops), .control_drops(downlink_control_drops),
    .complete_valid, .complete_slot,
    .framer_idle, .framer_tick_done,
    .start, .start_tick, .start_fragment, .start_address,
    .iq_sfn, .iq_slot_index, .tick_sfn, .tick_slot_index, .tick_flags,
    .tick_zero_slots, .tick_frame_drops, .tick_control_drops, .tick_uplink_drops, .tick_default_slots,
    .uplink_drops
  );

  // crossbar slots, stream 0 on even sys cycles and stream 1 on odd ones
  logic phase;

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) phase <= 1'b0;
    else phase <= !phase;

  logic [1:0]                stream_read_valid;
  logic [2*ANTENNA_BITS-1:0] stream_read_antenna;
  logic [2*ADDRESS_BITS-1:0] stream_read_address;
  logic [1:0]                stream_valid;
  logic [1:0]                stream_last;
  logic [15:0]               stream_data;
  logic [1:0]                stream_credit;
  logic [1:0]                mac_valid;
  logic [1:0]                mac_last;
  logic [15:0]               mac_data;
  logic [1:0]                mac_credit;
  logic [15:0]               tx_data;
  logic [1:0]                tx_valid;
  logic [1:0]                tx_last;
  logic [1:0]                tx_ready;

  assign read_valid = |stream_read_valid;
  assign read_stream = stream_read_valid[1];
  assign read_antenna = stream_read_valid[1] ? stream_read_antenna[ANTENNA_BITS +: ANTENNA_BITS]
                                             : stream_read_antenna[0 +: ANTENNA_BITS];
  assign read_address = stream_read_valid[1] ? stream_read_address[ADDRESS_BITS +: ADDRESS_BITS]
                                             : stream_read_address[0 +: ADDRESS_BITS];

  // tick body powers, antenna 0 first; unfitted antennas send zero. Sixteen cycles after each slot event the
  // bytes are written into each framer's byte RAM, whose address is the byte's frame position modulo 16,
  // long before a tick that the event starts reaches them.
  localparam int POWER_POSITION = qru_pkg::ETH_HEADER_BYTES + qru_pkg::ENGINE_HEADER_BYTES;

  logic [127:0]     tick_powers;
  logic [15:0][7:0] tick_power_bytes;
  logic             tick_power_filling;
  logic [3:0]       tick_power_step;
  logic             tick_power_write;
  logic [3:0]       tick_power_address;
  logic [7:0]       tick_power_byte;

  always_comb begin
    tick_powers = '0;
    for (int a = 0; a < ANTENNAS; a++) tick_powers[127 - 32 * a -: 32] = slot_event_powers[32 * a +: 32];
    for (int k = 0; k < 16; k++) tick_power_bytes[(POWER_POSITION + k) % 16] = tick_powers[127 - 8 * k -: 8];
  end

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) begin
      tick_power_filling <= 1'b0;
      tick_power_step <= '0;
      tick_power_write <= 1'b0;
    end else begin
      if (event_valid) tick_power_filling <= 1'b1;
      else if (tick_power_step == 4'd15) tick_power_filling <= 1'b0;
      if (tick_power_filling) tick_power_step <= tick_power_step + 1'b1;
      tick_power_write <= tick_power_filling;
    end

  always_ff @(posedge sys_clock) begin
    tick_power_address <= tick_power_step;
    tick_power_byte <= tick_power_bytes[tick_power_step];
  end

  // frame streams, each climbing to its mac through the stage registers
  for (genvar p = 0; p < 2; p++) begin : port
    uplink_framer #(
      .ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES), .STREAM(1'(p)), .CREDITS(CREDITS)
    ) framer (
      .clock(sys_clock), .reset(sys_reset),
      .local_mac(local_address), .server_mac(server_address),
      .start(start[p]), .start_tick(start_tick[p]), .start_fragment(start_fragment[3*p +: 3]),
      .start_address(start_address[ADDRESS_BITS*p +: ADDRESS_BITS]),
      .iq_sfn, .iq_slot_index, .tick_sfn, .tick_slot_index, .tick_flags,
      .tick_zero_slots, .tick_frame_drops, .tick_control_drops, .tick_uplink_drops, .tick_default_slots,
      .power_write(tick_power_write), .power_address(tick_power_address), .power_byte(tick_power_byte),
      .idle(framer_idle[p]), .tick_done(framer_tick_done[p]),
      .phase,
      .read_valid(stream_read_valid[p]),
      .read_antenna(stream_read_antenna[ANTENNA_BITS*p +: ANTENNA_BITS]),
      .read_address(stream_read_address[ADDRESS_BITS*p +: ADDRESS_BITS]),
      .data_valid, .data_stream, .data,
      .byte_valid(stream_valid[p]), .byte_last(stream_last[p]), .byte_data(stream_data[8*p +: 8]),
      .credit(stream_credit[p])
    );

    uplink_stream_pipe #(.STAGES(STREAM_STAGES)) pipe (
      .clock(sys_clock), .reset(sys_reset),
      .source_valid(stream_valid[p]), .source_last(stream_last[p]), .source_data(stream_data[8*p +: 8]),
      .source_credit(stream_credit[p]),
      .sink_valid(mac_valid[p]), .sink_last(mac_last[p]), .sink_data(mac_data[8*p +: 8]),
      .sink_credit(mac_credit[p])
    );

    uplink_stream_fifo #(.DEPTH(CREDITS)) mac_end (
      .clock(sys_clock), .reset(sys_reset),
      .write_valid(mac_valid[p]), .write_last(mac_last[p]), .write_data(mac_data[8*p +: 8]),
      .credit(mac_credit[p]),
      .tx_data(tx_data[8*p +: 8]), .tx_valid(tx_valid[p]), .tx_last(tx_last[p]), .tx_ready(tx_ready[p])
    );
  end

  assign tx_ready = {tx1_ready, tx0_ready};
  assign tx0_data = tx_data[7:0];
  assign tx0_valid = tx_valid[0];
  assign tx0_last = tx_last[0];
  assign tx1_data = tx_data[15:8];
  assign tx1_valid = tx_valid[1];
  assign tx1_last = tx_last[1];

endmodule
