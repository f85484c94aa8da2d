module tx_loop_tb #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 3072
);

  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_BOUNDARIES = 256;
  localparam int MAX_ENTRIES = 1 << 16;
  localparam int RESET_CYCLES = 16;
  localparam int LATENCY_LIMIT = 4096;
  localparam int LATENCY = (ANTENNAS == 4) ? 170 : 100;

  logic clock;
  initial clock = 1'b0;
  always #4 clock = ~clock;

  logic        reset;
  logic        strobe;
  logic        boundary           [2];
  logic [14:0] boundary_slot      [2];
  logic        boundary_enable    [2];
  logic        boundary_link_up   [2];
  logic        boundary_loop      [2];
  logic [31:0] boundary_frequency [2];
  logic [15:0] boundary_phase     [2];
  logic [15:0] boundary_gain      [2];
  logic [35:0] prefetch_data      [2];
  logic        prefetch_empty     [2];
  logic        prefetch_read      [2];
  logic [15:0] dac_sample         [2];
  logic        slot_zeroed        [2];
  logic        sample_error       [2];
  logic [31:0] saturations        [2];

  for (genvar n = 0; n < 2; n++) begin : g_chain
    tx_chain #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) chain (
      .clock              (clock),
      .reset              (reset),
      .strobe             (strobe),
      .boundary           (boundary[n]),
      .boundary_slot      (boundary_slot[n]),
      .boundary_enable    (boundary_enable[n]),
      .boundary_link_up   (boundary_link_up[n]),
      .boundary_loop      (boundary_loop[n]),
      .boundary_frequency (boundary_frequency[n]),
      .boundary_phase     (boundary_phase[n]),
      .boundary_gain      (boundary_gain[n]),
      .prefetch_data      (prefetch_data[n]),
      .prefetch_empty     (prefetch_empty[n]),
      .prefetch_read      (prefetch_read[n]),
      .dac_sample         (dac_sample[n]),
      .slot_zeroed        (slot_zeroed[n]),
      .sample_error       (sample_error[n]),
      .saturations        (saturations[n])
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
  logic [31:0]  gain_memory [MAX_BOUNDARIES];
  logic [31:0]  second_gain_memory [MAX_BOUNDARIES];
  logic [31:0]  pair_memory [2];
  logic [19:0]  event_memory [MAX_BOUNDARIES];

  logic [15:0] captured [2][MAX_SAMPLES + LATENCY_LIMIT];
  int boundary_cycle [MAX_BOUNDARIES];
  int boundary_sample [MAX_BOUNDARIES];

  int passed = 0;
  int failed = 0;
  bit loop_off = 0;
  string vectors;

  function automatic logic [15:0] model_dac(input int n, input int p);
    return (n == 0) ? dac_memory[p] : second_dac_memory[p];
  endfunction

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

  // the model's DAC stream with every looped slot at zero from its own flagged sample to the next slot's
  function automatic logic [15:0] expected_dac(input int n, input int p, input logic [63:0] looped, input int boundaries);
    for (int k = 0; k < boundaries; k++)
      if (looped[k] && p >= boundary_sample[k] && (k + 1 == boundaries || p < boundary_sample[k + 1])) return 16'h0000;
    return model_dac(n, p);
  endfunction

  // played slots on the pair vectors of tx_gain_advance, with the loop bit set at the boundaries in looped
  task automatic run_case(input string name, input string source, input logic [63:0] looped);
    string directory;
    int samples, boundaries, entries;
    int head [2];
    int delay [2];
    int empty_reads [2];
    int mismatches [2];
    int zeroed [2];
    int errors [2];
    int edge_values [2];
    int silenced;
    int gain_start [2];
    int gain_errors [2];
    int gain_count [2];
    int expected_zeroed;
    int expected_errors;
    string report;

    directory = {vectors, "/", source};
    if (!file_exists({directory, "/count.hex"}) || !file_exists({directory, "/pair.hex"})
        || !file_exists({directory, "/dac1.hex"}) || !file_exists({directory, "/gain1.hex"})
        || !file_exists({directory, "/events.hex"})) begin
      $display("FAIL %s: pair vectors missing in %s", name, directory);
      failed++;
      return;
    end
    $readmemh({directory, "/count.hex"}, counts);
    $readmemh({directory, "/fifo.hex"}, fifo_memory);
    $readmemh({directory, "/boundary.hex"}, boundary_memory);
    $readmemh({directory, "/dac.hex"}, dac_memory);
    $readmemh({directory, "/dac1.hex"}, second_dac_memory);
    $readmemh({directory, "/gain.hex"}, gain_memory);
    $readmemh({directory, "/gain1.hex"}, second_gain_memory);
    $readmemh({directory, "/pair.hex"}, pair_memory);
    $readmemh({directory, "/events.hex"}, event_memory);
    samples = int'(counts[0]);
    boundaries = int'(counts[1]);
    entries = int'(counts[2]);
    delay[0] = int'(pair_memory[0]);
    delay[1] = int'(pair_memory[1]);
    if (samples <= 0 || samples > MAX_SAMPLES || boundaries < 3 || boundaries > 64 || entries > MAX_ENTRIES) begin
      $display("FAIL %s: bad counts %0d %0d %0d", name, samples, boundaries, entries);
      failed++;
      return;
    end
    expected_zeroed = 0;
    expected_errors = 0;
    for (int k = 0; k < boundaries; k++) begin
      boundary_sample[k] = int'(boundary_memory[k][103:72]);
      boundary_cycle[k] = 2 * boundary_sample[k];
      expected_zeroed += int'(event_memory[k][16]);
      expected_errors += int'(event_memory[k][15:0]);
    end

    // a looped slot must be played and sit between played slots, and the model must have signal on both
    // sides of each of its edges, or the case proves nothing
    silenced = 0;
    report = "";
    for (int k = 0; k < boundaries; k++) begin
      if (!looped[k]) continue;
      if (k == 0 || k + 1 >= boundaries || !boundary_memory[k][64] || !boundary_memory[k - 1][64]
          || !boundary_memory[k + 1][64]) begin
        $display("FAIL %s: boundary %0d is not a played slot between played slots", name, k);
        failed++;
        return;
      end
      for (int n = 0; n < 2; n++)
        for (int p = boundary_sample[k]; p < boundary_sample[k + 1]; p++) silenced += int'(model_dac(n, p) != 0);
    end
    for (int n = 0; n < 2; n++) begin
      edge_values[n] = 0;
      for (int k = 1; k < boundaries; k++)
        if (looped[k] != looped[k - 1])
          edge_values[n] += int'(model_dac(n, boundary_sample[k] - 1) != 0) + int'(model_dac(n, boundary_sample[k]) != 0);
    end

    for (int n = 0; n < 2; n++) begin
      head[n] = 0;
      empty_reads[n] = 0;
      mismatches[n] = 0;
      zeroed[n] = 0;
      errors[n] = 0;
    end

    for (int n = 0; n < 2; n++) begin
      gain_start[n] = gain_failures(n);
      gain_count[n] = gain_checked(n);
    end
    for (int cycle = -RESET_CYCLES; cycle < 2 * samples + LATENCY_LIMIT; cycle++) begin
      @(negedge clock);
      reset = (cycle < 0);
      strobe = ((cycle & 1) == 0);
      for (int n = 0; n < 2; n++) begin
        int k;
        k = (cycle >= delay[n]) ? boundary_index_at(cycle - delay[n], boundaries) : -1;
        boundary[n] = (k >= 0);
        boundary_slot[n] = (k >= 0) ? boundary_memory[k][62:48] : 15'($urandom);
        boundary_enable[n] = (k >= 0) ? boundary_memory[k][64] : 1'($urandom);
        boundary_link_up[n] = (k >= 0) ? boundary_memory[k][65] : 1'($urandom);
        boundary_loop[n] = (k >= 0) ? looped[k] && !loop_off : 1'($urandom);
        boundary_frequency[n] = (k >= 0) ? boundary_memory[k][47:16] : $urandom;
        boundary_phase[n] = (k >= 0) ? boundary_memory[k][15:0] : 16'($urandom);
        boundary_gain[n] = (k >= 0) ? ((n == 0) ? gain_memory[k][15:0] : second_gain_memory[k][15:0]) : 16'($urandom);
        if (!reset && head[n] < entries && int'(fifo_memory[head[n]][67:36]) + delay[n] < cycle) begin
          prefetch_empty[n] = 1'b0;
          prefetch_data[n] = fifo_memory[head[n]][35:0];
        end else begin
          prefetch_empty[n] = 1'b1;
          prefetch_data[n] = {$urandom, 4'($urandom)};
        end
      end

      #1;
      if (reset) continue;
      for (int n = 0; n < 2; n++) begin
        if (prefetch_read[n] === 1'b1) begin
          if (prefetch_empty[n]) empty_reads[n]++;
          else head[n]++;
        end
        if (strobe) captured[n][cycle / 2] = dac_sample[n];
        zeroed[n] += int'(slot_zeroed[n] === 1'b1);
        errors[n] += int'(sample_error[n] === 1'b1);
      end
    end

    // sample by sample at the fixed latency, zero before the first
    for (int n = 0; n < 2; n++) begin
      int offset;
      offset = (delay[n] + LATENCY) / 2;
      for (int c = 0; c < offset; c++)
        if (captured[n][c] !== 16'h0000) begin
          if (mismatches[n] == 0)
            report = {report, $sformatf("\n     instance %0d: cycle %0d before sample 0 gives %04h", n, 2 * c, captured[n][c])};
          mismatches[n]++;
        end
      for (int p = 0; p < samples; p++) begin
        logic [15:0] wanted;
        wanted = expected_dac(n, p, looped, boundaries);
        if (captured[n][p + offset] !== wanted) begin
          if (mismatches[n] < 4) begin
            int k;
            k = 0;
            while (k + 1 < boundaries && p >= boundary_sample[k + 1]) k++;
            report = {report, $sformatf("\n     instance %0d (delay %0d): sample %0d of slot %0d%s: expected %04h, got %04h", n,
                                        delay[n], p - boundary_sample[k], k, looped[k] ? " (looped)" : "", wanted,
                                        captured[n][p + offset])};
          end
          mismatches[n]++;
        end
      end
      if (empty_reads[n] != 0) report = {report, $sformatf("\n     instance %0d read the FIFO %0d times while empty", n, empty_reads[n])};
      if (zeroed[n] != expected_zeroed || errors[n] != expected_errors)
        report = {report, $sformatf("\n     instance %0d: %0d zeroed slots and %0d sample errors, expected %0d and %0d", n, zeroed[n],
                                    errors[n], expected_zeroed, expected_errors)};
    end

    for (int n = 0; n < 2; n++) begin
      gain_errors[n] = gain_failures(n) - gain_start[n];
      gain_count[n] = gain_checked(n) - gain_count[n];
      if (gain_count[n] == 0) gain_errors[n]++;
      if (gain_errors[n] != 0)
        report = {report, $sformatf("\n     instance %0d: %0d gain stage outputs wrong, last %s", n, gain_errors[n],
                                    gain_message(n))};
    end

    if (silenced == 0 || edge_values[0] == 0 || edge_values[1] == 0) begin
      $display("FAIL %s: the model has %0d non-zero samples in the looped slots and %0d and %0d at their edges", name,
               silenced, edge_values[0], edge_values[1]);
      failed++;
    end else if (gain_errors[0] != 0 || gain_errors[1] != 0 || mismatches[0] != 0 || mismatches[1] != 0 || empty_reads[0] != 0 || empty_reads[1] != 0
                 || zeroed[0] != expected_zeroed || zeroed[1] != expected_zeroed || errors[0] != expected_errors
                 || errors[1] != expected_errors) begin
      $display("FAIL %s: %0d and %0d gain errors, %0d and %0d DAC mismatches at a latency of %0d cycles%s", name, gain_errors[0], gain_errors[1],
               mismatches[0], mismatches[1], LATENCY, report);
      failed++;
    end else begin
      $display("PASS %s: %0d DAC samples exact on each instance at delays %0d and %0d, %0d model samples silenced, %0d and %0d gain outputs exact",
               name, samples, delay[0], delay[1], silenced, gain_count[0], gain_count[1]);
      passed++;
    end
  endtask

  initial begin
    reset = 1'b1;
    strobe = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases/dsp/a";

    // the loop bit held low against the looped expectations, which must fail
    loop_off = $test$plusargs("loop_off");
    $display("tx_loop_tb: ANTENNAS=%0d SLOT_CYCLES=%0d vectors %s", ANTENNAS, SLOT_CYCLES, vectors);

    run_case("tx_loop_one", "tx_gain_advance", 64'b0_1000);
    run_case("tx_loop_two", "tx_gain_advance", 64'b0_1100);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "tx_loop_tb failed");
    $finish;
  end

endmodule
