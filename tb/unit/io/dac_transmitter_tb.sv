module dac_transmitter_tb;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int ANTENNAS = 4;

  localparam int BIT_PS = 2034;
  localparam int FITTED_BITS = 16 * ANTENNAS;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t ps: %s", $time, what);
    end
  endtask

  int seed = 1;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // edge clocks: conv from the tb, dac at the same rate with a random phase
  logic conv_pll_clock = 1'b0;
  logic dac_pll_clock = 1'b0;
  logic sample_clock = 1'b0;
  int dac_phase;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h8765_4321 ^ seed;
    dac_phase = int'(next_random() % (2 * BIT_PS));
    $display("seed %0d: dac edge clock %0d ps after conv", seed, dac_phase);
    fork
      forever #(BIT_PS) conv_pll_clock = !conv_pll_clock;
      begin
        #(dac_phase);
        forever #(BIT_PS) dac_pll_clock = !dac_pll_clock;
      end
      begin
        #(dac_phase + BIT_PS / 2);
        forever #(BIT_PS) sample_clock = !sample_clock;
      end
    join_none
  end

  logic conv_edge_clock, conv_clock, dac_edge_clock, dac_clock;
  logic conv_divider_reset = 1'b1;
  logic dac_divider_reset = 1'b1;

  ECLKSYNCB conv_edge (.ECLKI(conv_pll_clock), .STOP(1'b0), .ECLKO(conv_edge_clock));
  CLKDIVF #(.DIV("2.0")) conv_divider (.CLKI(conv_edge_clock), .RST(conv_divider_reset), .ALIGNWD(1'b0),
                                       .CDIVX(conv_clock));
  ECLKSYNCB dac_edge (.ECLKI(dac_pll_clock), .STOP(1'b0), .ECLKO(dac_edge_clock));
  CLKDIVF #(.DIV("2.0")) dac_divider (.CLKI(dac_edge_clock), .RST(dac_divider_reset), .ALIGNWD(1'b0),
                                      .CDIVX(dac_clock));

  // resets asserted at once, released on the clock
  logic conv_reset = 1'b1;
  logic dac_reset = 1'b1;
  logic strobe = 1'b0;
  logic [63:0] dac_samples = '0;
  bit writing = 1'b1;
  logic [7:0] dac_data;
  logic [3:0] dac_frame_clock;
  logic started, underflow;

  dac_transmitter #(.ANTENNAS(ANTENNAS)) dut (
    .conv_clock(conv_clock), .conv_reset(conv_reset), .strobe(strobe), .dac_samples(dac_samples),
    .dac_clock(dac_clock), .dac_edge_clock(dac_edge_clock), .dac_reset(dac_reset),
    .dac_data(dac_data), .dac_frame_clock(dac_frame_clock), .started(started), .underflow(underflow)
  );

  // conv source: a new sample set on every strobe, and a strobe in the first cycle after conv reset
  always @(posedge conv_clock or posedge conv_reset)
    if (conv_reset) begin
      strobe <= 1'b1;
      dac_samples <= '0;
    end else begin
      strobe <= writing && !strobe;
      if (!strobe) begin
        logic [63:0] word;
        word = {next_random(), next_random()};
        if (word[15:0] == 16'h0) word[0] = 1'b1;
        dac_samples <= word;
      end
    end

  // reference: what the crossing accepted, emptied at every reset
  logic [63:0] expected [$];
  int first_cycle_refusals = 0;
  int first_cycle_checks = 0;
  bit reset_seen = 1'b0;
  int level_low = 1 << 30;
  int level_high = -1;

  always @(negedge conv_clock) begin
    if (conv_reset || dac_reset) begin
      expected.delete();
      reset_seen = 1'b1;
    end else begin
      if (reset_seen) begin
        first_cycle_checks++;
        if (dut.crossing.write_full) first_cycle_refusals++;
      end
      reset_seen = 1'b0;
      if (strobe && !dut.crossing.write_full) begin
        logic [63:0] word;
        word = dac_samples;
        for (int bit_index = FITTED_BITS; bit_index < 64; bit_index++) word[bit_index] = 1'b0;
        expected.push_back(word);
      end
      if (started) begin
        if (int'(dut.write_count) < level_low) level_low = int'(dut.write_count);
        if (int'(dut.write_count) > level_high) level_high = int'(dut.write_count);
      end
    end
  end

  // deserializer, mid-bit; a word starts where the frame clock of dac 0 rises
  int received = 0;
  int mismatches = 0;
  int frame_errors = 0;
  int idle_words = 0;
  int unexpected = 0;
  bit streaming = 1'b0;
  realtime quiet_until = 1.0e15;
  int unknown_samples = 0;
  int bit_count = 0;
  logic previous_frame = 1'b0;
  logic [7:0] lane_bits [8];
  logic [7:0] frame_bits [4];

  always @(sample_clock) begin
    if ($realtime >= quiet_until && (^{dac_data, dac_frame_clock} === 1'bx)) unknown_samples++;
    if (dac_frame_clock[0] && !previous_frame) bit_count = 0;
    previous_frame = dac_frame_clock[0];
    for (int lane = 0; lane < 8; lane++) lane_bits[lane] = {lane_bits[lane][6:0], dac_data[lane]};
    for (int d = 0; d < 4; d++) frame_bits[d] = {frame_bits[d][6:0], dac_frame_clock[d]};
    bit_count++;
    if (bit_count == 8 && $realtime >= quiet_until) begin
      logic [63:0] word;
      for (int d = 0; d < 4; d++) begin
        word[16 * d +: 16] = {lane_bits[2 * d], lane_bits[2 * d + 1]};
        if (frame_bits[d] != 8'b1111_0000) frame_errors++;
      end
      if ($realtime < quiet_until) begin
        // words already on their way out when a reset hit
      end else if (!streaming) begin
        if (word == '0) idle_words++;
        else if (expected.size() == 0) unexpected++;
        else begin
          streaming = 1'b1;
        end
      end
      if (streaming && $realtime >= quiet_until) begin
        if (expected.size() == 0) unexpected++;
        else begin
          if (word != expected[0]) begin
            if (mismatches < 5) $display("  word %0d: got %h, expected %h", received, word, expected[0]);
            mismatches++;
          end
          void'(expected.pop_front());
        end
        received++;
      end
    end
  end

  task automatic release_conv();
    @(posedge conv_clock);
    conv_reset <= 1'b0;
  endtask

  task automatic release_dac();
    @(posedge dac_clock);
    dac_reset <= 1'b0;
    if (quiet_until > $realtime + 200000.0) quiet_until = $realtime + 200000.0;
  endtask

  task automatic restart_stream();
    quiet_until = $realtime + 200000.0;
    streaming = 1'b0;
    received = 0;
    mismatches = 0;
    unexpected = 0;
  endtask

  task automatic stream_for(input string label, input int words);
    int start_frames;
    start_frames = frame_errors;
    wait (streaming);
    wait (received >= words);
    check(mismatches == 0 && unexpected == 0,
          $sformatf("%s: %0d words, %0d wrong, %0d without a source", label, received, mismatches, unexpected));
    check(frame_errors == start_frames, $sformatf("%s: frame clocks all 11110000 and in step", label));
    frame_errors = 0;
    check(started && !underflow, $sformatf("%s: started %b, underflow %b", label, started, underflow));
  endtask

  initial begin
    #(20000);
    conv_divider_reset = 1'b0;
    dac_divider_reset = 1'b0;
    #(50000);
    release_conv();
    release_dac();
    stream_for("start", 2000);
    $display("crossing fill level %0d to %0d of 16 while streaming", level_low, level_high);
    check(level_low >= 2 && level_high <= 14,
          $sformatf("start: fill level %0d to %0d of 16 while streaming", level_low, level_high));

    // dac reset alone in mid-traffic, then the crossing starts again from half full
    repeat (37) @(posedge dac_clock);
    dac_reset <= 1'b1;
    restart_stream();
    #(300000);
    check(!started && !underflow, "dac reset: status cleared");
    release_dac();
    stream_for("after dac reset", 2000);

    // conv reset alone in mid-traffic
    repeat (41) @(posedge conv_clock);
    conv_reset <= 1'b1;
    restart_stream();
    #(300000);
    check(!started, "conv reset: dac side waits for the crossing again");
    check(frame_errors == 0, "conv reset: frame clocks kept running");
    release_conv();
    stream_for("after conv reset", 2000);
    check(first_cycle_checks == 3 && first_cycle_refusals == first_cycle_checks,
          $sformatf("the crossing refuses a write in the first cycle after each reset (%0d of %0d)",
                    first_cycle_refusals, first_cycle_checks));

    // the source stops: the dac side runs dry, flags underflow and sends zeros, and never re-centres
    writing = 1'b0;
    #(600000);
    check(underflow, "source stopped: underflow flagged");
    check(unknown_samples == 0, $sformatf("%0d mid-bit samples with an unknown output after the first reset", unknown_samples));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(1000000000);
    $display("FAIL: time-out");
    failed++;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
