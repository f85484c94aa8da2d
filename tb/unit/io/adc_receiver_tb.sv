module adc_receiver_tb;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int ANTENNAS = 4;

  // 245.76 MHz bit clock rounded to 4068 ps, one bit every 2034 ps
  localparam int BIT_PS = 2034;
  localparam int OSCILLATOR_PS = 40000;
  localparam int JITTER_PS = 120;
  localparam int LANE_SKEW_PS = 50;
  localparam int TAP_PS = 25;
  localparam int MIN_MARGIN_PS = 700;
  localparam int CHECK_STROBES = 1500;
  localparam int DRIFT_PS = 400;
  localparam int DRIFT_STEP_TIME_PS = 1000000;
  localparam int DRIFT_STROBES = DRIFT_PS * (DRIFT_STEP_TIME_PS / (8 * BIT_PS)) + 1000;
  localparam int TRACKING_TOLERANCE_TAPS = 6;
  localparam int DRIFT_TICK_PS = 100000;
  localparam int WANDER_RATE = 5;
  localparam int WANDER_LEG_PS = 100000000;
  localparam int WANDER_LEGS = 4;
  localparam int RUNAWAY_RATE = 25;
  localparam int RUNAWAY_PS = 40000000;
  localparam int RETRAIN_LIMIT_PS = 400000000;
  localparam int ALARM_HOLD_PS = 50000000;
  localparam int ALARM_DROP_STROBES = 2;
  localparam real TOLERATED_RATE = 6.6;
  localparam real ABOVE_RATE = 8.0;
  // Faster than one tap per search update at every reach, because 25 ps over the shortest update (reach 1,
  // 162 cycles, 1.318 us) is 19.0 ps/us.
  localparam real TIMEOUT_RATE = 20.0;
  localparam int TURN_PS = 100000000;
  localparam longint CONV_CYCLES_PER_MS = 122880;
  localparam longint TOLERATED_CYCLES = 7 * CONV_CYCLES_PER_MS / 10;
  localparam longint ABOVE_CYCLES = 11 * CONV_CYCLES_PER_MS / 10;
  localparam longint TIMEOUT_CASE_CYCLES = 12 * CONV_CYCLES_PER_MS / 10;
  localparam longint TIMEOUT_DEADLINE_CYCLES = CONV_CYCLES_PER_MS;
  // A jitter-free sweep finds no bad tap, so the search starts from the largest reach. Training of every converter
  // after the conv reset, the search restarted from the largest start and the search of a steady eye then bound
  // the time to a valid converter.
  localparam longint TRAINING_CYCLES = 11600;
  localparam longint LARGEST_START_SEARCH_CYCLES = 17200;
  localparam longint STEADY_SEARCH_CYCLES = 2100;
  localparam longint STATIC_VALID_CYCLES = TRAINING_CYCLES + LARGEST_START_SEARCH_CYCLES + STEADY_SEARCH_CYCLES;
  // watched past the latest rise of the search time-out, so that a converter that is never made valid shows it
  localparam longint TIMEOUT_LATEST_CYCLES = 65996;
  localparam longint STATIC_CASE_CYCLES = TIMEOUT_LATEST_CYCLES + 1024;
  localparam real LEAST_TRACKING_US = 400.0;
  // The timing budget leaves 0.172 ns after training, less 0.020 ns for the data lanes' drift against their frame
  // lane, for tracking. Add one tap of centring and this bench's frame lane skew to get the farthest the sampling
  // point may lie from the middle of the data eye while tracking at twice the assumed drift rate.
  localparam int TRACKING_BUDGET_PS = 152;
  localparam int TRACKING_MARGIN_PS = BIT_PS / 2 - TAP_PS - TRACKING_BUDGET_PS - LANE_SKEW_PS;
  localparam logic [3:0] FITTED = 4'((1 << ANTENNAS) - 1);

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  // reproducible random numbers, the same under every simulator
  int seed = 1;
  int unsigned random_state;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ seed;
  end

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [15:0] sample_value(input int c, input longint k, input int scenario);
    logic [31:0] x;
    x = 32'(k) * 32'h9E37_79B1 + 32'(c) * 32'h85EB_CA6B + 32'(scenario) * 32'hC2B2_AE35 + 32'(seed);
    x ^= x >> 15;
    x *= 32'h2C1B_3C6D;
    x ^= x >> 12;
    return x[15:0];
  endfunction

  // board
  logic clock_25m = 1'b0;
  logic reset_n = 1'b0;
  logic [7:0] adc_data;
  logic [3:0] adc_bit_clock;
  logic [3:0] adc_frame_clock;
  logic reference_clock = 1'b0;
  logic conv_clock_lost_clear = 1'b0;

  always #(OSCILLATOR_PS / 2) clock_25m = !clock_25m;

  logic conv_clock, conv_edge_clock, conv_reset;
  logic dac_clock, dac_edge_clock, dac_reset;
  logic sys_clock, sys_reset, ctl_clock, ctl_reset;
  logic conv_clock_present, conv_clock_lost;
  logic strobe;
  logic [63:0] adc_samples;
  logic [3:0] trained;
  logic [75:0] lane_status;
  logic [3:0] bit_clock_active;

  board_clocks clocks (
    .clock_25m(clock_25m), .reset_n(reset_n), .adc_bit_clock(adc_bit_clock[0]),
    .conv_clock(conv_clock), .conv_edge_clock(conv_edge_clock), .conv_reset(conv_reset),
    .dac_clock(dac_clock), .dac_edge_clock(dac_edge_clock), .dac_reset(dac_reset),
    .sys_clock(sys_clock), .sys_reset(sys_reset), .ctl_clock(ctl_clock), .ctl_reset(ctl_reset),
    .conv_clock_present(conv_clock_present), .conv_clock_lost(conv_clock_lost),
    .conv_clock_lost_clear(conv_clock_lost_clear)
  );

  // The design's own settle and observe cycles, because they set how fast the tracking can follow a drift.
  adc_receiver #(.ANTENNAS(ANTENNAS)) dut (
    .clock(conv_clock), .edge_clock(conv_edge_clock), .reset(conv_reset),
    .adc_data(adc_data), .adc_bit_clock(adc_bit_clock), .adc_frame_clock(adc_frame_clock),
    .strobe(strobe), .adc_samples(adc_samples), .trained(trained), .lane_status(lane_status),
    .bit_clock_active(bit_clock_active)
  );

  // converter serializers: bit n of converter c changes at n * BIT_PS + data_phase[c], its stream starts
  // bit_offset[c] bits late, and each lane adds a fixed skew and a fresh jitter per bit
  int scenario = 0;
  bit running = 1'b0;
  int data_phase [4];
  int bit_offset [4];
  int lane_skew [4][3];
  int jitter_ps = JITTER_PS;

  // lane drift in fs and its rate in fs/us, lanes 0 to 2 frame, high and low data, lane 3 bit clock
  longint drift_fs [4][4];
  int drift_rate [4][4];

  initial forever begin
    #(DRIFT_TICK_PS);
    for (int c = 0; c < 4; c++)
      for (int lane = 0; lane < 4; lane++)
        drift_fs[c][lane] += longint'(drift_rate[c][lane]) * longint'(DRIFT_TICK_PS) / 1000000;
  end

  function automatic int lane_drift(input int c, input int lane);
    return int'(drift_fs[c][lane] / 1000);
  endfunction

  // rates in ps/us
  task automatic set_drift_rate(input int c, input int rate);
    for (int lane = 0; lane < 4; lane++) drift_rate[c][lane] = 1000 * rate;
  endtask

  // A negative integer expression passed as a real argument came out as a large positive rate in Verilator
  // 5.046, so integer rates keep an integer argument.
  task automatic set_fine_drift_rate(input int c, input real rate);
    for (int lane = 0; lane < 4; lane++) drift_rate[c][lane] = int'(rate * 1000.0);
  endtask

  task automatic randomize_converters();
    for (int c = 0; c < 4; c++) begin
      data_phase[c] = int'(next_random() % BIT_PS);
      bit_offset[c] = int'(next_random() % 8);
      for (int lane = 0; lane < 4; lane++) begin
        drift_fs[c][lane] = 0;
        drift_rate[c][lane] = 0;
      end
      for (int lane = 0; lane < 3; lane++)
        lane_skew[c][lane] = int'(next_random() % (2 * LANE_SKEW_PS + 1)) - LANE_SKEW_PS;
    end
  endtask

  function automatic logic lane_bit(input int c, input int lane, input longint n);
    longint position;
    longint k;
    int b;
    logic [15:0] sample;
    position = n - bit_offset[c];
    k = (position >= 0) ? position / 8 : (position - 7) / 8;
    b = int'(position - 8 * k);
    sample = sample_value(c, k, scenario);
    if (c >= ANTENNAS) return next_random() % 2 == 1;
    case (lane)
      0: return b < 4;
      1: return sample[15 - b];
      default: return sample[7 - b];
    endcase
  endfunction

  // the bit clock of adc 0 is the reference; every other converter's clock is edge-aligned with its own data
  initial forever begin
    #(BIT_PS);
    if (running) reference_clock = !reference_clock;
    else reference_clock = 1'b0;
  end

  assign adc_bit_clock[0] = reference_clock;

  for (genvar c = 0; c < 4; c++) begin : serializer
    logic [3:0] lanes = '0;

    assign adc_frame_clock[c] = lanes[0];
    assign adc_data[2 * c] = lanes[1];
    assign adc_data[2 * c + 1] = lanes[2];
    if (c > 0) begin : other_clock
      assign adc_bit_clock[c] = lanes[3];
    end

    // one process per lane, each waiting for its own next edge
    for (genvar lane = 0; lane < 4; lane++) begin : lane_driver
      initial begin
        longint n;
        longint due;
        n = 1;
        forever begin
          due = n * BIT_PS + data_phase[c] + lane_drift(c, lane);
          if (lane < 3)
            due += lane_skew[c][lane] + longint'(next_random() % (2 * jitter_ps + 1)) - jitter_ps;
          if (longint'($time) < due) #(due - longint'($time));
          if (running) lanes[lane] = (lane < 3) ? lane_bit(c, lane, n) : (n % 2 == 0);
          n = (longint'($time) - data_phase[c] - lane_drift(c, lane) + JITTER_PS + LANE_SKEW_PS) / BIT_PS + 1;
        end
      end
    end
  end

  longint conv_cycles = 0;

  always @(posedge conv_clock or posedge conv_reset)
    if (conv_reset) conv_cycles <= 0;
    else conv_cycles <= conv_cycles + 1;

  // untrained converters must read as zero, every strobe
  int zero_violations = 0;

  always @(negedge conv_clock)
    if (!conv_reset)
      for (int c = 0; c < 4; c++)
        if (!trained[c] && adc_samples[16 * c +: 16] != 16'h0000) zero_violations++;

  // sampling point against the eyes of both data lanes, from the delay tap the receiver chose
  function automatic int eye_margin(input int c);
    int tap;
    int least;
    tap = int'(lane_status[19 * c + 8 +: 7]);
    least = BIT_PS;
    for (int lane = 1; lane < 3; lane++) begin
      int position;
      position = (-tap * TAP_PS - data_phase[c] - lane_drift(c, lane)) % BIT_PS;
      if (position < 0) position += BIT_PS;
      if (BIT_PS - position < position) position = BIT_PS - position;
      if (position < least) least = position;
    end
    return least;
  endfunction

  // Near either end of the delay range the tracker holds the tap midway between the one real edge and the end,
  // off the eye centre, so the margin is judged only while the data eye ends at least two taps inside the range.
  function automatic bit eye_clear_of_ends(input int c);
    int tap;
    int position;
    tap = int'(lane_status[19 * c + 8 +: 7]);
    position = (-tap * TAP_PS - data_phase[c] - lane_drift(c, 1)) % BIT_PS;
    if (position < 0) position += BIT_PS;
    return tap - (BIT_PS - position) / TAP_PS >= 2 && tap + position / TAP_PS <= 125;
  endfunction

  // The sample on each strobe: in sequence per converter, and each on the first strobe that starts at least three
  // cycles after the word that completes it, so that strobe starts three or four cycles after the word.
  task automatic check_samples(input string label, input int strobes);
    longint first_index [4];
    longint index [4];
    bit found [4];
    int mismatches [4];
    real latency_low;
    real latency_high;
    longint conv_edge;

    latency_low = 1.0e18;
    latency_high = -1.0e18;
    @(posedge conv_clock);
    conv_edge = longint'($time) - 1000 * 4 * BIT_PS;
    for (int c = 0; c < 4; c++) begin
      found[c] = 1'b0;
      mismatches[c] = 0;
    end

    for (int s = 0; s < strobes; s++) begin
      do @(negedge conv_clock); while (!strobe);
      for (int c = 0; c < ANTENNAS; c++) begin
        logic [15:0] value;
        value = adc_samples[16 * c +: 16];
        if (!found[c]) begin
          longint estimate;
          estimate = (longint'($time) - data_phase[c] - lane_drift(c, 1)) / (8 * BIT_PS) - bit_offset[c] / 8;
          for (longint k = estimate - 8; k <= estimate + 2 && !found[c]; k++)
            if (k >= 0 && sample_value(c, k, scenario) == value && sample_value(c, k + 1, scenario) != value) begin
              found[c] = 1'b1;
              first_index[c] = k;
              index[c] = k;
            end
        end else begin
          index[c]++;
          if (sample_value(c, index[c], scenario) != value) mismatches[c]++;
        end
        if (found[c]) begin
          longint last_bit;
          longint sampled_at;
          longint word_edge;
          real latency;
          last_bit = (8 * index[c] + 7 + bit_offset[c]) * BIT_PS + data_phase[c] + lane_drift(c, 1) +
                     longint'(lane_status[19 * c + 8 +: 7]) * TAP_PS;
          sampled_at = (last_bit / BIT_PS + 1) * BIT_PS;
          word_edge = conv_edge + (sampled_at - conv_edge + 4 * BIT_PS - 1) / (4 * BIT_PS) * (4 * BIT_PS);
          latency = $realtime - real'(word_edge);
          if (latency < latency_low) latency_low = latency;
          if (latency > latency_high) latency_high = latency;
        end
      end
    end

    for (int c = 0; c < ANTENNAS; c++) begin
      check(found[c], $sformatf("%s: converter %0d sample found in the expected stream", label, c));
      check(found[c] && mismatches[c] == 0,
            $sformatf("%s: converter %0d, %0d of %0d samples wrong", label, c, mismatches[c], strobes));
    end
    check(latency_low > real'(14 * BIT_PS - 1) && latency_high < real'(18 * BIT_PS + 1),
          $sformatf("%s: the strobe carrying a sample starts %0.0f to %0.0f ps after the word that completes it, %0d or %0d allowed",
                    label, latency_low - 2 * BIT_PS, latency_high - 2 * BIT_PS, 12 * BIT_PS, 16 * BIT_PS));
    for (int c = 1; c < ANTENNAS; c++)
      check(first_index[c] - first_index[0] <= 1 && first_index[0] - first_index[c] <= 1,
            $sformatf("%s: converter %0d started at sample %0d, converter 0 at %0d",
                      label, c, first_index[c], first_index[0]));
  endtask

  task automatic wait_trained(input string label, output bit ok);
    realtime start;
    start = $realtime;
    ok = 1'b0;
    while ($realtime - start < 400.0e6 && !ok) begin
      #(100000);
      ok = (trained == FITTED) && conv_clock_present;
    end
    check(ok, $sformatf("%s: all fitted converters trained (trained %b)", label, trained));
  endtask

  task automatic run_scenario(input string label, output bit ok);
    wait_trained(label, ok);
    if (!ok) return;
    for (int c = 0; c < ANTENNAS; c++) begin
      check(eye_margin(c) >= MIN_MARGIN_PS,
            $sformatf("%s: converter %0d samples %0d ps from the nearest edge (tap %0d, phase %0d ps)",
                      label, c, eye_margin(c), lane_status[19 * c + 8 +: 7], data_phase[c]));
      check(bit_clock_active[c], $sformatf("%s: converter %0d bit clock seen", label, c));
      check(lane_status[19 * c + 1] == 1'b0 && lane_status[19 * c + 2 +: 6] == '0 && lane_status[19 * c + 15] == 1'b0,
            $sformatf("%s: converter %0d shows no drift alarm after the conv reset, and its unused status bits are zero (status %b)",
                      label, c, lane_status[19 * c +: 19]));
    end
    for (int c = ANTENNAS; c < 4; c++) begin
      check(trained[c] == 1'b0 && adc_samples[16 * c +: 16] == 16'h0 && lane_status[19 * c +: 19] == '0,
            $sformatf("%s: unfitted converter %0d reads as zero", label, c));
    end
    check_samples(label, CHECK_STROBES);
  endtask

  // Every converter's lanes drift together against the bit clock of adc 0 by DRIFT_PS, toward the middle of
  // the delay range, one picosecond at a time. The tap must follow and every sample stay exact.
  task automatic run_drift(input string label);
    int start_tap [4];
    int sign [4];
    int least_margin [4];
    bit drifting;

    for (int c = 0; c < ANTENNAS; c++) begin
      start_tap[c] = int'(lane_status[19 * c + 8 +: 7]);
      sign[c] = (start_tap[c] >= 64) ? 1 : -1;
      least_margin[c] = eye_margin(c);
    end
    $display("%s: taps %0d %0d %0d %0d before, drift %0d ps", label, start_tap[0], start_tap[1], start_tap[2],
             start_tap[3], DRIFT_PS);

    drifting = 1'b1;
    fork
      begin
        for (int c = 0; c < ANTENNAS; c++) set_drift_rate(c, sign[c] * 1000000 / DRIFT_STEP_TIME_PS);
        repeat (DRIFT_PS) #(DRIFT_STEP_TIME_PS);
        for (int c = 0; c < ANTENNAS; c++) set_drift_rate(c, 0);
        drifting = 1'b0;
      end
      while (drifting) begin
        #(100000);
        for (int c = 0; c < ANTENNAS; c++)
          if (eye_margin(c) < least_margin[c]) least_margin[c] = eye_margin(c);
      end
      check_samples(label, DRIFT_STROBES);
    join

    $display("%s: taps %0d %0d %0d %0d after, least margin %0d %0d %0d %0d ps, final margin %0d %0d %0d %0d ps", label,
             lane_status[8 +: 7], lane_status[27 +: 7], lane_status[46 +: 7], lane_status[65 +: 7], least_margin[0],
             least_margin[1], least_margin[2], least_margin[3], eye_margin(0), eye_margin(1), eye_margin(2),
             eye_margin(3));
    // The tap is judged by where it leaves the sampling point and not by how far it moved, because a start
    // tap centred in a window that the end of the sweep cut is off the eye centre and moves less than the drift.
    for (int c = 0; c < ANTENNAS; c++) begin
      int moved;
      moved = int'(lane_status[19 * c + 8 +: 7]) - start_tap[c];
      check(trained[c] && moved * sign[c] < 0 && BIT_PS / 2 - eye_margin(c) <= TRACKING_TOLERANCE_TAPS * TAP_PS,
            $sformatf("%s: converter %0d samples %0d ps from the middle of the eye after %0d ps of drift (tap %0d to %0d)",
                      label, c, BIT_PS / 2 - eye_margin(c), sign[c] * DRIFT_PS, start_tap[c],
                      lane_status[19 * c + 8 +: 7]));
      check(least_margin[c] >= MIN_MARGIN_PS,
            $sformatf("%s: converter %0d sampled at least %0d ps from the nearest edge while drifting", label, c,
                      least_margin[c]));
    end
  endtask

  // stream watch for the drift tests
  bit watching = 1'b0;
  // the search time-out case watches on, up to twice its length, until its converter's deadline is decided
  int timeout_watched = -1;
  int words_right [4];
  int words_wrong [4];
  int words_invalid [4];
  int invalid_nonzero [4];
  int stream_starts [4];
  bit alarm_seen [4];
  int valid_after_alarm [4];
  int alarm_low_after_seen [4];
  bit retrained [4];
  int valid_drops [4];
  longint first_valid_cycle [4];
  int right_before_alarm [4];
  int wrong_before_alarm [4];
  int wrong_near_end [4];
  int alarm_tap [4];
  bit alarm_near_end [4];
  bit timeout_seen [4];
  longint timeout_cycle [4];
  bit valid_at_timeout [4];
  int timeout_low_after_seen [4];

  // A valid word must be the next one of its converter's stream. After valid has been low the stream may restart
  // at any sample near the one due, so a restart is counted and the first word is looked up as in check_samples.
  task automatic watch_samples();
    longint index [4];
    bit synced [4];
    bit dropping [4];
    bit was_invalid [4];
    bit was_valid [4];

    for (int c = 0; c < 4; c++) begin
      words_right[c] = 0;
      words_wrong[c] = 0;
      words_invalid[c] = 0;
      invalid_nonzero[c] = 0;
      stream_starts[c] = 0;
      alarm_seen[c] = 1'b0;
      valid_after_alarm[c] = 0;
      alarm_low_after_seen[c] = 0;
      retrained[c] = 1'b0;
      valid_drops[c] = 0;
      first_valid_cycle[c] = -1;
      right_before_alarm[c] = 0;
      wrong_before_alarm[c] = 0;
      wrong_near_end[c] = 0;
      alarm_tap[c] = -1;
      alarm_near_end[c] = 1'b0;
      timeout_seen[c] = 1'b0;
      timeout_cycle[c] = -1;
      valid_at_timeout[c] = 1'b0;
      timeout_low_after_seen[c] = 0;
      synced[c] = 1'b0;
      dropping[c] = 1'b0;
      was_invalid[c] = 1'b0;
      was_valid[c] = 1'b0;
    end

    while (watching) begin
      do @(negedge conv_clock); while (!strobe);
      for (int c = 0; c < ANTENNAS; c++) begin
        logic [15:0] value;
        logic alarm;
        logic timeout;
        int right_before;
        int wrong_before;
        value = adc_samples[16 * c +: 16];
        alarm = lane_status[19 * c + 1];
        timeout = lane_status[19 * c + 2];
        right_before = words_right[c];
        wrong_before = words_wrong[c];

        if (timeout && !timeout_seen[c]) begin
          timeout_seen[c] = 1'b1;
          timeout_cycle[c] = conv_cycles;
          valid_at_timeout[c] = trained[c];
        end
        if (!timeout && timeout_seen[c]) timeout_low_after_seen[c]++;

        if (alarm && !alarm_seen[c]) begin
          alarm_seen[c] = 1'b1;
          alarm_tap[c] = int'(lane_status[19 * c + 8 +: 7]);
          alarm_near_end[c] = !eye_clear_of_ends(c);
          dropping[c] = trained[c];
        end
        if (!alarm && alarm_seen[c]) alarm_low_after_seen[c]++;

        if (!trained[c]) begin
          words_invalid[c]++;
          if (value != 16'h0000) invalid_nonzero[c]++;
          if (was_valid[c]) valid_drops[c]++;
          was_valid[c] = 1'b0;
          synced[c] = 1'b0;
          dropping[c] = 1'b0;
          was_invalid[c] = 1'b1;
        end else begin
          if (dropping[c]) valid_after_alarm[c]++;
          if (was_invalid[c]) retrained[c] = 1'b1;
          if (first_valid_cycle[c] < 0) first_valid_cycle[c] = conv_cycles;
          was_valid[c] = 1'b1;
          if (!synced[c]) begin
            longint estimate;
            estimate = (longint'($time) - data_phase[c] - lane_drift(c, 1)) / (8 * BIT_PS) - bit_offset[c] / 8;
            for (longint k = estimate - 8; k <= estimate + 2 && !synced[c]; k++)
              if (k >= 0 && sample_value(c, k, scenario) == value && sample_value(c, k + 1, scenario) != value) begin
                synced[c] = 1'b1;
                index[c] = k;
              end
            if (synced[c]) begin
              stream_starts[c]++;
              words_right[c]++;
            end else words_wrong[c]++;
          end else begin
            index[c]++;
            if (sample_value(c, index[c], scenario) == value) words_right[c]++;
            else words_wrong[c]++;
          end
          if (words_wrong[c] != wrong_before && !eye_clear_of_ends(c)) wrong_near_end[c]++;
          if (!alarm_seen[c]) begin
            right_before_alarm[c] += words_right[c] - right_before;
            wrong_before_alarm[c] += words_wrong[c] - wrong_before;
          end
        end
      end
    end
  endtask

  // Search time-out deadline, from LANE_STATUS in every conv cycle. The 1 ms runs from the conv reset, or from the
  // hand-back (bit 0 falling) after the converter was made valid, and cycles valid after a drift alarm are left out.
  // Only a valid converter without an alarm stops it, so after an alarm the first hand-back stays the reference.
  // Bit 0 falls at the strobe after the hand-back. With the alarm set, the cycles between are valid after the alarm.
  // Without it the hand-back is taken two cycles before the fall, the earlier of its two possible cycles.
  bit deadline_running [4];
  bit deadline_from_handback [4];
  bit deadline_alarm [4];
  longint deadline_reference [4];
  longint deadline_left_out [4];
  longint deadline_passed [4];
  bit status_was_valid [4];
  bit timeout_rose [4];
  longint timeout_rise [4];
  bit rise_running [4];
  bit rise_from_handback [4];
  bit rise_alarm [4];
  longint rise_reference [4];
  longint rise_left_out [4];

  function automatic longint deadline_count(input int c);
    return conv_cycles - deadline_reference[c] - deadline_left_out[c];
  endfunction

  always @(negedge conv_clock or posedge conv_reset)
    for (int c = 0; c < 4; c++) begin
      logic valid;
      logic alarm;
      valid = lane_status[19 * c];
      alarm = lane_status[19 * c + 1];
      if (conv_reset) begin
        deadline_running[c] = 1'b1;
        deadline_from_handback[c] = 1'b0;
        deadline_alarm[c] = 1'b0;
        deadline_reference[c] = 0;
        deadline_left_out[c] = 0;
        deadline_passed[c] = -1;
        status_was_valid[c] = 1'b0;
        timeout_rose[c] = 1'b0;
        timeout_rise[c] = -1;
      end else begin
        if (!timeout_rose[c]) begin
          if (valid && !alarm) deadline_running[c] = 1'b0;
          else if (!valid && status_was_valid[c] && !deadline_running[c]) begin
            deadline_running[c] = 1'b1;
            deadline_from_handback[c] = 1'b1;
            deadline_alarm[c] = alarm;
            deadline_reference[c] = conv_cycles - (alarm ? 1 : 3);
            deadline_left_out[c] = 0;
          end
          if (deadline_running[c] && valid && alarm) deadline_left_out[c]++;

          if (lane_status[19 * c + 2]) begin
            timeout_rose[c] = 1'b1;
            timeout_rise[c] = conv_cycles;
            rise_running[c] = deadline_running[c];
            rise_from_handback[c] = deadline_from_handback[c];
            rise_alarm[c] = deadline_alarm[c];
            rise_reference[c] = deadline_reference[c];
            rise_left_out[c] = deadline_left_out[c];
          end else if (deadline_running[c] && deadline_passed[c] < 0 &&
                       deadline_count(c) > TIMEOUT_DEADLINE_CYCLES)
            deadline_passed[c] = conv_cycles;
        end
        status_was_valid[c] = valid;
      end
    end

  function automatic bit timeout_decided(input int c);
    return timeout_rose[c] || deadline_passed[c] >= 0;
  endfunction

  function automatic bit timeout_in_time(input int c);
    return timeout_rose[c] && (!rise_running[c] || timeout_rise[c] - rise_reference[c] - rise_left_out[c] <=
                                                   TIMEOUT_DEADLINE_CYCLES);
  endfunction

  function automatic string cycles_us(input longint cycles);
    return $sformatf("%0d cycles (%0.1f us)", cycles, real'(cycles) * 1000.0 / real'(CONV_CYCLES_PER_MS));
  endfunction

  function automatic string timeout_deadline(input int c);
    string reference;
    reference = !rise_from_handback[c] ? "the conv reset" : $sformatf("the hand-back at %s, bit 0 falling %s",
                cycles_us(rise_reference[c]), rise_alarm[c] ? "with the drift alarm set" : "without an alarm");
    if (!timeout_rose[c] && deadline_passed[c] >= 0)
      return $sformatf("not set by %s, the 1 ms from %s", cycles_us(deadline_passed[c] - 1),
                       !deadline_from_handback[c] ? "the conv reset" : $sformatf("the hand-back at %s",
                       cycles_us(deadline_reference[c])));
    if (!timeout_rose[c])
      return $sformatf("not set and undecided at %s, its deadline still running", cycles_us(conv_cycles));
    if (!rise_running[c])
      return $sformatf("set at %s while valid, with no deadline running", cycles_us(timeout_rise[c]));
    return $sformatf("set at %s, %0d cycles from %s, %0d of them valid after the drift alarm and left out, %0d counted, %0d allowed",
                     cycles_us(timeout_rise[c]), timeout_rise[c] - rise_reference[c], reference, rise_left_out[c],
                     timeout_rise[c] - rise_reference[c] - rise_left_out[c], TIMEOUT_DEADLINE_CYCLES);
  endfunction

  // Every fitted converter wanders at WANDER_RATE, all lanes together, first toward the middle of the delay range
  // and turning every WANDER_LEG_PS. A runaway converter, if one is given, drifts at RUNAWAY_RATE for RUNAWAY_PS
  // instead, then stands still until it has trained again and for ALARM_HOLD_PS after.
  int least_margin [4];

  task automatic wander(input string label, input int runaway);
    int start_tap [4];
    int direction [4];
    realtime stopped;

    for (int c = 0; c < ANTENNAS; c++) begin
      start_tap[c] = int'(lane_status[19 * c + 8 +: 7]);
      direction[c] = (start_tap[c] >= 64) ? 1 : -1;
      least_margin[c] = eye_margin(c);
    end
    $display("%s: taps %0d %0d %0d %0d before, runaway converter %0d", label, start_tap[0], start_tap[1],
             start_tap[2], start_tap[3], runaway);

    watching = 1'b1;
    fork
      begin
        if (runaway < 0) repeat (WANDER_LEGS) #(WANDER_LEG_PS);
        else begin
          set_drift_rate(runaway, direction[runaway] * RUNAWAY_RATE);
          #(RUNAWAY_PS);
          set_drift_rate(runaway, 0);
          stopped = $realtime;
          while (!retrained[runaway] && $realtime - stopped < real'(RETRAIN_LIMIT_PS)) #(DRIFT_TICK_PS);
          #(ALARM_HOLD_PS);
        end
        watching = 1'b0;
      end

      begin
        longint ticks;
        ticks = 0;
        while (watching) begin
          if (ticks % (WANDER_LEG_PS / DRIFT_TICK_PS) == 0)
            for (int c = 0; c < ANTENNAS; c++)
              if (c != runaway)
                set_drift_rate(c, ((ticks / (WANDER_LEG_PS / DRIFT_TICK_PS)) % 2 == 0 ? 1 : -1) * direction[c] *
                               WANDER_RATE);
          #(DRIFT_TICK_PS);
          ticks++;
          for (int c = 0; c < ANTENNAS; c++)
            if (trained[c] && eye_margin(c) < least_margin[c]) least_margin[c] = eye_margin(c);
        end
        for (int c = 0; c < ANTENNAS; c++) set_drift_rate(c, 0);
      end

      watch_samples();
    join

    $display("%s: taps %0d %0d %0d %0d after, least margin %0d %0d %0d %0d ps, words %0d %0d %0d %0d", label,
             lane_status[8 +: 7], lane_status[27 +: 7], lane_status[46 +: 7], lane_status[65 +: 7], least_margin[0],
             least_margin[1], least_margin[2], least_margin[3], words_right[0], words_right[1], words_right[2],
             words_right[3]);
  endtask

  task automatic check_followed(input string label, input int c);
    check(words_wrong[c] == 0 && words_invalid[c] == 0 && stream_starts[c] == 1,
          $sformatf("%s: converter %0d keeps every word (%0d right, %0d wrong, %0d not valid, stream started %0d times)",
                    label, c, words_right[c], words_wrong[c], words_invalid[c], stream_starts[c]));
    check(!alarm_seen[c], $sformatf("%s: converter %0d raises no drift alarm", label, c));
    check(!timeout_seen[c], $sformatf("%s: converter %0d raises no search time-out", label, c));
    check(least_margin[c] >= TRACKING_MARGIN_PS,
          $sformatf("%s: converter %0d sampled at least %0d ps from the nearest edge, %0d required",
                    label, c, least_margin[c], TRACKING_MARGIN_PS));
  endtask

  task automatic run_wander(input string label);
    wander(label, -1);
    for (int c = 0; c < ANTENNAS; c++) check_followed(label, c);
  endtask

  // one converter drifts faster than tracking can follow, the others wander
  task automatic run_runaway(input string label);
    int runaway;
    runaway = int'(next_random() % ANTENNAS);
    wander(label, runaway);
    for (int c = 0; c < ANTENNAS; c++)
      if (c != runaway) check_followed(label, c);

    check(alarm_seen[runaway], $sformatf("%s: converter %0d raises its drift alarm", label, runaway));
    check(words_wrong[runaway] == 0,
          $sformatf("%s: converter %0d, %0d of %0d valid words wrong", label, runaway, words_wrong[runaway],
                    words_right[runaway] + words_wrong[runaway]));
    check(invalid_nonzero[runaway] == 0,
          $sformatf("%s: converter %0d, %0d of %0d words not zero while not valid", label, runaway,
                    invalid_nonzero[runaway], words_invalid[runaway]));
    check(alarm_seen[runaway] && valid_after_alarm[runaway] <= ALARM_DROP_STROBES,
          $sformatf("%s: converter %0d drops valid with its drift alarm (alarm seen %b, then valid for %0d strobes, %0d allowed)",
                    label, runaway, alarm_seen[runaway], valid_after_alarm[runaway], ALARM_DROP_STROBES));
    check(retrained[runaway] && trained[runaway],
          $sformatf("%s: converter %0d trained again after the drift stopped (trained %b)", label, runaway, trained));
    check(alarm_seen[runaway] && alarm_low_after_seen[runaway] == 0 && lane_status[19 * runaway + 1],
          $sformatf("%s: converter %0d alarm held after training again, low on %0d strobes", label, runaway,
                    alarm_low_after_seen[runaway]));
  endtask

  // drift from the conv reset on
  real case_rate [4];
  int case_sign [4];
  bit case_steered [4];
  bit case_turning [4];
  int margin_ticks [4];

  task automatic reset_board();
    reset_n = 1'b0;
    running = 1'b1;
    #(500000);
    reset_n = 1'b1;
    wait (conv_reset);
    wait (!conv_reset);
  endtask

  task automatic restart(input int s);
    scenario = s;
    randomize_converters();
    $display("seed %0d scenario %0d: phase %0d %0d %0d %0d ps, offset %0d %0d %0d %0d bits", seed, s,
             data_phase[0], data_phase[1], data_phase[2], data_phase[3],
             bit_offset[0], bit_offset[1], bit_offset[2], bit_offset[3]);
    reset_board();
  endtask

  // A steered converter is sent toward the middle of the delay range whenever it becomes valid, so that a drift
  // it follows does not carry it straight to the end of the range. A turning one also turns every TURN_PS.
  task automatic drift_from_reset(input string label, input longint cycles);
    bit was_valid [4];
    realtime turn_at [4];

    for (int c = 0; c < ANTENNAS; c++) begin
      set_fine_drift_rate(c, case_sign[c] * case_rate[c]);
      was_valid[c] = 1'b0;
      least_margin[c] = BIT_PS;
      margin_ticks[c] = 0;
    end
    $display("%s: rates %0.1f %0.1f %0.1f %0.1f ps/us from the conv reset", label, case_sign[0] * case_rate[0],
             case_sign[1] * case_rate[1], case_sign[2] * case_rate[2], case_sign[3] * case_rate[3]);

    watching = 1'b1;
    fork
      begin
        while (conv_cycles < cycles ||
               (timeout_watched >= 0 && !timeout_decided(timeout_watched) && conv_cycles < 2 * cycles)) begin
          #(DRIFT_TICK_PS);
          for (int c = 0; c < ANTENNAS; c++) begin
            if (trained[c] && eye_clear_of_ends(c)) begin
              margin_ticks[c]++;
              if (eye_margin(c) < least_margin[c]) least_margin[c] = eye_margin(c);
            end
            if (case_steered[c] && trained[c] && !was_valid[c]) begin
              case_sign[c] = (lane_status[19 * c + 8 +: 7] >= 64) ? 1 : -1;
              set_fine_drift_rate(c, case_sign[c] * case_rate[c]);
              turn_at[c] = $realtime + real'(TURN_PS);
            end else if (case_turning[c] && trained[c] && $realtime >= turn_at[c]) begin
              case_sign[c] = -case_sign[c];
              set_fine_drift_rate(c, case_sign[c] * case_rate[c]);
              turn_at[c] += real'(TURN_PS);
            end
            was_valid[c] = trained[c];
          end
        end
        for (int c = 0; c < 4; c++) set_drift_rate(c, 0);
        watching = 1'b0;
      end

      watch_samples();
    join

    for (int c = 0; c < ANTENNAS; c++)
      $display("%s: converter %0d valid from %0.1f us, %0d right, %0d wrong (%0d before the alarm, %0d near a range end), %0d not valid, %0d drops, alarm %b (tap %0d, near an end %b), time-out %b at %0.1f us, tap %0d, least margin %0d ps over %0.1f us",
               label, c, real'(first_valid_cycle[c]) * 1000.0 / real'(CONV_CYCLES_PER_MS), words_right[c],
               words_wrong[c], wrong_before_alarm[c], wrong_near_end[c], words_invalid[c], valid_drops[c], alarm_seen[c],
               alarm_tap[c], alarm_near_end[c], timeout_seen[c], real'(timeout_cycle[c]) * 1000.0 / real'(CONV_CYCLES_PER_MS),
               lane_status[19 * c + 8 +: 7], least_margin[c], real'(margin_ticks[c]) * real'(DRIFT_TICK_PS) / 1.0e6);
  endtask

  function automatic real tracking_us(input int c, input longint cycles);
    return first_valid_cycle[c] < 0 ? 0.0 : real'(cycles - first_valid_cycle[c]) * 1000.0 / real'(CONV_CYCLES_PER_MS);
  endfunction

  // valid from its first valid word to the end, every word right and no flag
  task automatic check_steady(input string label, input int c);
    check(first_valid_cycle[c] >= 0 && stream_starts[c] == 1 && valid_drops[c] == 0 && words_wrong[c] == 0,
          $sformatf("%s: converter %0d valid without a break, every word right (%0d right, %0d wrong, %0d drops, stream started %0d times)",
                    label, c, words_right[c], words_wrong[c], valid_drops[c], stream_starts[c]));
    check(!alarm_seen[c], $sformatf("%s: converter %0d raises no drift alarm", label, c));
    check(!timeout_seen[c], $sformatf("%s: converter %0d raises no search time-out (set at %0d cycles)", label, c,
                                      timeout_cycle[c]));
    check(invalid_nonzero[c] == 0, $sformatf("%s: converter %0d, %0d of %0d words not zero while not valid", label,
                                             c, invalid_nonzero[c], words_invalid[c]));
    check(least_margin[c] >= TRACKING_MARGIN_PS,
          $sformatf("%s_margin: converter %0d sampled at least %0d ps from the nearest edge over %0.1f us valid and clear of the range ends, %0d required",
                    label, c, least_margin[c], real'(margin_ticks[c]) * real'(DRIFT_TICK_PS) / 1.0e6,
                    TRACKING_MARGIN_PS));
  endtask

  // every fitted converter at the largest tolerated rate, directions mixed
  task automatic run_tolerated_rate(input string label);
    restart(5);
    for (int c = 0; c < ANTENNAS; c++) begin
      case_rate[c] = TOLERATED_RATE;
      case_sign[c] = ((c + seed) % 2 == 0) ? 1 : -1;
      case_steered[c] = 1'b1;
      case_turning[c] = 1'b1;
    end
    drift_from_reset(label, TOLERATED_CYCLES);

    for (int c = 0; c < ANTENNAS; c++) begin
      check_steady(label, c);
      check(tracking_us(c, TOLERATED_CYCLES) >= LEAST_TRACKING_US,
            $sformatf("%s: converter %0d tracked for %0.1f us, %0.0f required", label, c,
                      tracking_us(c, TOLERATED_CYCLES), LEAST_TRACKING_US));
    end
  endtask

  // one converter just above the tolerated rate, the others still
  task automatic run_above_rate(input string label);
    int drifting;
    restart(6);
    drifting = int'(next_random() % ANTENNAS);
    for (int c = 0; c < ANTENNAS; c++) begin
      case_rate[c] = (c == drifting) ? ABOVE_RATE : 0.0;
      case_sign[c] = (seed % 2 == 0) ? -1 : 1;
      case_steered[c] = 1'b1;
      case_turning[c] = 1'b0;
    end
    drift_from_reset(label, ABOVE_CYCLES);

    for (int c = 0; c < ANTENNAS; c++)
      if (c != drifting) check_steady(label, c);

    check(wrong_before_alarm[drifting] == 0,
          $sformatf("%s: converter %0d, %0d of %0d valid words before its alarm wrong", label, drifting,
                    wrong_before_alarm[drifting], right_before_alarm[drifting] + wrong_before_alarm[drifting]));
    check(words_wrong[drifting] == wrong_before_alarm[drifting],
          $sformatf("%s: converter %0d, %0d of %0d valid words after its alarm wrong", label, drifting,
                    words_wrong[drifting] - wrong_before_alarm[drifting],
                    words_right[drifting] + words_wrong[drifting] - right_before_alarm[drifting] -
                    wrong_before_alarm[drifting]));
    check(invalid_nonzero[drifting] == 0,
          $sformatf("%s: converter %0d, %0d of %0d words not zero while not valid", label, drifting,
                    invalid_nonzero[drifting], words_invalid[drifting]));
    if (alarm_seen[drifting]) begin
      check(valid_after_alarm[drifting] <= ALARM_DROP_STROBES,
            $sformatf("%s: converter %0d drops valid with its drift alarm (valid for %0d strobes after it, %0d allowed)",
                      label, drifting, valid_after_alarm[drifting], ALARM_DROP_STROBES));
      check(alarm_low_after_seen[drifting] == 0,
            $sformatf("%s: converter %0d alarm held until the conv reset, low on %0d strobes", label, drifting,
                      alarm_low_after_seen[drifting]));
    end
  endtask

  // one converter faster than one tap per search update from the conv reset on, the others still
  task automatic run_search_timeout(input string label);
    int drifting;
    bit ok;
    bit cleared;
    restart(7);
    drifting = int'(next_random() % ANTENNAS);
    for (int c = 0; c < ANTENNAS; c++) begin
      case_rate[c] = (c == drifting) ? TIMEOUT_RATE : 0.0;
      case_sign[c] = (seed % 2 == 0) ? 1 : -1;
      case_steered[c] = 1'b0;
      case_turning[c] = 1'b0;
    end
    timeout_watched = drifting;
    drift_from_reset(label, TIMEOUT_CASE_CYCLES);
    timeout_watched = -1;

    for (int c = 0; c < ANTENNAS; c++)
      if (c != drifting) check_steady(label, c);

    $display("%s: converter %0d search time-out %s", label, drifting, timeout_deadline(drifting));
    check(timeout_in_time(drifting),
          $sformatf("%s: converter %0d sets its search time-out within 1 ms of the conv reset, or of its first hand-back since it was last valid without an alarm, time valid after the alarm left out (%s)",
                    label, drifting, timeout_deadline(drifting)));
    check(timeout_seen[drifting] && !valid_at_timeout[drifting],
          $sformatf("%s: converter %0d not valid when its time-out is set (seen %b, valid %b)", label, drifting,
                    timeout_seen[drifting], valid_at_timeout[drifting]));
    check(timeout_seen[drifting] && timeout_low_after_seen[drifting] == 0 && lane_status[19 * drifting + 2],
          $sformatf("%s: converter %0d time-out held until the conv reset, low on %0d strobes", label, drifting,
                    timeout_low_after_seen[drifting]));
    check(words_wrong[drifting] == 0,
          $sformatf("%s: converter %0d, %0d of %0d valid words wrong", label, drifting, words_wrong[drifting],
                    words_right[drifting] + words_wrong[drifting]));
    check(invalid_nonzero[drifting] == 0,
          $sformatf("%s: converter %0d, %0d of %0d words not zero while not valid", label, drifting,
                    invalid_nonzero[drifting], words_invalid[drifting]));

    // The conv reset clears the time-out and the drifted converter trains without it. Its drift of about 20 ns
    // is taken back first, so that its samples line up with the others' again.
    for (int lane = 0; lane < 4; lane++) drift_fs[drifting][lane] = 0;
    reset_n = 1'b0;
    #(500000);
    reset_n = 1'b1;
    wait (conv_reset);
    wait (!conv_reset);
    @(posedge conv_clock);
    cleared = 1'b1;
    for (int c = 0; c < 4; c++) if (lane_status[19 * c + 2]) cleared = 1'b0;
    check(cleared, $sformatf("%s: no time-out after the conv reset (status %b)", label, lane_status));
    run_scenario($sformatf("%s after the conv reset", label), ok);
  endtask

  // Every fitted converter at one static phase, its lanes without skew, jitter or drift. The sweep then sees no bad
  // tap, so the tracker starts from the largest reach and must shrink it to the eye of one unit interval.
  task automatic run_static_phase(input string label, input int phase);
    scenario = 8;
    randomize_converters();
    for (int c = 0; c < 4; c++) begin
      data_phase[c] = phase;
      for (int lane = 0; lane < 3; lane++) lane_skew[c][lane] = 0;
    end
    jitter_ps = 0;
    $display("%s: seed %0d, phase %0d ps, offset %0d %0d %0d %0d bits", label, seed, phase, bit_offset[0],
             bit_offset[1], bit_offset[2], bit_offset[3]);
    reset_board();
    for (int c = 0; c < ANTENNAS; c++) begin
      case_rate[c] = 0.0;
      case_sign[c] = 1;
      case_steered[c] = 1'b0;
      case_turning[c] = 1'b0;
    end
    drift_from_reset(label, STATIC_CASE_CYCLES);

    for (int c = 0; c < ANTENNAS; c++) begin
      check(first_valid_cycle[c] >= 0 && first_valid_cycle[c] <= STATIC_VALID_CYCLES,
            $sformatf("%s: converter %0d valid %s after the conv reset, within %0.1f us required (tap %0d at the end)",
                      label, c, first_valid_cycle[c] < 0 ? $sformatf("never in %0.1f us",
                      real'(STATIC_CASE_CYCLES) * 1000.0 / real'(CONV_CYCLES_PER_MS)) : $sformatf("%0.1f us",
                      real'(first_valid_cycle[c]) * 1000.0 / real'(CONV_CYCLES_PER_MS)),
                      real'(STATIC_VALID_CYCLES) * 1000.0 / real'(CONV_CYCLES_PER_MS), lane_status[19 * c + 8 +: 7]));
      check(!timeout_seen[c],
            $sformatf("%s: converter %0d never sets its search time-out (set at %0.1f us)", label, c,
                      real'(timeout_cycle[c]) * 1000.0 / real'(CONV_CYCLES_PER_MS)));
      check(!alarm_seen[c], $sformatf("%s: converter %0d raises no drift alarm", label, c));
      check(stream_starts[c] <= 1 && valid_drops[c] == 0 && words_wrong[c] == 0,
            $sformatf("%s: converter %0d valid without a break, every word right (%0d right, %0d wrong, %0d drops, stream started %0d times)",
                      label, c, words_right[c], words_wrong[c], valid_drops[c], stream_starts[c]));
      check(invalid_nonzero[c] == 0,
            $sformatf("%s: converter %0d, %0d of %0d words not zero while not valid", label, c, invalid_nonzero[c],
                      words_invalid[c]));
    end
  endtask

  // clock sanity: sys and ctl from the oscillator, conv and dac at half the bit clock
  realtime period [4];

  for (genvar i = 0; i < 4; i++) begin : period_meter
    logic measured;
    realtime last = 0.0;
    assign measured = (i == 0) ? conv_clock : (i == 1) ? dac_clock : (i == 2) ? sys_clock : ctl_clock;
    always @(posedge measured) begin
      period[i] = $realtime - last;
      last = $realtime;
    end
  end

  task automatic check_period(input string label, input int i, input int expected_ps);
    check(period[i] > expected_ps - 2 && period[i] < expected_ps + 2,
          $sformatf("%s period %0.1f ps, expected %0d ps", label, period[i], expected_ps));
  endtask

  initial begin
    int sys_edges;
    int ctl_edges;
    bit ok;
    string only;

    // +case=NAME runs only that one of the cases that drift from the conv reset
    only = "";
    void'($value$plusargs("case=%s", only));
    if (only != "" && only != "tolerated_rate" && only != "above_rate" && only != "search_timeout" &&
        only != "static_phase")
      check(1'b0, $sformatf("unknown case %s", only));

    if (only == "") begin
      for (int s = 1; s <= 3; s++) begin
        scenario = s;
        randomize_converters();
        $display("seed %0d scenario %0d: phase %0d %0d %0d %0d ps, offset %0d %0d %0d %0d bits", seed, s,
                 data_phase[0], data_phase[1], data_phase[2], data_phase[3],
                 bit_offset[0], bit_offset[1], bit_offset[2], bit_offset[3]);
        reset_n = 1'b0;
        running = 1'b1;
        #(500000);
        reset_n = 1'b1;
        run_scenario($sformatf("scenario %0d", s), ok);
        if (s == 1) begin
          check_period("conv clock", 0, 2 * 2 * BIT_PS);
          check_period("dac clock", 1, 2 * 2 * BIT_PS);
          check_period("sys clock", 2, 8000);
          check_period("ctl clock", 3, 20000);
        end

        // drift tests need every fitted converter trained at their start
        if (!ok) check(1'b0, $sformatf("scenario %0d: drift test not run, converters untrained", s));
        else if (s == 1) run_wander("wander");
        else if (s == 2) run_runaway("runaway");
        else if (s == 3) run_drift("drift");
      end

      // converter clock lost in mid-traffic: conv held in reset, sys and ctl keep running
      running = 1'b0;
      #(3000000);
      check(!conv_clock_present && conv_clock_lost && conv_reset && dac_reset,
            $sformatf("clock lost: present %b lost %b conv reset %b dac reset %b",
                      conv_clock_present, conv_clock_lost, conv_reset, dac_reset));
      sys_edges = 0;
      ctl_edges = 0;
      fork
        repeat (100) @(posedge sys_clock) sys_edges++;
        repeat (40) @(posedge ctl_clock) ctl_edges++;
      join
      check(!sys_reset && !ctl_reset && sys_edges == 100 && ctl_edges == 40, "clock lost: sys and ctl unaffected");

      // the clock returns with new phases and no board reset
      scenario = 4;
      randomize_converters();
      running = 1'b1;
      run_scenario("clock restored", ok);
      check(conv_clock_lost, "lost flag held after the clock returns");
      @(posedge ctl_clock);
      conv_clock_lost_clear <= 1'b1;
      @(posedge ctl_clock);
      conv_clock_lost_clear <= 1'b0;
      repeat (2) @(posedge ctl_clock);
      check(!conv_clock_lost && conv_clock_present, "lost flag cleared, clock present");
    end

    if (only == "" || only == "tolerated_rate") run_tolerated_rate("tolerated_rate");
    if (only == "" || only == "above_rate") run_above_rate("above_rate");
    if (only == "" || only == "search_timeout") run_search_timeout("search_timeout");
    if (only == "static_phase") begin
      int phase;
      phase = 0;
      if (!$value$plusargs("phase=%d", phase)) check(1'b0, "static_phase: no +phase given");
      run_static_phase($sformatf("static_phase %0d ps", phase), phase);
    end

    check(zero_violations == 0, $sformatf("%0d samples of untrained converters were not zero", zero_violations));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    repeat (10) #(1000000000);
    $display("FAIL: time-out");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
