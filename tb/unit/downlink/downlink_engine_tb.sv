`timescale 1ns / 1ps

module downlink_engine_tb;

  import qru_pkg::*;

  parameter int ANTENNAS = 4;
  parameter int SLOT_CYCLES = 6144;

  localparam int SLOT_WORDS = SLOT_CYCLES / 4;
  localparam int FRAGMENT_WORDS = SLOT_CYCLES / 32;
  localparam int FRAGMENT_BYTES = FRAGMENT_WORDS * 4;
  localparam int SLOT_SYS = SLOT_CYCLES / 3072 * 3125;
  localparam int LEAD = SLOT_SYS * 16 / 125;
  localparam int DECISION = SLOT_SYS - LEAD;
  localparam logic [47:0] LOCAL_MAC = 48'h0200_0000_0001;
  localparam int FIRST_SLOT = 20474;

  // clocks and resets
  logic sys_clock = 1'b0;
  logic conv_clock = 1'b0;
  logic sys_reset = 1'b1;
  logic conv_reset = 1'b1;

  always #4 sys_clock = !sys_clock;
  always #4.069 conv_clock = !conv_clock;

  // stimulus
  logic [1:0][7:0] rx_data;
  logic [1:0] rx_valid;
  logic [1:0] rx_last;
  logic [1:0] rx_good;
  logic slot_event = 1'b0;
  logic [14:0] slot_event_number = '0;
  logic timeline_valid = 1'b0;
  logic [1:0] link_up = 2'b11;
  logic [15:0] decision_lead = 16'(LEAD);

  logic [1:0] write_valid;
  logic [1:0] write_ready;
  logic [35:0] write_address;
  logic [63:0] write_data;
  logic read_valid;
  logic read_ready;
  logic [17:0] read_address;
  logic read_data_valid;
  logic [31:0] read_data;
  logic read_parity_error;
  logic [35:0] prefetch_data;
  logic [ANTENNAS-1:0] prefetch_write;
  logic [ANTENNAS-1:0] prefetch_full;
  logic [10*ANTENNAS-1:0] prefetch_count;
  logic [3:0] table_address = '0;
  logic [16+SLOT_CONFIG_BITS-1:0] table_entry;
  logic [31:0] frame_drops;
  logic [15:0] control_drops;
  logic [15:0] foreign_frames;
  logic [15:0] incomplete_slots;
  logic [15:0] fcs_errors;

  int stall_percent = 10;
  bit read_hold = 1'b0;

  downlink_engine #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) dut (
    .sys_clock, .sys_reset,
    .rx0_data(rx_data[0]), .rx0_valid(rx_valid[0]), .rx0_last(rx_last[0]), .rx0_good(rx_good[0]),
    .rx1_data(rx_data[1]), .rx1_valid(rx_valid[1]), .rx1_last(rx_last[1]), .rx1_good(rx_good[1]),
    .slot_event, .slot_event_number, .timeline_valid, .link_up, .local_mac(LOCAL_MAC), .decision_lead,
    .write_valid, .write_ready, .write_address, .write_data,
    .read_valid, .read_ready, .read_address, .read_data_valid, .read_data, .read_parity_error,
    .prefetch_data, .prefetch_write, .prefetch_full, .prefetch_count,
    .conv_clock, .conv_reset, .table_address, .table_entry,
    .frame_drops, .control_drops, .foreign_frames, .incomplete_slots, .fcs_errors
  );

  sram_port_model sram (
    .clock(sys_clock), .reset(sys_reset), .stall_percent, .read_hold,
    .write_valid, .write_ready, .write_address, .write_data,
    .read_valid, .read_ready, .read_address, .read_data_valid, .read_data, .read_parity_error
  );

  // prefetch fifos, drained at the chain's rate
  logic [ANTENNAS-1:0] fifo_empty;
  logic [ANTENNAS-1:0] fifo_read;
  logic [ANTENNAS-1:0][35:0] fifo_data;
  int drain_period = 4 * ANTENNAS;
  int drain_count = 0;
  bit drain_enable = 1'b0;

  for (genvar a = 0; a < ANTENNAS; a++) begin : fifo
    async_fifo #(.WIDTH(36), .ADDRESS_BITS(9)) prefetch (
      .write_clock(sys_clock), .write_reset(sys_reset), .write_enable(prefetch_write[a]),
      .write_data(prefetch_data), .write_full(prefetch_full[a]), .write_count(prefetch_count[10*a +: 10]),
      .read_clock(conv_clock), .read_reset(conv_reset), .read_enable(fifo_read[a]),
      .read_data(fifo_data[a]), .read_empty(fifo_empty[a])
    );
    assign fifo_read[a] = drain_enable && drain_count == 0 && !fifo_empty[a];
  end

  always @(posedge conv_clock) drain_count <= drain_count == drain_period - 1 ? 0 : drain_count + 1;

  // results
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endfunction

  // expected counters
  int expected_frame_drops = 0;
  int expected_control_drops = 0;
  int expected_foreign = 0;
  int expected_incomplete = 0;
  int expected_fcs = 0;

  // receive drivers: bit 10 idle, bit 9 good, bit 8 last, byte below
  int port_queue [2][$];

  always @(posedge sys_clock)
    for (int p = 0; p < 2; p++) begin
      rx_valid[p] <= 1'b0;
      rx_last[p] <= 1'b0;
      rx_good[p] <= 1'b0;
      if (port_queue[p].size() > 0) begin
        int entry;
        entry = port_queue[p].pop_front();
        if (!entry[10]) begin
          rx_valid[p] <= 1'b1;
          rx_data[p] <= entry[7:0];
          rx_last[p] <= entry[8];
          rx_good[p] <= entry[9];
        end
      end
    end

  function automatic logic [31:0] pattern_word(input int slot, input int word, input int pattern);
    return {2'(pattern), 15'(slot), 15'(word)};
  endfunction

  typedef struct {
    int frame_type;
    int version;
    int sfn;
    int slot;
    int index;
    int count;
    int length;
    int payload_bytes;
    bit bad_checksum;
    bit good;
    logic [47:0] destination;
    int ethertype;
    int pattern;
    int absolute;
    bit control;
    slot_config_t setting;
  } frame_t;

  function automatic frame_t iq_frame(input int slot, input int fragment, input int pattern);
    frame_t frame;
    frame.frame_type = 2;
    frame.version = 1;
    frame.sfn = slot / 20;
    frame.slot = slot % 20;
    frame.index = fragment;
    frame.count = 8;
    frame.length = FRAGMENT_BYTES;
    frame.payload_bytes = FRAGMENT_BYTES;
    frame.bad_checksum = 1'b0;
    frame.good = 1'b1;
    frame.destination = LOCAL_MAC;
    frame.ethertype = 'hAEFE;
    frame.pattern = pattern;
    frame.absolute = slot;
    frame.control = 1'b0;
    frame.setting = '0;
    return frame;
  endfunction

  function automatic frame_t control_frame(input int slot, input slot_config_t setting);
    frame_t frame;
    frame = iq_frame(slot, 0, 0);
    frame.frame_type = 3;
    frame.count = 1;
    frame.length = 30;
    frame.payload_bytes = 30;
    frame.control = 1'b1;
    frame.setting = setting;
    return frame;
  endfunction

  function automatic void enqueue(input int port, input frame_t frame, input int gap = 20, input int stretch = 0);
    logic [7:0] bytes [$];
    logic [15:0] header [8];
    logic [16:0] sum;
    for (int i = 0; i < 6; i++) bytes.push_back(frame.destination[47 - 8 * i -: 8]);
    for (int i = 0; i < 6; i++) bytes.push_back(8'(i == 0 ? 2 : i == 5 ? 9 : 0));
    bytes.push_back(8'(frame.ethertype >> 8));
    bytes.push_back(8'(frame.ethertype));
    header[0] = 16'(frame.frame_type);
    header[1] = {8'(frame.version), 8'h00};
    header[2] = 16'(frame.sfn);
    header[3] = {8'(frame.slot), 8'(frame.index)};
    header[4] = {8'(frame.count), 8'h00};
    header[5] = 16'(frame.length);
    header[6] = 16'h1234;
    header[7] = 16'h0000;
    sum = '0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + 17'(header[i]);
      sum = {1'b0, sum[15:0]} + 17'(sum[16]);
    end
    header[7] = ~sum[15:0] ^ (frame.bad_checksum ? 16'h0001 : 16'h0000);
    for (int i = 0; i < 8; i++) begin
      bytes.push_back(header[i][15:8]);
      bytes.push_back(header[i][7:0]);
    end
    if (frame.control) begin
      bytes.push_back(8'(frame.setting.direction));
      bytes.push_back(8'(frame.setting.antenna_mask));
      for (int i = 3; i >= 0; i--) bytes.push_back(frame.setting.nco_frequency[8 * i +: 8]);
      bytes.push_back(frame.setting.nco_phase[15:8]);
      bytes.push_back(frame.setting.nco_phase[7:0]);
      for (int i = 8; i < frame.payload_bytes; i++) bytes.push_back(8'h00);
    end else begin
      for (int i = 0; i < frame.payload_bytes; i++) begin
        logic [31:0] word;
        word = pattern_word(frame.absolute, frame.index * FRAGMENT_WORDS + i / 4, frame.pattern);
        bytes.push_back(word[8 * (i % 4) +: 8]);
      end
    end
    for (int i = 0; i < gap; i++) port_queue[port].push_back(1 << 10);
    foreach (bytes[i]) begin
      int entry;
      if (i == 40) for (int j = 0; j < stretch; j++) port_queue[port].push_back(1 << 10);
      entry = int'(bytes[i]);
      if (i == bytes.size() - 1) entry += frame.good ? 'h300 : 'h100;
      port_queue[port].push_back(entry);
    end
  endfunction

  // slot events
  int cycle = 0;

  always @(posedge sys_clock) cycle <= cycle + 1;

  bit events_on = 1'b0;
  int next_number;
  int current_slot = -1;
  int slot_cycle = 0;

  int forced_event_cycle = -1;

  always @(posedge sys_clock) begin
    slot_event <= 1'b0;
    if (events_on) begin
      if (slot_cycle == SLOT_SYS - 1 || cycle == forced_event_cycle) begin
        slot_cycle <= 0;
        slot_event <= 1'b1;
        slot_event_number <= 15'(next_number);
        timeline_valid <= 1'b1;
        current_slot = next_number;
        next_number = (next_number + 1) % SLOT_COUNT;
      end else begin
        slot_cycle <= slot_cycle + 1;
      end
    end
  end

  // expectations per slot: 1 played, 0 silent
  int expect_play [int];
  bit auto_silent = 1'b0;
  int fragment_pattern [int];
  int parity_word [int];
  int markers_seen [int];
  bit cut_expected [int];
  bit late_marker [int];
  int skip_fragment [int];

  function automatic int expected_pattern(input int slot, input int fragment);
    if (fragment_pattern.exists(slot * 8 + fragment)) return fragment_pattern[slot * 8 + fragment];
    return 1;
  endfunction

  // prefetch monitor
  int monitor_slot [ANTENNAS];
  bit monitor_play [ANTENNAS];
  int monitor_words [ANTENNAS];
  int monitor_errors [ANTENNAS];
  bit monitor_active [ANTENNAS];

  function automatic void close_slot(input int a);
    if (!monitor_active[a]) return;
    if (monitor_play[a])
      check((monitor_words[a] == SLOT_WORDS / ANTENNAS || cut_expected.exists(monitor_slot[a])) && monitor_errors[a] == 0,
            $sformatf("antenna %0d slot %0d: %0d words, %0d wrong", a, monitor_slot[a], monitor_words[a],
                      monitor_errors[a]));
    monitor_active[a] = 1'b0;
  endfunction

  always @(posedge sys_clock)
    if (!sys_reset)
      for (int a = 0; a < ANTENNAS; a++) begin
        if (prefetch_write[a] && prefetch_full[a] && !conv_reset)
          check(1'b0, $sformatf("antenna %0d written while full", a));
        if (prefetch_write[a] && prefetch_data[PREFETCH_MARKER]) begin
          int slot;
          slot = int'(prefetch_data[14:0]);
          close_slot(a);
          if (!expect_play.exists(slot) && auto_silent) expect_slot(slot, 0);
          if (!expect_play.exists(slot)) begin
            check(1'b0, $sformatf("antenna %0d: unexpected marker for slot %0d", a, slot));
          end else begin
            check(prefetch_data[PREFETCH_SILENT] == !expect_play[slot],
                  $sformatf("antenna %0d slot %0d: silent %0d, expected played %0d", a, slot,
                            prefetch_data[PREFETCH_SILENT], expect_play[slot]));
            check(slot_distance(15'(current_slot), 15'(slot)) == 15'd1 || late_marker.exists(slot),
                  $sformatf("antenna %0d: marker for slot %0d written in slot %0d", a, slot, current_slot));
            markers_seen[slot] = markers_seen.exists(slot) ? markers_seen[slot] + 1 : 1;
          end
          monitor_active[a] = 1'b1;
          monitor_slot[a] = slot;
          monitor_play[a] = !prefetch_data[PREFETCH_SILENT];
          monitor_words[a] = 0;
          monitor_errors[a] = 0;
        end else if (prefetch_write[a]) begin
          int word;
          logic [31:0] expected;
          bit expected_parity;
          word = monitor_words[a] * ANTENNAS + a;
          if (!monitor_active[a] || !monitor_play[a]) begin
            check(1'b0, $sformatf("antenna %0d: data outside a played slot", a));
          end else begin
            expected = pattern_word(monitor_slot[a], word, expected_pattern(monitor_slot[a], word / FRAGMENT_WORDS));
            expected_parity = parity_word.exists(monitor_slot[a]) && parity_word[monitor_slot[a]] == word;
            if (prefetch_data[31:0] !== expected || prefetch_data[PREFETCH_ERROR] !== expected_parity
                || prefetch_data[33:32] !== 2'b00) begin
              if (monitor_errors[a] == 0)
                $display("  antenna %0d slot %0d word %0d: %h, expected %h parity %0d", a, monitor_slot[a], word,
                         prefetch_data, expected, expected_parity);
              monitor_errors[a]++;
            end
            if (expected_parity) check(prefetch_data[PREFETCH_ERROR], "parity error flagged");
            monitor_words[a]++;
          end
        end
      end

  // every slot's data is in before the next slot begins
  always @(posedge sys_clock)
    if (slot_event && timeline_valid)
      for (int a = 0; a < ANTENNAS; a++)
        if (monitor_active[a] && monitor_play[a] && monitor_slot[a] != int'(slot_event_number)
            && !cut_expected.exists(monitor_slot[a]))
          check(monitor_words[a] == SLOT_WORDS / ANTENNAS,
                $sformatf("antenna %0d slot %0d cut off at %0d words", a, monitor_slot[a], monitor_words[a]));

  // nothing is written while the timeline is down
  int invalid_cycles = 0;

  always @(posedge sys_clock) begin
    invalid_cycles <= timeline_valid ? 0 : invalid_cycles + 1;
    if (!sys_reset && invalid_cycles > 2 && prefetch_write != '0) check(1'b0, "prefetch write while the timeline is down");
  end

  // every slot that has begun had its marker on every antenna
  function automatic void audit_markers();
    foreach (expect_play[slot])
      if (slot_distance(15'(slot), 15'(current_slot)) < 15'd16)
        check(markers_seen.exists(slot) && markers_seen[slot] == ANTENNAS,
              $sformatf("slot %0d: %0d markers", slot, markers_seen.exists(slot) ? markers_seen[slot] : 0));
  endfunction

  // helpers

  task automatic stop_timeline();
    events_on = 1'b0;
    timeline_valid <= 1'b0;
    conv_reset <= 1'b1;
    drain_enable = 1'b0;
    wait_cycles(5);
    audit_markers();
    for (int a = 0; a < ANTENNAS; a++) monitor_active[a] = 1'b0;
    expect_play.delete();
  endtask

  task automatic release_converter();
    conv_reset <= 1'b0;
    drain_enable = 1'b1;
  endtask

  // the first slot of a timeline is never decided
  task automatic resume_timeline(input int number);
    next_number = number;
    slot_cycle = SLOT_SYS - 2;
    events_on = 1'b1;
    wait_event();
    check(current_slot == number, $sformatf("timeline resumed at %0d", number));
    expected_incomplete += 1;
  endtask

  task automatic wait_event();
    @(posedge sys_clock iff slot_event);
  endtask

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge sys_clock);
  endtask

  task automatic wait_ports_idle();
    while (port_queue[0].size() != 0 || port_queue[1].size() != 0) @(posedge sys_clock);
  endtask

  function automatic void send_slot(input int slot, input int pattern = 1, input int skip = -1);
    for (int k = 0; k < 8; k++) begin
      if (k == skip || skip_fragment.exists(slot) && skip_fragment[slot] == k) continue;
      enqueue(k % 2, iq_frame(slot, k, pattern));
      if (pattern != 1) fragment_pattern[slot * 8 + k] = pattern;
    end
  endfunction

  task automatic check_table(input int slot, input bit valid, input slot_config_t setting);
    logic [16+SLOT_CONFIG_BITS-1:0] expected;
    @(posedge conv_clock);
    table_address <= 4'(slot);
    @(posedge conv_clock);
    @(posedge conv_clock);
    expected = {valid, 15'(slot), setting};
    if (!valid) check(table_entry[16+SLOT_CONFIG_BITS-1] == 1'b0, $sformatf("table entry %0d still valid", slot % 16));
    else check(table_entry == expected, $sformatf("table entry %0d is %h, expected %h", slot % 16, table_entry, expected));
  endtask

  function automatic slot_config_t setting(input int direction, input int frequency);
    slot_config_t value;
    value.direction = 2'(direction);
    value.antenna_mask = 4'hF;
    value.nco_frequency = 32'(frequency);
    value.nco_phase = 16'(frequency * 3);
    return value;
  endfunction

  function automatic void expect_slot(input int slot, input int play);
    expect_play[slot] = play;
  endfunction

  // scenarios, each set up two slots ahead
  task automatic scenario(input int step, input int slot);
    frame_t frame;
    case (step)
      0, 1: begin
        send_slot(slot);
        expect_slot(slot, 1);
      end

      // the mirror of 6, for the other port's in-flight check
      13: begin
        wait_ports_idle();
        frame = iq_frame(slot, 4, 2);
        frame.good = 1'b0;
        enqueue(1, iq_frame(slot, 4, 1));
        enqueue(0, frame, 20 + FRAGMENT_BYTES / 2);
        for (int k = 0; k < 8; k++) if (k != 4) enqueue(k % 2, iq_frame(slot, k, 1));
        expected_frame_drops += 1;
        expected_fcs += 1;
        expect_slot(slot, 1);
      end

      2: begin
        send_slot(slot, 1, 5);
        expect_slot(slot, 0);
      end

      // bad header fields, each followed by a good copy
      3: begin
        frame = control_frame(slot, setting(2, 5));
        frame.destination = 48'hFFFF_FFFF_FFFF;
        enqueue(1, frame);
        for (int k = 0; k < 8; k++) begin
          frame = iq_frame(slot, k, 2);
          case (k)
            0: frame.bad_checksum = 1'b1;
            1: frame.frame_type = 1;
            2: frame.version = 2;
            3: frame.sfn = 1024;
            4: frame.slot = 20;
            5: frame.index = 8;
            6: frame.count = 7;
            default: frame.length = FRAGMENT_BYTES - 4;
          endcase
          enqueue(k % 2, frame);
          enqueue(k % 2, iq_frame(slot, k, 1));
        end
        expected_frame_drops += 8;
        frame = iq_frame(slot, 0, 2);
        frame.destination = 48'h0200_0000_0002;
        enqueue(0, frame);
        frame = iq_frame(slot, 1, 2);
        frame.ethertype = 'h0800;
        enqueue(1, frame);
        expected_foreign += 2;
        expect_slot(slot, 1);
      end

      // failures found at the frame end
      4: begin
        for (int k = 0; k < 8; k++) begin
          frame = iq_frame(slot, k, 2);
          if (k < 4) begin
            case (k)
              0: frame.good = 1'b0;
              1: frame.payload_bytes = FRAGMENT_BYTES - 4;
              2: frame.payload_bytes = FRAGMENT_BYTES + 4;
              default: frame.payload_bytes = 0;
            endcase
            enqueue(k % 2, frame);
          end
          enqueue(k % 2, iq_frame(slot, k, 1));
        end
        expected_frame_drops += 4;
        expected_fcs += 1;
        expect_slot(slot, 1);
      end

      // the same fragment on both ports in one cycle
      5: begin
        wait_ports_idle();
        enqueue(0, iq_frame(slot, 2, 1));
        enqueue(1, iq_frame(slot, 2, 2));
        wait_ports_idle();
        enqueue(0, iq_frame(slot, 0, 1));
        enqueue(1, iq_frame(slot, 1, 1));
        for (int k = 3; k < 8; k++) enqueue(k % 2, iq_frame(slot, k, 1));
        expected_frame_drops += 1;
        expect_slot(slot, 1);
      end

      // a corrupt copy overlaps a good one
      6: begin
        wait_ports_idle();
        frame = iq_frame(slot, 3, 2);
        frame.good = 1'b0;
        enqueue(0, iq_frame(slot, 3, 1));
        enqueue(1, frame, 20 + FRAGMENT_BYTES / 2);
        for (int k = 0; k < 8; k++) if (k != 3) enqueue(k % 2, iq_frame(slot, k, 1));
        expected_frame_drops += 1;
        expected_fcs += 1;
        expect_slot(slot, 1);
      end

      // the corrupt copy comes first, the good one is refused while it is in flight and sent again
      7: begin
        wait_ports_idle();
        frame = iq_frame(slot, 3, 2);
        frame.good = 1'b0;
        enqueue(1, frame);
        enqueue(0, iq_frame(slot, 3, 1), 20 + FRAGMENT_BYTES / 2);
        enqueue(0, iq_frame(slot, 3, 1));
        for (int k = 0; k < 8; k++) if (k != 3) enqueue(k % 2, iq_frame(slot, k, 1));
        expected_frame_drops += 2;
        expected_fcs += 1;
        expect_slot(slot, 1);
      end

      // uplink-only slot, streamed because the ring leaves the direction to the gates
      8: begin
        enqueue(0, control_frame(slot, setting(1, 1000)));
        send_slot(slot);
        expect_slot(slot, 1);
      end

      // two control packets for one slot in one cycle
      9: begin
        wait_ports_idle();
        enqueue(0, control_frame(slot, setting(1, 2000)));
        enqueue(1, control_frame(slot, setting(2, 3000)));
        send_slot(slot);
        expect_slot(slot, 1);
      end

      10: begin
        send_slot(slot);
        expect_slot(slot, 0);
      end

      // out of window and late
      11: begin
        send_slot(slot, 1, 6);
        enqueue(0, iq_frame(current_slot, 6, 2));
        enqueue(1, iq_frame((current_slot + 16) % SLOT_COUNT, 6, 2));
        enqueue(0, control_frame((current_slot + 1) % SLOT_COUNT, setting(2, 7)));
        frame = control_frame(slot, setting(2, 9));
        frame.count = 2;
        enqueue(1, frame);
        expected_frame_drops += 2;
        expected_control_drops += 2;
        expect_slot(slot, 0);
      end

      12: begin
        send_slot(slot);
        expect_slot(slot, 1);
        parity_word[slot] = 777 % SLOT_WORDS;
      end

      default: begin
        send_slot(slot, 3);
        expect_slot(slot, 1);
      end
    endcase
  endtask

  // timed actions inside the slot before the target slot
  task automatic late_actions(input int step, input int slot);
    case (step)
      8: check_table(slot, 1'b1, setting(1, 1000));
      9: check_table(slot, 1'b1, setting(2, 3000));
      10: begin
        wait_cycles(DECISION - 200);
        link_up <= 2'b10;
        wait_cycles(400);
        link_up <= 2'b11;
      end
      11: begin
        wait_cycles(DECISION + 100);
        enqueue(0, iq_frame(slot, 6, 1));
        expected_frame_drops += 1;
      end
      12: begin
        wait_cycles(DECISION - 300);
        sram.corrupt_parity(slot % 16 * SLOT_WORDS + parity_word[slot]);
      end
      default: ;
    endcase
  endtask

  // restart while slot c+1 is played, c+2 is queued complete and c+3 is in flight
  task automatic restart_case();
    int slot;
    int resume;
    slot_config_t stale;

    slot = current_slot;
    stale = setting(2, 4242);
    enqueue(1, control_frame((slot + 2) % SLOT_COUNT, stale));
    send_slot((slot + 2) % SLOT_COUNT);
    // the frame in flight ends only after the new timeline has begun
    wait_cycles(DECISION + 100);
    enqueue(0, iq_frame((slot + 3) % SLOT_COUNT, 0, 1), 20, 3000);
    wait_cycles(300);

    stop_timeline();
    wait_cycles(50);
    enqueue(1, iq_frame((slot + 3) % SLOT_COUNT, 1, 1));
    expected_frame_drops += 2;
    wait_cycles(3000);
    release_converter();
    wait_cycles(100);
    check_table((slot + 2) % SLOT_COUNT, 1'b0, stale);

    // the new timeline starts on the ring entry of slot c
    resume = (slot + 2000) % SLOT_COUNT;
    resume_timeline(resume);
    send_slot((resume + 1) % SLOT_COUNT, 3);
    expect_slot((resume + 1) % SLOT_COUNT, 1);
    send_slot((resume + 2) % SLOT_COUNT, 3);
    expect_slot((resume + 2) % SLOT_COUNT, 1);
  endtask

  // cases after the restart
  task automatic tail_scenario(input int step, input int slot);
    frame_t frame;
    case (step)
      // one fragment on both ports, one port a cycle behind
      2, 3: begin
        int late;
        late = step == 2 ? 1 : 0;
        wait_ports_idle();
        enqueue(1 - late, iq_frame(slot, 0, 3));
        enqueue(late, iq_frame(slot, 0, 2), 21);
        fragment_pattern[slot * 8] = 3;
        send_slot(slot, 3, 0);
        expected_frame_drops += 1;
        expect_slot(slot, 1);
      end

      // the reader is held in this slot past the next slot event
      4: begin
        send_slot(slot, 3);
        expect_slot(slot, 1);
        cut_expected[slot] = 1'b1;
        late_marker[(slot + 1) % SLOT_COUNT] = 1'b1;
        fork
          reader_late(slot);
        join_none
      end

      // a frame still in flight when its entry is reused
      5: begin
        for (int k = 0; k < 8; k++) begin
          fragment_pattern[slot * 8 + k] = 3;
          if (k != 2) enqueue(k % 2, iq_frame(slot, k, 3));
        end
        enqueue(0, iq_frame(slot, 2, 3), 20, 20500);
        expected_frame_drops += 1;
        expect_slot(slot, 0);
        fork
          reuse_in_flight(slot);
        join_none
      end

      6, 7: expect_slot(slot, 0);

      default: begin
        send_slot(slot, 3);
        expect_slot(slot, 1);
      end
    endcase
  endtask

  task automatic reader_late(input int slot);
    int reuse;
    reuse = (slot + 16) % SLOT_COUNT;
    repeat (2) wait_event();
    wait_cycles(100);
    read_hold = 1'b1;
    wait_event();
    enqueue(1, iq_frame(reuse, 7, 1));
    fragment_pattern[reuse * 8 + 7] = 1;
    skip_fragment[reuse] = 7;
    wait_cycles(4500);
    read_hold = 1'b0;
  endtask

  task automatic reuse_in_flight(input int slot);
    int reuse;
    reuse = (slot + 16) % SLOT_COUNT;
    repeat (3) wait_event();
    check(current_slot == (slot + 1) % SLOT_COUNT && dut.ring.owner_active[0], "frame in flight across the reuse");
    wait_cycles(300);
    enqueue(1, iq_frame(reuse, 2, 2));
    expected_frame_drops += 1;
    wait_cycles(5200);
    check(!dut.ring.complete[8 * (slot % 16) + 2], "revoked frame ended without marking its fragment");
    enqueue(1, iq_frame(reuse, 2, 3));
    fragment_pattern[reuse * 8 + 2] = 3;
    skip_fragment[reuse] = 2;
  endtask

  // no claim or commit request is answered twice or while it is not raised
  bit [1:0] claim_answered = '0;
  bit [1:0] commit_answered = '0;
  int claim_answers = 0;
  int commit_answers = 0;

  always @(posedge sys_clock)
    if (!sys_reset)
      for (int p = 0; p < 2; p++) begin
        if (dut.claim_accept[p] || dut.claim_reject[p]) begin
          if (!dut.claim_request[p] || claim_answered[p] || dut.claim_accept[p] && dut.claim_reject[p])
            check(1'b0, $sformatf("port %0d: claim answered twice or without a request", p));
          claim_answered[p] <= 1'b1;
          claim_answers++;
        end else if (!dut.claim_request[p]) begin
          claim_answered[p] <= 1'b0;
        end
        if (dut.commit_done[p]) begin
          if (!dut.commit_request[p] || commit_answered[p])
            check(1'b0, $sformatf("port %0d: commit answered twice or without a request", p));
          commit_answered[p] <= 1'b1;
          commit_answers++;
        end else if (!dut.commit_request[p]) begin
          commit_answered[p] <= 1'b0;
        end
      end

  // flush sweeps, measured against a run without a flush
  int commit_cycle = 0;
  int claim_cycle = 0;
  int decision_cycle = 0;

  bit trace = 1'b0;

  always @(posedge sys_clock)
    if (trace) begin
      if (slot_event) $display("%0d slot event %0d", cycle, slot_event_number);
      if (dut.ring.decision_due) $display("%0d decision", cycle);
    end

  always @(posedge sys_clock)
    if (trace)
      for (int p = 0; p < 2; p++) begin
        if (dut.ring.serve_claim[p])
          $display("%0d claim port %0d slot %0d fragment %0d granted %0d", cycle, p, dut.claim_slot[15*p +: 15],
                   dut.claim_fragment[3*p +: 3], dut.ring.grant[p]);
        if (dut.ring.commit_now[p])
          $display("%0d commit port %0d success %0d timeline %0d", cycle, p, dut.ring.commit_success[p], timeline_valid);
      end

  int commit_at [2];
  int serve_at [2];

  always @(posedge sys_clock) begin
    if (dut.ring.commit_now[0]) commit_cycle <= cycle;
    if (dut.ring.serve_claim[1]) claim_cycle <= cycle;
    if (dut.ring.decision_due) decision_cycle <= cycle;
    for (int p = 0; p < 2; p++) begin
      if (dut.ring.commit_now[p]) commit_at[p] <= cycle;
      if (dut.ring.serve_claim[p]) serve_at[p] <= cycle;
    end
  end

  int flush_cycle = -1;

  always @(posedge sys_clock)
    if (cycle == flush_cycle) begin
      timeline_valid <= 1'b0;
      if (trace) $display("%0d flush", cycle);
    end

  task automatic flush_at(input int target);
    flush_cycle = target;
    while (cycle <= target + 1) @(posedge sys_clock);
    stop_timeline();
  endtask

  task automatic restart_after_flush();
    wait_ports_idle();
    wait_cycles(50);
    check(dut.ring.complete == '0 && !dut.ring.next_decided, "flush left no complete or decided bit");
    release_converter();
    wait_cycles(100);
    resume_timeline((current_slot + 2000) % SLOT_COUNT);
  endtask

  task automatic commit_sweep();
    int start;
    int delay;
    wait_event();
    start = cycle;
    enqueue(0, iq_frame((current_slot + 2) % SLOT_COUNT, 5, 1));
    wait_ports_idle();
    wait_cycles(50);
    delay = commit_cycle - start;
    repeat (2) wait_event();
    for (int offset = -3; offset <= 3; offset++) begin
      int drops;
      drops = int'(frame_drops);
      start = cycle;
      enqueue(0, iq_frame((current_slot + 2) % SLOT_COUNT, 5, 1));
      flush_at(start + delay - 1 + offset);
      restart_after_flush();
      check(int'(frame_drops) - drops == (offset <= 0 ? 1 : 0), $sformatf("commit at flush %0d: drops", offset));
      expected_frame_drops += offset <= 0 ? 1 : 0;
      repeat (2) wait_event();
    end
  endtask

  task automatic header_sweep();
    int start;
    int delay;
    wait_event();
    start = cycle;
    enqueue(1, iq_frame((current_slot + 2) % SLOT_COUNT, 1, 1));
    wait_ports_idle();
    wait_cycles(50);
    delay = claim_cycle - start;
    repeat (2) wait_event();
    for (int offset = -2; offset <= 2; offset++) begin
      int drops;
      int fresh;
      drops = int'(frame_drops);
      start = cycle;
      enqueue(1, iq_frame((current_slot + 2) % SLOT_COUNT, 1, 1));
      flush_at(start + delay - 1 + offset);
      restart_after_flush();
      check(int'(frame_drops) - drops == 1, $sformatf("header at flush %0d: drops", offset));
      expected_frame_drops += 1;
      fresh = (current_slot + 2) % SLOT_COUNT;
      enqueue(1, iq_frame(fresh, 1, 1));
      wait_ports_idle();
      wait_cycles(50);
      check(dut.ring.complete[8 * (fresh % 16) + 1] && int'(frame_drops) - drops == 1,
            $sformatf("header at flush %0d: fresh copy accepted", offset));
      repeat (2) wait_event();
    end
  endtask

  // the slot event that reuses the entry meets the commit of a frame of the slot before
  task automatic reuse_commit_sweep();
    int start;
    int delay;
    wait_event();
    start = cycle;
    enqueue(0, iq_frame((current_slot + 1) % SLOT_COUNT, 3, 1), 20, 11000);
    wait_event();
    wait_ports_idle();
    wait_cycles(20);
    delay = commit_cycle - start;
    repeat (2) wait_event();
    for (int offset = -3; offset <= 3; offset++) begin
      int drops;
      int slot;
      drops = int'(frame_drops);
      start = cycle;
      slot = (current_slot + 1) % SLOT_COUNT;
      enqueue(0, iq_frame(slot, 3, 1), 20, 11000);
      wait_event();
      forced_event_cycle = start + delay - 1 + offset;
      wait_event();
      forced_event_cycle = -1;
      wait_ports_idle();
      wait_cycles(20);
      check(!dut.ring.complete[8 * (slot % 16) + 3] && int'(frame_drops) - drops == (offset <= 0 ? 1 : 0),
            $sformatf("commit at reuse %0d", offset));
      expected_frame_drops += offset <= 0 ? 1 : 0;
      wait_event();
    end
  endtask

  // a copy on one port is claimed in the cycles around the commit of the copy on the other port. it must be
  // refused in every cycle, while the first copy holds the fragment and once its complete bit is set. a claim
  // due in the second or third cycle after the commit waits for the bitmap and is served in the fourth
  task automatic claim_at_commit_sweep();
    for (int first = 0; first < 2; first++) begin
      int start;
      int commit_delay;
      int serve_delay;
      int slot;
      wait_event();
      slot = (current_slot + 2) % SLOT_COUNT;
      start = cycle;
      enqueue(first, iq_frame(slot, 3, 1));
      wait_ports_idle();
      wait_cycles(50);
      commit_delay = commit_at[first] - start;
      start = cycle;
      enqueue(1 - first, iq_frame(slot, 4, 1));
      wait_ports_idle();
      wait_cycles(50);
      serve_delay = serve_at[1 - first] - start;
      for (int k = 0; k < 8; k++) if (k != 3 && k != 4) enqueue(k % 2, iq_frame(slot, k, 1));
      expect_slot(slot, 1);
      for (int offset = -2; offset <= 5; offset++) begin
        int drops;
        int served;
        served = offset == 2 || offset == 3 ? 4 : offset;
        wait_event();
        slot = (current_slot + 2) % SLOT_COUNT;
        drops = int'(frame_drops);
        start = cycle;
        enqueue(first, iq_frame(slot, 3, 1));
        enqueue(1 - first, iq_frame(slot, 3, 2), 20 + commit_delay - serve_delay + offset);
        wait_ports_idle();
        wait_cycles(50);
        check(serve_at[1 - first] - commit_at[first] == served && int'(frame_drops) - drops == 1,
              $sformatf("copy on port %0d due %0d cycles after the commit on port %0d: served at %0d, drops %0d",
                        1 - first, offset, first, serve_at[1 - first] - commit_at[first], int'(frame_drops) - drops));
        expected_frame_drops += 1;
        for (int k = 0; k < 8; k++) if (k != 3) enqueue(k % 2, iq_frame(slot, k, 1));
        expect_slot(slot, 1);
      end
    end
    repeat (2) wait_event();
  endtask

  task automatic decision_sweep();
    int start;
    int delay;
    wait_event();
    start = cycle;
    while (decision_cycle < start) @(posedge sys_clock);
    delay = decision_cycle - start;
    for (int offset = -1; offset <= 1; offset++) begin
      wait_event();
      send_slot((current_slot + 2) % SLOT_COUNT);
      expect_slot((current_slot + 2) % SLOT_COUNT, 1);
      wait_event();
      start = cycle;
      flush_at(start + delay - 1 + offset);
      restart_after_flush();
      send_slot((current_slot + 2) % SLOT_COUNT, 3);
      expect_slot((current_slot + 2) % SLOT_COUNT, 1);
      wait_event();
    end
    repeat (2) wait_event();
  endtask

  initial begin

    if ($test$plusargs("no_stalls")) stall_percent = 0;
    if ($test$plusargs("trace")) trace = 1'b1;
    rx_valid = '0;
    rx_last = '0;
    rx_good = '0;
    rx_data = '0;

    repeat (20) @(posedge sys_clock);
    sys_reset <= 1'b0;
    conv_reset <= 1'b0;
    repeat (20) @(posedge sys_clock);

    // first slot has no decision, the next has no data
    next_number = FIRST_SLOT;
    slot_cycle = SLOT_SYS - 100;
    events_on = 1'b1;
    expected_incomplete += 1;
    expect_slot((FIRST_SLOT + 1) % SLOT_COUNT, 0);

    for (int step = 0; step < 15; step++) begin
      int slot;
      wait_event();
      if (step == 1) drain_enable = 1'b1;
      slot = (current_slot + 2) % SLOT_COUNT;
      if (step > 0) fork
        automatic int late_step = step - 1;
        automatic int late_slot = (current_slot + 1) % SLOT_COUNT;
        late_actions(late_step, late_slot);
      join_none
      scenario(step, slot);
      check(slot_distance(15'(current_slot), 15'(slot)) == 15'd2, $sformatf("step %0d set up within its slot", step));
    end

    wait_event();
    restart_case();

    // long enough for every ring entry to be reused
    for (int step = 0; step < 24; step++) begin
      wait_event();
      tail_scenario(step, (current_slot + 2) % SLOT_COUNT);
    end
    wait_event();
    expect_slot((current_slot + 2) % SLOT_COUNT, 0);
    repeat (2) wait_event();

    // flushes on exact cycles need a repeatable pipeline
    stall_percent = 0;
    auto_silent = 1'b1;
    wait_ports_idle();
    commit_sweep();
    reuse_commit_sweep();
    header_sweep();
    decision_sweep();
    claim_at_commit_sweep();

    // every expected marker on every antenna, counters as planned
    audit_markers();
    check(frame_drops == 32'(expected_frame_drops), $sformatf("frame drops %0d, expected %0d", frame_drops, expected_frame_drops));
    check(control_drops == 16'(expected_control_drops),
          $sformatf("control drops %0d, expected %0d", control_drops, expected_control_drops));
    check(foreign_frames == 16'(expected_foreign), $sformatf("foreign %0d, expected %0d", foreign_frames, expected_foreign));
    check(incomplete_slots == 16'(expected_incomplete),
          $sformatf("incomplete slots %0d, expected %0d", incomplete_slots, expected_incomplete));
    check(fcs_errors == 16'(expected_fcs), $sformatf("fcs errors %0d, expected %0d", fcs_errors, expected_fcs));
    check(claim_answers > 0 && commit_answers > 0, "no claim or commit answers seen");
    $display("%0d claim and %0d commit answers checked", claim_answers, commit_answers);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
