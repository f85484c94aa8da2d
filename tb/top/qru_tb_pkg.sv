`timescale 1ps / 1ps

package qru_tb_pkg;

  import qru_pkg::*;

  localparam logic [47:0] HOST_ADDRESS = 48'h02_00_00_00_00_FE;
  localparam logic [47:0] ENGINE_ADDRESS = 48'h02_00_00_00_00_01;
  localparam logic [47:0] BROADCAST_ADDRESS = 48'hFF_FF_FF_FF_FF_FF;
  localparam logic [31:0] ENGINE_ID = 32'h5152_0001;

  // register addresses
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_VARIANT = 16'h0004;
  localparam logic [15:0] REG_CONTROL = 16'h0008;
  localparam logic [15:0] REG_START_SFN = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_CURRENT_SLOT = 16'h0014;
  localparam logic [15:0] REG_LOCAL_MAC_HIGH = 16'h0020;
  localparam logic [15:0] REG_LOCAL_MAC_LOW = 16'h0024;
  localparam logic [15:0] REG_SERVER_MAC_HIGH = 16'h0028;
  localparam logic [15:0] REG_SERVER_MAC_LOW = 16'h002C;
  localparam logic [15:0] REG_DECISION_LEAD = 16'h0030;
  localparam logic [15:0] REG_UPLINK_GUARD = 16'h0034;
  localparam logic [15:0] REG_DEFAULT_SLOT = 16'h0040;
  localparam logic [15:0] REG_DEFAULT_FREQUENCY = 16'h0044;
  localparam logic [15:0] REG_DEFAULT_PHASE = 16'h0048;
  localparam logic [15:0] REG_RX_DELAY = 16'h0080;
  localparam logic [15:0] REG_TX_ADVANCE = 16'h0090;
  localparam logic [15:0] REG_DEFAULT_GAIN = 16'h00A0;
  localparam logic [15:0] REG_LANE_STATUS = 16'h00C0;
  localparam logic [15:0] REG_ZERO_SLOTS = 16'h0100;
  localparam logic [15:0] REG_FRAME_DROPS = 16'h0104;
  localparam logic [15:0] REG_CONTROL_DROPS = 16'h0108;
  localparam logic [15:0] REG_UPLINK_DROPS = 16'h010C;
  localparam logic [15:0] REG_DEFAULT_SLOTS = 16'h0110;
  localparam logic [15:0] REG_PARITY_ERRORS = 16'h0114;
  localparam logic [15:0] REG_FCS_ERRORS = 16'h0118;
  localparam logic [15:0] REG_FOREIGN_FRAMES = 16'h0120;
  localparam logic [15:0] REG_PPS_COUNT = 16'h0124;
  localparam logic [15:0] REG_INCOMPLETE_SLOTS = 16'h0128;
  localparam logic [15:0] REG_RX_POWER = 16'h0140;
  localparam logic [15:0] REG_RX_POWER_SLOT = 16'h0150;
  localparam logic [15:0] REG_TX_SATURATIONS = 16'h0160;

  // tick flag 5, named apart from the design package's own constant
  localparam int TICK_FLAG_WHOLE_POWERS = 5;

  localparam int CONTROL_TIMER_ENABLE = 0;
  localparam int CONTROL_FREE_RUNNING = 1;
  localparam int CONTROL_PHY_RESET = 2;

  localparam int STATUS_CONV_CLOCK = 0;
  localparam int STATUS_TRAINED = 1;
  localparam int STATUS_TIMER_RUNNING = 2;
  localparam int STATUS_PPS_ALIGNED = 3;
  localparam int STATUS_PORT0_UP = 4;
  localparam int STATUS_PORT1_UP = 5;
  localparam int STATUS_DAC_STARTED = 6;
  localparam int STATUS_STALE = 7;

  // expected outcome of a slot at the converters
  typedef enum int {EXPECT_DATA, EXPECT_ZERO, EXPECT_EITHER, EXPECT_SKIP, EXPECT_CUT} expectation_t;

  typedef byte unsigned byte_queue_t[$];

  class ethernet_frame;
    byte unsigned data[$];
    bit corrupt_fcs;
    int error_byte = -1;
    int stop_byte = -1;
    realtime stop_duration;
    realtime not_before;
    realtime start_time;
    realtime end_time;
    ethernet_frame follows;
    realtime follow_delay;
    int gap = 12;
    bit at_release;
    int slot = -1;
    int fragment = -1;
    string label;
  endclass

  class received_frame;
    byte unsigned data[$];
    int port;
    bit fcs_good;
    bit transmit_error;
    bit preamble_good;
    realtime sfd_time;
    longint adc_index;
    longint dac_index;
  endclass

  function automatic logic [31:0] crc32(input byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[n]) begin
      crc = crc ^ {24'h0, data[n]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void put8(ref byte unsigned data[$], input int value);
    data.push_back(byte'(value));
  endfunction

  function automatic void put16(ref byte unsigned data[$], input int value);
    data.push_back(byte'(value >> 8));
    data.push_back(byte'(value));
  endfunction

  function automatic void put32(ref byte unsigned data[$], input logic [31:0] value);
    put16(data, int'(value[31:16]));
    put16(data, int'(value[15:0]));
  endfunction

  function automatic void put48(ref byte unsigned data[$], input logic [47:0] value);
    for (int n = 5; n >= 0; n--) data.push_back(value[8*n +: 8]);
  endfunction

  function automatic int get16(input byte unsigned data[$], input int offset);
    return {16'h0, data[offset], data[offset+1]};
  endfunction

  function automatic logic [31:0] get32(input byte unsigned data[$], input int offset);
    return {data[offset], data[offset+1], data[offset+2], data[offset+3]};
  endfunction

  function automatic logic [47:0] get48(input byte unsigned data[$], input int offset);
    return {data[offset], data[offset+1], data[offset+2], data[offset+3], data[offset+4],
            data[offset+5]};
  endfunction

  // ones' complement sum of the eight header words starting at offset
  function automatic logic [15:0] header_sum(input byte unsigned data[$], input int offset);
    logic [16:0] sum = 0;
    for (int n = 0; n < 8; n++) begin
      sum = sum + {1'b0, data[offset+2*n], data[offset+2*n+1]};
      sum = {1'b0, sum[15:0]} + {16'h0, sum[16]};
    end
    return sum[15:0];
  endfunction

  typedef struct {
    logic [47:0] destination;
    logic [47:0] source;
    logic [15:0] ethertype;
    logic [15:0] frame_type;
    logic [7:0] version;
    logic [7:0] flags;
    int sfn;
    int slot;
    int fragment;
    int count;
    int length;
    int sequence_number;
    bit corrupt_checksum;
  } header_t;

  function automatic header_t default_header(input logic [15:0] frame_type);
    header_t header;
    header.destination = ENGINE_ADDRESS;
    header.source = HOST_ADDRESS;
    header.ethertype = ETHERTYPE;
    header.frame_type = frame_type;
    header.version = VERSION;
    header.flags = 0;
    header.sfn = 0;
    header.slot = 0;
    header.fragment = 0;
    header.count = 1;
    header.length = SHORT_BODY_BYTES;
    header.sequence_number = 0;
    header.corrupt_checksum = 0;
    return header;
  endfunction

  function automatic byte_queue_t build_header(input header_t header);
    byte unsigned data[$];
    logic [15:0] checksum;
    put48(data, header.destination);
    put48(data, header.source);
    put16(data, int'(header.ethertype));
    put16(data, int'(header.frame_type));
    put8(data, int'(header.version));
    put8(data, int'(header.flags));
    put16(data, header.sfn);
    put8(data, header.slot);
    put8(data, header.fragment);
    put8(data, header.count);
    put8(data, 0);
    put16(data, header.length);
    put16(data, header.sequence_number);
    put16(data, 0);
    checksum = ~header_sum(data, ETH_HEADER_BYTES);
    if (header.corrupt_checksum) checksum = checksum ^ 16'h0100;
    data[ETH_HEADER_BYTES+14] = checksum[15:8];
    data[ETH_HEADER_BYTES+15] = checksum[7:0];
    return data;
  endfunction

  function automatic int slot_of(input int sfn, input int slot);
    return sfn * SLOTS_PER_FRAME + slot;
  endfunction

  function automatic int slot_after(input int slot, input int distance);
    return ((slot + distance) % SLOT_COUNT + SLOT_COUNT) % SLOT_COUNT;
  endfunction

  function automatic int slot_gap(input int from_slot, input int to_slot);
    return ((to_slot - from_slot) % SLOT_COUNT + SLOT_COUNT) % SLOT_COUNT;
  endfunction

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  // generations from this one on use the whole 16-bit range, so that a gain can reach the limit
  localparam int FULL_SCALE_GENERATION = 100;

  // iq word {Q, I} with both rails within +-12000, a deterministic function of its place
  function automatic logic [31:0] downlink_word(input int slot, input int word, input int generation);
    logic [31:0] hash = mix32(32'(slot) * 32'd7919 ^ 32'(word) * 32'd104729 ^ 32'(generation) * 32'd15485863);
    int i_value = int'(hash[15:0]) % 24001 - 12000;
    int q_value = int'(hash[31:16]) % 24001 - 12000;
    if (generation >= FULL_SCALE_GENERATION) return hash;
    return {q_value[15:0], i_value[15:0]};
  endfunction

endpackage
