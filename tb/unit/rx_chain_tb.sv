module rx_chain_tb #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 3072
);

  localparam int MAX_SAMPLES = 1 << 18;
  localparam int MAX_BOUNDARIES = 256;
  localparam int MAX_WORDS = 1 << 16;
  localparam int RESET_CYCLES = 16;

  // longest latency the testbench waits for after the last sample
  localparam int LATENCY_LIMIT = 4096;

  // boundary to iq_first, and the latest a power record may follow its closing boundary
  localparam int LATENCY = (ANTENNAS == 4) ? 145 : 84;
  localparam int RECORD_LIMIT = LATENCY + 200;
  localparam logic [31:0] POWER_LIMIT = 32'h8000_0000;

  localparam int CROSSING_WAIT = 263;

  logic clock;
  initial clock = 1'b0;
  always #4 clock = ~clock;

  // sys clock for the power records, unrelated to the conv clock
  logic sys_clock;
  initial sys_clock = 1'b0;
  always #3.5 sys_clock = ~sys_clock;

  logic        reset;
  logic        strobe;
  logic [15:0] adc_sample    [2];
  logic        boundary      [2];
  logic [14:0] boundary_slot [2];
  logic        boundary_enable [2];
  logic [31:0] boundary_frequency [2];
  logic [15:0] boundary_phase [2];
  logic        boundary_steady [2];
  logic [31:0] iq            [2];
  logic        iq_valid      [2];
  logic        iq_first      [2];
  logic [14:0] iq_slot       [2];
  logic        power_valid   [2];
  logic [31:0] power         [2];
  logic [14:0] power_slot    [2];
  logic        power_whole   [2];
  logic        restart;
  logic [14:0] target        [2];
  logic [31:0] held_power    [2];
  logic        match         [2];
  logic        whole_match   [2];

  // instance 1 sees the stimulus of instance 0 one converter sample later
  for (genvar n = 0; n < 2; n++) begin : g_chain
    rx_chain #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) chain (
      .clock              (clock),
      .reset              (reset),
      .strobe             (strobe),
      .adc_sample         (adc_sample[n]),
      .boundary           (boundary[n]),
      .boundary_slot      (boundary_slot[n]),
      .boundary_enable    (boundary_enable[n]),
      .boundary_frequency (boundary_frequency[n]),
      .boundary_phase     (boundary_phase[n]),
      .boundary_steady    (boundary_steady[n]),
      .iq                 (iq[n]),
      .iq_valid           (iq_valid[n]),
      .iq_first           (iq_first[n]),
      .iq_slot            (iq_slot[n]),
      .power_valid        (power_valid[n]),
      .power              (power[n]),
      .power_slot         (power_slot[n]),
      .power_whole        (power_whole[n]),
      .boundary_loop      (1'b0),
      .loop_first         (),
      .loop_next          (),
      .loop_slot_looped   (),
      .loop_slot          (),
      .loop_take_first    (1'b0),
      .loop_take_next     (1'b0),
      .loop_word          ('0)
    );

    power_record record_sys (
      .conv_clock   (clock),
      .conv_reset   (reset),
      .record_valid (power_valid[n]),
      .record_power (power[n]),
      .record_slot  (power_slot[n]),
      .record_whole (power_whole[n]),
      .sys_clock    (sys_clock),
      .sys_reset    (reset),
      .restart      (restart),
      .target       (target[n]),
      .power        (held_power[n]),
      .match        (match[n]),
      .whole_match  (whole_match[n])
    );
  end

  logic [31:0]  counts [4];
  logic [15:0]  adc_memory [MAX_SAMPLES];
  logic [103:0] boundary_memory [MAX_BOUNDARIES];
  logic [47:0]  expected_memory [MAX_WORDS];
  logic [0:0]   steady_memory [MAX_BOUNDARIES];
  logic [47:0]  power_memory [MAX_BOUNDARIES];
  logic [0:0]   unspecified_memory [MAX_WORDS];

  int valid_cycle [2][MAX_WORDS];
  logic [47:0] record [2][MAX_BOUNDARIES];
  int record_cycle [2][MAX_BOUNDARIES];

  // each record must reach sys and match the slot that a tick would ask for, and no other
  int record_seen [2];
  int sys_errors [2];
  bit sys_checks;
  string sys_report;

  for (genvar n = 0; n < 2; n++) begin : g_sys_check
    initial begin
      int done_count;
      target[n] = '0;
      forever begin
        @(posedge sys_clock);
        if (!sys_checks) begin
          done_count = 0;
          continue;
        end
        if (record_seen[n] > done_count && done_count < MAX_BOUNDARIES) begin
          logic [47:0] wanted;
          wanted = record[n][done_count];
          done_count++;
          repeat (CROSSING_WAIT) @(posedge sys_clock);
          target[n] = wanted[46:32];
          repeat (3) @(posedge sys_clock);
          if (match[n] !== 1'b1 || whole_match[n] !== wanted[47] || held_power[n] !== wanted[31:0]) begin
            if (sys_errors[n] == 0)
              sys_report = {sys_report, $sformatf("\n     instance %0d record %0d in sys: match %0d whole %0d power %0d, expected slot %0d whole %0d power %0d",
                                                  n, done_count - 1, match[n], whole_match[n], held_power[n],
                                                  wanted[46:32], wanted[47], wanted[31:0])};
            sys_errors[n]++;
          end
          target[n] = ~wanted[46:32];
          repeat (3) @(posedge sys_clock);
          if (match[n] !== 1'b0 || whole_match[n] !== 1'b0) begin
            if (sys_errors[n] == 0)
              sys_report = {sys_report, $sformatf("\n     instance %0d record %0d in sys matches slot %0d", n,
                                                  done_count - 1, target[n])};
            sys_errors[n]++;
          end
        end
      end
    end
  end

  int passed = 0;
  int failed = 0;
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
      if (2 * int'(boundary_memory[k][103:72]) == cycle) return k;
    return -1;
  endfunction

  task automatic run_case(input string name);
    string directory;
    int samples, boundaries, words, dual, total;
    int received [2];
    int mismatches [2];
    int latency [2];
    int extra [2];
    int records [2];
    int record_errors [2];
    int latency_errors, shift_errors;
    int whole_records, open_records, open_equal, unspecified_words;
    string report;

    directory = {vectors, "/", name};
    if (!file_exists({directory, "/count.hex"}) || !file_exists({directory, "/adc.hex"})
        || !file_exists({directory, "/boundary.hex"}) || !file_exists({directory, "/expected.hex"})
        || !file_exists({directory, "/steady.hex"}) || !file_exists({directory, "/power.hex"})) begin
      $display("FAIL %s: vector files missing in %s", name, directory);
      failed++;
      return;
    end
    $readmemh({directory, "/count.hex"}, counts);
    $readmemh({directory, "/adc.hex"}, adc_memory);
    $readmemh({directory, "/boundary.hex"}, boundary_memory);
    $readmemh({directory, "/expected.hex"}, expected_memory);
    $readmemh({directory, "/steady.hex"}, steady_memory);
    $readmemh({directory, "/power.hex"}, power_memory);

    // words near a boundary that moved a stage phase are compared for their flag and slot only
    for (int w = 0; w < MAX_WORDS; w++) unspecified_memory[w] = 1'b0;
    if (file_exists({directory, "/unspecified.hex"}))
      $readmemh({directory, "/unspecified.hex"}, unspecified_memory);
    samples = int'(counts[0]);
    boundaries = int'(counts[1]);
    words = int'(counts[2]);
    dual = int'(counts[3]);
    if (samples <= 0 || samples > MAX_SAMPLES || boundaries <= 0 || boundaries > MAX_BOUNDARIES
        || words <= 0 || words > MAX_WORDS) begin
      $display("FAIL %s: bad counts %0d %0d %0d", name, samples, boundaries, words);
      failed++;
      return;
    end

    for (int n = 0; n < 2; n++) begin
      received[n] = 0;
      mismatches[n] = 0;
      latency[n] = -1;
      extra[n] = 0;
      records[n] = 0;
      record_errors[n] = 0;
      record_seen[n] = 0;
      sys_errors[n] = 0;
    end
    sys_report = "";
    restart = 1'b0;
    sys_checks = 1'b1;
    latency_errors = 0;
    shift_errors = 0;
    report = "";
    total = 2 * samples + LATENCY_LIMIT;

    for (int cycle = -RESET_CYCLES; cycle < total; cycle++) begin
      int k;
      @(negedge clock);
      reset = (cycle < 0);
      strobe = ((cycle & 1) == 0);

      // instance 0 inputs, junk outside strobe and boundary cycles
      adc_sample[0] = (strobe && cycle >= 0 && cycle / 2 < samples) ? adc_memory[cycle / 2]
                    : (strobe && cycle >= 0) ? 16'h0000 : 16'($urandom);
      k = (cycle >= 0) ? boundary_index_at(cycle, boundaries) : -1;
      boundary[0] = (k >= 0);
      boundary_slot[0] = (k >= 0) ? boundary_memory[k][62:48] : 15'($urandom);
      boundary_enable[0] = (k >= 0) ? boundary_memory[k][64] : 1'($urandom);
      boundary_frequency[0] = (k >= 0) ? boundary_memory[k][47:16] : $urandom;
      boundary_phase[0] = (k >= 0) ? boundary_memory[k][15:0] : 16'($urandom);
      boundary_steady[0] = (k >= 0) ? steady_memory[k][0] : 1'($urandom);

      // instance 1 gets the same stimulus two cycles later
      if (cycle >= 2 && (cycle - 2) / 2 < samples && strobe)
        adc_sample[1] = adc_memory[(cycle - 2) / 2];
      else
        adc_sample[1] = strobe ? 16'h0000 : 16'($urandom);
      k = (cycle >= 2) ? boundary_index_at(cycle - 2, boundaries) : -1;
      boundary[1] = (k >= 0);
      boundary_slot[1] = (k >= 0) ? boundary_memory[k][62:48] : 15'($urandom);
      boundary_enable[1] = (k >= 0) ? boundary_memory[k][64] : 1'($urandom);
      boundary_frequency[1] = (k >= 0) ? boundary_memory[k][47:16] : $urandom;
      boundary_phase[1] = (k >= 0) ? boundary_memory[k][15:0] : 16'($urandom);
      boundary_steady[1] = (k >= 0) ? steady_memory[k][0] : 1'($urandom);

      #1;
      if (reset) continue;
      for (int n = 0; n < 2; n++)
        if (power_valid[n] === 1'b1) begin
          if (records[n] < MAX_BOUNDARIES) begin
            record[n][records[n]] = {power_whole[n], power_slot[n], power[n]};
            record_cycle[n][records[n]] = cycle - 2 * n;
          end
          records[n]++;
          record_seen[n] = records[n];
        end
      for (int n = 0; n < 2; n++) begin
        if (iq_valid[n] !== 1'b1) continue;
        if (received[n] >= words) begin
          extra[n]++;
          continue;
        end
        begin
          logic [47:0] want;
          logic [47:0] got;
          want = expected_memory[received[n]];
          got = {iq_first[n], iq_slot[n], iq[n]};
          if (unspecified_memory[received[n]] == 1'b1) got[31:0] = want[31:0];
          if (got !== want) begin
            if (mismatches[n] == 0)
              report = {report, $sformatf("\n     instance %0d first mismatch at word %0d (cycle %0d): expected iq %08h first %0d slot %0d, got iq %08h first %0d slot %0d",
                                          n, received[n], cycle, want[31:0], want[47], want[46:32],
                                          got[31:0], got[47], got[46:32])};
            mismatches[n]++;
          end
          valid_cycle[n][received[n]] = cycle;
          if (want[47] && latency[n] < 0)
            latency[n] = cycle - 2 * int'(boundary_memory[0][103:72]) - 2 * n;
        end
        received[n]++;
      end
    end

    // latency from each boundary to its iq_first must be one fixed value
    for (int n = 0; n < 2; n++) begin
      int slot_index;
      slot_index = 0;
      for (int w = 0; w < received[n] && w < words; w++) begin
        if (expected_memory[w][47]) begin
          int measured;
          measured = valid_cycle[n][w] - 2 * int'(boundary_memory[slot_index][103:72]) - 2 * n;
          if (measured != latency[n]) latency_errors++;
          slot_index++;
        end
      end
    end

    if (dual != 0)
      for (int w = 0; w < received[0] && w < received[1] && w < words; w++)
        if (valid_cycle[1][w] != valid_cycle[0][w] + 2) shift_errors++;
    if (latency[0] != LATENCY) latency_errors++;

    // a restart empties the records in sys
    sys_checks = 1'b0;
    @(posedge sys_clock);
    restart = 1'b1;
    repeat (2) @(posedge sys_clock);
    restart = 1'b0;
    for (int n = 0; n < 2; n++) if (records[n] > 0) target[n] = record[n][records[n] - 1][46:32];
    repeat (4) @(posedge sys_clock);
    for (int n = 0; n < 2; n++)
      if (match[n] !== 1'b0 || whole_match[n] !== 1'b0) begin
        sys_report = {sys_report, $sformatf("\n     instance %0d: a record still matches after a restart", n)};
        sys_errors[n]++;
      end
    for (int n = 0; n < 2; n++) record_errors[n] += sys_errors[n];
    report = {report, sys_report};

    // power records: one per closing boundary, in order, the power compared only when whole
    whole_records = 0;
    open_records = 0;
    open_equal = 0;
    unspecified_words = 0;
    for (int w = 0; w < words; w++) if (unspecified_memory[w] == 1'b1) unspecified_words++;
    for (int k = 0; k + 1 < boundaries; k++)
      if (power_memory[k][47]) whole_records++;
      else begin
        open_records++;
        if (records[0] > k && record[0][k][31:0] == power_memory[k][31:0]) open_equal++;
      end
    for (int n = 0; n < 2; n++) begin
      if (n == 1 && dual == 0) continue;
      if (records[n] != boundaries - 1) begin
        report = {report, $sformatf("\n     instance %0d: %0d power records, expected %0d", n, records[n],
                                    boundaries - 1)};
        record_errors[n]++;
      end
      for (int k = 0; k < records[n] && k + 1 < boundaries; k++) begin
        logic [47:0] want;
        logic [47:0] got;
        int closing, late;
        want = power_memory[k];
        got = record[n][k];
        closing = 2 * int'(boundary_memory[k + 1][103:72]);
        late = record_cycle[n][k] - closing;
        if (got[47:32] !== want[47:32] || (want[47] && got[31:0] !== want[31:0]) || got[31:0] > POWER_LIMIT
            || late <= 0 || late > RECORD_LIMIT) begin
          if (record_errors[n] == 0)
            report = {report, $sformatf("\n     instance %0d record %0d (cycle %0d, %0d after its closing boundary): expected slot %0d whole %0d power %0d, got slot %0d whole %0d power %0d",
                                        n, k, record_cycle[n][k], late, want[46:32], want[47], want[31:0],
                                        got[46:32], got[47], got[31:0])};
          record_errors[n]++;
        end
      end
    end

    if (received[0] != words || mismatches[0] != 0 || extra[0] != 0 || latency_errors != 0 || record_errors[0] != 0
        || (dual != 0 && (received[1] != words || mismatches[1] != 0 || extra[1] != 0 || shift_errors != 0
                          || record_errors[1] != 0))) begin
      $display("FAIL %s: instance 0 %0d of %0d words, %0d mismatches, %0d extra, %0d record errors; instance 1 %0d words, %0d mismatches, %0d extra, %0d record errors; %0d latency errors, %0d words not two cycles apart, latency %0d cycles (%0d specified)%s",
               name, received[0], words, mismatches[0], extra[0], record_errors[0], received[1], mismatches[1],
               extra[1], record_errors[1], latency_errors, shift_errors, latency[0], LATENCY, report);
      failed++;
    end else begin
      string suffix;
      suffix = "";
      if (unspecified_words != 0) suffix = $sformatf(" (%0d near a moved phase by flag and slot only)", unspecified_words);
      if (dual != 0) suffix = {suffix, ", second instance exact and two cycles later"};
      $display("PASS %s: %0d words exact%s, latency %0d cycles, %0d power records with %0d whole exact (%0d of the other %0d equal the model), each matched in sys",
               name, words, suffix, latency[0], boundaries - 1, whole_records, open_equal, open_records);
      passed++;
    end
  endtask

  initial begin
    reset = 1'b1;
    strobe = 1'b0;
    if (!$value$plusargs("vectors=%s", vectors)) vectors = "tests/cases/dsp/a";
    $display("rx_chain_tb: ANTENNAS=%0d SLOT_CYCLES=%0d vectors %s", ANTENNAS, SLOT_CYCLES, vectors);

    run_case("rx_nco_switch");
    run_case("rx_offset");
    run_case("rx_full_scale");
    run_case("rx_slot_length");
    run_case("rx_power_delay");
    run_case("rx_power_stop");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0) $fatal(1, "rx_chain_tb failed");
    $finish;
  end

endmodule
