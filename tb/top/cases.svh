  // common steps
  task automatic open_logs();
    adc.log_file = $fopen({out_directory, "/adc.txt"}, "w");
    dac.log_file = $fopen({out_directory, "/dac.txt"}, "w");
    schedule_file = $fopen({out_directory, "/schedule.txt"}, "w");
    tick_file = $fopen({out_directory, "/ticks.txt"}, "w");
    uplink_file = $fopen({out_directory, "/uplink.txt"}, "w");
    if (adc.log_file == 0 || dac.log_file == 0 || schedule_file == 0 || tick_file == 0
        || uplink_file == 0)
      $fatal(1, "cannot write logs to %s", out_directory);
    $fwrite(schedule_file, "case %s\nantennas %0d\nslot_cycles %0d\n", case_name, ANTENNAS,
            SLOT_CYCLES);
`ifndef NETLIST_ANTENNAS
    chain_file = $fopen({out_directory, "/chains.txt"}, "w");
    chain_dac_file = $fopen({out_directory, "/chain_dac.txt"}, "w");
    if (chain_file == 0 || chain_dac_file == 0) $fatal(1, "cannot write logs to %s", out_directory);
`endif
  endtask

  // +read_identity reads BUILD_ID and RELEASE once, when the engine first answers
  bit identity_read = 0;

  task automatic read_identity();
    logic [31:0] build_id, release_number;
    identity_read = 1;
    register_read(16'h0018, build_id);
    register_read(16'h001C, release_number);
    $display("IDENTITY BUILD_ID 0x%h RELEASE 0x%h", build_id, release_number);
  endtask

  task automatic wait_for_id();
    logic [31:0] value;
    for (int n = 0; n < 40; n++) begin
      register_read(REG_ID, value);
      if (value == ENGINE_ID) begin
        if (!identity_read && $test$plusargs("read_identity")) read_identity();
        return;
      end
      #(5.0 * MICROSECOND);
    end
    fail($sformatf("ID register reads 0x%h, expected 0x%h", value, ENGINE_ID));
    -> finish_request;
    wait (0);
  endtask

  task automatic power_up();
    reset_n = 0;
    #(2.0 * MICROSECOND);
    reset_n = 1;
    wait_for_id();
  endtask

  task automatic write_server_address();
    register_write(REG_SERVER_MAC_HIGH, {16'h0, HOST_ADDRESS[47:32]});
    register_write(REG_SERVER_MAC_LOW, HOST_ADDRESS[31:0]);
    server_address = HOST_ADDRESS;
  endtask

  task automatic bring_up(input string set_name);
    string path;
    if (!$value$plusargs("settings=%s", path)) $fatal(1, "no +settings given");
    load_settings(path, set_name);
    power_up();
    write_server_address();
  endtask

  task automatic wait_ready();
    logic [31:0] status;
    logic [31:0] needed = (1 << STATUS_CONV_CLOCK) | (1 << STATUS_TRAINED) | (1 << STATUS_PORT0_UP)
                          | (1 << STATUS_PORT1_UP) | (1 << STATUS_DAC_STARTED);
    for (int n = 0; n < 80; n++) begin
      register_read(REG_STATUS, status);
      if ((status & needed) == needed) return;
      if (n % 20 == 19) note($sformatf("waiting for the engine, STATUS 0x%h", status));
      #(5.0 * MICROSECOND);
    end
    fail($sformatf("engine not ready, STATUS 0x%h", status));
    -> finish_request;
    wait (0);
  endtask

  task automatic write_delays(input int receive[4], input int transmit[4]);
    for (int a = 0; a < 4; a++) begin
      register_write(REG_RX_DELAY + 16'(4 * a), 32'(receive[a]));
      register_write(REG_TX_ADVANCE + 16'(4 * a), 32'(transmit[a]));
      if (a < ANTENNAS) begin
        rx_delay[a] = receive[a];
        tx_advance[a] = transmit[a];
      end
    end
    applied_rx_delay = rx_delay;
    applied_tx_advance = tx_advance;
  endtask

  task automatic write_default_slot(input setting_t setting);
    register_write(REG_DEFAULT_SLOT, {24'h0, setting.mask, 2'b00, setting.direction});
    register_write(REG_DEFAULT_FREQUENCY, setting.frequency);
    register_write(REG_DEFAULT_PHASE, {16'h0, setting.phase});
    default_direction = setting.direction;
    default_mask = setting.mask;
    default_frequency = setting.frequency;
    default_phase = setting.phase;
  endtask

  task automatic write_default_gains(input logic [63:0] gains);
    for (int a = 0; a < 4; a++) register_write(REG_DEFAULT_GAIN + 16'(4 * a), {16'h0, gains[16*a +: 16]});
    default_gains = gains;
  endtask

  task automatic check_configuration(input string when);
    for (int a = 0; a < 4; a++) begin
      expect_register(REG_RX_DELAY + 16'(4 * a), a < ANTENNAS ? 32'(rx_delay[a]) : 0,
                      $sformatf("RX_DELAY %0d %s", a, when));
      expect_register(REG_TX_ADVANCE + 16'(4 * a), a < ANTENNAS ? 32'(tx_advance[a]) : 0,
                      $sformatf("TX_ADVANCE %0d %s", a, when));
    end
    expect_register(REG_DEFAULT_SLOT, {24'h0, default_mask, 2'b00, default_direction},
                    {"DEFAULT_SLOT ", when});
    expect_register(REG_DEFAULT_FREQUENCY, default_frequency, {"DEFAULT_FREQUENCY ", when});
    expect_register(REG_DEFAULT_PHASE, {16'h0, default_phase}, {"DEFAULT_PHASE ", when});
    for (int a = 0; a < 4; a++)
      expect_register(REG_DEFAULT_GAIN + 16'(4 * a), a < ANTENNAS ? {16'h0, default_gains[16*a +: 16]} : 0,
                      $sformatf("DEFAULT_GAIN %0d %s", a, when));
    expect_register(REG_SERVER_MAC_HIGH, {16'h0, server_address[47:32]}, {"SERVER_MAC_HIGH ", when});
    expect_register(REG_SERVER_MAC_LOW, server_address[31:0], {"SERVER_MAC_LOW ", when});
  endtask

  task automatic start_timer(input int sfn, input int slot, input bit on_pps);
    int first = slot_of(sfn, slot);
    register_write(REG_START_SFN, {11'h0, 5'(slot), 6'h0, 10'(sfn)});
    start_on_pps = on_pps;
    expect_discontinuity();
    ticks_allowed = 1;
    if (on_pps) begin
      register_write(REG_CONTROL, 32'h1);
      if (!pps_enable) begin
        pps_first_edge = $realtime + 10.0 * MICROSECOND;
        pps_enable = 1;
      end
    end else begin
      register_write(REG_CONTROL, 32'h3);
    end
    // the inner fork keeps disable fork away from the host processes
    fork
      begin
        fork
          @(served);
          #(real'(SLOTS_PER_PPS + 2) * SLOT_TIME);
        join_any
        disable fork;
      end
    join
    if (current_slot < 0) begin
      logic [31:0] status, slot;
      register_read(REG_STATUS, status);
      register_read(REG_CURRENT_SLOT, slot);
      note($sformatf("no tick after the timer start, STATUS 0x%h CURRENT_SLOT %0d", status, slot));
    end
    check(current_slot == first, $sformatf("first tick names slot %0d, expected %0d", current_slot,
                                           first));
  endtask

  // no tick may follow once the timer has had time to stop
  task automatic stop_timer();
    register_write(REG_CONTROL, 32'h0);
    #(5.0 * MICROSECOND);
    ticks_allowed = 0;
    expect_discontinuity();
    #(2.0 * SLOT_TIME);
  endtask

  task automatic check_counter_registers();
    logic [31:0] value;
    int zero_low = 0, zero_high = 0, defaults = 0;
    for (int n = epoch_start; n < slot_sequence.size(); n++) begin
      int kind = final_zero_kind(slot_sequence[n]);
      zero_low += kind == 1;
      zero_high += kind != 0;
      defaults += !plans[slot_sequence[n]].control;
    end
    register_read(REG_ZERO_SLOTS, value);
    check(value >= 32'(zero_low) && value <= 32'(zero_high),
          $sformatf("ZERO_SLOTS %0d, expected %0d to %0d", value, zero_low, zero_high));
    register_read(REG_DEFAULT_SLOTS, value);
    check(value >= 32'(defaults) && value <= 32'(defaults + 1),
          $sformatf("DEFAULT_SLOTS %0d, expected %0d", value, defaults));
    register_read(REG_FRAME_DROPS, value);
    check(value >= 32'(frame_drops_low) && value <= 32'(frame_drops_high),
          $sformatf("FRAME_DROPS %0d, expected %0d to %0d", value, frame_drops_low, frame_drops_high));
    register_read(REG_CONTROL_DROPS, value);
    check(value >= 32'(control_drops_low) && value <= 32'(control_drops_high),
          $sformatf("CONTROL_DROPS %0d, expected %0d to %0d", value, control_drops_low,
                    control_drops_high));
    register_read(REG_UPLINK_DROPS, value);
    check(value >= 32'(uplink_drops_low) && value <= 32'(uplink_drops_high),
          $sformatf("UPLINK_DROPS %0d, expected %0d to %0d", value, uplink_drops_low,
                    uplink_drops_high));
    register_read(REG_PARITY_ERRORS, value);
    check(value == 0, $sformatf("PARITY_ERRORS %0d", value));
    register_read(REG_FOREIGN_FRAMES, value);
    check(value == 32'(foreign_expected), $sformatf("FOREIGN_FRAMES %0d, expected %0d", value,
                                                    foreign_expected));
    for (int p = 0; p < 2; p++) begin
      register_read(REG_FCS_ERRORS + 16'(4 * p), value);
      check(value >= 32'(fcs_expected[p]) && value <= 32'(fcs_expected[p] + fcs_maybe[p]),
            $sformatf("FCS_ERRORS %0d reads %0d, expected %0d to %0d", p, value, fcs_expected[p],
                      fcs_expected[p] + fcs_maybe[p]));
    end
    for (int c = 0; c < 5; c++) begin
      logic [15:0] address = c == 0 ? REG_ZERO_SLOTS : c == 1 ? REG_FRAME_DROPS
                             : c == 2 ? REG_CONTROL_DROPS : c == 3 ? REG_UPLINK_DROPS
                             : REG_DEFAULT_SLOTS;
      register_read(address, value);
      check(value >= last_tick_counter[c], $sformatf("register 0x%h reads %0d below the last tick's %0d",
                                                     address, value, last_tick_counter[c]));
    end
  endtask

  task automatic end_run();
    serving = 0;
    wait_slots(3);
    #(SLOT_TIME / 2.0);
    stop_timer();
    check_counter_registers();
  endtask

  // a board reset clears every counter; the plans start a new epoch
  task automatic new_epoch();
    epoch_start = slot_sequence.size();
    last_tick_counter = '{0, 0, 0, 0, 0};
    decision_lead = DEFAULT_LEAD;
    frame_drops_low = 0;
    frame_drops_high = 0;
    control_drops_low = 0;
    control_drops_high = 0;
    uplink_drops_low = 0;
    uplink_drops_high = 0;
    foreign_expected = 0;
    fcs_expected = '{0, 0};
    fcs_maybe = '{0, 0};
    server_address = BROADCAST_ADDRESS;
    rx_delay = '{0, 0, 0, 0};
    tx_advance = '{0, 0, 0, 0};
    applied_rx_delay = rx_delay;
    applied_tx_advance = tx_advance;
    default_direction = 2'b11;
    default_mask = 4'hF;
    default_frequency = 0;
    default_phase = 0;
    default_gains = 0;
    power_tick_seen = 0;
  endtask

  task automatic wait_idle(input int port);
    if (port == 0) wait (phy0.send_queue.size() == 0 && phy0.idle);
    else wait (phy1.send_queue.size() == 0 && phy1.idle);
  endtask

  function automatic ethernet_frame junk_frame(input header_t header, input int m, input int fragment,
                                               input int payload_bytes, input string label);
    ethernet_frame frame = iq_frame(header, m, fragment, 99, payload_bytes);
    frame.label = label;
    return frame;
  endfunction

  function automatic logic [7:0] fragment_bit(input int fragment);
    return 8'(1 << fragment);
  endfunction

  task automatic skip_fragment(input int m, input int fragment);
    if (!skip_fragments.exists(m)) skip_fragments[m] = 0;
    skip_fragments[m] |= fragment_bit(fragment);
  endtask

  task automatic send_good(input int port, input int m, input int fragment);
    ethernet_frame frame = iq_frame(iq_header(m, fragment), m, fragment, generation, PAYLOAD_BYTES);
    frame.slot = m;
    frame.fragment = fragment;
    queue_frame(port, frame);
  endtask

  // cases
  task automatic check_register_defaults();
    expect_register(REG_VARIANT, 32'(ANTENNAS), "VARIANT");
    expect_register(REG_CONTROL, 0, "CONTROL");
    expect_register(REG_START_SFN, 0, "START_SFN");
    expect_register(REG_LOCAL_MAC_HIGH, 32'h0200, "LOCAL_MAC_HIGH");
    expect_register(REG_LOCAL_MAC_LOW, 32'h0000_0001, "LOCAL_MAC_LOW");
    expect_register(REG_DECISION_LEAD, 32'(DEFAULT_LEAD), "DECISION_LEAD");
    expect_register(REG_UPLINK_GUARD, 32'(DEFAULT_LEAD), "UPLINK_GUARD");
    expect_register(REG_DEFAULT_SLOT, 32'h00F3, "DEFAULT_SLOT");
    expect_register(REG_DEFAULT_FREQUENCY, 0, "DEFAULT_FREQUENCY");
    expect_register(REG_DEFAULT_PHASE, 0, "DEFAULT_PHASE");
    for (int a = 0; a < 4; a++) begin
      expect_register(REG_RX_DELAY + 16'(4 * a), 0, $sformatf("RX_DELAY %0d", a));
      expect_register(REG_TX_ADVANCE + 16'(4 * a), 0, $sformatf("TX_ADVANCE %0d", a));
    end
    expect_register(REG_ZERO_SLOTS, 0, "ZERO_SLOTS");
    expect_register(REG_FRAME_DROPS, 0, "FRAME_DROPS");
    for (int a = 0; a < 4; a++) begin
      expect_register(REG_DEFAULT_GAIN + 16'(4 * a), 0, $sformatf("DEFAULT_GAIN %0d", a));
      expect_register(REG_RX_POWER + 16'(4 * a), 0, $sformatf("RX_POWER %0d", a));
      expect_register(REG_TX_SATURATIONS + 16'(4 * a), 0, $sformatf("TX_SATURATIONS %0d", a));
    end
    expect_register(REG_RX_POWER_SLOT, 0, "RX_POWER_SLOT");
    register_write(REG_RX_POWER, 32'h1234_5678);
    expect_register(REG_RX_POWER, 0, "RX_POWER 0 after an SPI write");
    expect_register(16'h0300, 0, "unlisted address 0x300");
    register_write(16'h0300, 32'hDEAD_BEEF);
    expect_register(16'h0300, 0, "unlisted address 0x300 after a write");
    register_write(REG_ZERO_SLOTS, 32'h1234_5678);
    expect_register(REG_ZERO_SLOTS, 0, "ZERO_SLOTS after an SPI write");
  endtask

  task automatic case_normal();
    int receive[4] = '{0, 0, 0, 0};
    int transmit[4] = '{0, 0, 0, 0};
    bring_up("mixed");
    check_register_defaults();
    expect_register(REG_SERVER_MAC_LOW, HOST_ADDRESS[31:0], "SERVER_MAC_LOW after a write");
    write_delays(receive, transmit);
    shuffle = 1;
    stalls = 1;
    wait_ready();
    serving = 1;
    start_timer(100, 7, 0);
    wait_slots(8);
    end_run();
  endtask

  task automatic case_pps_wrap();
    realtime first_tick_time;
    logic [31:0] status;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(1023, 15, 1);
    first_tick_time = $realtime;
    check(pps_edge_time.size() != 0 && first_tick_time - pps_edge_time[0] < 4.0 * MICROSECOND,
          $sformatf("first tick %0.2f us after the PPS edge",
                    (first_tick_time - pps_edge_time[0]) / MICROSECOND));
    expect_register(REG_CURRENT_SLOT, slot_of(1023, 15), "CURRENT_SLOT in the first slot");
    wait_slots(9);
    register_read(REG_STATUS, status);
    check(status[STATUS_TIMER_RUNNING] && status[STATUS_PPS_ALIGNED],
          $sformatf("STATUS 0x%h while running on PPS", status));
    end_run();
  endtask

  task automatic case_nco_switch();
    bring_up("switch");
    wait_ready();
    serving = 1;
    start_timer(200, 0, 0);
    wait_slots(8);
    end_run();
  endtask

  task automatic case_tick_timing();
    int receive[4] = '{64, 72, 80, 88};
    int transmit[4] = '{0, 0, 0, 0};
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(0, 0, 0);
    wait_slots(7);
    serving = 0;
    wait_slots(3);
    #(SLOT_TIME / 2.0);
    stop_timer();
    write_delays(receive, transmit);
    serving = 1;
    start_timer(5, 0, 0);
    wait_slots(7);
    end_run();
  endtask

  task automatic case_acceptance();
    header_t header;
    ethernet_frame frame;
    int n;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(0, 16, 0);
    while (current_slot < 27) begin
      n = current_slot;
      case (n)
        16: begin
          header = iq_header(18, 1);
          header.sfn = 1024;
          queue_frame(1, junk_frame(header, 18, 1, PAYLOAD_BYTES, "SFN 1024"));
          header = iq_header(19, 0);
          header.corrupt_checksum = 1;
          queue_frame(0, junk_frame(header, 19, 0, PAYLOAD_BYTES, "bad header checksum"));
          frame_drops_low += 2;
          frame_drops_high += 2;
        end
        17: begin
          header = iq_header(18, 8);
          queue_frame(0, junk_frame(header, 18, 8, PAYLOAD_BYTES, "fragment index 8"));
          header = iq_header(20, 3);
          header.count = 7;
          queue_frame(1, junk_frame(header, 20, 3, PAYLOAD_BYTES, "fragment count 7"));
          frame_drops_low += 2;
          frame_drops_high += 2;
        end
        18: begin
          header = iq_header(21, 5);
          header.length = PAYLOAD_BYTES - 4;
          queue_frame(1, junk_frame(header, 21, 5, PAYLOAD_BYTES - 4, "short payload length"));
          header = iq_header(21, 1);
          header.frame_type = 16'h0005;
          queue_frame(1, junk_frame(header, 21, 1, PAYLOAD_BYTES, "unknown type"));
          frame_drops_low += 2;
          frame_drops_high += 2;
        end
        19: begin
          header = iq_header(22, 4);
          header.version = 8'h02;
          queue_frame(0, junk_frame(header, 22, 4, PAYLOAD_BYTES, "version 2"));
          frame = junk_frame(iq_header(22, 3), 22, 3, PAYLOAD_BYTES, "bad FCS");
          frame.corrupt_fcs = 1;
          queue_frame(1, frame);
          frame_drops_low += 2;
          frame_drops_high += 2;
          fcs_expected[1] += 1;
        end
        20: begin
          header = iq_header(23, 5);
          queue_frame(1, junk_frame(header, 23, 5, PAYLOAD_BYTES - 4, "received length short"));
          frame = junk_frame(iq_header(23, 6), 23, 6, PAYLOAD_BYTES, "RX_ER");
          frame.error_byte = 100;
          queue_frame(0, frame);
          frame_drops_low += 1;
          frame_drops_high += 2;
          fcs_maybe[0] += 1;
        end
        21: begin
          // the long frame must follow fragment 7 and come before the good fragment 6
          skip_fragment(24, 6);
          skip_fragment(24, 7);
          skip_fragment(24, 0);
          send_good(1, 24, 7);
          header = iq_header(24, 6);
          header.length = PAYLOAD_BYTES + 4;
          queue_frame(1, junk_frame(header, 24, 6, PAYLOAD_BYTES + 4, "long payload length"));
          send_good(1, 24, 6);
          frame_drops_low += 1;
          frame_drops_high += 1;

          header = iq_header(24, 0);
          header.destination = BROADCAST_ADDRESS;
          frame = iq_frame(header, 24, 0, generation, PAYLOAD_BYTES);
          queue_frame(0, frame);
          header = iq_header(24, 2);
          header.destination = 48'h02_00_00_00_00_77;
          queue_frame(0, junk_frame(header, 24, 2, PAYLOAD_BYTES, "foreign address"));
          header = iq_header(24, 4);
          header.ethertype = 16'h0800;
          queue_frame(0, junk_frame(header, 24, 4, PAYLOAD_BYTES, "foreign EtherType"));
          foreign_expected += 2;
        end
        22: begin
          setting_t junk;
          junk.direction = 2'b11;
          junk.mask = 4'hF;
          junk.frequency = 32'h1357_9BDF;
          junk.phase = 16'h4321;
          junk.gains = 64'h7FFF_8000_1234_4321;
          queue_frame(0, control_frame(control_header(23), junk, SHORT_BODY_BYTES));
          queue_frame(0, control_frame(control_header(slot_after(n, 16)), junk, SHORT_BODY_BYTES));
          header = control_header(26);
          header.length = SHORT_BODY_BYTES - 1;
          queue_frame(1, control_frame(header, junk, SHORT_BODY_BYTES));
          control_drops_low += 3;
          control_drops_high += 3;
        end
        23: begin
          header = iq_header(25, 2);
          header.sfn = 0;
          header.slot = 25;
          queue_frame(0, junk_frame(header, 25, 2, PAYLOAD_BYTES, "slot 25"));
          frame_drops_low += 1;
          frame_drops_high += 1;
        end
        default: ;
      endcase
      wait_slots(1);
    end
    end_run();
  endtask

  task automatic case_duplicates();
    ethernet_frame copy_a, copy_b;
    int v;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(3, 0, 0);
    for (int step = 0; step < 6; step++) begin
      wait_slots(1);
      v = slot_after(current_slot, 3);
      case (step)
        0, 1: begin
          // copy B overlaps copy A by all but 0.5 us and fails its FCS
          int port_a = step;
          int fragment = step == 0 ? 2 : 5;
          skip_fragment(v, fragment);
          wait_idle(0);
          wait_idle(1);
          copy_a = iq_frame(iq_header(v, fragment), v, fragment, generation, PAYLOAD_BYTES);
          copy_b = junk_frame(iq_header(v, fragment), v, fragment, PAYLOAD_BYTES, "overlapping copy");
          copy_b.corrupt_fcs = 1;
          copy_b.follows = copy_a;
          copy_b.follow_delay = 0.5 * MICROSECOND;
          queue_frame(port_a, copy_a);
          queue_frame(1 - port_a, copy_b);
          frame_drops_low += 1;
          frame_drops_high += 1;
          fcs_expected[1 - port_a] += 1;
        end
        2, 3, 4: begin
          // identical copies started together, the offset moving the race across sys cycles
          realtime start = $realtime + MICROSECOND;
          skip_fragment(v, 4);
          wait_idle(0);
          wait_idle(1);
          start = $realtime + MICROSECOND;
          copy_a = iq_frame(iq_header(v, 4), v, 4, generation, PAYLOAD_BYTES);
          copy_b = iq_frame(iq_header(v, 4), v, 4, generation, PAYLOAD_BYTES);
          copy_a.not_before = start;
          copy_b.not_before = start + real'(step - 3) * 8000.0;
          queue_frame(0, copy_a);
          queue_frame(1, copy_b);
          frame_drops_low += 1;
          frame_drops_high += 1;
        end
        5: begin
          // a late copy with other data after the fragment is complete
          v = slot_after(current_slot, 2);
          copy_b = junk_frame(iq_header(v, 6), v, 6, PAYLOAD_BYTES, "copy after complete");
          foreach (phy0.send_queue[q])
            if (phy0.send_queue[q].slot == v && phy0.send_queue[q].fragment == 6)
              copy_b.follows = phy0.send_queue[q];
          check(copy_b.follows != null, "good copy of the late duplicate not found");
          copy_b.follow_delay = 5.0 * MICROSECOND;
          queue_frame(1, copy_b);
          frame_drops_low += 1;
          frame_drops_high += 1;
        end
        default: ;
      endcase
    end
    wait_slots(3);
    end_run();
  endtask

  task automatic case_incomplete();
    ethernet_frame frame;
    int v;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(7, 3, 0);
    wait_slots(2);
    v = slot_after(current_slot, 3);
    skip_fragment(v, 5);
    incomplete_slots[v] = 1;
    wait_slots(2);
    v = slot_after(current_slot, 3);
    skip_fragment(v, 0);
    incomplete_slots[v] = 1;
    wait_slots(1);
    v = slot_after(current_slot, 3);
    skip_fragment(v, 3);
    incomplete_slots[v] = 1;
    frame = junk_frame(iq_header(v, 3), v, 3, PAYLOAD_BYTES, "only copy with a bad FCS");
    frame.corrupt_fcs = 1;
    queue_frame(1, frame);
    frame_drops_low += 1;
    frame_drops_high += 1;
    fcs_expected[1] += 1;
    wait_slots(5);
    end_run();
  endtask

  // slots whose fragments were lost with a stopped receive clock are incomplete
  task automatic collect_flushed();
    ethernet_frame frame;
    while (phy0.flushed.size() != 0 || phy1.flushed.size() != 0) begin
      frame = phy0.flushed.size() != 0 ? phy0.flushed.pop_front() : phy1.flushed.pop_front();
      if (frame.slot >= 0) begin
        touch(frame.slot);
        plans[frame.slot].complete = 0;
      end
    end
  endtask

  task automatic case_link_loss();
    int n, down_ticks;
    bring_up("mixed");
    register_write(REG_DECISION_LEAD, 32'(3 * DEFAULT_LEAD));
    decision_lead = 3 * DEFAULT_LEAD;
    wait_ready();
    serving = 1;
    start_timer(9, 0, 0);
    wait_slots(4);

    // port 1 loses its receive clock in the middle of a frame for 2 ms scaled to short slots
    n = current_slot;
    link_expect[1] = 2;
    for (int m = -1; m <= 10; m++) begin
      int s = slot_after(n, m);
      touch(s);
      if (m >= 0) plans[s].link_rule = 1;
      plans[s].uplink_gap_ports = 2;
    end
    uplink_drops_high += 4 * 12;
    frame_drops_high += 1;
    begin
      bit stopped = 0;
      for (int q = 0; q < phy1.send_queue.size() && !stopped; q++)
        if (phy1.send_queue[q].slot >= 0) begin
          phy1.send_queue[q].stop_byte = 100;
          phy1.send_queue[q].stop_duration = 100.0 * MICROSECOND;
          stopped = 1;
        end
      check(stopped == 1, "no downlink frame on port 1 to stop");
    end
    wait (phy1.clock_stopped);
    down_ticks = 0;
    for (int s = 0; s < 9; s++) begin
      wait_slots(1);
      collect_flushed();
      if (plans[current_slot].has_flags && !plans[current_slot].flags[TICK_FLAG_LINK1_UP]) down_ticks++;
    end
    check(down_ticks >= 3, $sformatf("port 1 down in only %0d ticks of the outage", down_ticks));
    link_expect[1] = 1;
    tick_gap_allowed[1] = 1;
    wait_slots(3);

    // port 0 fails after the decision for the next slot and stays down across its boundary
    n = current_slot;
    touch(slot_after(n, 1));
    for (int a = 0; a < 4; a++) plans[slot_after(n, 1)].downlink[a] = EXPECT_ZERO;
    plans[slot_after(n, 1)].zero_kind = 1;
    for (int m = -1; m <= 3; m++) begin
      int s = slot_after(n, m);
      touch(s);
      plans[s].uplink_gap_ports = plans[s].uplink_gap_ports | 1;
      if (m >= 2) plans[s].link_rule = 1;
    end
    uplink_drops_high += 4 * 5;
    link_expect[0] = 2;
    #(SLOT_TIME - 5.0 * MICROSECOND);
    phy0.clock_enable = 0;
    #(10.0 * MICROSECOND);
    phy0.clock_enable = 1;
    wait_slots(1);
    check(plans[slot_after(n, 1)].has_flags && !plans[slot_after(n, 1)].flags[TICK_FLAG_LINK0_UP],
          $sformatf("tick %0d does not show port 0 down", slot_after(n, 1)));
    wait_slots(3);
    collect_flushed();
    link_expect[0] = 1;
    tick_gap_allowed[0] = 1;
    wait_slots(3);
    end_run();
  endtask

  task automatic case_conv_restart();
    int receive[4] = '{8, 16, 24, 32};
    int transmit[4] = '{0, 2, 4, 6};
    setting_t default_setting;
    logic [31:0] status;
    int first;
    default_setting.direction = 2'b11;
    default_setting.mask = 4'hF;
    default_setting.frequency = 32'h3E00_0000;
    default_setting.phase = 16'h2468;
    bring_up("mixed");
    write_delays(receive, transmit);
    write_default_slot(default_setting);
    wait_ready();
    serving = 1;
    start_timer(10, 0, 1);
    first = current_slot;

    // three complete slots queued when the converter clock stops, after three slot events
    wait_slots(1);
    send_downlink(slot_after(current_slot, 3), generation);
    skip_fragments[slot_after(current_slot, 3)] = 8'hFF;
    wait_slots(1);
    send_downlink(slot_after(current_slot, 3), generation);
    #(0.76 * SLOT_TIME);
    serving = 0;
    dac.tolerate_frame_errors = 1;
    adc.running = 0;
    expect_discontinuity();
    resumed_pending = '{1, 1};
    generation = 1;
    #(15.0 * MICROSECOND);
    register_read(REG_STATUS, status);
    check(!status[STATUS_CONV_CLOCK], $sformatf("STATUS 0x%h during the outage", status));
    #(15.0 * MICROSECOND);
    adc.running = 1;
    serving = 1;
    wait_slots(1);
    check(current_slot == slot_after(first, SLOTS_PER_PPS),
          $sformatf("timer restarted at slot %0d, expected %0d", current_slot,
                    slot_after(first, SLOTS_PER_PPS)));
    dac.tolerate_frame_errors = 0;
    check_incomplete_register("in the first slot after the restart");
    wait_slots(8);
    check_incomplete_register("before the timer stop");
    check_configuration("after the restart");
    end_run();
    expect_register(REG_FRAME_DROPS, 0, "FRAME_DROPS after the restart");
    register_read(REG_PPS_COUNT, status);
    check(status >= 2, $sformatf("PPS_COUNT %0d", status));
  endtask

  task automatic case_config_retention();
    int receive[4] = '{16, 8, 0, 24};
    int transmit[4] = '{6, 0, 2, 4};
    setting_t default_setting;
    logic [31:0] status;
    default_setting.direction = 2'b11;
    default_setting.mask = 4'hF;
    default_setting.frequency = 32'h4200_0000;
    default_setting.phase = 16'h9ABC;
    bring_up("mixed");
    write_delays(receive, transmit);
    write_default_slot(default_setting);
    wait_ready();

    dac.tolerate_frame_errors = 1;
    adc.running = 0;
    #(15.0 * MICROSECOND);
    register_read(REG_STATUS, status);
    check(!status[STATUS_CONV_CLOCK], $sformatf("STATUS 0x%h with the converter clock stopped", status));
    transmit[1] = 10;
    write_delays(receive, transmit);
    default_setting.phase = 16'h1357;
    write_default_slot(default_setting);
    check_configuration("with the converter clock stopped");
    adc.running = 1;
    wait_ready();
    dac.tolerate_frame_errors = 0;
    check_configuration("after the converter clock returned");

    serving = 1;
    start_timer(40, 4, 1);
    wait_slots(6);
    end_run();
  endtask

  task automatic case_tx_advance();
    int n;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(50, 0, 0);
    wait_slots(4);
    n = current_slot;
    #(3.0 * MICROSECOND);
    register_write(REG_TX_ADVANCE, 32'd8);
    tx_advance[0] = 8;
    applied_tx_advance = tx_advance;
    check(current_slot == n, "TX_ADVANCE write did not finish inside its slot");

    // the advance is latched at the boundary of n + 1 and moves the transmit boundary of n + 2 16 cycles
    // earlier, so antenna 0 has not sent the last samples of n + 1 when n + 2 starts. its gate finds a
    // data entry at the head and sends n + 2 as zeros, which is counted.
    touch(slot_after(n, 2));
    plans[slot_after(n, 2)].downlink[0] = EXPECT_ZERO;
    plans[slot_after(n, 2)].zero_kind = 1;
    wait_slots(4);

    // back to zero, which lengthens a slot and must not lose one
    n = current_slot;
    #(3.0 * MICROSECOND);
    register_write(REG_TX_ADVANCE, 32'd0);
    tx_advance[0] = 0;
    applied_tx_advance = tx_advance;
    check(current_slot == n, "TX_ADVANCE write did not finish inside its slot");
    wait_slots(4);
    end_run();
  endtask

  // board reset in traffic, with an SPI write and a frame in the first cycles after it
  task automatic board_reset(input int next_sfn);
    logic [31:0] value;
    logic [31:0] marker = {11'h0, 5'd19, 6'h0, 10'd345};
    serving = 0;
    #(10.0 * MICROSECOND);
    reset_n = 0;
    phy0.tolerate_errors = 1;
    phy1.tolerate_errors = 1;
    ticks_allowed = 0;
    dac.tolerate_frame_errors = 1;
    phy0.flush();
    phy1.flush();
    #(MICROSECOND);
    expect_discontinuity();
    new_epoch();
    fork
      register_write(REG_START_SFN, marker);
      send_good(0, 0, 0);
      begin
        #1;
        reset_n = 1;
      end
    join
    #(2.0 * SLOT_TIME);
    phy0.tolerate_errors = 0;
    phy1.tolerate_errors = 0;
    wait_for_id();
    register_read(REG_START_SFN, value);
    check(value == 0 || value == marker, $sformatf("START_SFN 0x%h after a write at reset release", value));
    expect_register(REG_CONTROL, 0, "CONTROL after the board reset");
    expect_register(REG_SERVER_MAC_LOW, 32'hFFFF_FFFF, "SERVER_MAC_LOW after the board reset");
    frame_drops_high += 1;
    register_read(REG_FRAME_DROPS, value);
    check(value <= 1, $sformatf("FRAME_DROPS %0d after the board reset", value));
    write_server_address();
    wait_ready();
    dac.tolerate_frame_errors = 0;
    serving = 1;
    start_timer(next_sfn, 0, 0);
  endtask

  task automatic case_resets();
    ethernet_frame pause, frame;
    int v;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(60, 0, 0);
    wait_slots(1);

    // receive domain of port 1 reset after an odd and an even number of frames. The link may
    // be seen down around the pause, so the next two slots may go out as zeros.
    link_expect[1] = 2;
    for (int count = 1; count <= 2; count++) begin
      v = slot_after(current_slot, 3);
      for (int m = -1; m < 3; m++) begin
        int s = slot_after(current_slot, m);
        touch(s);
        plans[s].uplink_gap_ports = plans[s].uplink_gap_ports | 2;
        if (m > 0) begin
          for (int a = 0; a < 4; a++) plans[s].downlink[a] = EXPECT_EITHER;
          plans[s].zero_kind = 2;
        end
      end
      uplink_drops_high += 4 * 4;
      for (int k = 1; k < FRAGMENTS; k += 2) skip_fragment(v, k);
      wait_idle(1);
      for (int k = 1; k < FRAGMENTS; k += 2) begin
        if (k == 2 * count + 1) begin
          pause = new;
          pause.stop_duration = 3.0 * MICROSECOND;
          queue_frame(1, pause);
        end
        frame = iq_frame(iq_header(v, k), v, k, generation, PAYLOAD_BYTES);
        frame.slot = v;
        frame.fragment = k;
        if (k == 2 * count + 1) frame.gap = 0;
        queue_frame(1, frame);
      end
      // the frame at reset release may be lost, so it is sent again on port 0
      frame = iq_frame(iq_header(v, 2 * count + 1), v, 2 * count + 1, generation, PAYLOAD_BYTES);
      frame.not_before = $realtime + 12.0 * MICROSECOND;
      queue_frame(0, frame);
      frame_drops_high += 1;
      wait_slots(1);
    end
    wait_slots(3);
    link_expect[1] = 1;
    tick_gap_allowed[1] = 1;

    // board reset after an odd and after an even number of slot events
    board_reset(300);
    check_incomplete_register("in the first slot after a board reset");
    wait_slots(3);
    board_reset(600);
    check_incomplete_register("in the first slot after the second board reset");
    wait_slots(2);
    check_incomplete_register("before the timer stop");
    end_run();
  endtask

  // one RX_POWER register (index 0 to 3) or RX_POWER_SLOT (index 4) against the latest tick. A read takes
  // longer than half a short slot, so one that saw a new tick arrive is not judged.
  task automatic read_power_register(input int index, input string when);
    logic [31:0] value, expected;
    int ticked = slots_ticked;
    logic [15:0] address = index < 4 ? REG_RX_POWER + 16'(4 * index) : REG_RX_POWER_SLOT;
    register_read(address, value);
    if (slots_ticked != ticked) begin
      note($sformatf("register 0x%h read across a tick, not judged (%s)", address, when));
      return;
    end
    if (!power_tick_seen) expected = 0;
    else if (index < 4) expected = tick_powers[index];
    else expected = {15'h0, tick_power_flag, 1'b0, 15'(tick_power_slot)};
    check(value == expected, $sformatf("register 0x%h reads 0x%h, the latest tick sent 0x%h (%s)", address, value,
                                       expected, when));
  endtask

  // every power register once, each read started just after a tick
  task automatic check_power_registers(input string when);
    for (int index = 4; index >= 0; index--) begin
      wait_slots(1);
      #(2.0 * MICROSECOND);
      read_power_register(index, when);
    end
  endtask

  // the saturation counts go to the schedule, where the checker compares them with the model
  task automatic record_saturations();
    logic [31:0] value;
    for (int a = 0; a < 4; a++) begin
      register_read(REG_TX_SATURATIONS + 16'(4 * a), value);
      if (a >= ANTENNAS) check(value == 0, $sformatf("TX_SATURATIONS %0d of an unfitted antenna reads %0d", a, value));
      else $fwrite(schedule_file, "saturations %0d %0d\n", a, value);
    end
  endtask

  // gains that change in every slot on every antenna, at advances 0, 1, 511 and 37 (1 and 511 in B), two
  // slots on DEFAULT_GAIN without a control entry and an antenna masked off in some slots. Full-scale
  // downlink data makes the boosted slots reach the limit.
  task automatic case_gain_slots();
    int receive[4] = '{0, 3, 511, 100};
    int transmit[4] = '{0, 1, 511, 37};
    int first;
    if (ANTENNAS == 2) begin
      receive = '{511, 1, 0, 0};
      transmit = '{1, 511, 0, 0};
    end
    bring_up("gains");

    // an advance of 511 samples needs the slot decided more than 1,022 conv cycles before the boundary
    register_write(REG_DECISION_LEAD, 32'(4 * DEFAULT_LEAD));
    decision_lead = 4 * DEFAULT_LEAD;
    write_delays(receive, transmit);
    write_default_gains(64'hB1E0_0001_7FFF_C000);
    check_configuration("before the start");
    generation = FULL_SCALE_GENERATION;
    wait_ready();
    serving = 1;
    start_timer(230, 0, 0);
    first = current_slot;
    for (int k = 4; k <= 7; k += 3) begin
      touch(slot_after(first, k));
      plans[slot_after(first, k)].skip_control = 1;
    end
    check_power_registers("in the first five slots");
    check_power_registers("in the next five slots");
    end_run();
    record_saturations();
  endtask

  // the powers of every tick through a timer stop and start and a reset of sys alone in the middle of a slot.
  // sys shares its reset with ctl on the board, so the reset is forced on the sys reset net. The ticks just
  // after it must carry zero powers with flag 5 clear, and the registers must be empty until the next tick.
  task automatic case_power_resets();
    int receive[4] = '{0, 5, 64, 33};
    int transmit[4] = '{0, 0, 0, 0};
    setting_t default_setting;
    int n;
    if (ANTENNAS == 2) receive = '{7, 64, 0, 0};

    // every slot runs on the default configuration, because a sys reset may empty the look-ahead table
    default_setting.direction = 2'b11;
    default_setting.mask = 4'hF;
    default_setting.frequency = 32'h3F80_0000;
    default_setting.phase = 16'h1357;
    default_setting.gains = 0;
    send_controls = 0;
    bring_up("mixed");
    write_delays(receive, transmit);
    write_default_slot(default_setting);
    wait_ready();
    serving = 1;
    start_timer(400, 0, 0);
    wait_slots(2);
    check_power_registers("before the timer stop");

    // timer stop in the middle of a slot, then a new timeline
    serving = 0;
    wait_slots(2);
    #(0.45 * SLOT_TIME);
    stop_timer();
    serving = 1;
    start_timer(900, 3, 0);
    wait_slots(4);

`ifndef NETLIST_ANTENNAS
    // sys reset alone a quarter slot after a boundary, when the records of the slot before have reached sys;
    // RX_POWER_SLOT is read before the next tick
    n = current_slot;
    #(0.25 * SLOT_TIME);
    serving = 0;
    // the prefetch FIFOs empty in the reset, so slot n turns to zeros part way through. The engine then
    // waits for the slot event of n + 1, which is never decided and goes out as zeros.
    for (int m = -1; m < 4; m++) begin
      int s = slot_after(n, m);
      touch(s);
      plans[s].uplink_gap_ports = 3;
      if (m == 0)
        for (int a = 0; a < 4; a++) plans[s].downlink[a] = EXPECT_CUT;
      if (m == 1)
        for (int a = 0; a < 4; a++) plans[s].downlink[a] = EXPECT_ZERO;
      if (m > 1)
        for (int a = 0; a < 4; a++) plans[s].downlink[a] = EXPECT_EITHER;
      if (m > 0) plans[s].zero_kind = 2;
    end
    link_expect = '{2, 2};
    tick_gap_allowed = '{1, 1};
    phy0.tolerate_errors = 1;
    phy1.tolerate_errors = 1;
    uplink_drops_high += 16;
    frame_drops_high += 16;
    // n + 1 begins undecided, and n + 2 loses in the reset the fragments that the host sent for it
    undecided_slots[slot_after(n, 1)] = 1;
    incomplete_override[slot_after(n, 2)] = 1;
    sys_reset_index = slot_sequence.size();
    force dut.sys_reset = 1'b1;
    #(2.0 * MICROSECOND);
    release dut.sys_reset;
    $fwrite(schedule_file, "powers_cleared %0d\n", slot_after(n, 1));
    sequence_expected = '{-1, -1};
    last_tick_counter = '{0, 0, 0, 0, 0};
    frame_drops_low = 0;
    power_tick_seen = 0;
    read_power_register(4, "after the sys reset");
    wait_slots(1);
    check(current_slot == slot_after(n, 1), $sformatf("tick %0d follows the sys reset in slot %0d", current_slot, n));
    phy0.tolerate_errors = 0;
    phy1.tolerate_errors = 0;
    serving = 1;
    check_incomplete_register("in the slot after the sys reset");
    wait_slots(2);
    link_expect = '{1, 1};
    check_power_registers("after the sys reset");
    wait_slots(1);
    check_incomplete_register("before the timer stop");
`endif
    end_run();
  endtask

  // a timer stop late in a slot that every antenna plays, after the next slot is decided and its marker
  // and first words are in the prefetch FIFOs, then a free-running start about 20 us later. The start
  // gives every TX chain a boundary with its enable clear, so the first slot of the new timeline is zeros
  // and counted, the stale entries are discarded, and the slot after it plays the data sent for it.
  task automatic case_stop_restart();
    int n, first;
    realtime stop_time;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(300, 0, 0);
    wait_slots(3);

    // the serve of the last tick sent slot n + 1, so nothing is on the wire at the stop
    serving = 0;
    wait_slots(1);
    n = current_slot;
    fork
      held_register_write(REG_CONTROL, 32'h0);
      begin
        #(0.9 * SLOT_TIME);
        check(spi_holding, "CONTROL write not waiting for its release");
        spi_release = 1;
        stop_time = $realtime;
      end
    join
`ifndef NETLIST_ANTENNAS
    // slot n has ended by then and the start is still some microseconds away
    fork
      begin
        #(15.0 * MICROSECOND);
        check(!dut.chain[0].fifo_empty && !dut.chain[1].fifo_empty,
              $sformatf("a prefetch FIFO is empty after the stop in slot %0d, the case needs stale entries", n));
      end
    join_none
`endif

    // slot n + 1 never starts, and the new timeline is numbered far from it
    start_timer(700, 0, 0);
    first = current_slot;
    note($sformatf("timer stopped in slot %0d, restarted %0.2f us later", n,
                   (plans[first].tick_time - stop_time) / MICROSECOND));
    send_downlink(slot_after(first, 1), generation);
    send_downlink(slot_after(first, 2), generation);
    serving = 1;
    check_incomplete_register("in the first slot of the new timeline");
    wait_slots(6);
    check_incomplete_register("before the timer stop");
    end_run();
  endtask

`ifndef NETLIST_ANTENNAS
  // two timelines started on 1PPS, the first edge in a cycle between strobes and the second in a strobe
  // cycle, with odd delays and advances so that the chains' boundaries fall on both conv cycle phases
  task automatic case_pps_phase();
    int receive[4] = '{1, 4, 7, 2};
    int transmit[4] = '{3, 0, 5, 2};
    realtime first_tick_time;
    bring_up("mixed");
    write_delays(receive, transmit);
    wait_ready();
    serving = 1;
    for (int phase = 0; phase < 2; phase++) begin
      int boundaries = 0;
      pps_phase = phase;
      start_timer(300 + 100 * phase, 0, 1);
      first_tick_time = $realtime;
      check(pps_edge_time.size() != 0 && first_tick_time - pps_edge_time[$] < 4.0 * MICROSECOND,
            $sformatf("first tick %0.2f us after the PPS edge",
                      (first_tick_time - pps_edge_time[$]) / MICROSECOND));
      check(pps_edge_strobe.size() != 0 && pps_edge_strobe[$] == phase,
            $sformatf("PPS edge that started timeline %0d came with strobe %0d, expected %0d", phase,
                      pps_edge_strobe.size() != 0 ? pps_edge_strobe[$] : -1, phase));
      for (int a = 0; a < ANTENNAS; a++) boundaries -= rx_boundaries[a] + tx_boundaries[a];
      wait_slots(6);
      for (int a = 0; a < ANTENNAS; a++) boundaries += rx_boundaries[a] + tx_boundaries[a];
      check(boundaries >= 2 * ANTENNAS * 5, $sformatf("only %0d chain boundaries in six slots of timeline %0d",
                                                      boundaries, phase));
      if (phase == 0) begin
        serving = 0;
        wait_slots(3);
        #(SLOT_TIME / 2.0);
        stop_timer();
        serving = 1;
      end
    end
    end_run();
  endtask

  // later 1PPS edges moved off their nominal place, counted in conv cycles from the edge that started the
  // timeline. An aligned edge is seen in cycle S - 1 of the slot before a PPS boundary after a start on an
  // edge between strobes (phase 0) and in cycle S - 2 after one in a strobe cycle (phase 1). The flag must
  // hold for an edge seen from cycle S - 4 to cycle 1 of the next slot, and the last edge of each timeline
  // falls just outside that window.
  localparam int PPS_CYCLES = SLOTS_PER_PPS * SLOT_CYCLES;
  localparam int PPS_HIGH_CYCLES = 2458;  // 20 us
  localparam int JITTER_EDGES = 6;

  int jitter_offset[2][JITTER_EDGES] = '{'{-3, -2, -1, 1, 2, 3}, '{-2, -1, 1, 2, 3, -3}};
  int jitter_start_slot;
  event jitter_edge;

  function automatic int seen_cycle(input int phase, input int offset);
    return (phase == 0 ? -1 : -2) + offset;
  endfunction

  function automatic bit in_window(input int phase, input int offset);
    return seen_cycle(phase, offset) >= -4 && seen_cycle(phase, offset) <= 1;
  endfunction

  function automatic int jitter_boundary(input int edge_number);
    return slot_after(jitter_start_slot, (edge_number + 1) * SLOTS_PER_PPS);
  endfunction

  task automatic drive_jitter_edges(input int phase);
    int position = 0;

    // start edge, once the enable has reached the timer
    wait (dut.timer.enable_held);
    #(10.0 * MICROSECOND);
    place_pps_edge();
    raise_pps();

    for (int k = 0; k < JITTER_EDGES; k++) begin
      int target = (k + 1) * PPS_CYCLES + jitter_offset[phase][k];
      repeat (PPS_HIGH_CYCLES) @(posedge conv_clock_seen);
      pps = 0;
      repeat (target - position - PPS_HIGH_CYCLES) @(posedge conv_clock_seen);
      #(CONV_HALF_PERIOD);
      if (!in_window(phase, jitter_offset[phase][k]))
        aligned_lost_slot = seen_cycle(phase, jitter_offset[phase][k]) < 0 ? jitter_boundary(k)
                            : slot_after(jitter_boundary(k), 1);
      raise_pps();
      position = target;
      -> jitter_edge;
    end
    repeat (PPS_HIGH_CYCLES) @(posedge conv_clock_seen);
    pps = 0;
  endtask

  task automatic case_pps_jitter();
    logic [31:0] status;
    bring_up("mixed");
    wait_ready();
    pps_by_case = 1;
    for (int phase = 0; phase < 2; phase++) begin
      pps_phase = phase;
      jitter_start_slot = slot_of(300 + 100 * phase, 0);
      fork
        drive_jitter_edges(phase);
      join_none
      start_timer(300 + 100 * phase, 0, 1);
      check(pps_edge_strobe.size() != 0 && pps_edge_strobe[$] == phase,
            $sformatf("PPS edge that started timeline %0d came with strobe %0d, expected %0d", phase,
                      pps_edge_strobe.size() != 0 ? pps_edge_strobe[$] : -1, phase));

      for (int k = 0; k < JITTER_EDGES; k++) begin
        int offset = jitter_offset[phase][k];
        bit aligned_expected = in_window(phase, offset);
        @(jitter_edge);
        #(2.0 * MICROSECOND);
        if (aligned_expected)
          check(dut.timer.next_pps_slot == SLOT_BITS'(jitter_boundary(k + 1)),
                $sformatf("edge at offset %0d in phase %0d: next PPS slot %0d, expected %0d", offset, phase,
                          dut.timer.next_pps_slot, jitter_boundary(k + 1)));
        register_read(REG_STATUS, status);
        check(status[STATUS_PPS_ALIGNED] == aligned_expected,
              $sformatf("edge at offset %0d in phase %0d, seen %0d cycles from the boundary: STATUS PPS aligned %b",
                        offset, phase, seen_cycle(phase, offset), status[STATUS_PPS_ALIGNED]));
        note($sformatf("edge at offset %0d in phase %0d, seen %0d cycles from the boundary: STATUS 0x%h, next PPS slot %0d",
                       offset, phase, seen_cycle(phase, offset), status, dut.timer.next_pps_slot));
      end

      // the ticks up to the cleared flag and after it
      wait_slots(3);
      check(plans.exists(aligned_lost_slot) && plans[aligned_lost_slot].seen
            && !plans[aligned_lost_slot].flags[TICK_FLAG_PPS_ALIGNED]
            && plans[slot_after(aligned_lost_slot, -1)].flags[TICK_FLAG_PPS_ALIGNED],
            $sformatf("timeline %0d: PPS aligned flag not cleared from the tick of slot %0d", phase,
                      aligned_lost_slot));
      if (phase == 0) begin
        #(SLOT_TIME / 2.0);
        stop_timer();
      end
    end
    end_run();
  endtask

`endif

  // the last fragment of a slot ends after the latest decision time. In the first slot its header comes
  // before the earliest decision, so it is claimed and still in flight at the decision, and in the second
  // its header comes after the decision and is refused. Both slots go out as zeros on every antenna.
  // preamble, Ethernet and engine headers at 8 ns a byte
  localparam realtime HEADER_TIME = 38.0 * 8000.0;

  task automatic case_late_fragment();
    ethernet_frame frame;
    int late_slot[2];
    int fragment[2] = '{6, 3};
    realtime offset[2];
    logic [31:0] incomplete_before, incomplete_after;
    offset[0] = -(TICK_LATENCY_LIMIT + HEADER_TIME + MICROSECOND);
    offset[1] = MICROSECOND;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(70, 0, 0);
    wait_slots(2);
    register_read(REG_INCOMPLETE_SLOTS, incomplete_before);
    for (int step = 0; step < 2; step++) begin
      late_slot[step] = slot_after(current_slot, 3);
      skip_fragment(late_slot[step], fragment[step]);
      wait_slots(1);
      check(current_slot == slot_after(late_slot[step], -2), "slot numbering moved during the case");
      wait_slots(1);
      frame = iq_frame(iq_header(late_slot[step], fragment[step]), late_slot[step], fragment[step],
                       generation, PAYLOAD_BYTES);
      frame.slot = late_slot[step];
      frame.fragment = fragment[step];
      frame.not_before = latest_decision(late_slot[step]) + offset[step];
      queue_frame(fragment[step] % 2, frame);
      if (step == 1) begin
        frame_drops_low += 1;
        frame_drops_high += 1;
      end
      wait_slots(1);

      // the frame must have left when planned, or the header falls on the other side of the decision
      check(frame.start_time > 0.0 && frame.start_time - frame.not_before < SYS_PERIOD,
            $sformatf("late fragment of slot %0d started %0.2f us after its planned time", late_slot[step],
                      (frame.start_time - frame.not_before) / MICROSECOND));
      check(arrival_class(late_slot[step]) == 2,
            $sformatf("slot %0d: last fragment not after its decision", late_slot[step]));
    end
    wait_slots(2);
    register_read(REG_INCOMPLETE_SLOTS, incomplete_after);
    check(incomplete_after - incomplete_before == 2,
          $sformatf("INCOMPLETE_SLOTS went from %0d to %0d, expected two more", incomplete_before,
                    incomplete_after));
    end_run();
  endtask

`ifndef NETLIST_ANTENNAS
  // each receive clock stops in the middle of a downlink frame for 2 us, which resets that rx domain. A
  // fragment then starts in the first byte time after the rx reset ends. The PHY has sent idle bytes
  // since its clock returned, so RX_DV has been low and the fragment must be taken whole. A second copy
  // with other data follows and must be dropped as a duplicate.
  task automatic case_receive_resets();
    ethernet_frame frame;
    int n, v, fragment;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(80, 0, 0);
    wait_slots(2);
    for (int p = 0; p < 2; p++) begin
      bit stopped = 0;
      n = current_slot;
      v = slot_after(n, 3);
      fragment = 4 + p;
      skip_fragment(v, fragment);
      link_expect[p] = 2;
      for (int m = -1; m <= 0; m++) begin
        touch(slot_after(n, m));
        plans[slot_after(n, m)].uplink_gap_ports = plans[slot_after(n, m)].uplink_gap_ports | (1 << p);
      end
      uplink_drops_high += 8;

      for (int q = 0; q < (p == 0 ? phy0.send_queue.size() : phy1.send_queue.size()) && !stopped; q++) begin
        frame = p == 0 ? phy0.send_queue[q] : phy1.send_queue[q];
        if (frame.slot >= 0) begin
          frame.stop_byte = 100;
          frame.stop_duration = 2.0 * MICROSECOND;
          stopped = 1;
        end
      end
      check(stopped, $sformatf("no downlink frame on port %0d to stop", p));
      frame_drops_low += 1;
      frame_drops_high += 1;

      if (p == 0) wait (phy0.clock_stopped);
      else wait (phy1.clock_stopped);
      frame = iq_frame(iq_header(v, fragment), v, fragment, generation, PAYLOAD_BYTES);
      frame.slot = v;
      frame.fragment = fragment;
      frame.at_release = 1;
      frame.label = "fragment at the rx reset release";
      queue_frame(p, frame);
      if (p == 0) wait (phy0.release_start > 0.0 && phy0.send_queue.size() == 0);
      else wait (phy1.release_start > 0.0 && phy1.send_queue.size() == 0);
      queue_frame(p, junk_frame(iq_header(v, fragment), v, fragment, PAYLOAD_BYTES, "copy after the release"));
      frame_drops_low += 1;
      frame_drops_high += 1;
      collect_flushed();
      wait_slots(1);
      collect_flushed();
      link_expect[p] = 1;
      tick_gap_allowed[p] = 1;
      if (p == 0) phy0.release_start = 0.0;
      else phy1.release_start = 0.0;
      wait_slots(3);
    end
    end_run();
  endtask

  // the ADC clock stops for 20 us in the middle of a slot with traffic both ways, which resets conv and
  // dac. An RX_DELAY write has its last SCK edge in the first conv cycle after the conv reset ends, and
  // the timeline that restarts on the next PPS edge must use it.
  task automatic case_conv_reset();
    int receive[4] = '{6, 14, 22, 30};
    int transmit[4] = '{4, 0, 2, 6};
    int first;
    realtime stop_time, release_time;
    bring_up("mixed");
    write_delays(receive, transmit);
    wait_ready();
    serving = 1;
    start_timer(20, 0, 1);
    first = current_slot;
    wait_slots(3);

    #(0.35 * SLOT_TIME);
    serving = 0;
    dac.tolerate_frame_errors = 1;
    adc.running = 0;
    stop_time = $realtime;
    expect_discontinuity();
    resumed_pending = '{1, 1};
    generation = 1;

    // frames still queued or on the wire reach a sys side without a timeline and are dropped
    frame_drops_high += phy0.send_queue.size() + phy1.send_queue.size() + 2;
    uplink_drops_high += 8;

    fork
      held_register_write(REG_RX_DELAY, 32'd40);
      begin
        #(20.0 * MICROSECOND);
        check(spi_holding, "RX_DELAY write not waiting for the release when the ADC clock returns");
        check(dut.conv_reset, "conv not in reset 20 us after the ADC clock stopped");
        adc.running = 1;
        @(negedge dut.conv_reset);
        release_time = $realtime;
        spi_release = 1;
      end
    join
    note($sformatf("conv reset ended %0.2f us after the ADC clock stopped", (release_time - stop_time)
                   / MICROSECOND));
    rx_delay[0] = 40;
    applied_rx_delay = rx_delay;
    serving = 1;
    wait_slots(1);
    check(current_slot == slot_after(first, SLOTS_PER_PPS),
          $sformatf("timer restarted at slot %0d, expected %0d", current_slot, slot_after(first, SLOTS_PER_PPS)));
    dac.tolerate_frame_errors = 0;
    check_incomplete_register("in the first slot after the conv reset");
    wait_slots(7);
    check_incomplete_register("before the timer stop");
    check_configuration("after the conv reset");
    end_run();
  endtask

  // the DAC PLL loses lock for 2 us while conv runs, which resets dac alone. No board input can do this,
  // so its lock is forced low. The DAC crossing restarts within the slot, every DAC resumes on one sample
  // and the chains, ticks and counters run on. The checker aligns the DAC again from the next slot.
  int dac_starts = 0;

  task automatic case_dac_reset();
    int n;
    realtime release_time;
    bring_up("mixed");
    wait_ready();
    serving = 1;
    start_timer(90, 0, 0);
    wait_slots(4);

    n = current_slot;
    touch(n);
    for (int a = 0; a < 4; a++) plans[n].downlink[a] = EXPECT_SKIP;
    $fwrite(schedule_file, "dac_restart %0d\n", slot_after(n, 1));
    fork
      forever begin
        @(posedge dut.dac.started);
        dac_starts++;
      end
    join_none
    #(2.0 * MICROSECOND);
    dac.tolerate_frame_errors = 1;
    force dut.clocks.dac_lock = 1'b0;
    #(2.0 * MICROSECOND);
    release dut.clocks.dac_lock;
    check(dut.dac_reset, "dac not in reset after its PLL lost lock");
    check(!dut.dac.started, "DAC crossing still started during the dac reset");
    check(!dut.conv_reset, "conv reset with the DAC PLL");
    @(negedge dut.dac_reset);
    release_time = $realtime;
    wait (dut.dac.started);
    note($sformatf("DAC crossing started %0.2f us after the dac reset ended",
                   ($realtime - release_time) / MICROSECOND));
    #(MICROSECOND);
    dac.tolerate_frame_errors = 0;
    check(current_slot == n, "the DAC restart took more than its slot");
    wait_slots(6);
    check(!dut.dac.underflow, "the DAC crossing ran empty after its restart");
    check(dac_starts == 1, $sformatf("the DAC crossing started %0d times after one dac reset", dac_starts));
    end_run();
  endtask

  // a 1PPS edge placed against an ADC clock stop in the second slot of a timeline started on 1PPS, and a
  // restart on the first edge after the lanes have trained. Each restarted timeline is the started
  // timeline of the next offset, and the last one runs on for the checker.
  longint conv_rising_edges = 0;
  realtime clock_stop_time;

  always @(posedge conv_clock_seen) conv_rising_edges++;

  function automatic string edge_name(input int offset_ns);
    if (offset_ns < 0) return $sformatf("1PPS edge %0d ns before the ADC clock stop", -offset_ns);
    return $sformatf("1PPS edge %0d ns after the ADC clock stop", offset_ns);
  endfunction

  task automatic pulse_pps();
    raise_pps();
    fork
      begin
        #(5.0 * MICROSECOND);
        pps = 0;
      end
    join_none
  endtask

  // the source stops only at a sample boundary, so the stop is set whole samples ahead and the edge can
  // lead it. The stop time is that of the last bit clock edge, and conv_edges counts the conv clock edges
  // after the 1PPS edge.
  task automatic stop_clock_at_pps(input int offset_ns, output int conv_edges);
    realtime sample_time = 1.0e12 / (61.44e6 * (1.0 + adc.ppm * 1.0e-6));
    int ahead = (offset_ns < 0 ? int'($ceil(-real'(offset_ns) * 1000.0 / sample_time)) : 0) + 2;
    longint edges_before = 0;
    @(adc.sample_index);
    clock_stop_time = $realtime + real'(ahead) * sample_time - sample_time / 8.0;
    fork
      begin
        repeat (ahead - 1) @(adc.sample_index);
        adc.running = 0;
      end
      begin
        #(clock_stop_time + real'(offset_ns) * 1000.0 - $realtime);
        edges_before = conv_rising_edges;
        pulse_pps();
      end
    join
    #(clock_stop_time + real'(offset_ns > 0 ? offset_ns : 0) * 1000.0 + MICROSECOND - $realtime);
    conv_edges = int'(conv_rising_edges - edges_before);
  endtask

  // an edge that the running timer takes in slot n, from cycle 2 on, makes the next edge start slot
  // n + 1 + SLOTS_PER_PPS, and an edge that conv never sees adds SLOTS_PER_PPS in ctl. The timer acts on
  // an edge about four conv cycles after it first samples it high, so an edge followed by two to five conv
  // edges before the stop may go either way.
  task automatic clock_stop_restarts(input int offsets_ns[$]);
    int started, expected, alternative, edges;
    bring_up("mixed");
    wait_ready();
    pps_by_case = 1;
    serving = 1;
    fork
      begin
        wait (dut.timer.enable_held);
        #(10.0 * MICROSECOND);
        pulse_pps();
      end
    join_none
    start_timer(1023, 18, 1);
    started = current_slot;

    foreach (offsets_ns[k]) begin
      wait_slots(1);
      #(0.75 * SLOT_TIME);
      serving = 0;
      dac.tolerate_frame_errors = 1;
      frame_drops_high += phy0.send_queue.size() + phy1.send_queue.size() + 2;
      control_drops_high += 2;
      uplink_drops_high += 8;
      expect_discontinuity();
      resumed_pending = '{1, 1};
      generation++;
      stop_clock_at_pps(offsets_ns[k], edges);

      expected = slot_after(started, edges >= 6 ? 2 + SLOTS_PER_PPS : 2 * SLOTS_PER_PPS);
      alternative = edges >= 2 ? slot_after(started, 2 + SLOTS_PER_PPS) : expected;
      if (offsets_ns[k] > 0)
        check(edges == 0, $sformatf("%s, conv edges after it: %0d", edge_name(offsets_ns[k]), edges));
      #(clock_stop_time + 20.0 * MICROSECOND - $realtime);
      adc.running = 1;

      wait_ready();
      #(2.0 * MICROSECOND);
      serving = 1;
      pulse_pps();
      fork
        begin
          fork
            @(served);
            #(4.0 * SLOT_TIME);
          join_any
          disable fork;
        end
      join
      if (current_slot < 0) begin
        fail($sformatf("%s: no tick after the restart edge", edge_name(offsets_ns[k])));
        return;
      end
      check(current_slot == expected || current_slot == alternative,
            $sformatf("%s, conv edges after it: %0d, restart at slot %0d, expected %0d", edge_name(offsets_ns[k]),
                      edges, current_slot, expected));
      note($sformatf("%s, conv edges after it: %0d, restart at slot %0d, expected %0d%s", edge_name(offsets_ns[k]),
                     edges, current_slot, expected,
                     alternative != expected ? $sformatf(" or %0d", alternative) : ""));
      dac.tolerate_frame_errors = 0;
      started = current_slot;
    end

    wait_slots(1);
    end_run();
    expect_register(REG_PPS_COUNT, 32'(pps_edges), "PPS_COUNT");
  endtask

  task automatic case_pps_after_clock_stop();
    clock_stop_restarts('{10, 35, 60, 1000});
  endtask

  task automatic case_pps_before_clock_stop();
    clock_stop_restarts('{-4, -60, -150, -400});
  endtask
`endif

`ifndef NETLIST_ANTENNAS
  // configuration writes landing in conv in a chosen cycle around a timeline start or a nominal boundary.
  // The registers are numbered DEFAULT_SLOT, DEFAULT_FREQUENCY, DEFAULT_PHASE, DEFAULT_GAIN 0 to 3,
  // RX_DELAY 0 to 3 and TX_ADVANCE 0 to 3. Offsets count conv cycles from cycle 0 of the slot to the
  // first cycle in which conv holds the new value.
  localparam int CONFIG_REGISTERS = 15;
  localparam int OFFSET_LOW = -6;
  localparam int OFFSET_HIGH = 3;
  localparam int OFFSETS = OFFSET_HIGH - OFFSET_LOW + 1;

  typedef enum int {USE_RX_ENABLE, USE_TX_ENABLE, USE_RX_FREQUENCY, USE_TX_FREQUENCY, USE_RX_PHASE, USE_TX_PHASE,
                    USE_TX_GAIN, USE_RX_DELAY, USE_TX_ADVANCE, USE_UPLINK} use_kind_t;

  typedef struct {
    int register_index;
    longint cycle;
    logic [31:0] value;
  } landing_t;

  typedef struct {
    longint cycle;
    bit enable;
    logic [31:0] frequency;
    logic [15:0] phase;
    logic [15:0] gain;
  } chain_take_t;

  // kind 0 is a timeline start with slot its first slot, kind 1 the nominal boundary that starts slot
  typedef struct {
    int register_index;
    int kind;
    int slot;
    longint cycle;
    int offset;
    logic [31:0] old_value;
    logic [31:0] new_value;
  } timed_write_t;

  bit boundary_watch = 0;
  longint conv_cycle = 0;
  int strobe_parity = -1;
  longint arrivals[$];
  longint start_cycles[$];
  longint nominal_cycle[int];
  longint last_nominal_cycle = -1;
  int last_nominal_slot = -1;
  logic [31:0] conv_value[CONFIG_REGISTERS];
  landing_t landings[$];
  chain_take_t rx_takes[int];
  chain_take_t tx_takes[int];
  timed_write_t timed_writes[$];
  logic [31:0] config_sets[2][CONFIG_REGISTERS];
  logic [31:0] written[CONFIG_REGISTERS];
  // parity of the offsets that configuration copies can reach, or -1 for both
  int reachable_parity = -1;
  bit parity_seen[2] = '{0, 0};
  longint last_arrival = -1;
  int arrival_spacing[int];
  // SPI release to the arrival that it aims at, in conv cycles, placing the register update in the middle of
  // the handshake period before that arrival
  int release_ahead = 19;

  function automatic logic [15:0] register_address(input int r);
    if (r == 0) return REG_DEFAULT_SLOT;
    if (r == 1) return REG_DEFAULT_FREQUENCY;
    if (r == 2) return REG_DEFAULT_PHASE;
    if (r < 7) return REG_DEFAULT_GAIN + 16'(4 * (r - 3));
    if (r < 11) return REG_RX_DELAY + 16'(4 * (r - 7));
    return REG_TX_ADVANCE + 16'(4 * (r - 11));
  endfunction

  function automatic string register_name(input int r);
    if (r == 0) return "DEFAULT_SLOT";
    if (r == 1) return "DEFAULT_FREQUENCY";
    if (r == 2) return "DEFAULT_PHASE";
    if (r < 7) return $sformatf("DEFAULT_GAIN %0d", r - 3);
    if (r < 11) return $sformatf("RX_DELAY %0d", r - 7);
    return $sformatf("TX_ADVANCE %0d", r - 11);
  endfunction

  function automatic int register_antenna(input int r);
    return r < 3 ? -1 : r < 7 ? r - 3 : r < 11 ? r - 7 : r - 11;
  endfunction

  function automatic bit register_fitted(input int r);
    return register_antenna(r) < ANTENNAS;
  endfunction

  // the register as conv holds it
  function automatic logic [31:0] conv_register(input int r);
    int a = register_antenna(r);
    if (a >= ANTENNAS) return 0;
    if (r == 0) return {24'h0, dut.default_config_conv.antenna_mask, 2'b00, dut.default_config_conv.direction};
    if (r == 1) return dut.default_config_conv.nco_frequency;
    if (r == 2) return {16'h0, dut.default_config_conv.nco_phase};
    if (r < 7) return {16'h0, dut.default_config_conv.gain[a]};
    if (r < 11) return {23'h0, dut.rx_delay[9*a +: 9]};
    return {23'h0, dut.tx_advance[9*a +: 9]};
  endfunction

  // conv monitors
  always @(posedge conv_clock_seen) conv_cycle <= conv_cycle + 1;

  initial begin
    bit arrived = 0;
    wait (boundary_watch);
    @(negedge conv_clock_seen);
    for (int r = 0; r < CONFIG_REGISTERS; r++) begin
      conv_value[r] = conv_register(r);
      landings.push_back('{r, conv_cycle, conv_value[r]});
    end
    if (dut.timer.strobe) strobe_parity = int'(conv_cycle % 2);
    else strobe_parity = int'((conv_cycle + 1) % 2);
    forever begin
      @(negedge conv_clock_seen);

      // conv takes a new copy only in the cycle after an arrival
      if (arrived)
        for (int r = 0; r < CONFIG_REGISTERS; r++)
          if (conv_register(r) != conv_value[r]) begin
            conv_value[r] = conv_register(r);
            landings.push_back('{r, conv_cycle, conv_value[r]});
          end
      arrived = dut.conv_configuration.arrived;
      if (arrived) begin
        arrivals.push_back(conv_cycle + 1);
        if (arrivals.size() > 16) void'(arrivals.pop_front());
        if (last_arrival >= 0) arrival_spacing[int'(conv_cycle + 1 - last_arrival)]++;
        last_arrival = conv_cycle + 1;
      end
      if (dut.timer.start_now) start_cycles.push_back(conv_cycle + 1);
      if (dut.timer.slot_event) begin
        nominal_cycle[int'(dut.timer.slot_number)] = conv_cycle;
        last_nominal_cycle = conv_cycle;
        last_nominal_slot = int'(dut.timer.slot_number);
      end
    end
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : chain_take
    always @(negedge dut.conv_clock)
      if (boundary_watch) begin
        if (dut.chain[a].rx.boundary)
          rx_takes[4 * int'(dut.chain[a].rx.boundary_slot) + a] = '{conv_cycle, dut.chain[a].rx.boundary_enable,
                                                                   dut.chain[a].rx.boundary_frequency,
                                                                   dut.chain[a].rx.boundary_phase, 16'h0};
        if (dut.chain[a].tx.boundary)
          tx_takes[4 * int'(dut.chain[a].tx.boundary_slot) + a] = '{conv_cycle, dut.chain[a].tx.boundary_enable,
                                                                   dut.chain[a].tx.boundary_frequency,
                                                                   dut.chain[a].tx.boundary_phase,
                                                                   dut.chain[a].tx.boundary_gain};
      end
  end

  function automatic bit reachable(input int offset);
    return reachable_parity < 0 || ((offset % 2) + 2) % 2 == reachable_parity;
  endfunction

  // the copies arrive from a free-running handshake. In this testbench its round trip has kept every arrival
  // in one phase of the strobe, so only every other offset from cycle 0 can be reached.
  task automatic find_reachable_parity();
    int seen[2] = '{0, 0};
    arrivals = {};
    wait (arrivals.size() >= 16);
    foreach (arrivals[n]) seen[((arrivals[n] - longint'(strobe_parity)) % 2 + 2) % 2]++;
    reachable_parity = seen[0] == 0 ? 1 : seen[1] == 0 ? 0 : -1;
    if (reachable_parity >= 0)
      note($sformatf("configuration copies reach conv only at %0s offsets from cycle 0", reachable_parity ? "odd" : "even"));
    for (int p = 0; p < 2; p++) parity_seen[p] |= reachable_parity < 0 || reachable_parity == p;
  endtask

  task automatic note_arrival_spacing();
    string text = "";
    foreach (arrival_spacing[gap]) text = {text, $sformatf(" %0d:%0d", gap, arrival_spacing[gap])};
    note($sformatf("ARRIVALS conv cycles between configuration copies, with counts:%s", text));
  endtask

  // the copies keep the strobe phase of the last conv reset, because a handshake round trip is 10 or 12 conv
  // cycles. Each attempt restarts the ADC clock 7.1 ns later, which moves the conv edges against ctl.
  task automatic restart_converters(input int attempt);
    dac.tolerate_frame_errors = 1;
    adc.running = 0;
    #(10.0 * MICROSECOND + real'(attempt) * 7100.0);
    adc.running = 1;
    wait_ready();
    dac.tolerate_frame_errors = 0;
    @(negedge conv_clock_seen);
    strobe_parity = dut.timer.strobe ? int'(conv_cycle % 2) : int'((conv_cycle + 1) % 2);
    find_reachable_parity();
    note($sformatf("converters restarted (attempt %0d): copies reach %0s offsets", attempt,
                   reachable_parity < 0 ? "both" : reachable_parity ? "odd" : "even"));
  endtask

  task automatic wait_conv_cycle(input longint target);
    while (conv_cycle < target) @(negedge conv_clock_seen);
  endtask

  function automatic real arrival_period();
    return real'(arrivals[$] - arrivals[0]) / real'(arrivals.size() - 1);
  endfunction

  // the arrival that a held write aims at. Arrivals come from the free-running configuration handshake, so
  // each one is predicted from the latest two or three periods ahead, which holds to a cycle or two. A start
  // needs cycle 0 on a strobe cycle, so only an arrival of the right parity can land at a given offset.
  function automatic longint start_arrival(input int wanted);
    for (int j = 2; j <= 3; j++) begin
      longint target = arrivals[$] + longint'($floor(real'(j) * arrival_period()));
      if (target - conv_cycle < release_ahead + 4) continue;
      if ((target - longint'(wanted)) % 2 == longint'(strobe_parity)) return target;
    end
    return -1;
  endfunction

  task automatic hold_write(input int r, input logic [31:0] value);
    fork
      held_register_write(register_address(r), value);
    join_none
    wait (spi_holding);
  endtask

  function automatic landing_t last_landing(input int r);
    landing_t found = landings[0];
    for (int n = 0; n < landings.size(); n++)
      if (landings[n].register_index == r) found = landings[n];
    return found;
  endfunction

  // waits for the held write of r to land and returns its cycle
  task automatic await_landing(input int r, input logic [31:0] value, output longint cycle);
    realtime limit = $realtime + 20.0 * MICROSECOND;
    while (last_landing(r).value != value && $realtime < limit) @(negedge conv_clock_seen);
    if (last_landing(r).value != value) begin
      fail($sformatf("%s = 0x%h never reached conv", register_name(r), value));
      cycle = -1;
    end else begin
      cycle = last_landing(r).cycle;
    end
  endtask

  task automatic plain_write(input int r, input logic [31:0] value);
    register_write(register_address(r), value);
    written[r] = value;
  endtask

  task automatic write_from_set(input int set_index, input int r);
    plain_write(r, config_sets[set_index][r]);
  endtask

  // a start on a 1PPS edge placed so that the held write of r lands the given offset from cycle 0
  task automatic start_with_landing(input int first, input int r, input logic [31:0] value, input int wanted);
    longint target = -1, landed, cycle0;
    int starts = start_cycles.size();
    logic [31:0] old_value = written[r];
    timed_write_t record;

    hold_write(r, value);
    arrivals = {};
    for (int n = 0; n < 60 && target < 0; n++) begin
      int count = arrivals.size();
      wait (arrivals.size() != count);
      if (arrivals.size() >= 6) target = start_arrival(wanted);
    end
    if (target < 0) begin
      fail($sformatf("no configuration arrival can put cycle 0 %0d cycles after it", -wanted));
      spi_release = 1;
      return;
    end
    fork
      begin
        wait_conv_cycle(target - release_ahead);
        spi_release = 1;
      end
      begin
        wait_conv_cycle(target - wanted - 5);
        raise_pps();
        fork
          begin
            #(20.0 * MICROSECOND);
            pps = 0;
          end
        join_none
      end
    join
    written[r] = value;
    await_landing(r, value, landed);
    for (int n = 0; n < 1250 && start_cycles.size() == starts; n++) @(negedge conv_clock_seen);
    if (start_cycles.size() == starts) begin
      fail("no timer start after the 1PPS edge");
      return;
    end
    cycle0 = start_cycles[$];
    record = '{r, 0, first, landed, int'(landed - cycle0), old_value, value};
    timed_writes.push_back(record);
    note($sformatf("start at slot %0d: %s lands %0d cycles from cycle 0 (aimed at %0d, arrival %0s)", first,
                   register_name(r), record.offset, wanted, landed == target ? "as predicted"
                   : $sformatf("%0d cycles from the prediction", landed - target)));
  endtask

  // the held write of r lands near the next nominal boundary that leaves time to aim, at an offset the
  // arrivals allow, preferring the offset least covered so far
  task automatic boundary_landing(input int r, input logic [31:0] value, inout int coverage[OFFSETS]);
    longint boundary, target = -1, landed;
    int m;
    logic [31:0] old_value = written[r];
    timed_write_t record;

    hold_write(r, value);
    boundary = last_nominal_cycle;
    m = last_nominal_slot;
    while (boundary < conv_cycle + 200) begin
      boundary += SLOT_CYCLES;
      m = slot_after(m, 1);
    end
    wait_conv_cycle(boundary - 120);
    arrivals = {};
    while (target < 0) begin
      int count = arrivals.size();
      int best = -1;
      wait (arrivals.size() != count);
      if (arrivals.size() < 6) continue;

      // the least covered offset in the window among the next arrivals, or the first past it
      for (int j = 2; j <= 3; j++) begin
        longint candidate = arrivals[$] + longint'($floor(real'(j) * arrival_period()));
        int offset = int'(candidate - boundary);
        if (candidate - conv_cycle < release_ahead + 4) continue;
        if (offset >= OFFSET_LOW && offset <= OFFSET_HIGH
            && (best < 0 || coverage[offset - OFFSET_LOW] < coverage[best - OFFSET_LOW])) begin
          best = offset;
          target = candidate;
        end else if (offset > OFFSET_HIGH && target < 0) begin
          target = candidate;
        end
      end
    end
    wait_conv_cycle(target - release_ahead);
    spi_release = 1;
    written[r] = value;
    await_landing(r, value, landed);
    record = '{r, 1, m, landed, int'(landed - boundary), old_value, value};
    timed_writes.push_back(record);
    if (record.offset >= OFFSET_LOW && record.offset <= OFFSET_HIGH) coverage[record.offset - OFFSET_LOW]++;
    note($sformatf("boundary of slot %0d: %s lands %0d cycles from cycle 0 (arrival %0s)", m, register_name(r),
                   record.offset, landed == target ? "as predicted" : $sformatf("%0d cycles from the prediction",
                                                                                landed - target)));
  endtask

  // a slot on which a transmit advance may grow can go out as zeros on that antenna and be counted
  task automatic allow_zero_slots(input int m);
    for (int k = 0; k <= 2; k++) begin
      touch(slot_after(m, k));
      plans[slot_after(m, k)].zero_kind = 2;
    end
  endtask

  // value that a use of register r shows under register value v
  function automatic logic [31:0] use_value(input use_kind_t kind, input int a, input logic [31:0] v);
    case (kind)
      USE_RX_ENABLE: return 32'(v[0] & v[4 + a]);
      USE_TX_ENABLE: return 32'(v[1] & v[4 + a]);
      USE_UPLINK: return 32'(v[0]);
      USE_RX_FREQUENCY, USE_TX_FREQUENCY: return v;
      USE_RX_DELAY, USE_TX_ADVANCE: return {23'h0, v[8:0]};
      default: return {16'h0, v[15:0]};
    endcase
  endfunction

  function automatic string use_name(input use_kind_t kind, input int a);
    case (kind)
      USE_RX_ENABLE: return $sformatf("RX %0d enable", a);
      USE_TX_ENABLE: return $sformatf("TX %0d enable", a);
      USE_RX_FREQUENCY: return $sformatf("RX %0d NCO frequency", a);
      USE_TX_FREQUENCY: return $sformatf("TX %0d NCO frequency", a);
      USE_RX_PHASE: return $sformatf("RX %0d NCO phase", a);
      USE_TX_PHASE: return $sformatf("TX %0d NCO phase", a);
      USE_TX_GAIN: return $sformatf("TX %0d gain", a);
      USE_RX_DELAY: return $sformatf("RX %0d boundary", a);
      USE_TX_ADVANCE: return $sformatf("TX %0d boundary", a);
      default: return "uplink sent";
    endcase
  endfunction

  function automatic logic [31:0] value_at(input int r, input longint cycle);
    logic [31:0] value = 0;
    for (int n = 0; n < landings.size(); n++)
      if (landings[n].register_index == r && landings[n].cycle <= cycle) value = landings[n].value;
    return value;
  endfunction

  // every use of every register in slot m must show one value, which conv held at some time between the
  // nominal boundary before m and that of m. The resolved values go into the plan for the model.
  logic [31:0] resolved[int][CONFIG_REGISTERS];
  bit mixed[int][CONFIG_REGISTERS];
  bit used[int][CONFIG_REGISTERS];

  task automatic judge_slot(input int m, input bit first, input bit uplink_known);
    longint low, high;
    use_kind_t kinds[$];
    int antennas[$], registers[$];
    logic [31:0] observed[$];
    logic [31:0] candidates[$];
    chain_take_t take;

    high = nominal_cycle[m] + 8;
    low = first ? nominal_cycle[m] - 8 : nominal_cycle[slot_after(m, -1)] - 8;

    for (int a = 0; a < ANTENNAS; a++) begin
      if (!rx_takes.exists(4 * m + a)) begin
        fail($sformatf("slot %0d: no RX %0d boundary", m, a));
      end else begin
        take = rx_takes[4 * m + a];
        kinds.push_back(USE_RX_ENABLE); antennas.push_back(a); registers.push_back(0); observed.push_back(32'(take.enable));
        kinds.push_back(USE_RX_DELAY); antennas.push_back(a); registers.push_back(7 + a);
        observed.push_back(32'((take.cycle - nominal_cycle[m]) / 2));
        if ((take.cycle - nominal_cycle[m]) % 2 != 0) fail($sformatf("slot %0d: RX %0d boundary off the strobe", m, a));
        if (take.enable) begin
          kinds.push_back(USE_RX_FREQUENCY); antennas.push_back(a); registers.push_back(1); observed.push_back(take.frequency);
          kinds.push_back(USE_RX_PHASE); antennas.push_back(a); registers.push_back(2); observed.push_back(32'(take.phase));
        end
      end

      // the start boundary of a timeline is sent with the enable clear and uses no setting
      if (first) continue;
      if (!tx_takes.exists(4 * m + a)) begin
        fail($sformatf("slot %0d: no TX %0d boundary", m, a));
        continue;
      end
      take = tx_takes[4 * m + a];
      kinds.push_back(USE_TX_ENABLE); antennas.push_back(a); registers.push_back(0); observed.push_back(32'(take.enable));
      kinds.push_back(USE_TX_ADVANCE); antennas.push_back(a); registers.push_back(11 + a);
      observed.push_back(32'((nominal_cycle[m] - take.cycle - gain_delay(ANTENNAS)) / 2));
      if (take.enable) begin
        kinds.push_back(USE_TX_FREQUENCY); antennas.push_back(a); registers.push_back(1); observed.push_back(take.frequency);
        kinds.push_back(USE_TX_PHASE); antennas.push_back(a); registers.push_back(2); observed.push_back(32'(take.phase));
        kinds.push_back(USE_TX_GAIN); antennas.push_back(a); registers.push_back(3 + a); observed.push_back(32'(take.gain));
      end
    end
    if (uplink_known) begin
      bit sent = 0;
      for (int k = 0; k < FRAGMENTS; k++) sent |= uplink_seen.exists(m * FRAGMENTS + k);
      kinds.push_back(USE_UPLINK); antennas.push_back(0); registers.push_back(0); observed.push_back(32'(sent));
    end

    for (int r = 0; r < CONFIG_REGISTERS; r++) begin
      int fitting = 0;
      string detail = "";
      if (!register_fitted(r)) continue;
      candidates = {value_at(r, low)};
      for (int n = 0; n < landings.size(); n++)
        if (landings[n].register_index == r && landings[n].cycle > low && landings[n].cycle <= high)
          candidates.push_back(landings[n].value);
      resolved[m][r] = value_at(r, nominal_cycle[m]);
      mixed[m][r] = 0;
      used[m][r] = 0;
      foreach (kinds[u]) used[m][r] |= registers[u] == r;

      foreach (candidates[c]) begin
        bit fit = 1;
        foreach (kinds[u])
          if (registers[u] == r && observed[u] != use_value(kinds[u], antennas[u], candidates[c])) fit = 0;
        if (fit) begin
          fitting++;
          resolved[m][r] = candidates[c];
        end
      end
      if (fitting != 0) continue;

      mixed[m][r] = 1;
      foreach (kinds[u])
        if (registers[u] == r) detail = {detail, $sformatf(", %s 0x%0h", use_name(kinds[u], antennas[u]), observed[u])};
      fail($sformatf("slot %0d runs on a mix: %s is 0x%0h or 0x%0h around it, uses show %s", m, register_name(r),
                     candidates[0], candidates[$], detail.substr(2, detail.len() - 1)));
    end
  endtask

  // the plan takes the resolved values. The first slot that moves a transmit boundary earlier goes out as
  // zeros on that antenna when the slot before it played data, whose last entries its gate then finds.
  task automatic pin_slot(input int m, input bit first, input bit second);
    touch(m);
    plans[m].pinned = 1;
    plans[m].direction = resolved[m][0][1:0];
    plans[m].mask = resolved[m][0][7:4];
    plans[m].frequency = resolved[m][1];
    plans[m].phase = resolved[m][2][15:0];
    for (int a = 0; a < ANTENNAS; a++) begin
      plans[m].gains[16*a +: 16] = resolved[m][3 + a][15:0];
      plans[m].rx_delay[a] = int'(resolved[m][7 + a][8:0]);
      plans[m].tx_advance[a] = int'(resolved[m][11 + a][8:0]);
    end
    if (first || second) return;
    for (int a = 0; a < ANTENNAS; a++)
      if (resolved[m][11 + a][8:0] > resolved[slot_after(m, -1)][11 + a][8:0] && resolved[m][0][1] && resolved[m][0][4 + a]
          && downlink_expectation(slot_after(m, -1), a) == EXPECT_DATA)
        plans[m].downlink[a] = EXPECT_ZERO;
  endtask

  // offset and register of the next start: every offset once with a default register timed and once with
  // a delay or an advance, then again for any that the arrivals missed. No offset left gives -100.
  int default_turn, held_turn;

  task automatic next_start(inout int plan[$], input int started[2][OFFSETS], output int wanted, output int timed_register,
                            output bit held_class);
    if (plan.size() == 0)
      for (int offset = OFFSET_LOW; offset <= OFFSET_HIGH; offset++) begin
        if (started[0][offset - OFFSET_LOW] == 0 && reachable(offset)) plan.push_back(offset);
        if (started[1][offset - OFFSET_LOW] == 0 && reachable(offset)) plan.push_back(100 + offset);
      end
    if (plan.size() == 0) begin
      wanted = -100;
      return;
    end
    wanted = plan.pop_front();
    held_class = wanted >= 50;
    if (held_class) begin
      wanted -= 100;
      timed_register = held_turn % 2 == 0 ? 7 + (held_turn / 2) % ANTENNAS : 11 + (held_turn / 2) % ANTENNAS;
      held_turn++;
    end else begin
      timed_register = default_turn % 3 == 2 ? 0 : 1 + default_turn % 3;
      default_turn++;
    end
  endtask

  // the test proper
  task automatic case_config_write_boundary();
    int start_plan[$], started[2][OFFSETS];
    int rx_coverage[OFFSETS], tx_coverage[OFFSETS], default_coverage[OFFSETS];
    int timeline_first[$];
    int subcases, limit, wanted, timed_register, previous_register;
    bit limited, search_parity;
    bit held_class;
    int rx_set[2][4] = '{'{0, 8, 0, 16}, '{8, 0, 16, 0}};
    int tx_set[2][4] = '{'{0, 8, 16, 24}, '{8, 0, 24, 16}};
    logic [15:0] gain_set[2][4] = '{'{16'h0000, 16'h2000, 16'hC000, 16'h7FFF}, '{16'h4000, 16'hE000, 16'h1000, 16'h0000}};

    // set 0 runs both directions on every antenna and set 1 downlink only with antenna 1 off. The downlink bit
    // stays set, so the zero slot counts do not depend on the set.
    config_sets[0][0] = 32'h00F3;
    config_sets[1][0] = 32'h00D2;
    config_sets[0][1] = 32'h4080_0000;
    config_sets[1][1] = 32'h3F40_0000;
    config_sets[0][2] = 32'h1234;
    config_sets[1][2] = 32'hC001;
    // the model takes a change of delay or advance only in whole IQ samples
    if (ANTENNAS == 2) begin
      rx_set = '{'{0, 4, 0, 0}, '{4, 0, 0, 0}};
      tx_set = '{'{0, 4, 0, 0}, '{4, 0, 0, 0}};
    end
    for (int s = 0; s < 2; s++)
      for (int a = 0; a < 4; a++) begin
        config_sets[s][3 + a] = {16'h0, gain_set[s][a]};
        config_sets[s][7 + a] = 32'(rx_set[s][a]);
        config_sets[s][11 + a] = 32'(tx_set[s][a]);
      end
    for (int o = 0; o < OFFSETS; o++) begin
      rx_coverage[o] = 0;
      tx_coverage[o] = 0;
      default_coverage[o] = 0;
      started[0][o] = 0;
      started[1][o] = 0;
    end

    send_controls = 0;
    bring_up("mixed");
    boundary_watch = 1;
    wait_ready();
    find_reachable_parity();
    for (int offset = OFFSET_LOW; offset <= OFFSET_HIGH; offset++)
      if (reachable(offset)) begin
        start_plan.push_back(offset);
        start_plan.push_back(100 + offset);
      end
    limited = $value$plusargs("boundary_subcases=%d", limit);
    if (!limited) limit = start_plan.size() + 6;
    default_turn = 0;
    held_turn = 0;
    pps_by_case = 1;
    for (int r = 0; r < CONFIG_REGISTERS; r++)
      if (register_fitted(r)) plain_write(r, config_sets[1][r]);

    next_start(start_plan, started, wanted, timed_register, held_class);
    for (int r = 0; r < CONFIG_REGISTERS; r++)
      if (register_fitted(r) && r != timed_register) plain_write(r, config_sets[0][r]);

    for (subcases = 0; subcases < limit && wanted > -100; subcases++) begin
      int first = slot_of(100 + 3 * subcases, 0);
      int ticked;

      // a timeline on set 0, started on a 1PPS edge with the timed register landing near its start
      register_write(REG_START_SFN, {11'h0, 5'd0, 6'h0, 10'(100 + 3 * subcases)});
      start_on_pps = 1;
      expect_discontinuity();
      ticks_allowed = 1;
      serving = 1;
      register_write(REG_CONTROL, 32'h1);
      #(2.0 * MICROSECOND);
      start_with_landing(first, timed_register, config_sets[0][timed_register], wanted);
      for (int n = 0; n < 400 && current_slot < 0; n++) #(0.01 * SLOT_TIME);
      check(current_slot == first, $sformatf("first tick names slot %0d, expected %0d", current_slot, first));
      timeline_first.push_back(first);
      foreach (timed_writes[w])
        if (timed_writes[w].kind == 0 && timed_writes[w].slot == first && timed_writes[w].offset >= OFFSET_LOW
            && timed_writes[w].offset <= OFFSET_HIGH)
          started[held_class][timed_writes[w].offset - OFFSET_LOW]++;

      // set 1 while it runs, each register landing at a nominal boundary
      wait_slots(2);
      for (int a = 0; a < ANTENNAS; a++) begin
        boundary_landing(7 + a, config_sets[1][7 + a], rx_coverage);
        boundary_landing(11 + a, config_sets[1][11 + a], tx_coverage);
        allow_zero_slots(timed_writes[$].slot);
      end
      for (int r = 0; r < 7; r++)
        if (register_fitted(r)) boundary_landing(r, config_sets[1][r], default_coverage);
      wait_slots(2);

      // the timeline runs out on set 0 without downlink data, less the register timed in the next start,
      // and stops in the middle of a slot
      previous_register = timed_register;
      next_start(start_plan, started, wanted, timed_register, held_class);
      search_parity = wanted <= -100 && !(parity_seen[0] && parity_seen[1]) && !limited;
      if (subcases + 1 == limit || (wanted <= -100 && !search_parity)) break;
      serving = 0;
      ticked = slots_ticked;
      for (int r = 0; r < CONFIG_REGISTERS; r++)
        if (register_fitted(r) && r != timed_register) begin
          if (r >= 11) allow_zero_slots(current_slot);
          plain_write(r, config_sets[0][r]);
        end
      wait (slots_ticked >= ticked + 3);
      wait_slots(1);
      #(SLOT_TIME / 2.0);
      register_write(REG_CONTROL, 32'h0);
      #(5.0 * MICROSECOND);
      ticks_allowed = 0;
      expect_discontinuity();

      // offsets of the other parity
      if (search_parity) begin
        int other = 1 - reachable_parity;
        for (int attempt = 1; attempt <= 4 && !parity_seen[other]; attempt++) restart_converters(attempt);
        if (!parity_seen[other]) break;
        reachable_parity = other;
        next_start(start_plan, started, wanted, timed_register, held_class);
        limit = subcases + 8 + start_plan.size();
        if (timed_register != previous_register) begin
          plain_write(previous_register, config_sets[0][previous_register]);
          plain_write(timed_register, config_sets[1][timed_register]);
        end
      end
    end
    if (ticks_allowed) end_run();
    else check_counter_registers();
    boundary_watch = 0;
    if (parity_seen[0] && parity_seen[1]) reachable_parity = -1;
    note_arrival_spacing();
    judge_case(timeline_first);
  endtask

  // every slot of every timeline, then the offsets. A slot takes every field from one instant, so writes
  // that land at the same offset from the same kind of boundary must switch at one slot: every slot that uses
  // the old value of any of them must come before every slot that uses the new value of any of them.
  task automatic judge_case(input int firsts[$]);
    string group_names[5] = '{"default", "delay or advance", "RX_DELAY", "TX_ADVANCE", "default"};
    int last_old[2][OFFSETS], first_new[2][OFFSETS], writes[5][OFFSETS];
    string detail[2][OFFSETS];
    for (int o = 0; o < OFFSETS; o++) begin
      for (int group = 0; group < 5; group++) writes[group][o] = 0;
      for (int kind = 0; kind < 2; kind++) begin
        last_old[kind][o] = -100;
        first_new[kind][o] = 100;
        detail[kind][o] = "";
      end
    end

    for (int n = epoch_start; n < slot_sequence.size(); n++) begin
      int m = slot_sequence[n];
      bit first = 0, second = 0, uplink_known;
      foreach (firsts[t]) begin
        first |= m == firsts[t];
        second |= m == slot_after(firsts[t], 1);
      end
      if (!nominal_cycle.exists(m) || (!first && !nominal_cycle.exists(slot_after(m, -1)))) begin
        fail($sformatf("slot %0d: nominal boundary not seen", m));
        continue;
      end
      uplink_known = n + 3 < slot_sequence.size() && slot_sequence[n + 3] == slot_after(m, 3);
      judge_slot(m, first, uplink_known);
      pin_slot(m, first, second);
    end

    // slots from the write's own boundary on, up to the next write of the same register
    foreach (timed_writes[w]) begin
      timed_write_t record = timed_writes[w];
      int r = record.register_index;
      int o = record.offset - OFFSET_LOW;
      int group = record.kind == 1 ? (r >= 11 ? 3 : r >= 7 ? 2 : 4) : r < 7 ? 0 : 1;
      int old_slot = -100, new_slot = 100;
      string seen = "", state;
      if (record.offset < OFFSET_LOW || record.offset > OFFSET_HIGH) continue;
      writes[group][o]++;
      for (int k = record.kind == 0 ? 0 : -1; k <= 2; k++) begin
        int m = slot_after(record.slot, k);
        if (!used.exists(m) || !used[m][r]) continue;
        if (mixed[m][r] || resolved[m][r] == record.old_value) old_slot = k > old_slot ? k : old_slot;
        if (mixed[m][r] || resolved[m][r] == record.new_value) new_slot = k < new_slot ? k : new_slot;
        if (mixed[m][r]) state = "mixed";
        else if (resolved[m][r] == record.new_value) state = "new";
        else if (resolved[m][r] == record.old_value) state = "old";
        else state = "other";
        seen = {seen, $sformatf(" %0d:%s", k, state)};
      end
      if (old_slot > last_old[record.kind][o]) last_old[record.kind][o] = old_slot;
      if (new_slot < first_new[record.kind][o]) first_new[record.kind][o] = new_slot;
      if (seen.len() != 0) detail[record.kind][o] = {detail[record.kind][o], $sformatf(", %s%s", register_name(r), seen)};
      note($sformatf("%s at %s slot %0d, %0d cycles from cycle 0, slots from it:%s", register_name(r),
                     record.kind == 0 ? "the start of" : "the boundary of", record.slot, record.offset, seen));
    end

    for (int kind = 0; kind < 2; kind++)
      for (int offset = OFFSET_LOW; offset <= OFFSET_HIGH; offset++) begin
        int o = offset - OFFSET_LOW;
        string name = kind == 0 ? "start" : "boundary";
        if (!reachable(offset)) begin
          note($sformatf("OFFSET %s %0d: not reachable in this testbench, not checked", name, offset));
          continue;
        end
        for (int group = kind == 0 ? 0 : 2; group < (kind == 0 ? 2 : 5); group++)
          check(writes[group][o] != 0, $sformatf("%s, offset %0d: no %s write landed there", name, offset,
                                                 group_names[group]));
        note($sformatf("OFFSET %s %0d: %0s%s", name, offset,
                       last_old[kind][o] < first_new[kind][o] ? "one switch" : "MIXED",
                       detail[kind][o].len() > 0 ? {" (", detail[kind][o].substr(2, detail[kind][o].len() - 1), ")"} : ""));
        check(last_old[kind][o] < first_new[kind][o],
              $sformatf("%s, offset %0d: a slot uses the old value of one write after a slot that uses the new value of another",
                        name, offset));
      end
  endtask
`endif

  // incomplete slot model, kinds as for zero slots
  bit undecided_slots[int];
  int incomplete_override[int];
  // sequence index after a sys reset
  int sys_reset_index = -1;

  function automatic bit begins_undecided(input int m);
    if (undecided_slots.exists(m)) return 1;
    foreach (timeline_first[t])
      if (timeline_first[t] == m) return 1;
    return 0;
  endfunction

  function automatic int incomplete_kind(input int m);
    setting_t setting;
    int arrival;
    if (begins_undecided(m)) return 1;
    if (incomplete_override.exists(m)) return incomplete_override[m];
    setting = effective(m);
    if (!setting.direction[DIRECTION_DOWNLINK] || (setting.mask & 4'(ANTENNA_MASK)) == 0) return 0;
    if (!plans[m].complete) return 1;
    if (plans[m].link_rule) return 2;
    arrival = arrival_class(m);
    return arrival == 2 ? 1 : arrival == 1 ? 2 : 0;
  endfunction

  // a sys reset alone may or may not clear the count of undecided slots, so after one both values are taken
  task automatic check_incomplete_register(input string when);
    logic [31:0] value;
    int ticked = slots_ticked;
    int low = 0, high = 0, cleared = 0;
    register_read(REG_INCOMPLETE_SLOTS, value);
    check(slots_ticked == ticked, $sformatf("INCOMPLETE_SLOTS read across a tick (%s)", when));
    for (int n = epoch_start; n < slot_sequence.size(); n++) begin
      int kind = incomplete_kind(slot_sequence[n]);
      low += kind == 1;
      high += kind != 0;
      if (n < sys_reset_index && begins_undecided(slot_sequence[n])) cleared++;
    end
    if (sys_reset_index >= 0 && !(value >= 32'(low) && value <= 32'(high)) && low >= cleared
        && value >= 32'(low - cleared) && value <= 32'(high - cleared)) begin
      note($sformatf("INCOMPLETE_SLOTS %s without the %0d undecided slots before the sys reset", when, cleared));
      low -= cleared;
      high -= cleared;
    end
    check(value >= 32'(low) && value <= 32'(high),
          $sformatf("INCOMPLETE_SLOTS %0d %s, expected %0d to %0d", value, when, low, high));
    note($sformatf("INCOMPLETE_SLOTS %0d %s (%0d to %0d)", value, when, low, high));
  endtask

`ifndef NETLIST_ANTENNAS
  // default slot window
  localparam int APPLY_LEAD = 1534;
  localparam int WINDOW_KINDS = 6;
  localparam int WINDOW_OFFSETS = 5;
  // decision margin for the sys crossing
  localparam int DECISION_MARGIN = 122;

  typedef struct {
    int lead;
    int kind;
    int slot;
    int ahead;
    logic [7:0] old_value;
    logic [7:0] new_value;
  } window_write_t;

  bit window_watch = 0;
  logic [7:0] window_value;
  logic [7:0] window_taken[int];
  window_write_t window_writes[$];

  function automatic void pin_window_slot(input int m, input logic [7:0] value);
    touch(m);
    plans[m].pinned = 1;
    plans[m].direction = value[1:0];
    plans[m].mask = value[7:4];
    plans[m].frequency = default_frequency;
    plans[m].phase = default_phase;
    plans[m].gains = default_gains;
    window_taken[m] = value;
  endfunction

  // pinned in the apply cycle, before the slot's tick is checked
  always @(negedge conv_clock_seen)
    if (window_watch && last_nominal_cycle >= 0
        && conv_cycle == last_nominal_cycle + longint'(SLOT_CYCLES - APPLY_LEAD)) begin
      logic [31:0] held;
      held = conv_register(0);
      pin_window_slot(slot_after(last_nominal_slot, 1), held[7:0]);
    end

  task automatic window_write(input int lead, input int kind, input int v, input longint boundary, input int ahead,
                              input logic [7:0] value);
    longint landed;
    longint release_cycle = boundary - longint'(ahead) - longint'(release_ahead);
    window_write_t record;
    hold_write(0, {24'h0, value});
    check(conv_cycle < release_cycle, $sformatf("DEFAULT_SLOT write for slot %0d held too late to land %0d cycles before it",
                                                v, ahead));
    wait_conv_cycle(release_cycle);
    spi_release = 1;
    await_landing(0, {24'h0, value}, landed);
    record = '{lead, kind, v, int'(boundary - landed), window_value, value};
    window_value = value;
    window_writes.push_back(record);
    note($sformatf("DECISION_LEAD %0d: DEFAULT_SLOT 0x%h lands %0d cycles before the boundary of slot %0d (aimed at %0d)",
                   lead, value, record.ahead, v, ahead));
  endtask

  // one timeline of 30 writes
  task automatic window_group(input int lead, input int sfn, input logic [7:0] start_value,
                              input logic [7:0] masked_value, input int ahead[WINDOW_OFFSETS]);
    logic [7:0] values[WINDOW_KINDS] = '{8'hF1, 8'hF3, 8'hF1, 8'hF3, masked_value, 8'hF3};
    bit incomplete[WINDOW_KINDS] = '{0, 1, 1, 0, 0, 0};
    int first;
    int writes = WINDOW_OFFSETS * WINDOW_KINDS;

    // lead and first setting
    register_write(REG_DECISION_LEAD, 32'(lead));
    decision_lead = lead;
    register_write(REG_DEFAULT_SLOT, {24'h0, start_value});
    window_value = start_value;
    default_direction = start_value[1:0];
    default_mask = start_value[7:4];
    serving = 1;
    start_timer(sfn, 0, 0);
    first = current_slot;
    pin_window_slot(first, start_value);

    // fragments missing in the aimed slots
    for (int s = 0; s < writes; s++)
      if (incomplete[s % WINDOW_KINDS]) begin
        int v = slot_after(first, 3 + 2 * s);
        skip_fragment(v, s % FRAGMENTS);
        incomplete_slots[v] = 1;
      end

    // both directions again
    if (start_value != 8'hF3) begin
      register_write(REG_DEFAULT_SLOT, 32'h00F3);
      window_value = 8'hF3;
      default_direction = 2'b11;
      default_mask = 4'hF;
    end
    wait_slots(1);

    // one write every other slot
    for (int s = 0; s < writes; s++) begin
      int c = slot_after(first, 1 + 2 * s);
      int v = slot_after(c, 2);
      if (current_slot != c || !nominal_cycle.exists(c)) begin
        fail($sformatf("DECISION_LEAD %0d: write %0d starts in slot %0d, expected %0d", lead, s, current_slot, c));
        break;
      end
      #(0.2 * MICROSECOND);
      check_incomplete_register($sformatf("in slot %0d", c));
      window_write(lead, s % WINDOW_KINDS, v, nominal_cycle[c] + 2 * longint'(SLOT_CYCLES), ahead[s / WINDOW_KINDS],
                   values[s % WINDOW_KINDS]);
      for (int n = 0; n < 4 && current_slot != v; n++) wait_slots(1);
    end

    // run out and stop
    #(0.2 * MICROSECOND);
    check_incomplete_register("after the last write");
    serving = 0;
    wait_slots(3);
    #(SLOT_TIME / 2.0);
    stop_timer();
  endtask

  // landing places, then every slot
  task automatic judge_window();
    string place_names[3] = '{"before the window", "inside the window", "after the window"};
    int places[2][3];
    int covered[2][WINDOW_KINDS];
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 3; p++) places[g][p] = 0;
      for (int k = 0; k < WINDOW_KINDS; k++) covered[g][k] = 0;
    end

    foreach (window_writes[w]) begin
      window_write_t record = window_writes[w];
      int group = record.lead == window_writes[0].lead ? 0 : 1;
      int decision = record.lead * 3072 / 3125;
      bit timer_takes = record.ahead >= APPLY_LEAD;
      int place = -1;
      string where = "near the decision, not counted";
      if (record.ahead > decision + DECISION_MARGIN || record.ahead < decision - DECISION_MARGIN) begin
        bit ring_takes = record.ahead > decision;
        place = timer_takes && ring_takes ? 0 : !timer_takes && !ring_takes ? 2 : 1;
        where = place_names[place];
        places[group][place]++;
        if (place == 1) covered[group][record.kind]++;
      end
      note($sformatf("WINDOW lead %0d slot %0d: 0x%h to 0x%h, %0d cycles before the boundary, %s", record.lead,
                     record.slot, record.old_value, record.new_value, record.ahead, where));
    end
    for (int g = 0; g < 2; g++) begin
      for (int p = 0; p < 3; p++)
        check(places[g][p] != 0, $sformatf("timeline %0d: no DEFAULT_SLOT write landed %s", g, place_names[p]));
      for (int k = 0; k < WINDOW_KINDS; k++)
        check(covered[g][k] != 0, $sformatf("timeline %0d: write %0d of the six never landed inside the window", g, k));
    end

    for (int n = epoch_start; n < slot_sequence.size(); n++) begin
      int m = slot_sequence[n];
      bit first = begins_undecided(m);
      bit sent = 0;
      logic [7:0] value;
      if (!window_taken.exists(m)) begin
        fail($sformatf("slot %0d: no configuration taken in its apply cycle", m));
        continue;
      end
      value = window_taken[m];
      for (int a = 0; a < ANTENNAS; a++) begin
        if (!rx_takes.exists(4 * m + a)) fail($sformatf("slot %0d: no RX %0d boundary", m, a));
        else check(rx_takes[4 * m + a].enable == (value[0] && value[4 + a]),
                   $sformatf("slot %0d: RX %0d enable %0d under DEFAULT_SLOT 0x%h", m, a, rx_takes[4 * m + a].enable,
                             value));
        if (first) continue;
        if (!tx_takes.exists(4 * m + a)) fail($sformatf("slot %0d: no TX %0d boundary", m, a));
        else check(tx_takes[4 * m + a].enable == (value[1] && value[4 + a]),
                   $sformatf("slot %0d: TX %0d enable %0d under DEFAULT_SLOT 0x%h", m, a, tx_takes[4 * m + a].enable,
                             value));
      end
      if (n + 3 < slot_sequence.size() && slot_sequence[n + 3] == slot_after(m, 3)) begin
        for (int k = 0; k < FRAGMENTS; k++) sent |= uplink_seen.exists(m * FRAGMENTS + k);
        check(sent == value[0], $sformatf("slot %0d: uplink %0s under DEFAULT_SLOT 0x%h", m, sent ? "sent" : "not sent",
                                          value));
      end
    end
  endtask

  task automatic case_default_slot_window();
    int early[WINDOW_OFFSETS] = '{1564, 1504, 983, 541, 200};
    int late[WINDOW_OFFSETS] = '{2507, 2200, 1843, 1564, 1504};
    setting_t default_setting;
    default_setting.direction = 2'b11;
    default_setting.mask = 4'hF;
    default_setting.frequency = 32'h3E80_0000;
    default_setting.phase = 16'h5A5A;
    default_setting.gains = 0;
    send_controls = 0;
    bring_up("mixed");
    write_default_slot(default_setting);
    boundary_watch = 1;
    window_watch = 1;
    wait_ready();

    // decision after and before the apply cycle
    window_group(400, 500, 8'hF3, 8'h53, early);
    window_group(2400, 600, 8'hF1, 8'hA2, late);
    check_counter_registers();
    check_incomplete_register("at the end");
    window_watch = 0;
    boundary_watch = 0;
    note_arrival_spacing();
    judge_window();
  endtask
`endif

  // digital loopback
  localparam logic [15:0] LOOPBACK_ADDRESS = 16'h004C;
  localparam realtime LOOP_SNAPSHOT = real'(SLOT_CYCLES - 1534) * 1.0e12 / 122.88e6;

  typedef struct {
    int slot;
    logic [3:0] bits;
  } loop_change_t;

  loop_change_t loop_changes[$];

  // the write starts just after cycle S - 1,534 of slot p and lands before that cycle of p + 1, so p + 2 is
  // the first slot to run with it. A tick leaves 0 to 2 us after its boundary.
  task automatic write_loopback(input int p, input logic [3:0] bits);
    realtime start = plans[p].tick_time + LOOP_SNAPSHOT + 0.5 * MICROSECOND;
    check($realtime < start + 1.5 * MICROSECOND,
          $sformatf("LOOPBACK write for slot %0d starts %0.2f us late", slot_after(p, 2),
                    ($realtime - start) / MICROSECOND));
    if ($realtime < start) #(start - $realtime);
    register_write(LOOPBACK_ADDRESS, {28'h0, bits});
    check($realtime + 1.0 * MICROSECOND < plans[p].tick_time - 2.0 * MICROSECOND + SLOT_TIME + LOOP_SNAPSHOT,
          $sformatf("LOOPBACK write for slot %0d ends too late", slot_after(p, 2)));
    loop_changes.push_back('{slot_after(p, 2), bits & 4'(ANTENNA_MASK)});
  endtask

  function automatic logic [3:0] loop_bits_of(input int m);
    logic [3:0] bits = 0;
    foreach (loop_changes[n])
      if (slot_gap(loop_changes[n].slot, m) < SLOT_COUNT / 2) bits = loop_changes[n].bits;
    return bits;
  endfunction

  // looped and unlooped antennas in the same slots at advances 0 and 511, the loop switched at known slots.
  // Settings row 4 is downlink only with loop bits set and must play, and row 5 masks antenna 1 off.
  task automatic case_loopback();
    int receive[4] = '{0, 5, 511, 100};
    int transmit[4] = '{0, 511, 511, 0};
    logic [3:0] switches[int];
    int first;
    if (ANTENNAS == 2) begin
      receive = '{511, 3, 0, 0};
      transmit = '{0, 511, 0, 0};
    end
    bring_up("loop");
    register_write(REG_DECISION_LEAD, 32'(4 * DEFAULT_LEAD));
    decision_lead = 4 * DEFAULT_LEAD;
    write_delays(receive, transmit);
    expect_register(LOOPBACK_ADDRESS, 0, "LOOPBACK after reset");
    wait_ready();
    serving = 1;
    start_timer(300, 0, 0);
    first = current_slot;
    loop_changes.push_back('{first, 4'h0});

    // a looped slot that the gate sends as zeros returns zeros
    skip_fragment(slot_after(first, 11), 2);
    incomplete_slots[slot_after(first, 11)] = 1;

    // register value by the first slot after the start that runs with it
    switches[3] = 4'b0101;
    switches[5] = 4'b1010;
    switches[7] = 4'b0000;
    switches[8] = 4'b1111;
    switches[9] = 4'b0000;
    switches[10] = 4'b0011;
    switches[12] = 4'b0000;
    for (int k = 1; k <= 10; k++) begin
      int p = slot_after(first, k);
      while (current_slot != p) @(slot_started);
      if (switches.exists(k + 2)) write_loopback(p, switches[k + 2]);
      if (k == 2) expect_register(LOOPBACK_ADDRESS, 32'(4'b0101 & ANTENNA_MASK), "LOOPBACK after a write");
    end
    while (current_slot != slot_after(first, 11)) @(slot_started);
    expect_register(LOOPBACK_ADDRESS, 0, "LOOPBACK after the last write");
    while (current_slot != slot_after(first, 13)) @(slot_started);
    end_run();

    foreach (slot_sequence[n])
      $fwrite(schedule_file, "loop %0d %h\n", slot_sequence[n], loop_bits_of(slot_sequence[n]));
  endtask

`ifndef NETLIST_ANTENNAS
  // timelines started on 1PPS whose second TX boundaries come 2 to 14 cycles after the last gate sample of
  // the zero slot, with data and nonzero gains in the second slot and the loop on some antennas from the
  // first slot on
  task automatic case_gain_start();
    int advances[3][4] = '{'{152, 353, 241, 296}, '{100, 445, 250, 377}, '{401, 511, 180, 445}};
    int receive[4] = '{0, 427, 3, 100};
    logic [3:0] loops[3] = '{4'h2, 4'hF, 4'h5};
    int seconds[3];
    int played;
    if (ANTENNAS == 2) advances = '{'{152, 353, 0, 0}, '{241, 445, 0, 0}, '{296, 401, 0, 0}};
    bring_up("loop");
    write_default_gains(64'h2000_C000_E000_4000);
    wait_ready();
    for (int t = 0; t < 3; t++) begin
      int longest = 0;
      for (int a = 0; a < ANTENNAS; a++) if (advances[t][a] > longest) longest = advances[t][a];

      // the second slot is sent after the first tick, so the decision leads the earliest TX boundary by
      // only 0.5 us
      decision_lead = (2 * longest + 18) * 3125 / 3072 + 60;
      register_write(REG_DECISION_LEAD, 32'(decision_lead));
      write_delays(receive, advances[t]);
      register_write(LOOPBACK_ADDRESS, {28'h0, loops[t]});
      played = 0;
      for (int a = 0; a < ANTENNAS; a++) played -= gain_nonzero[a];
      start_timer(400 + 100 * t, 0, 1);
      seconds[t] = slot_after(current_slot, 1);
      send_downlink(seconds[t], generation);
      send_downlink(slot_after(seconds[t], 1), generation);
      serving = 1;
      loop_changes.push_back('{current_slot, loops[t] & 4'(ANTENNA_MASK)});

      // later slots unlooped, so that the uplink and the DAC have slots to align on
      write_loopback(current_slot, 4'h0);
      note($sformatf("timeline at advances %0d %0d %0d %0d, LOOPBACK 0x%h, DECISION_LEAD %0d", advances[t][0],
                     advances[t][1], advances[t][2], advances[t][3], loops[t], decision_lead));
      wait_slots(2);

      // without data in the second slot the step meets only zeros
      for (int a = 0; a < ANTENNAS; a++) played += gain_nonzero[a];
      check(played > 0, $sformatf("no data played in slot %0d, the second of timeline %0d", seconds[t], t));
      wait_slots(2);
      if (t == 2) break;
      serving = 0;
      wait_slots(3);
      #(SLOT_TIME / 2.0);
      stop_timer();
    end
    end_run();
    foreach (slot_sequence[n])
      $fwrite(schedule_file, "loop %0d %h\n", slot_sequence[n], loop_bits_of(slot_sequence[n]));

  endtask

  // antenna 0 raises its advance between played slots by a part of an IQ sample, which cuts the slot before
  // short, and later lowers it again, which moves the next played slot off the IQ-rate grid
  task automatic case_gain_advance_step();
    int receive[4] = '{0, 0, 0, 0};
    int transmit[4] = '{364, 0, 511, 100};
    int high = 487;
    int n;
    if (ANTENNAS == 2) begin
      transmit = '{4, 301, 0, 0};
      high = 498;
    end
    bring_up("loop");
    register_write(REG_DECISION_LEAD, 32'(4 * DEFAULT_LEAD));
    decision_lead = 4 * DEFAULT_LEAD;
    write_delays(receive, transmit);
    wait_ready();
    serving = 1;
    start_timer(800, 0, 0);
    for (int step = 0; step < 2; step++) begin
      int value = step == 0 ? high : transmit[0];
      wait_slots(4);
      n = current_slot;
      #(3.0 * MICROSECOND);
      register_write(REG_TX_ADVANCE, 32'(value));
      tx_advance[0] = value;
      applied_tx_advance = tx_advance;
      check(current_slot == n, "TX_ADVANCE write did not finish inside its slot");
      note($sformatf("TX_ADVANCE 0 set to %0d in slot %0d", value, n));

      // a raised advance meets the last entries of slot n + 1 at the boundary of n + 2, which goes out as zeros
      if (step == 0) begin
        touch(slot_after(n, 2));
        plans[slot_after(n, 2)].downlink[0] = EXPECT_ZERO;
        plans[slot_after(n, 2)].zero_kind = 1;
      end
    end
    wait_slots(4);
    end_run();
  endtask
`endif

  // every case runs in a process of its own, because Verilator inlines each called task into its caller
  // and one process holding all cases compiles as a single function of tens of thousands of lines
  bit case_go = 0;
  bit case_claimed = 0;

`define CASE_PROCESS(name) \
  initial begin \
    wait (case_go); \
    if (case_name == `"name`") begin \
      case_claimed = 1; \
      case_``name(); \
      -> finish_request; \
    end \
  end

  `CASE_PROCESS(normal)
  `CASE_PROCESS(pps_wrap)
  `CASE_PROCESS(nco_switch)
  `CASE_PROCESS(tick_timing)
  `CASE_PROCESS(acceptance)
  `CASE_PROCESS(duplicates)
  `CASE_PROCESS(incomplete)
  `CASE_PROCESS(link_loss)
  `CASE_PROCESS(conv_restart)
  `CASE_PROCESS(config_retention)
  `CASE_PROCESS(resets)
  `CASE_PROCESS(tx_advance)
  `CASE_PROCESS(late_fragment)
  `CASE_PROCESS(gain_slots)
  `CASE_PROCESS(power_resets)
  `CASE_PROCESS(stop_restart)
  `CASE_PROCESS(loopback)

`ifndef NETLIST_ANTENNAS
  `CASE_PROCESS(pps_phase)
  `CASE_PROCESS(pps_jitter)
  `CASE_PROCESS(receive_resets)
  `CASE_PROCESS(conv_reset)
  `CASE_PROCESS(dac_reset)
  `CASE_PROCESS(config_write_boundary)
  `CASE_PROCESS(default_slot_window)
  `CASE_PROCESS(pps_after_clock_stop)
  `CASE_PROCESS(pps_before_clock_stop)
  `CASE_PROCESS(gain_start)
  `CASE_PROCESS(gain_advance_step)
`endif

  initial begin
    wait (case_go);
    #1;
    if (!case_claimed) $fatal(1, "unknown case %s", case_name);
  end

  // expectations resolved once the ticks are in
  function automatic bit links_up(input int m);
    return plans.exists(m) && plans[m].has_flags && plans[m].flags[TICK_FLAG_LINK0_UP]
           && plans[m].flags[TICK_FLAG_LINK1_UP];
  endfunction

  function automatic int previous_slot(input int m);
    for (int n = 1; n < slot_sequence.size(); n++)
      if (slot_sequence[n] == m) return slot_sequence[n-1];
    return -1;
  endfunction

  function automatic int downlink_expectation(input int m, input int antenna);
    int earlier;
    int arrival;
    if (plans[m].downlink[antenna] >= 0) return plans[m].downlink[antenna];
    if (!plans[m].complete) return EXPECT_ZERO;
    arrival = arrival_class(m);
    if (arrival == 2) return EXPECT_ZERO;
    if (plans[m].link_rule) begin
      if (plans[m].has_flags && !links_up(m)) return EXPECT_ZERO;
      earlier = previous_slot(m);
      if (!links_up(m) || earlier < 0 || !links_up(earlier)) return EXPECT_EITHER;
    end
    return arrival == 1 ? EXPECT_EITHER : EXPECT_DATA;
  endfunction

  function automatic int final_zero_kind(input int m);
    setting_t setting = effective(m);
    int expectation;
    if (plans[m].zero_kind >= 0) return plans[m].zero_kind;
    if (!setting.direction[DIRECTION_DOWNLINK]) return 0;
    expectation = downlink_expectation(m, 0);
    return expectation == EXPECT_ZERO ? 1 : expectation == EXPECT_DATA ? 0 : 2;
  endfunction

  function automatic string expectation_name(input int expectation);
    case (expectation)
      EXPECT_DATA: return "data";
      EXPECT_ZERO: return "zero";
      EXPECT_EITHER: return "either";
      EXPECT_CUT: return "cut";
      default: return "skip";
    endcase
  endfunction

  task automatic write_schedule();
    for (int n = 0; n < slot_sequence.size(); n++) begin
      int m = slot_sequence[n];
      setting_t setting = effective(m);
      int arrival = arrival_class(m);
      if (plans[m].complete && arrival != 0)
        note($sformatf("slot %0d: last fragment %s its decision", m, arrival == 2 ? "after" : "close to"));
      $fwrite(schedule_file, "slot %0d %0d %h %h %h %h", m, n, setting.direction, setting.mask,
              setting.frequency, setting.phase);
      for (int a = 0; a < ANTENNAS; a++) $fwrite(schedule_file, " %0d", plans[m].rx_delay[a]);
      for (int a = 0; a < ANTENNAS; a++) $fwrite(schedule_file, " %0d", plans[m].tx_advance[a]);
      for (int a = 0; a < ANTENNAS; a++)
        $fwrite(schedule_file, " %s", expectation_name(downlink_expectation(m, a)));
      $fwrite(schedule_file, " %0d", !plans[m].uplink_skip && plans[m].uplink_gap_ports == 0);
      for (int a = 0; a < ANTENNAS; a++) $fwrite(schedule_file, " %0d", $signed(setting.gains[16*a +: 16]));
      $fwrite(schedule_file, "\n");
      if (plans[m].complete) begin
        $fwrite(schedule_file, "downlink %0d", m);
        for (int w = 0; w < SLOT_WORDS; w++)
          $fwrite(schedule_file, " %h", downlink_word(m, w, plans[m].generation));
        $fwrite(schedule_file, "\n");
      end
    end
  endtask

  // every uplink slot but the last two of a timeline must have arrived whole
  task automatic check_uplink_complete();
    for (int n = 0; n < slot_sequence.size(); n++) begin
      int m = slot_sequence[n];
      setting_t setting = effective(m);
      bit required = n + 2 < slot_sequence.size();
      if (required)
        required = slot_sequence[n+1] == slot_after(m, 1) && slot_sequence[n+2] == slot_after(m, 2);
      if (!required || !setting.direction[DIRECTION_UPLINK] || plans[m].uplink_skip) continue;
      for (int k = 0; k < FRAGMENTS; k++)
        if (!plans[m].uplink_gap_ports[k % 2])
          check(uplink_seen.exists(m * FRAGMENTS + k), $sformatf("uplink %0d.%0d never arrived", m, k));
    end
  endtask

  initial begin
    @(finish_request);
    finish_case();
  end

  task automatic finish_case();
    wait (error_messages.size() == 0);
    check_uplink_complete();
    check(phy0.errors == 0 && phy1.errors == 0,
          $sformatf("RGMII errors: port 0 %0d, port 1 %0d", phy0.errors, phy1.errors));
    check(sram.violations == 0, $sformatf("%0d SRAM protocol violations", sram.violations));
    check(sram.parity_written_bad == 0, $sformatf("%0d SRAM words written with bad parity",
                                                  sram.parity_written_bad));
    check(sram.contention == 0, $sformatf("%0d SRAM cycles with the data bus fought over",
                                          sram.contention));
    check(dac.frame_errors == 0, $sformatf("%0d DAC frame clock errors", dac.frame_errors));
    check(dac.idle_errors == 0, $sformatf("%0d non-zero samples on unfitted DACs", dac.idle_errors));
    check(tick_count[0] > 0 && tick_count[1] > 0,
          $sformatf("ticks seen: port 0 %0d, port 1 %0d", tick_count[0], tick_count[1]));
`ifndef NETLIST_ANTENNAS
    begin
      int outputs = 0;
      for (int a = 0; a < ANTENNAS; a++) outputs += gain_checked[a];
      check(outputs > 0, "no gain stage output checked");
      $display("GAIN %0d gain stage outputs checked", outputs);
    end
`endif
    write_schedule();
    wait (error_messages.size() == 0);
    $fclose(adc.log_file);
    $fclose(dac.log_file);
    $fclose(schedule_file);
    $fclose(tick_file);
    $fclose(uplink_file);
`ifndef NETLIST_ANTENNAS
    $fclose(chain_file);
    $fclose(chain_dac_file);
    chain_file = 0;
    chain_dac_file = 0;
`endif
    $display("SUMMARY simulated %0.0f us ticks %0d/%0d uplink frames %0d SRAM writes %0d reads %0d DAC samples %0d SPI reads %0d",
             $realtime / MICROSECOND, tick_count[0], tick_count[1], uplink_seen.size(), sram.writes, sram.reads,
             dac.sample_index, spi_reads);
    foreach (error_kinds[kind])
      if (error_kinds[kind] > 3) $display("ERRORS %0d of kind: %s", error_kinds[kind], kind);
    $display("RESULT %s testbench %s (%0d checks, %0d errors)", case_name, errors == 0 ? "PASS" : "FAIL",
             checks, errors);
    $finish;
  endtask
