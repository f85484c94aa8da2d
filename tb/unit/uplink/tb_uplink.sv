module tb_uplink #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 3072,
  parameter int STREAM_STAGES = 4
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int N = ANTENNAS;
  localparam int SAMPLES = SLOT_CYCLES / (4 * N);
  localparam int SAMPLE_CYCLES = 4 * N;
  localparam int FRAGMENT_WORDS = SLOT_CYCLES / 32;
  localparam int SLOT_SYS = SLOT_CYCLES / 3072 * 3125;
  localparam int IQ_FRAME_BYTES = 30 + 4 * FRAGMENT_WORDS;
  localparam int SLOT_COUNT = 20480;
  localparam logic [47:0] LOCAL_MAC = 48'h02_00_00_00_00_01;
  localparam logic [47:0] SERVER_MAC = 48'h0A_1B_2C_3D_4E_5F;

  // conv is 3125/3072 of the sys period, so a slot is 62,500 sys cycles at full size
  logic conv_clock = 1'b0;
  logic sys_clock = 1'b0;
  always #4069 conv_clock = !conv_clock;
  always #4000 sys_clock = !sys_clock;

  logic                   conv_reset = 1'b1;
  logic                   sys_reset = 1'b1;
  logic [32*N-1:0]        iq = '0;
  logic [N-1:0]           iq_valid = '0;
  logic [N-1:0]           iq_first = '0;
  logic [15*N-1:0]        iq_slot = '0;
  logic                   slot_event = 1'b0;
  logic [14:0]            slot_event_number = '0;
  logic [7:0]             slot_event_flags = '0;
  logic [1:0]             slot_event_direction = '0;
  logic [31:0]            slot_event_zero_slots = '0;
  logic [15:0]            slot_event_default_slots = '0;
  logic                   timeline_valid = 1'b0;
  logic [1:0]             link_up = 2'b11;
  logic [15:0]            uplink_guard = 16'(SLOT_SYS * 16 / 125);
  logic [31:0]            frame_drops = 32'h1234_5678;
  logic [15:0]            control_drops = 16'h9abc;
  logic [7:0]             tx_data [2];
  logic [1:0]             tx_valid;
  logic [1:0]             tx_last;
  logic [1:0]             tx_ready;
  logic [15:0]            uplink_drops;
  logic [15:0]            parity_errors;

  uplink_engine #(.ANTENNAS(N), .SLOT_CYCLES(SLOT_CYCLES), .STREAM_STAGES(STREAM_STAGES)) dut (
    .conv_clock, .conv_reset, .iq, .iq_valid, .iq_first, .iq_slot,
    .sys_clock, .sys_reset,
    .slot_event, .slot_event_number, .slot_event_flags, .slot_event_direction,
    .slot_event_zero_slots, .slot_event_default_slots, .slot_event_powers('0), .slot_event_power_whole(1'b0),
    .timeline_valid, .link_up, .local_mac(LOCAL_MAC), .server_mac(SERVER_MAC), .uplink_guard,
    .frame_drops, .control_drops,
    .tx0_data(tx_data[0]), .tx0_valid(tx_valid[0]), .tx0_last(tx_last[0]), .tx0_ready(tx_ready[0]),
    .tx1_data(tx_data[1]), .tx1_valid(tx_valid[1]), .tx1_last(tx_last[1]), .tx1_ready(tx_ready[1]),
    .uplink_drops, .parity_errors
  );

  string test_name;
  int    failures = 0;
  int    checks = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) $display("FAIL %s: %s (at %0t)", test_name, message, $time);
  endfunction

  function automatic void expect_equal(string what, longint actual, longint expected);
    checks++;
    if (actual != expected) fail($sformatf("%s is %0h, expected %0h", what, actual, expected));
  endfunction

  function automatic logic [31:0] sample_value(int slot, int antenna, int sample);
    logic [31:0] h;
    h = 32'(slot) * 32'h9E37_79B1 ^ 32'(antenna) * 32'h7F4A_7C15 ^ 32'(sample) * 32'h85EB_CA77;
    h = h ^ (h >> 15);
    h = h * 32'h2C1B_3C6D;
    return h ^ (h >> 12);
  endfunction

  function automatic int slot_add(int slot, int offset);
    return (slot + offset + 2 * SLOT_COUNT) % SLOT_COUNT;
  endfunction

  // scenario settings
  int  direction_pattern = 0;
  int  rx_delay [4] = '{0, 0, 0, 0};
  int  short_slot = -1;
  int  short_antenna = 0;
  int  short_count = 0;
  int  skip_slot = -1;
  int  skip_antenna = 0;
  int  mac_stall = 0;
  bit  stopped_timer = 1'b0;
  bit  resumed_flag = 1'b0;

  function automatic logic [1:0] direction_of(int slot);
    case (direction_pattern)
      1: return 2'(slot % 4);
      default: return 2'b11;
    endcase
  endfunction

  // slot timer and rx chains in conv
  longint conv_time = 0;
  int     cycle_in_slot = 0;
  int     slot_now = 0;
  int     next_start_slot = 100;
  bit     timer_running = 1'b0;
  bit     start_timer = 1'b0;
  logic   boundary_toggle = 1'b0;
  int     boundary_number;
  logic [1:0] boundary_direction;
  bit     boundary_resumed;

  int     rx_pending_slot [N];
  longint rx_pending_time [N];
  bit     rx_pending [N];
  int     rx_slot [N];
  longint rx_start [N];
  int     rx_sample [N];
  int     rx_limit [N];
  bit     rx_active [N];

  // stimulus changes on falling edges, so a value set with a reset release is taken by the first rising edge
  bit release_conv_reset = 1'b0;

  always @(negedge conv_clock) begin
    conv_time++;
    iq_valid = '0;
    iq_first = '0;
    if (release_conv_reset) begin
      conv_reset = 1'b0;
      release_conv_reset = 1'b0;
    end

    if (conv_reset) begin
      timer_running = 1'b0;
      for (int a = 0; a < N; a++) begin
        rx_pending[a] = 1'b0;
        rx_active[a] = 1'b0;
      end
    end else begin
      if (start_timer && !timer_running) begin
        timer_running = 1'b1;
        start_timer = 1'b0;
        cycle_in_slot = 0;
        slot_now = slot_add(next_start_slot, -1);
      end

      if (timer_running && !stopped_timer) begin
        if (cycle_in_slot == 0) begin
          slot_now = slot_add(slot_now, 1);
          boundary_number = slot_now;
          boundary_direction = direction_of(slot_now);
          boundary_resumed = resumed_flag;
          resumed_flag = 1'b0;
          boundary_toggle = !boundary_toggle;
          if (boundary_direction[0])
            for (int a = 0; a < N; a++) if (!(slot_now == skip_slot && a == skip_antenna)) begin
              rx_pending[a] = 1'b1;
              rx_pending_slot[a] = slot_now;
              rx_pending_time[a] = conv_time + longint'(rx_delay[a]);
            end
        end
        cycle_in_slot = (cycle_in_slot + 1) % SLOT_CYCLES;
      end

      for (int a = 0; a < N; a++) begin
        if (rx_pending[a] && conv_time == rx_pending_time[a]) begin
          rx_pending[a] = 1'b0;
          rx_active[a] = 1'b1;
          rx_slot[a] = rx_pending_slot[a];
          rx_start[a] = conv_time;
          rx_sample[a] = 0;
          rx_limit[a] = (rx_slot[a] == short_slot && a == short_antenna) ? short_count : SAMPLES;
        end
        if (rx_active[a] && conv_time == rx_start[a] + longint'(rx_sample[a] * SAMPLE_CYCLES)) begin
          iq[32*a +: 32] = sample_value(rx_slot[a], a, rx_sample[a]);
          iq_slot[15*a +: 15] = 15'(rx_slot[a]);
          iq_valid[a] = 1'b1;
          iq_first[a] = (rx_sample[a] == 0);
          rx_sample[a]++;
          if (rx_sample[a] == rx_limit[a]) rx_active[a] = 1'b0;
        end
      end
    end
  end

  // read port of the slot buffer, taken over by the first_read case
  localparam int ANTENNA_BITS = uplink_pkg::antenna_bits(N);
  localparam int ADDRESS_BITS = uplink_pkg::address_bits(N, SLOT_CYCLES);
  logic                    forced_valid = 1'b0;
  logic [ANTENNA_BITS-1:0] forced_antenna = '0;
  logic [ADDRESS_BITS-1:0] forced_address = '0;

  // slot events in sys
  longint sys_time = 0;
  logic [2:0] boundary_sync = '0;
  bit     event_waiting = 1'b0;
  int     last_event = -1;
  longint last_event_time = 0;
  bit     event_delayed = 1'b0;

  typedef struct {
    logic [7:0]  flags;
    logic [31:0] zero_slots;
    logic [15:0] default_slots;
    logic [31:0] frame_drops;
    logic [15:0] control_drops;
    logic [15:0] uplink_drops;
    logic [1:0]  links;
    longint      time_of;
  } event_record_t;

  event_record_t event_record [int];
  int            received [int];
  int            tick_latency_max = 0;

  bit release_sys_reset = 1'b0;

  always @(negedge sys_clock) begin
    sys_time++;
    slot_event = 1'b0;
    if (release_sys_reset) begin
      sys_reset = 1'b0;
      release_sys_reset = 1'b0;
    end
    boundary_sync = {boundary_sync[1:0], boundary_toggle};
    if (boundary_sync[2] != boundary_sync[1] && timer_running) event_waiting = 1'b1;

    // the engine takes its copy of the drop counter one cycle after the event
    if (event_delayed) begin
      event_record[last_event].uplink_drops = uplink_drops;
      event_delayed = 1'b0;
    end

    if (event_waiting && !sys_reset) begin
      event_record_t record;
      event_waiting = 1'b0;
      slot_event = 1'b1;
      slot_event_number = 15'(boundary_number);
      slot_event_direction = boundary_direction;
      // bits 2, 3 and 5 to 7 are noise that the engine must replace
      slot_event_flags = {3'b101, 1'b0, 2'b11, 1'b1, boundary_resumed};
      slot_event_zero_slots = 32'(boundary_number) * 3 + 32'h100;
      slot_event_default_slots = 16'(boundary_number * 5);
      timeline_valid = 1'b1;
      record.flags = {3'b000, 1'b0, link_up, 1'b1, boundary_resumed};
      record.zero_slots = slot_event_zero_slots;
      record.default_slots = slot_event_default_slots;
      record.frame_drops = frame_drops;
      record.control_drops = control_drops;
      record.uplink_drops = '0;
      record.links = link_up;
      record.time_of = sys_time;
      event_record[boundary_number] = record;
      last_event = boundary_number;
      last_event_time = sys_time;
      event_delayed = 1'b1;
    end
  end

  // mac models: 8 byte times of preamble after the first byte, 16 after the last
  int     mac_hold [2] = '{0, 0};
  bit     mac_in_frame [2] = '{0, 0};
  byte    frame_bytes [2][$];
  int     frame_event [2];
  longint frame_start_time [2];
  int     sequence_next [2] = '{0, 0};
  int     last_tick [2] = '{-1, -1};
  int     last_fragment [2] = '{-1, -1};
  int     last_fragment_slot [2] = '{-1, -1};
  int     frames_seen [2] = '{0, 0};
  int     ticks_seen [2] = '{0, 0};
  int     underruns = 0;
  bit     mac_block [2] = '{0, 0};
  longint tick_queued_time [2][int];
  int     tick_drops_seen [int];
  longint dispatch_times [2][$];
  int     fragment_span_max = 0;
  localparam int START_LATENCY = 40 + STREAM_STAGES;
  bit     check_content = 1'b1;
  int     skip_content_slot = -1;
  int     corrupt_slot = -1;
  int     corrupt_word = -1;
  logic [31:0] corrupt_mask = '0;

  // ready is decided on the falling edge for the rising edge that follows, and the byte is taken there
  always @(negedge sys_clock) begin
    if (sys_reset) begin
      tx_ready = 2'b00;
      for (int p = 0; p < 2; p++) begin
        mac_hold[p] = 0;
        dispatch_times[p].delete();
        mac_in_frame[p] = 1'b0;
        frame_bytes[p].delete();
        sequence_next[p] = 0;
      end
    end else
      for (int p = 0; p < 2; p++) begin
        if (dut.framer_tick_done[p]) tick_queued_time[p][last_event] = sys_time;
        if (dut.start[p] && !dut.start_tick[p]) dispatch_times[p].push_back(sys_time);
        tx_ready[p] = (mac_hold[p] == 0) && !(mac_block[p] && !mac_in_frame[p]);
        if (mac_hold[p] > 0) mac_hold[p]--;
        else if (tx_ready[p] && tx_valid[p]) begin
          if (!mac_in_frame[p]) begin
            frame_event[p] = last_event;
            frame_start_time[p] = sys_time;
            mac_in_frame[p] = 1'b1;
            mac_hold[p] = 8;
          end
          frame_bytes[p].push_back(tx_data[p]);
          if (tx_last[p]) begin
            // a fragment's last word is read before its last byte reaches the mac
            if (frame_bytes[p].size() == IQ_FRAME_BYTES && dispatch_times[p].size() != 0) begin
              longint span;
              span = sys_time - dispatch_times[p].pop_front();
              if (span > fragment_span_max) fragment_span_max = int'(span);
            end
            check_frame(p);
            frame_bytes[p].delete();
            mac_in_frame[p] = 1'b0;
            mac_hold[p] = 16 + ((mac_stall != 0) ? int'($urandom_range(mac_stall, 0)) : 0);
          end
        end else if (tx_ready[p] && mac_in_frame[p]) begin
          underruns++;
          fail($sformatf("port %0d: no byte while the mac was taking a frame", p));
        end
      end
  end

  function automatic logic [15:0] word16(int p, int offset);
    return {8'(frame_bytes[p][offset]), 8'(frame_bytes[p][offset + 1])};
  endfunction

  function automatic void check_frame(int p);
    int length;
    int sum;
    int frame_type;
    int sfn;
    int slot;
    int slot_number;
    int index;
    length = frame_bytes[p].size();
    frames_seen[p]++;
    if (length < 30) begin
      fail($sformatf("port %0d: runt frame of %0d bytes", p, length));
      return;
    end
    for (int i = 0; i < 6; i++) begin
      expect_equal("destination byte", 8'(frame_bytes[p][i]), SERVER_MAC[8*(5-i) +: 8]);
      expect_equal("source byte", 8'(frame_bytes[p][6+i]), LOCAL_MAC[8*(5-i) +: 8]);
    end
    expect_equal("ethertype", word16(p, 12), 16'hAEFE);
    sum = 0;
    for (int i = 0; i < 8; i++) sum += word16(p, 14 + 2 * i);
    while (sum > 16'hFFFF) sum = (sum & 16'hFFFF) + (sum >> 16);
    expect_equal("header checksum sum", sum, 16'hFFFF);
    expect_equal("version", 8'(frame_bytes[p][16]), 8'h01);
    expect_equal("reserved", 8'(frame_bytes[p][23]), 0);
    expect_equal("sequence", word16(p, 26), sequence_next[p] & 16'hFFFF);
    sequence_next[p] = (word16(p, 26) + 1) & 16'hFFFF;
    expect_equal("payload length", word16(p, 24), length - 30);
    frame_type = word16(p, 14);
    sfn = word16(p, 18);
    slot = frame_bytes[p][20];
    index = frame_bytes[p][21];
    slot_number = sfn * 20 + slot;
    if (sfn > 1023 || slot > 19) fail($sformatf("port %0d: sfn %0d slot %0d out of range", p, sfn, slot));

    if (frame_type == 4) begin
      event_record_t record;
      ticks_seen[p]++;
      expect_equal("tick length", length, 60);
      expect_equal("tick slot", slot_number, frame_event[p]);
      expect_equal("tick index", index, 0);
      expect_equal("tick count", frame_bytes[p][22], 1);
      if (!event_record.exists(slot_number)) begin
        fail($sformatf("port %0d: tick for slot %0d that had no event", p, slot_number));
        return;
      end
      record = event_record[slot_number];
      expect_equal("tick flags", 8'(frame_bytes[p][17]), record.flags);
      for (int i = 30; i < 46; i++) expect_equal("tick reserved power", 8'(frame_bytes[p][i]), 0);
      expect_equal("tick zero slots", {word16(p, 46), word16(p, 48)}, record.zero_slots);
      expect_equal("tick frame drops", {word16(p, 50), word16(p, 52)}, record.frame_drops);
      expect_equal("tick control drops", word16(p, 54), record.control_drops);
      expect_equal("tick uplink drops", word16(p, 56), record.uplink_drops);
      tick_drops_seen[slot_number] = word16(p, 56);
      expect_equal("tick default slots", word16(p, 58), record.default_slots);
      if (!record.links[p]) fail($sformatf("port %0d: tick sent while the port was down", p));
      if ($test$plusargs("verbose")) $display("tick %0d port %0d latency %0d", slot_number, p, frame_start_time[p] - record.time_of);
      if (frame_start_time[p] - record.time_of > tick_latency_max)
        tick_latency_max = int'(frame_start_time[p] - record.time_of);
      last_tick[p] = slot_number;
    end else if (frame_type == 1) begin
      expect_equal("iq length", length, IQ_FRAME_BYTES);
      expect_equal("iq count", frame_bytes[p][22], 8);
      expect_equal("iq flags", frame_bytes[p][17], 0);
      expect_equal("iq slot", slot_number, slot_add(frame_event[p], -1));
      expect_equal("iq port", index % 2, p);
      if (last_tick[p] != slot_add(slot_number, 1))
        fail($sformatf("port %0d: fragment of slot %0d before the tick of the next slot", p, slot_number));
      if (event_record.exists(slot_add(slot_number, 1))) begin
        event_record_t next;
        next = event_record[slot_add(slot_number, 1)];
        for (int q = 0; q < 2; q++)
          if (next.links[q] && !(tick_queued_time[q].exists(slot_add(slot_number, 1))
                                 && tick_queued_time[q][slot_add(slot_number, 1)] < frame_start_time[p]))
            fail($sformatf("port %0d: fragment of slot %0d before the tick was queued on port %0d", p, slot_number, q));
        if (frame_start_time[p] - next.time_of > SLOT_SYS - int'(uplink_guard) + START_LATENCY)
          fail($sformatf("port %0d: fragment of slot %0d started %0d cycles after the slot event, past the guard",
                         p, slot_number, frame_start_time[p] - next.time_of));
      end
      if (last_fragment_slot[p] == slot_number && index <= last_fragment[p])
        fail($sformatf("port %0d: fragment %0d after fragment %0d", p, index, last_fragment[p]));
      last_fragment[p] = index;
      last_fragment_slot[p] = slot_number;
      if (!received.exists(slot_number)) received[slot_number] = 0;
      received[slot_number]++;
      if (check_content && slot_number != skip_content_slot && length == IQ_FRAME_BYTES)
        for (int j = 0; j < FRAGMENT_WORDS; j++) begin
          int w;
          logic [31:0] expected;
          logic [31:0] actual;
          w = index * FRAGMENT_WORDS + j;
          expected = sample_value(slot_number, w % N, w / N);
          if (slot_number == corrupt_slot && w == corrupt_word) expected ^= corrupt_mask;
          actual = {8'(frame_bytes[p][30 + 4*j + 3]), 8'(frame_bytes[p][30 + 4*j + 2]),
                    8'(frame_bytes[p][30 + 4*j + 1]), 8'(frame_bytes[p][30 + 4*j])};
          checks++;
          if (actual != expected) begin
            fail($sformatf("port %0d slot %0d fragment %0d word %0d is %08h, expected %08h",
                           p, slot_number, index, j, actual, expected));
            break;
          end
        end
    end else fail($sformatf("port %0d: unknown frame type %04h", p, frame_type));
  endfunction

  // both streams must never read in the same cycle
  always @(posedge sys_clock)
    if (!sys_reset && dut.stream_read_valid == 2'b11) fail("both streams read the buffer in one cycle");

  task automatic wait_sys(int cycles);
    repeat (cycles) @(posedge sys_clock);
  endtask

  task automatic wait_events(int count);
    repeat (count) begin
      @(posedge sys_clock);
      while (!slot_event) @(posedge sys_clock);
    end
  endtask

  task automatic start_up();
    wait_sys(20);
    release_conv_reset = 1'b1;
    release_sys_reset = 1'b1;
    wait_sys(10);
    start_timer = 1'b1;
  endtask

  // every fragment of a slot is either sent or counted
  task automatic check_accounting(int first_slot, int count, int expected_per_slot);
    int expected_drops;
    expected_drops = 0;
    for (int i = 0; i < count; i++) begin
      int m;
      int got;
      m = slot_add(first_slot, i);
      got = received.exists(m) ? received[m] : 0;
      if (direction_of(m)[0]) begin
        if (expected_per_slot >= 0) expect_equal($sformatf("fragments of slot %0d", m), got, expected_per_slot);
        expected_drops += 8 - got;
      end else expect_equal($sformatf("fragments of non-uplink slot %0d", m), got, 0);
    end
    expect_equal("uplink drops", uplink_drops, expected_drops);

    // the tick of slot n reports every drop of the slots up to n-2
    for (int i = 2; i <= count; i++) begin
      int n;
      int reported;
      n = slot_add(first_slot, i);
      reported = 0;
      for (int j = 0; j <= i - 2; j++)
        if (direction_of(slot_add(first_slot, j))[0])
          reported += 8 - (received.exists(slot_add(first_slot, j)) ? received[slot_add(first_slot, j)] : 0);
      if (tick_drops_seen.exists(n)) expect_equal($sformatf("drops in the tick of slot %0d", n), tick_drops_seen[n], reported);
      else fail($sformatf("no tick seen for slot %0d", n));
    end
  endtask

  // each case starts at slot 100, so slot 100 is sent during 101 and the first slot with a job
  initial begin
    int slots;
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    slots = 8;
    start_up();

    case (test_name)
      "basic": begin
        rx_delay = '{6, 200, 32, 1022};
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        check_accounting(100, slots, 8);
        expect_equal("parity errors", parity_errors, 0);
        expect_equal("ticks on port 0", ticks_seen[0], slots + 1);
        expect_equal("ticks on port 1", ticks_seen[1], slots + 1);
      end

      "directions": begin
        direction_pattern = 1;
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        check_accounting(100, slots, 8);
      end

      "stall": begin
        mac_stall = 40;
        rx_delay = '{0, 0, 0, 0};
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        check_accounting(100, slots, 8);
      end

      "stall1": begin
        // mac 1 holds off across the boundary of slot 103, so its tick is queued late and port 0 must wait for it
        wait_events(3);
        wait_sys(SLOT_SYS - 30);
        mac_block[1] = 1'b1;
        wait_sys(400);
        mac_block[1] = 1'b0;
        wait_events(slots - 3);
        wait_sys(SLOT_SYS - 20);
        check_accounting(100, slots, 8);
      end

      "link": begin
        // port 1 goes down just after the event of slot 102 and returns just after the event of 104,
        // so it misses the ticks of 103 and 104 and sits out slots 102 to 104
        wait_events(3);
        wait_sys(4);
        link_up = 2'b01;
        wait_events(2);
        wait_sys(4);
        link_up = 2'b11;
        wait_events(slots - 4);
        wait_sys(SLOT_SYS - 20);
        for (int m = 100; m < 100 + slots; m++) begin
          int got;
          got = received.exists(m) ? received[m] : 0;
          expect_equal($sformatf("fragments of slot %0d", m), got, (m >= 101 && m <= 103) ? 4 : 8);
        end
        check_accounting(100, slots, -1);
        expect_equal("ticks on port 1", ticks_seen[1], slots + 1 - 2);
      end

      "guard": begin
        // a guard longer than the slot, set in slot 101 and cleared in slot 103, drops all of slots 100 and 101
        wait_events(2);
        wait_sys(4);
        uplink_guard = 16'(SLOT_SYS + 100);
        wait_events(2);
        wait_sys(4);
        uplink_guard = 16'(SLOT_SYS * 16 / 125);
        wait_events(slots - 3);
        wait_sys(SLOT_SYS - 20);
        for (int m = 100; m < 100 + slots; m++) begin
          int got;
          got = received.exists(m) ? received[m] : 0;
          expect_equal($sformatf("fragments of slot %0d", m), got, (m == 100 || m == 101) ? 0 : 8);
        end
        check_accounting(100, slots, -1);
      end

      "late": begin
        // the guard passes in the middle of slot 100's schedule, so some fragments go and the rest are counted
        wait_events(2);
        wait_sys(4);
        uplink_guard = 16'(SLOT_SYS - 60 - 2 * (IQ_FRAME_BYTES + 24));
        wait_events(1);
        wait_sys(4);
        uplink_guard = 16'(SLOT_SYS * 16 / 125);
        wait_events(slots - 2);
        wait_sys(SLOT_SYS - 20);
        begin
          int got;
          got = received.exists(100) ? received[100] : 0;
          if (got == 0 || got == 8) fail($sformatf("slot 100 sent %0d fragments, expected a partial slot", got));
        end
        check_accounting(100, slots, -1);
      end

      "parity": begin
        // flip a data bit of antenna 0, sample 1 of slot 102 (half 0, bank 0) after it was written
        corrupt_slot = 102;
        corrupt_word = N;
        corrupt_mask = 32'h0000_0100;
        wait_events(2);
        @(posedge conv_clock);
        while (!(cycle_in_slot == 1 && slot_now == 103)) @(posedge conv_clock);
        dut.buffer.group[0].bank[0].block.ram.memory[1][8] = !dut.buffer.group[0].bank[0].block.ram.memory[1][8];
        wait_events(slots - 2);
        wait_sys(SLOT_SYS - 20);
        check_accounting(100, slots, 8);
        expect_equal("parity errors", parity_errors, 1);
      end

      "short": begin
        // antenna N-1 stops early in slot 102; the first word of slot 103 ends it
        short_slot = 102;
        short_antenna = N - 1;
        short_count = SAMPLES / 2;
        skip_content_slot = 102;
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        check_accounting(100, slots, 8);
      end

      "timeline": begin
        // the timer stops in slot 103 and restarts at slot 200 with the resumed flag
        int frames_after_stop;
        wait_events(4);
        wait_sys(100);
        stopped_timer = 1'b1;
        @(negedge sys_clock) timeline_valid = 1'b0;
        wait_sys(2 * (IQ_FRAME_BYTES + 24) + 100);
        frames_after_stop = frames_seen[0] + frames_seen[1];
        wait_sys(3 * SLOT_SYS);
        expect_equal("frames while the timeline was down", frames_seen[0] + frames_seen[1], frames_after_stop);
        received.delete();
        @(negedge conv_clock);
        resumed_flag = 1'b1;
        timer_running = 1'b0;
        next_start_slot = 200;
        stopped_timer = 1'b0;
        start_timer = 1'b1;
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        for (int m = 200; m < 200 + slots; m++) begin
          int got;
          got = received.exists(m) ? received[m] : 0;
          expect_equal($sformatf("fragments of slot %0d", m), got, 8);
        end
      end

      "conv_reset": begin
        // conv reset in mid-traffic; the restarted timer's first sample is in the first cycle out of reset
        int frames_after_stop;
        rx_delay = '{0, 0, 0, 0};
        wait_events(3);
        wait_sys(SLOT_SYS / 3);
        @(negedge conv_clock) conv_reset = 1'b1;
        @(negedge sys_clock) timeline_valid = 1'b0;
        wait_sys(2 * (IQ_FRAME_BYTES + 24) + 100);
        frames_after_stop = frames_seen[0] + frames_seen[1];
        wait_sys(2 * SLOT_SYS);
        expect_equal("frames while conv was in reset", frames_seen[0] + frames_seen[1], frames_after_stop);
        received.delete();
        resumed_flag = 1'b1;
        next_start_slot = 300;
        start_timer = 1'b1;
        release_conv_reset = 1'b1;
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        for (int m = 300; m < 300 + slots; m++) begin
          int got;
          got = received.exists(m) ? received[m] : 0;
          expect_equal($sformatf("fragments of slot %0d", m), got, 8);
        end
      end

      "sys_reset": begin
        // sys reset in mid-frame; the next slot event arrives in the first cycle out of reset
        int first_slot;
        wait_events(3);
        wait_sys(SLOT_SYS / 4);
        @(negedge sys_clock) begin
          sys_reset = 1'b1;
          timeline_valid = 1'b0;
        end
        wait_sys(2);
        if (tx_valid != 2'b00) fail("tx valid while sys is in reset");
        while (!event_waiting) @(negedge sys_clock);
        received.delete();
        release_sys_reset = 1'b1;
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        first_slot = slot_add(last_event, -slots + 1);
        for (int i = 0; i < slots - 1; i++) begin
          int got;
          got = received.exists(slot_add(first_slot, i)) ? received[slot_add(first_slot, i)] : 0;
          expect_equal($sformatf("fragments of slot %0d", slot_add(first_slot, i)), got, 8);
        end
      end

      "first_read": begin
        // sys reset in mid-traffic, then reads of row 46 and row 22 in the first three cycles after each
        // release, issued on the buffer's read port past the streams. Slot m lies in half m mod 2, and
        // conv goes on writing the other half while sys is in reset.
        int upper_antennas = N / 2;
        int pattern [4][3] = '{'{1, 1, 1}, '{0, 0, 0}, '{1, 0, 1}, '{0, 1, 0}};
        int read_count = 0;
        logic [31:0] expected [$];
        logic [31:0] returned [$];

        fork
          forever begin
            @(posedge sys_clock);
            if (dut.data_valid) begin
              returned.push_back(dut.data);
              if (dut.data_parity_error) fail("parity error on a read after the sys reset");
            end
          end
        join_none

        foreach (pattern[p]) begin
          int stable_slot;
          wait_events(2);
          wait_sys(SLOT_SYS / 4);
          stable_slot = slot_add(last_event, -1);
          @(posedge sys_clock);
          while (!dut.read_valid) @(posedge sys_clock);
          @(negedge sys_clock) begin
            sys_reset = 1'b1;
            timeline_valid = 1'b0;
          end
          wait_sys(30);
          returned.delete();
          expected.delete();
          force dut.read_valid = forced_valid;
          force dut.read_stream = 1'b0;
          force dut.read_antenna = forced_antenna;
          force dut.read_address = forced_address;

          for (int c = 0; c < 3; c++) begin
            int antenna;
            int sample;
            antenna = pattern[p][c] ? upper_antennas + (p + c) % (N - upper_antennas) : (p + c) % upper_antennas;
            sample = (SAMPLES / 3 * c + 7 * p + 1) % SAMPLES;
            @(negedge sys_clock);
            if (c == 0) sys_reset = 1'b0;
            forced_valid = 1'b1;
            forced_antenna = ANTENNA_BITS'(antenna);
            forced_address = ADDRESS_BITS'((stable_slot % 2) * SAMPLES + sample);
            expected.push_back(sample_value(stable_slot, antenna, sample));
          end
          @(negedge sys_clock) forced_valid = 1'b0;
          wait_sys(40);

          expect_equal($sformatf("words returned after reset %0d", p), returned.size(), 3);
          foreach (expected[c])
            if (c < returned.size())
              expect_equal($sformatf("word of read %0d after reset %0d (row %0d)", c, p, pattern[p][c] ? 46 : 22),
                           returned[c], expected[c]);
          read_count += returned.size();

          // the words also reached stream 0's framer, which did not ask for them, so a second reset clears it
          @(negedge sys_clock) sys_reset = 1'b1;
          release dut.read_valid;
          release dut.read_stream;
          release dut.read_antenna;
          release dut.read_address;
          wait_sys(4);
          @(negedge sys_clock) sys_reset = 1'b0;
        end
        $display("first_read: %0d words read in the first three cycles after 4 sys resets", read_count);
      end

      "incomplete": begin
        // antenna 0 sends nothing in slot 102, and with no guard its fragments are left over at the event of 104
        skip_slot = 102;
        skip_antenna = 0;
        uplink_guard = 16'd0;
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        for (int m = 100; m < 100 + slots; m++) begin
          int got;
          got = received.exists(m) ? received[m] : 0;
          expect_equal($sformatf("fragments of slot %0d", m), got, (m == 102) ? 0 : 8);
        end
        expect_equal("uplink drops", uplink_drops, 8);
        expect_equal("drops in the tick of slot 104", tick_drops_seen[104], 0);
        expect_equal("drops in the tick of slot 105", tick_drops_seen[105], 8);
      end

      "wrap": begin
        // the timeline crosses slot 20479 to slot 0, the largest sfn and the wrap of slot arithmetic
        next_start_slot = SLOT_COUNT - 4;
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        check_accounting(SLOT_COUNT - 4, slots, 8);
      end

      "long": begin
        slots = 3;
        rx_delay = '{0, 2, 4, 6};
        wait_events(slots + 1);
        wait_sys(SLOT_SYS - 20);
        check_accounting(100, slots, 8);
      end

      default: fail("unknown test");
    endcase

    if (underruns != 0) fail($sformatf("%0d underruns", underruns));
    // with the mac idle at every boundary the tick leaves a fixed time after the slot event
    if (test_name != "stall" && test_name != "stall1")
      expect_equal("tick latency", tick_latency_max, 28 + STREAM_STAGES);
    $display("%s: tick latency at most %0d sys cycles, fragment start to last byte at most %0d, %0d frames on port 0, %0d on port 1",
             test_name, tick_latency_max, fragment_span_max, frames_seen[0], frames_seen[1]);
    if (failures == 0 && checks > 0) $display("PASS %s (%0d checks)", test_name, checks);
    else $display("FAIL %s (%0d failures, %0d checks)", test_name, failures, checks);
    $finish;
  end

  initial begin
    #(64'd400_000_000_000);
    $display("FAIL %s: simulation time limit", test_name);
    $finish;
  end

endmodule
