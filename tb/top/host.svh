  // slot plans, kept per absolute slot number
  typedef struct {
    bit control;
    logic [1:0] direction;
    logic [3:0] mask;
    logic [31:0] frequency;
    logic [15:0] phase;
    bit complete;
    int generation;
    int downlink[4];
    bit uplink_skip;
    int uplink_gap_ports;
    int zero_kind;
    bit link_rule;
    bit seen;
    bit has_flags;
    logic [7:0] flags;
    int rx_delay[4];
    int tx_advance[4];
    realtime tick_time;
    logic [63:0] gains;
    bit skip_control;
    bit has_powers;
    bit power_flag;
    logic [31:0] powers[4];
    bit pinned;
  } slot_plan_t;

  // gains[16a +: 16] is the transmit gain of antenna a
  typedef struct packed {
    logic [1:0] direction;
    logic [3:0] mask;
    logic [31:0] frequency;
    logic [15:0] phase;
    logic [63:0] gains;
  } setting_t;

  slot_plan_t plans[int];
  int slot_sequence[$];
  int timeline = -1;
  bit timeline_pending = 1;
  int timeline_first[$];
  int epoch_start = 0;
  int current_slot = -1;
  event slot_started;
  event served;

  setting_t settings[$];
  logic [1:0] default_direction = 2'b11;
  logic [3:0] default_mask = 4'hF;
  logic [31:0] default_frequency = 0;
  logic [15:0] default_phase = 0;
  logic [63:0] default_gains = 0;
  logic [47:0] server_address = BROADCAST_ADDRESS;

  int rx_delay[4] = '{0, 0, 0, 0};
  int tx_advance[4] = '{0, 0, 0, 0};
  int applied_rx_delay[4] = '{0, 0, 0, 0};
  int applied_tx_advance[4] = '{0, 0, 0, 0};
  int latched_tx_advance[4] = '{0, 0, 0, 0};

  // host behaviour
  bit serving = 0;
  bit shuffle = 0;
  bit stalls = 0;
  int downlink_lead = 2;
  int control_lead = 3;
  int generation = 0;
  bit first_serve = 1;
  logic [31:0] random_state = 32'h2545_F491;
  int host_sequence = 0;

  // what the ticks should say
  bit start_on_pps = 0;
  int link_expect[2] = '{1, 1};
  bit resumed_pending[2] = '{0, 0};
  bit tick_gap_allowed[2] = '{1, 1};
  bit port_seen_down[2] = '{0, 0};
  int last_tick[2] = '{-1, -1};
  int tick_count[2] = '{0, 0};
  int sequence_expected[2] = '{-1, -1};
  longint grid_low[2], grid_high[2];
  int grid_timeline[2] = '{-1, -1};
  int grid_first[2];
  longint last_counter[5];
  logic [31:0] last_tick_counter[5];
  bit ticks_allowed = 1;
  // first slot whose ticks show the timer no longer aligned to 1PPS, or -1
  int aligned_lost_slot = -1;

  // powers, slot and flag 5 of the latest tick, which the RX_POWER registers must show
  int slots_ticked = 0;
  bit power_tick_seen = 0;
  logic [31:0] tick_powers[4];
  int tick_power_slot;
  bit tick_power_flag;

  // drops the host caused on purpose
  int frame_drops_low = 0, frame_drops_high = 0;
  int control_drops_low = 0, control_drops_high = 0;
  int uplink_drops_low = 0, uplink_drops_high = 0;
  int foreign_expected = 0;
  int fcs_expected[2] = '{0, 0};
  int fcs_maybe[2] = '{0, 0};

  bit uplink_seen[int];
  ethernet_frame slot_frames[int][$];
  int decision_lead = DEFAULT_LEAD;
  logic [7:0] skip_fragments[int];
  bit incomplete_slots[int];

  function automatic slot_plan_t new_plan();
    slot_plan_t plan;
    plan.control = 0;
    plan.direction = 0;
    plan.mask = 0;
    plan.frequency = 0;
    plan.phase = 0;
    plan.complete = 0;
    plan.generation = 0;
    plan.uplink_skip = 0;
    plan.uplink_gap_ports = 0;
    plan.zero_kind = -1;
    plan.link_rule = 0;
    plan.seen = 0;
    plan.has_flags = 0;
    plan.flags = 0;
    plan.tick_time = 0.0;
    plan.gains = 0;
    plan.skip_control = 0;
    plan.has_powers = 0;
    plan.power_flag = 0;
    plan.pinned = 0;
    for (int a = 0; a < 4; a++) begin
      plan.powers[a] = 0;
      plan.downlink[a] = -1;
      plan.rx_delay[a] = 0;
      plan.tx_advance[a] = 0;
    end
    return plan;
  endfunction

  function automatic void touch(input int m);
    if (!plans.exists(m)) plans[m] = new_plan();
  endfunction

  function automatic setting_t effective(input int m);
    setting_t setting;
    touch(m);
    // a pinned slot carries the default configuration that it was found to run on
    if (plans[m].control || plans[m].pinned) begin
      setting.direction = plans[m].direction;
      setting.mask = plans[m].mask;
      setting.frequency = plans[m].frequency;
      setting.phase = plans[m].phase;
      setting.gains = plans[m].gains;
    end else begin
      setting.direction = default_direction;
      setting.mask = default_mask;
      setting.frequency = default_frequency;
      setting.phase = default_phase;
      setting.gains = default_gains;
    end
    return setting;
  endfunction

  function automatic int random_below(input int limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return int'(random_state % 32'(limit));
  endfunction

  task automatic load_settings(input string path, input string set_name);
    int file, count;
    string line, name;
    int direction, mask;
    logic [31:0] frequency;
    logic [31:0] phase;
    logic [31:0] gain[4];
    setting_t setting;
    settings = {};
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() < 2 || line[0] == "#") continue;
      count = $sscanf(line, "%s %d %h %h %h", name, direction, mask, frequency, phase);
      if (count != 5) $fatal(1, "bad line in %s: %s", path, line);

      // the four gains are optional
      if ($sscanf(line, "%s %d %h %h %h %h %h %h %h", name, direction, mask, frequency, phase, gain[0], gain[1],
                  gain[2], gain[3]) != 9)
        gain = '{0, 0, 0, 0};
      if (name != set_name) continue;
      setting.direction = direction[1:0];
      setting.mask = mask[3:0];
      setting.frequency = frequency;
      setting.phase = phase[15:0];
      for (int a = 0; a < 4; a++) setting.gains[16*a +: 16] = gain[a][15:0];
      settings.push_back(setting);
    end
    $fclose(file);
    if (settings.size() == 0) $fatal(1, "no settings named %s in %s", set_name, path);
  endtask

  function automatic setting_t setting_for(input int m);
    return settings[m % settings.size()];
  endfunction

  // frame building
  function automatic header_t iq_header(input int m, input int fragment);
    header_t header = default_header(TYPE_DOWNLINK_IQ);
    header.sfn = m / SLOTS_PER_FRAME;
    header.slot = m % SLOTS_PER_FRAME;
    header.fragment = fragment;
    header.count = FRAGMENTS;
    header.length = PAYLOAD_BYTES;
    return header;
  endfunction

  function automatic ethernet_frame iq_frame(input header_t header, input int m, input int fragment,
                                             input int data_generation, input int payload_bytes);
    ethernet_frame frame = new;
    logic [31:0] word;
    header.sequence_number = host_sequence;
    host_sequence = (host_sequence + 1) % 65536;
    frame.data = build_header(header);
    for (int b = 0; b < payload_bytes; b++) begin
      word = downlink_word(m, fragment * FRAGMENT_WORDS + b / 4, data_generation);
      frame.data.push_back(word[8 * (b % 4) +: 8]);
    end
    frame.label = $sformatf("downlink %0d.%0d", m, fragment);
    return frame;
  endfunction

  function automatic ethernet_frame control_frame(input header_t header, input setting_t setting,
                                                  input int body_bytes);
    ethernet_frame frame = new;
    byte unsigned body[$];
    header.sequence_number = host_sequence;
    host_sequence = (host_sequence + 1) % 65536;
    frame.data = build_header(header);
    put8(body, int'(setting.direction));
    put8(body, int'(setting.mask));
    put32(body, setting.frequency);
    put16(body, int'(setting.phase));
    for (int a = 0; a < 4; a++) put16(body, int'(setting.gains[16*a +: 16]));
    while (body.size() < body_bytes) body.push_back(0);
    for (int n = 0; n < body_bytes; n++) frame.data.push_back(body[n]);
    frame.label = $sformatf("control %0d", header.sfn * SLOTS_PER_FRAME + header.slot);
    return frame;
  endfunction

  function automatic header_t control_header(input int m);
    header_t header = default_header(TYPE_CONTROL);
    header.sfn = m / SLOTS_PER_FRAME;
    header.slot = m % SLOTS_PER_FRAME;
    return header;
  endfunction

  // good copies of downlink fragments, to tell when a slot's data has arrived
  task automatic queue_frame(input int port, input ethernet_frame frame);
    if (frame.slot >= 0 && frame.fragment >= 0 && frame.data.size() != 0 && !frame.corrupt_fcs
        && frame.error_byte < 0)
      slot_frames[frame.slot].push_back(frame);
    if (port == 0) phy0.send_queue.push_back(frame);
    else phy1.send_queue.push_back(frame);
  endtask

  function automatic int live_port(input int preferred);
    if (port_seen_down[preferred] && !port_seen_down[1 - preferred]) return 1 - preferred;
    return preferred;
  endfunction

  bit send_controls = 1;

  task automatic send_control(input int m);
    setting_t setting = setting_for(m);
    touch(m);
    if (plans[m].skip_control || !send_controls) return;
    queue_frame(live_port(m % 2), control_frame(control_header(m), setting, SHORT_BODY_BYTES));
    plans[m].control = 1;
    plans[m].direction = setting.direction;
    plans[m].mask = setting.mask;
    plans[m].frequency = setting.frequency;
    plans[m].phase = setting.phase;
    plans[m].gains = setting.gains;
  endtask

  task automatic send_downlink(input int m, input int data_generation, input int skip = -1);
    int order[FRAGMENTS];
    ethernet_frame frame;
    for (int k = 0; k < FRAGMENTS; k++) order[k] = k;
    if (shuffle)
      for (int k = FRAGMENTS - 1; k > 0; k--) begin
        int j = random_below(k + 1);
        int swap = order[k];
        order[k] = order[j];
        order[j] = swap;
      end
    foreach (order[n]) begin
      if (order[n] == skip) continue;
      if (skip_fragments.exists(m) && skip_fragments[m][order[n]]) continue;
      frame = iq_frame(iq_header(m, order[n]), m, order[n], data_generation, PAYLOAD_BYTES);
      frame.slot = m;
      frame.fragment = order[n];
      if (stalls && random_below(3) == 0)
        frame.not_before = $realtime + real'(random_below(1500)) * 1000.0;
      queue_frame(live_port(order[n] % 2), frame);
    end
    touch(m);
    plans[m].complete = skip < 0 && !incomplete_slots.exists(m);
    plans[m].generation = data_generation;
  endtask

  task automatic serve(input int n);
    if (first_serve) begin
      send_control(slot_after(n, 2));
      first_serve = 0;
    end
    send_control(slot_after(n, control_lead));
    send_downlink(slot_after(n, downlink_lead), generation);
  endtask

  task automatic host_loop();
    forever begin
      @(slot_started);
      if (serving) serve(current_slot);
      -> served;
    end
  endtask

  task automatic wait_slots(input int count);
    repeat (count) @(served);
  endtask

  // a new timeline starts with the next tick; the numbering may jump
  task automatic expect_discontinuity();
    timeline_pending = 1;
    tick_gap_allowed = '{1, 1};
    sequence_expected = '{-1, -1};
    first_serve = 1;
    current_slot = -1;
    aligned_lost_slot = -1;
  endtask

  // receive side
  // converter sample index at an earlier time, counting back at 61.44 Msps
  function automatic longint adc_index_at(input realtime when);
    return adc.sample_index - longint'(($realtime - when) / (4.0e12 / 245.76e6));
  endfunction

  function automatic longint dac_index_at(input realtime when);
    return dac.sample_index - longint'(($realtime - when) / (4.0e12 / 245.76e6));
  endfunction

  task automatic receive_port(input int port);
    received_frame frame;
    forever begin
      if (port == 0) @(phy0.frame_received);
      else @(phy1.frame_received);
      forever begin
        if (port == 0) begin
          if (phy0.receive_queue.size() == 0) break;
          frame = phy0.receive_queue.pop_front();
        end else begin
          if (phy1.receive_queue.size() == 0) break;
          frame = phy1.receive_queue.pop_front();
        end
        frame.adc_index = adc_index_at(frame.sfd_time);
        frame.dac_index = dac_index_at(frame.sfd_time);
        process_frame(frame);
      end
    end
  endtask

  task automatic process_frame(input received_frame frame);
    int length = frame.data.size();
    int port = frame.port;
    int frame_type, sequence_number;
    if (!frame.fcs_good || !frame.preamble_good || frame.transmit_error) return;
    if (length < ETH_HEADER_BYTES + ENGINE_HEADER_BYTES) begin
      fail($sformatf("port %0d: frame of %0d bytes", port, length));
      return;
    end
    check(get48(frame.data, 0) == server_address,
          $sformatf("port %0d: destination %h", port, get48(frame.data, 0)));
    check(get48(frame.data, 6) == ENGINE_ADDRESS,
          $sformatf("port %0d: source %h", port, get48(frame.data, 6)));
    check(get16(frame.data, 12) == int'(ETHERTYPE),
          $sformatf("port %0d: EtherType %h", port, get16(frame.data, 12)));
    check(header_sum(frame.data, ETH_HEADER_BYTES) == 16'hFFFF,
          $sformatf("port %0d: header checksum", port));
    check(frame.data[16] == VERSION, $sformatf("port %0d: version %0d", port, frame.data[16]));

    sequence_number = get16(frame.data, 26);
    if (sequence_expected[port] >= 0)
      check(sequence_number == sequence_expected[port],
            $sformatf("port %0d: sequence %0d, expected %0d", port, sequence_number, sequence_expected[port]));
    sequence_expected[port] = (sequence_number + 1) % 65536;

    frame_type = get16(frame.data, 14);
    if (frame_type == int'(TYPE_TICK)) process_tick(frame);
    else if (frame_type == int'(TYPE_UPLINK_IQ)) process_uplink(frame);
    else fail($sformatf("port %0d: frame type %h", port, frame_type));
  endtask

  // when the last fragment of slot m left the host, against its decision: 0 in time, 1 too close to
  // tell, 2 late. the decision comes DECISION_LEAD sys cycles before the boundary as sys sees it, the
  // tick of m - 1 follows that boundary by 0 to 2 us, and a fragment counts up to 1 us after its last byte.
  localparam realtime TICK_LATENCY_LIMIT = 2.0 * MICROSECOND;
  localparam realtime COMMIT_LATENCY_LIMIT = 1.0 * MICROSECOND;
  localparam realtime SYS_PERIOD = 8000.0;

  function automatic realtime latest_decision(input int m);
    return plans[slot_after(m, -1)].tick_time + real'(SYS_SLOT_CYCLES - decision_lead) * SYS_PERIOD;
  endfunction

  function automatic int arrival_class(input int m);
    int previous = slot_after(m, -1);
    realtime decision_latest, last_end = 0.0;
    if (!slot_frames.exists(m) || !plans.exists(previous) || plans[previous].tick_time == 0.0) return 0;
    if (plans[m].tick_time != 0.0 && plans[m].tick_time - plans[previous].tick_time > 1.5 * SLOT_TIME) return 0;
    decision_latest = latest_decision(m);
    for (int k = 0; k < FRAGMENTS; k++) begin
      realtime first_end = -1.0;
      bit queued = 0;
      foreach (slot_frames[m][n])
        if (slot_frames[m][n].fragment == k) begin
          queued = 1;
          if (slot_frames[m][n].end_time > 0.0
              && (first_end < 0.0 || slot_frames[m][n].end_time < first_end))
            first_end = slot_frames[m][n].end_time;
        end
      if (queued && first_end < 0.0) return 2;
      if (first_end > last_end) last_end = first_end;
    end
    if (last_end > decision_latest) return 2;
    if (last_end > decision_latest - TICK_LATENCY_LIMIT - COMMIT_LATENCY_LIMIT) return 1;
    return 0;
  endfunction

  // zero-slot and default-slot counts the ticks may show, from the plans
  function automatic int zero_kind(input int m);
    setting_t setting = effective(m);
    int arrival;
    if (plans[m].zero_kind >= 0) return plans[m].zero_kind;
    if (plans[m].link_rule) return 2;
    if (!setting.direction[DIRECTION_DOWNLINK]) return 0;
    if (!plans[m].complete) return 1;
    arrival = arrival_class(m);
    return arrival == 2 ? 1 : arrival == 1 ? 2 : 0;
  endfunction

  task automatic check_counters(input int port, input int m, input logic [31:0] counter[5]);
    int zero_low = 0, zero_high = 0, default_low = 0, default_high = 0;
    for (int n = epoch_start; n < slot_sequence.size(); n++) begin
      int s = slot_sequence[n];
      int kind = zero_kind(s);
      if (s != m) begin
        zero_low += kind == 1;
        default_low += !plans[s].control;
      end
      zero_high += kind != 0;
      default_high += !plans[s].control;
      if (s == m) break;
    end
    check(counter[0] >= zero_low && counter[0] <= zero_high,
          $sformatf("port %0d tick %0d: zero slots %0d, expected %0d to %0d", port, m, counter[0],
                    zero_low, zero_high));
    check(counter[1] <= frame_drops_high,
          $sformatf("port %0d tick %0d: frame drops %0d, at most %0d expected", port, m, counter[1],
                    frame_drops_high));
    check(counter[2] <= control_drops_high,
          $sformatf("port %0d tick %0d: control drops %0d, at most %0d expected", port, m,
                    counter[2], control_drops_high));
    check(counter[3] <= uplink_drops_high,
          $sformatf("port %0d tick %0d: uplink drops %0d, at most %0d expected", port, m,
                    counter[3], uplink_drops_high));
    check(counter[4] >= default_low && counter[4] <= default_high,
          $sformatf("port %0d tick %0d: default slots %0d, expected %0d to %0d", port, m,
                    counter[4], default_low, default_high));
    for (int c = 0; c < 5; c++) begin
      check(counter[c] >= last_tick_counter[c],
            $sformatf("port %0d tick %0d: counter %0d went back from %0d to %0d", port, m, c,
                      last_tick_counter[c], counter[c]));
    end
  endtask

  function automatic bit aligned_lost(input int m);
    return aligned_lost_slot >= 0 && slot_gap(aligned_lost_slot, m) < SLOT_COUNT / 2;
  endfunction

  task automatic process_tick(input received_frame frame);
    int port = frame.port;
    int sfn = get16(frame.data, 18);
    int slot = frame.data[20];
    int m = slot_of(sfn, slot);
    logic [7:0] flags = frame.data[17];
    logic [31:0] counter[5];
    logic [31:0] powers[4];
    longint grid;

    check(ticks_allowed, $sformatf("port %0d: tick %0d while none may be sent", port, m));
    check(frame.data.size() == ETH_HEADER_BYTES + ENGINE_HEADER_BYTES + SHORT_BODY_BYTES,
          $sformatf("port %0d: tick of %0d bytes", port, frame.data.size()));
    if (frame.data.size() != ETH_HEADER_BYTES + ENGINE_HEADER_BYTES + SHORT_BODY_BYTES) return;
    check(sfn < SFN_COUNT && slot < SLOTS_PER_FRAME,
          $sformatf("port %0d: tick SFN %0d slot %0d", port, sfn, slot));
    check(frame.data[21] == 0 && frame.data[22] == 1 && get16(frame.data, 24) == SHORT_BODY_BYTES,
          $sformatf("port %0d: tick %0d index %0d count %0d length %0d", port, m, frame.data[21],
                    frame.data[22], get16(frame.data, 24)));
    for (int a = 0; a < 4; a++) powers[a] = get32(frame.data, 30 + 4 * a);
    for (int a = ANTENNAS; a < 4; a++)
      check(powers[a] == 0, $sformatf("port %0d: tick %0d power of unfitted antenna %0d is %0d", port, m, a,
                                      powers[a]));
    check(flags[7:6] == 0, $sformatf("port %0d: tick %0d flags %b", port, m, flags));

    // numbering
    // a port that may be down may also miss ticks
    if (last_tick[port] >= 0 && !tick_gap_allowed[port] && link_expect[port] == 1)
      check(m == slot_after(last_tick[port], 1),
            $sformatf("port %0d: tick %0d follows tick %0d", port, m, last_tick[port]));
    tick_gap_allowed[port] = 0;
    last_tick[port] = m;
    tick_count[port]++;

    // flags
    check(flags[TICK_FLAG_PPS_ALIGNED] == (start_on_pps && !aligned_lost(m)),
          $sformatf("port %0d: tick %0d PPS aligned flag %b", port, m, flags[TICK_FLAG_PPS_ALIGNED]));
    check(flags[TICK_FLAG_FREE_RUN] == !start_on_pps,
          $sformatf("port %0d: tick %0d free-running flag %b", port, m, flags[TICK_FLAG_FREE_RUN]));
    for (int p = 0; p < 2; p++)
      if (link_expect[p] != 2)
        check(flags[TICK_FLAG_LINK0_UP + p] == link_expect[p][0],
              $sformatf("port %0d: tick %0d says port %0d up=%b", port, m, p,
                        flags[TICK_FLAG_LINK0_UP + p]));
    check(flags[TICK_FLAG_RESUMED] == resumed_pending[port],
          $sformatf("port %0d: tick %0d resumed flag %b", port, m, flags[TICK_FLAG_RESUMED]));
    resumed_pending[port] = 0;
    port_seen_down[0] = !flags[TICK_FLAG_LINK0_UP];
    port_seen_down[1] = !flags[TICK_FLAG_LINK1_UP];

    // first tick of a slot on either port
    touch(m);
    if (!plans[m].seen) begin
      plans[m].seen = 1;
      if (timeline_pending) begin
        timeline++;
        timeline_pending = 0;
        timeline_first.push_back(m);
        $fwrite(schedule_file, "timeline %0d %0d\n", timeline, m);
        latched_tx_advance = applied_tx_advance;
      end
      slot_sequence.push_back(m);

      // the transmit boundary of slot m comes before its nominal boundary, so it uses the advance latched
      // at the boundary of slot m - 1
      for (int a = 0; a < 4; a++) begin
        plans[m].rx_delay[a] = applied_rx_delay[a];
        plans[m].tx_advance[a] = latched_tx_advance[a];
      end
      latched_tx_advance = applied_tx_advance;
      plans[m].tick_time = frame.sfd_time;
      slots_ticked++;
      current_slot = m;
      -> slot_started;
    end
    if (!plans[m].has_flags || port == 0) begin
      plans[m].has_flags = 1;
      plans[m].flags = flags;
    end

    // both ports carry the same powers and flag 5
    if (plans[m].has_powers) begin
      check(powers == plans[m].powers && flags[TICK_FLAG_WHOLE_POWERS] == plans[m].power_flag,
            $sformatf("port %0d: tick %0d powers or flag 5 differ between the ports", port, m));
    end else begin
      plans[m].has_powers = 1;
      plans[m].power_flag = flags[TICK_FLAG_WHOLE_POWERS];
      plans[m].powers = powers;
    end
    power_tick_seen = 1;
    tick_powers = powers;
    tick_power_slot = slot_after(m, -2);
    tick_power_flag = flags[TICK_FLAG_WHOLE_POWERS];

    // tick grid on this port within the timeline
    grid = frame.adc_index - longint'(slot_gap(timeline_first[timeline], m)) * SLOT_SAMPLES;
    if (grid_timeline[port] != timeline) begin
      grid_timeline[port] = timeline;
      grid_low[port] = grid;
      grid_high[port] = grid;
    end
    if (grid < grid_low[port]) grid_low[port] = grid;
    if (grid > grid_high[port]) grid_high[port] = grid;
    check(grid_high[port] - grid_low[port] <= TICK_SPREAD_LIMIT,
          $sformatf("port %0d: tick %0d is %0d samples off the slot grid", port, m,
                    grid_high[port] - grid_low[port]));

    counter[0] = get32(frame.data, 46);
    counter[1] = get32(frame.data, 50);
    counter[2] = 32'(get16(frame.data, 54));
    counter[3] = 32'(get16(frame.data, 56));
    counter[4] = 32'(get16(frame.data, 58));
    check_counters(port, m, counter);
    last_tick_counter = counter;

    $fwrite(tick_file, "tick %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0.0f %0d %0d %0d %0d\n", port, m,
            timeline, flags, counter[0], counter[1], counter[2], counter[3], counter[4], frame.adc_index,
            frame.dac_index, frame.sfd_time, powers[0], powers[1], powers[2], powers[3]);
  endtask

  task automatic process_uplink(input received_frame frame);
    int port = frame.port;
    int sfn = get16(frame.data, 18);
    int m = slot_of(sfn, frame.data[20]);
    int fragment = frame.data[21];
    int key;
    string line;
    check(frame.data[17] == 0, $sformatf("port %0d: uplink %0d flags %h", port, m, frame.data[17]));
    check(frame.data[22] == FRAGMENTS && get16(frame.data, 24) == PAYLOAD_BYTES
          && frame.data.size() == ETH_HEADER_BYTES + ENGINE_HEADER_BYTES + PAYLOAD_BYTES,
          $sformatf("port %0d: uplink %0d.%0d count %0d length %0d size %0d", port, m, fragment,
                    frame.data[22], get16(frame.data, 24), frame.data.size()));
    if (fragment >= FRAGMENTS || frame.data.size() != ETH_HEADER_BYTES + ENGINE_HEADER_BYTES
                                                      + PAYLOAD_BYTES) begin
      fail($sformatf("port %0d: uplink fragment %0d unusable", port, fragment));
      return;
    end
    check(fragment % 2 == port, $sformatf("port %0d: uplink %0d.%0d on the wrong port", port, m,
                                          fragment));
    check(last_tick[port] == slot_after(m, 1),
          $sformatf("port %0d: uplink of slot %0d after tick %0d", port, m, last_tick[port]));
    key = m * FRAGMENTS + fragment;
    check(!uplink_seen.exists(key), $sformatf("port %0d: uplink %0d.%0d twice", port, m, fragment));
    uplink_seen[key] = 1;

    $fwrite(uplink_file, "uplink %0d %0d %0d %0d", m, fragment, port, frame.adc_index);
    for (int w = 0; w < FRAGMENT_WORDS; w++) begin
      int offset = ETH_HEADER_BYTES + ENGINE_HEADER_BYTES + 4 * w;
      $fwrite(uplink_file, " %h", {frame.data[offset+3], frame.data[offset+2], frame.data[offset+1],
                                   frame.data[offset]});
    end
    $fwrite(uplink_file, "\n");
  endtask
