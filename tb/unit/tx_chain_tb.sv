module tx_chain_tb #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 3072
);

  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_BOUNDARIES = 256;
  localparam int MAX_ENTRIES = 1 << 16;
  localparam int RESET_CYCLES = 16;

  // longest latency the testbench waits for after the last sample
  localparam int LATENCY_LIMIT = 4096;

  // boundary to the flagged DAC sample, gain stage included
  localparam int LATENCY = (ANTENNAS == 4) ? 170 : 100;

  // saturations count against the slot whose window starts four IQ samples after its boundary; the vectors
  // keep the first and last eight samples of every slot below the limit
  localparam int SATURATION_SHIFT = 16 * ANTENNAS;

  logic clock;
  initial clock = 1'b0;
  always #4 clock = ~clock;

  logic        reset;
  logic        strobe;
  logic        boundary           [2];
  logic [14:0] boundary_slot      [2];
  logic        boundary_enable    [2];
  logic        boundary_link_up   [2];
  logic [31:0] boundary_frequency [2];
  logic [15:0] boundary_phase     [2];
  logic [15:0] boundary_gain      [2];
  logic [35:0] prefetch_data      [2];
  logic        prefetch_empty     [2];
  logic        prefetch_read      [2];
  logic [15:0] dac_sample         [2];
  logic        slot_zeroed        [2];
  logic        slot_silent        [2];
  logic        sample_error       [2];
  logic [31:0] saturations        [2];
  logic [31:0] last_saturations   [2];

  // instance 1 sees the stimulus of instance 0 two cycles later, or each instance has its own delay
  // and gains where the case has a pair file
  for (genvar n = 0; n < 2; n++) begin : g_chain
    tx_chain #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) chain (
      .clock              (clock),
      .reset              (reset),
      .strobe             (strobe),
      .boundary           (boundary[n]),
      .boundary_slot      (boundary_slot[n]),
      .boundary_enable    (boundary_enable[n]),
      .boundary_link_up   (boundary_link_up[n]),
      .boundary_frequency (boundary_frequency[n]),
      .boundary_phase     (boundary_phase[n]),
      .boundary_gain      (boundary_gain[n]),
      .boundary_loop      (1'b0),
      .prefetch_data      (prefetch_data[n]),
      .prefetch_empty     (prefetch_empty[n]),
      .prefetch_read      (prefetch_read[n]),
      .dac_sample         (dac_sample[n]),
      .slot_zeroed        (slot_zeroed[n]),
      .slot_silent        (slot_silent[n]),
      .sample_error       (sample_error[n]),
      .saturations        (saturations[n]),
      .loop_valid         (),
      .loop_first         (),
      .loop_slot          (),
      .loop_word          ()
    );

    gain_checker #(.NAME(n == 0 ? "instance 0" : "instance 1")) gain_check (
      .clock         (clock),
      .reset         (chain.gain_control.reset),
      .delay         (chain.gain_control.DELAY),
      .boundary      (chain.boundary),
      .boundary_gain (chain.boundary_gain),
      .gate_valid    (chain.gate_valid),
      .gate_first    (chain.gate_first),
      .gate_i        (chain.gate_i),
      .gate_q        (chain.gate_q),
      .gained_valid  (chain.gained_valid),
      .gained_first  (chain.gained_first),
      .gained_i      (chain.gained_i),
      .gained_q      (chain.gained_q)
    );
  end

  function automatic int gain_failures(input int n);
    return (n == 0) ? g_chain[0].gain_check.failures : g_chain[1].gain_check.failures;
  endfunction

  function automatic int gain_checked(input int n);
    return (n == 0) ? g_chain[0].gain_check.checked : g_chain[1].gain_check.checked;
  endfunction

  function automatic string gain_message(input int n);
    return (n == 0) ? g_chain[0].gain_check.message : g_chain[1].gain_check.message;
  endfunction

  logic [31:0]  counts [6];
  logic [67:0]  fifo_memory [MAX_ENTRIES];
  logic [103:0] boundary_memory [MAX_BOUNDARIES];
  logic [15:0]  dac_memory [MAX_SAMPLES];
  logic [15:0]  second_dac_memory [MAX_SAMPLES];
  logic [19:0]  event_memory [MAX_BOUNDARIES];
  logic [31:0]  gain_memory [MAX_BOUNDARIES];
  logic [31:0]  second_gain_memory [MAX_BOUNDARIES];
  logic [31:0]  pair_memory [2];

  // DAC output of each instance in every strobe cycle
  logic [15:0] captured [2][MAX_SAMPLES + LATENCY_LIMIT];
  int boundary_cycle [MAX_BOUNDARIES];
  int zeroed_count [2][MAX_BOUNDARIES];
  int error_count [2][MAX_BOUNDARIES];
  int saturation_count [2][MAX_BOUNDARIES];
  int silent_count [2][MAX_BOUNDARIES];
  bit silent_expected [2][MAX_BOUNDARIES];
  int silent_slots;

  int passed = 0;
  int failed = 0;
  int forced_latency = -1;
  string vectors;

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int boundary_index_at(input int cycle, input int boundaries);
    for (int k = 0; k < boundaries; k++)
      if (boundary_cycle[k] == cycle) return k;
    return -1;
  endfunction

  // slot window that an event in this cycle is counted against
  function automatic int window_at(input int cycle, input int boundaries);
    int window;
    window = -1;
    for (int k = 0; k < boundaries; k++)
      if (cycle >= boundary_cycle[k]) window = k;
    return window;
  endfunction

  function automatic logic [15:0] expected_dac(input int n, input int p);
    return (n == 0) ? dac_memory[p] : second_dac_memory[p];
  endfunction

  function automatic logic [31:0] gain_entry(input int n, input int k);
    return (n == 0) ? gain_memory[k] : second_gain_memory[k];
  endfunction

  // latency at which the captured stream matches the expected one, for the failure report only
  function automatic int matching_latency(input int n, input int samples, input int delay);
    for (int candidate = 0; candidate < LATENCY_LIMIT; candidate += 2) begin
      int c0, equal;
      c0 = (delay + candidate) / 2;
      equal = 1;
      for (int p = 0; p < samples && equal != 0; p++)
        if (captured[n][p + c0] !== expected_dac(n, p)) equal = 0;
      if (equal != 0) return candidate;
    end
    return -1;
  endfunction

  task automatic run_case(input string name);
    string directory;
    int samples, boundaries, entries, dual, pair, total, expected_zeroed, expected_errors;
    int head [2];
    int delay [2];
    int empty_reads [2];
    int latency [2];
    int mismatches [2];
    int event_errors [2];
    int saturation_errors [2];
    int expected_saturations [2];
    int gain_start [2];
    int gain_errors [2];
    int gain_count [2];
    string report;

    directory = {vectors, "/", name};
    if (!file_exists({directory, "/count.hex"}) || !file_exists({directory, "/fifo.hex"})
        || !file_exists({directory, "/boundary.hex"}) || !file_exists({directory, "/dac.hex"})
        || !file_exists({directory, "/events.hex"}) || !file_exists({directory, "/gain.hex"})) begin
      $display("FAIL %s: vector files missing in %s", name, directory);
      failed++;
      return;
    end
    $readmemh({directory, "/count.hex"}, counts);
    $readmemh({directory, "/fifo.hex"}, fifo_memory);
    $readmemh({directory, "/boundary.hex"}, boundary_memory);
    $readmemh({directory, "/dac.hex"}, dac_memory);
    $readmemh({directory, "/events.hex"}, event_memory);
    $readmemh({directory, "/gain.hex"}, gain_memory);
    samples = int'(counts[0]);
    boundaries = int'(counts[1]);
    entries = int'(counts[2]);
    dual = int'(counts[3]);
    expected_zeroed = int'(counts[4]);
    expected_errors = int'(counts[5]);
    if (samples <= 0 || samples > MAX_SAMPLES || boundaries <= 0 || boundaries > MAX_BOUNDARIES
        || entries < 0 || entries > MAX_ENTRIES) begin
      $display("FAIL %s: bad counts %0d %0d %0d", name, samples, boundaries, entries);
      failed++;
      return;
    end

    // a pair case gives both delays and the second instance's gains and DAC stream
    pair = int'(file_exists({directory, "/pair.hex"}));
    if (pair != 0) begin
      $readmemh({directory, "/pair.hex"}, pair_memory);
      $readmemh({directory, "/gain1.hex"}, second_gain_memory);
      $readmemh({directory, "/dac1.hex"}, second_dac_memory);
      delay[0] = int'(pair_memory[0]);
      delay[1] = int'(pair_memory[1]);
    end else begin
      for (int k = 0; k < boundaries; k++) second_gain_memory[k] = gain_memory[k];
      for (int p = 0; p < samples; p++) second_dac_memory[p] = dac_memory[p];
      delay[0] = 0;
      delay[1] = 2;
    end

    for (int k = 0; k < boundaries; k++) boundary_cycle[k] = 2 * int'(boundary_memory[k][103:72]);
    for (int n = 0; n < 2; n++) begin
      head[n] = 0;
      empty_reads[n] = 0;
      mismatches[n] = 0;
      event_errors[n] = 0;
      saturation_errors[n] = 0;
      expected_saturations[n] = 0;
      for (int k = 0; k < boundaries; k++) begin
        zeroed_count[n][k] = 0;
        error_count[n][k] = 0;
        saturation_count[n][k] = 0;
        silent_count[n][k] = 0;
        silent_expected[n][k] = 1'b0;
        expected_saturations[n] += int'(gain_entry(n, k) >> 16);
      end
    end
    report = "";
    total = 2 * samples + LATENCY_LIMIT;
    for (int n = 0; n < 2; n++) begin
      gain_start[n] = gain_failures(n);
      gain_count[n] = gain_checked(n);
    end

    for (int cycle = -RESET_CYCLES; cycle < total; cycle++) begin
      @(negedge clock);
      reset = (cycle < 0);
      strobe = ((cycle & 1) == 0);
      if (cycle == 0)
        for (int n = 0; n < 2; n++) begin
          if (saturations[n] !== 32'd0) saturation_errors[n]++;
          last_saturations[n] = 32'd0;
        end

      for (int n = 0; n < 2; n++) begin
        int k;
        k = (cycle >= delay[n]) ? boundary_index_at(cycle - delay[n], boundaries) : -1;
        boundary[n] = (k >= 0);
        boundary_slot[n] = (k >= 0) ? boundary_memory[k][62:48] : 15'($urandom);
        boundary_enable[n] = (k >= 0) ? boundary_memory[k][64] : 1'($urandom);
        boundary_link_up[n] = (k >= 0) ? boundary_memory[k][65] : 1'($urandom);
        boundary_frequency[n] = (k >= 0) ? boundary_memory[k][47:16] : $urandom;
        boundary_phase[n] = (k >= 0) ? boundary_memory[k][15:0] : 16'($urandom);
        boundary_gain[n] = (k >= 0) ? gain_entry(n, k) & 16'hFFFF : 16'($urandom);

        // first-word-fall-through view: an entry can be read from the cycle after its push
        if (!reset && head[n] < entries && int'(fifo_memory[head[n]][67:36]) + delay[n] < cycle) begin
          prefetch_empty[n] = 1'b0;
          prefetch_data[n] = fifo_memory[head[n]][35:0];
        end else begin
          prefetch_empty[n] = 1'b1;
          prefetch_data[n] = {$urandom, 4'($urandom)};
        end

        // an enabled gate that meets the silent marker of its slot reports it
        if (k >= 0)
          silent_expected[n][k] = !prefetch_empty[n] && prefetch_data[n][35] && prefetch_data[n][16]
                                  && prefetch_data[n][14:0] == boundary_slot[n] && boundary_enable[n];
      end

      #1;
      if (reset) continue;
      for (int n = 0; n < 2; n++) begin
        int window;
        if (prefetch_read[n] === 1'b1) begin
          if (prefetch_empty[n]) empty_reads[n]++;
          else head[n]++;
        end
        if (strobe) captured[n][cycle / 2] = dac_sample[n];
        window = window_at(cycle - delay[n], boundaries);
        if (slot_zeroed[n] === 1'b1) begin
          if (window < 0) event_errors[n]++;
          else zeroed_count[n][window]++;
        end
        if (sample_error[n] === 1'b1) begin
          if (window < 0) event_errors[n]++;
          else error_count[n][window]++;
        end
        if (slot_silent[n] === 1'b1) begin
          if (window < 0 || slot_zeroed[n] !== 1'b1) event_errors[n]++;
          else silent_count[n][window]++;
        end
        // the count may step by one per cycle at most
        window = window_at(cycle - delay[n] - SATURATION_SHIFT, boundaries);
        if (saturations[n] !== last_saturations[n]) begin
          if (window < 0 || saturations[n] !== last_saturations[n] + 32'd1) saturation_errors[n]++;
          else saturation_count[n][window]++;
        end
        last_saturations[n] = saturations[n];
      end
    end

    // the flagged DAC sample of every slot comes exactly LATENCY cycles after its boundary
    for (int n = 0; n < 2; n++) begin
      latency[n] = (forced_latency >= 0) ? forced_latency : LATENCY;
      if (n == 1 && dual == 0 && pair == 0) continue;

      // before the first expected sample the output must rest at zero
      for (int c = 0; c < (delay[n] + latency[n]) / 2; c++)
        if (captured[n][c] !== 16'h0000) begin
          if (mismatches[n] == 0)
            report = {report, $sformatf("\n     instance %0d first mismatch at cycle %0d before sample 0: expected 0000, got %04h",
                                        n, 2 * c, captured[n][c])};
          mismatches[n]++;
        end
      for (int p = 0; p < samples; p++) begin
        int c;
        c = p + (delay[n] + latency[n]) / 2;
        if (captured[n][c] !== expected_dac(n, p)) begin
          if (mismatches[n] == 0)
            report = {report, $sformatf("\n     instance %0d first mismatch at sample %0d (%0d samples after boundary 0, cycle %0d): expected %04h, got %04h",
                                        n, p, p - boundary_cycle[0] / 2, 2 * c, expected_dac(n, p), captured[n][c])};
          mismatches[n]++;
        end
      end
      if (mismatches[n] != 0)
        report = {report, $sformatf("\n     instance %0d stream matches at a latency of %0d cycles (-1: at none), %0d specified",
                                    n, matching_latency(n, samples, delay[n]), LATENCY)};

      for (int k = 0; k < boundaries; k++) begin
        if (zeroed_count[n][k] != int'(event_memory[k][16]) || error_count[n][k] != int'(event_memory[k][15:0])) begin
          if (event_errors[n] == 0)
            report = {report, $sformatf("\n     instance %0d slot %0d: expected zeroed %0d errors %0d, got zeroed %0d errors %0d",
                                        n, k, event_memory[k][16], event_memory[k][15:0], zeroed_count[n][k], error_count[n][k])};
          event_errors[n]++;
        end
        if (silent_count[n][k] != int'(silent_expected[n][k])) begin
          if (event_errors[n] == 0)
            report = {report, $sformatf("\n     instance %0d slot %0d: expected silent %0d, got %0d",
                                        n, k, silent_expected[n][k], silent_count[n][k])};
          event_errors[n]++;
        end
        if (saturation_count[n][k] != int'(gain_entry(n, k) >> 16)) begin
          if (saturation_errors[n] == 0)
            report = {report, $sformatf("\n     instance %0d slot %0d (gain %0d): expected %0d saturations, got %0d",
                                        n, k, $signed(16'(gain_entry(n, k))), gain_entry(n, k) >> 16,
                                        saturation_count[n][k])};
          saturation_errors[n]++;
        end
      end
      if (empty_reads[n] != 0)
        report = {report, $sformatf("\n     instance %0d read the FIFO %0d times while empty", n, empty_reads[n])};
    end

    // every gate sample of both instances against the gain stage's output
    for (int n = 0; n < 2; n++) begin
      gain_errors[n] = gain_failures(n) - gain_start[n];
      gain_count[n] = gain_checked(n) - gain_count[n];
      if (gain_count[n] == 0) gain_errors[n]++;
      if (gain_errors[n] != 0)
        report = {report, $sformatf("\n     instance %0d: %0d gain stage outputs wrong, last %s", n, gain_errors[n],
                                    gain_message(n))};
    end

    silent_slots = 0;
    for (int k = 0; k < boundaries; k++) silent_slots += int'(silent_expected[0][k]);

    if (gain_errors[0] != 0 || gain_errors[1] != 0 || mismatches[0] != 0 || event_errors[0] != 0 || saturation_errors[0] != 0 || empty_reads[0] != 0
        || ((dual != 0 || pair != 0) && (mismatches[1] != 0 || event_errors[1] != 0 || saturation_errors[1] != 0
                                         || empty_reads[1] != 0))) begin
      $display("FAIL %s: %0d and %0d gain errors, %0d DAC mismatches, %0d event errors, %0d saturation errors; second instance %0d mismatches, %0d event errors, %0d saturation errors; latency %0d cycles (%0d zeroed, %0d errors, %0d and %0d saturations expected)%s",
               name, gain_errors[0], gain_errors[1], mismatches[0], event_errors[0], saturation_errors[0], mismatches[1], event_errors[1],
               saturation_errors[1], latency[0], expected_zeroed, expected_errors, expected_saturations[0],
               expected_saturations[1], report);
      failed++;
    end else begin
      string suffix;
      suffix = "";
      if (dual != 0) suffix = ", second instance exact and two cycles later";
      if (pair != 0 && delay[1] == delay[0])
        suffix = ", second instance exact with its own gains in the same cycles";
      else if (pair != 0)
        suffix = $sformatf(", second instance exact with its own gains %0d cycles %s", delay[1] > delay[0] ?
                           delay[1] - delay[0] : delay[0] - delay[1], delay[1] > delay[0] ? "later" : "earlier");
      $display("PASS %s: %0d DAC samples exact, %0d and %0d gain outputs exact, %0d zeroed, %0d silent, %0d errors, %0d saturations, latency %0d cycles%s",
               name, samples, gain_count[0], gain_count[1], expected_zeroed, silent_slots, expected_errors, expected_saturations[0], latency[0], suffix);
      passed++;
    end
  endtask

  initial begin
    reset = 1'b1;
    strobe = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases/dsp/a";
    void'($value$plusargs("tx_latency=%d", forced_latency));
    $display("tx_chain_tb: ANTENNAS=%0d SLOT_CYCLES=%0d vectors %s", ANTENNAS, SLOT_CYCLES, vectors);

    run_case("tx_nco_switch");
    run_case("tx_offset");
    run_case("tx_stale_word");
    run_case("tx_silent_marker");
    run_case("tx_link_down");
    run_case("tx_errors");
    run_case("tx_full_scale");
    run_case("tx_gain_slots");
    run_case("tx_gain_advance");
    run_case("tx_gain_rounding");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "tx_chain_tb failed");
    $finish;
  end

endmodule
