package qru_pkg;

  // slot timeline
  localparam int SLOTS_PER_FRAME = 20;
  localparam int SFN_COUNT = 1024;
  localparam int SLOT_COUNT = SLOTS_PER_FRAME * SFN_COUNT;
  localparam int SLOT_BITS = 15;
  localparam int RING_SLOTS = 16;
  localparam int FRAGMENTS = 8;

  // full-size slot; testbenches pass a shorter multiple of 3072
  localparam int SLOT_CYCLES_FULL = 61440;

  function automatic int slot_words(input int slot_cycles);
    return slot_cycles / 4;
  endfunction

  function automatic int fragment_words(input int slot_cycles);
    return slot_cycles / 32;
  endfunction

  function automatic int slot_sys_cycles(input int slot_cycles);
    return slot_cycles / 3072 * 3125;
  endfunction

  // variant A has 4 antennas, variant B has 2
  function automatic int rate_change(input int antennas);
    return 2 * antennas;
  endfunction

  function automatic int samples_per_slot(input int antennas, input int slot_cycles);
    return slot_cycles / (4 * antennas);
  endfunction

  // wire format
  localparam logic [15:0] ETHERTYPE = 16'hAEFE;
  localparam logic [15:0] TYPE_UPLINK_IQ = 16'h0001;
  localparam logic [15:0] TYPE_DOWNLINK_IQ = 16'h0002;
  localparam logic [15:0] TYPE_CONTROL = 16'h0003;
  localparam logic [15:0] TYPE_TICK = 16'h0004;
  localparam logic [7:0] VERSION = 8'h01;
  localparam int ETH_HEADER_BYTES = 14;
  localparam int ENGINE_HEADER_BYTES = 16;
  localparam int SHORT_BODY_BYTES = 30;

  // tick flags
  localparam int TICK_FLAG_RESUMED = 0;
  localparam int TICK_FLAG_PPS_ALIGNED = 1;
  localparam int TICK_FLAG_LINK0_UP = 2;
  localparam int TICK_FLAG_LINK1_UP = 3;
  localparam int TICK_FLAG_FREE_RUN = 4;
  localparam int TICK_FLAG_POWER = 5;

  // control direction bits
  localparam int DIRECTION_UPLINK = 0;
  localparam int DIRECTION_DOWNLINK = 1;

  // prefetch fifo entry
  localparam int PREFETCH_BITS = 36;
  localparam int PREFETCH_MARKER = 35;
  localparam int PREFETCH_ERROR = 34;
  localparam int PREFETCH_SILENT = 16;

  // slot configuration as applied by the timer, gains with antenna 0 in the low word
  typedef struct packed {
    logic [1:0] direction;
    logic [3:0] antenna_mask;
    logic [31:0] nco_frequency;
    logic [15:0] nco_phase;
    logic [3:0][15:0] gain;
  } slot_config_t;

  // conv cycles through the transmit gain stage (gain_stage DELAY); the timer sends every tx boundary
  // this much earlier
  function automatic int gain_delay(input int antennas);
    return (antennas == 4) ? 18 : 10;
  endfunction

  localparam int SLOT_CONFIG_BITS = $bits(slot_config_t);

  // byte parity, one bit per byte, even over byte and bit
  function automatic logic [3:0] byte_parity(input logic [31:0] word);
    return {^word[31:24], ^word[23:16], ^word[15:8], ^word[7:0]};
  endfunction

  // distance from slot a forward to slot b on the 20,480-slot timeline
  function automatic logic [SLOT_BITS-1:0] slot_distance(input logic [SLOT_BITS-1:0] a,
                                                         input logic [SLOT_BITS-1:0] b);
    logic [SLOT_BITS:0] difference;
    difference = {1'b0, b} - {1'b0, a};
    if (b < a) difference = difference + SLOT_COUNT[SLOT_BITS:0];
    return difference[SLOT_BITS-1:0];
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_add(input logic [SLOT_BITS-1:0] a, input int step);
    logic [SLOT_BITS+1:0] sum;
    sum = {2'b0, a} + (SLOT_BITS+2)'(step % SLOT_COUNT);
    if (sum >= (SLOT_BITS+2)'(SLOT_COUNT)) sum = sum - (SLOT_BITS+2)'(SLOT_COUNT);
    return sum[SLOT_BITS-1:0];
  endfunction

  function automatic logic [SLOT_BITS-1:0] slot_next(input logic [SLOT_BITS-1:0] a);
    return (a == SLOT_BITS'(SLOT_COUNT - 1)) ? '0 : a + 1'b1;
  endfunction

endpackage
