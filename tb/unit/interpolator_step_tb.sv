module interpolator_step_tb #(
  parameter int ANTENNAS = 4,
  parameter int SAMPLES = 40,
  parameter int RUNS = 4
);

  localparam int PERIOD = 4 * ANTENNAS;
  localparam int STAGES = dsp_coefficients_pkg::stage_count(ANTENNAS);

  // cycles from an input to the cascade output centred on it, and the filter reach in converter samples
  localparam int LATENCY = (ANTENNAS == 4) ? 139 : 77;
  localparam int REACH = (ANTENNAS == 4) ? 49 : 27;
  localparam int FIRST_CYCLE = 64;

  logic clock;
  initial clock = 1'b0;
  always #4 clock = ~clock;

  logic reset;
  int   cycle;

  always_ff @(posedge clock)
    if (reset) cycle <= 0;
    else cycle <= cycle + 1;

  // cascades: the one under test gets both grids, each reference gets one grid on its own
  localparam int CASCADES = 3;
  localparam int TESTED = 0;
  localparam int OLD = 1;
  localparam int NEW = 2;

  logic [CASCADES-1:0][STAGES:0]       stage_valid;
  logic [CASCADES-1:0][STAGES:0]       stage_first;
  logic [CASCADES-1:0][STAGES:0][17:0] stage_i;
  logic [CASCADES-1:0][STAGES:0][17:0] stage_q;

  for (genvar c = 0; c < CASCADES; c++) begin : g_cascade
    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      /* verilator lint_off PINCONNECTEMPTY */
      halfband_interpolator #(
        .ANTENNAS     (ANTENNAS),
        .STAGE        (STAGES - 1 - s),
        .INPUT_PERIOD (PERIOD >> s),
        .AUX          (c == TESTED && s == 1)
      ) interpolator (
        .clock        (clock),
        .reset        (reset),
        .input_valid  (stage_valid[c][s]),
        .input_first  (stage_first[c][s]),
        .input_i      (stage_i[c][s]),
        .input_q      (stage_q[c][s]),
        .output_valid (stage_valid[c][s+1]),
        .output_first (stage_first[c][s+1]),
        .output_i     (stage_i[c][s+1]),
        .output_q     (stage_q[c][s+1]),
        .aux_request  (2'b00),
        .aux_a        ('0),
        .aux_b        ('0),
        .aux_grant    (),
        .aux_term     ()
      );
      /* verilator lint_on PINCONNECTEMPTY */
    end
  end

  // stimulus: the old grid ends with sample SAMPLES - 1 in cycle last, the new grid starts gap cycles
  // later with a flagged sample, and each reference gets zeros on its own grid where the other grid is
  int                 gap;
  int                 last;
  int                 step_cycle;
  logic signed [15:0] old_i [SAMPLES];
  logic signed [15:0] old_q [SAMPLES];
  logic signed [15:0] new_i [SAMPLES];
  logic signed [15:0] new_q [SAMPLES];

  int n_old;
  int n_new;

  assign n_old = (cycle - FIRST_CYCLE) / PERIOD;
  assign n_new = (cycle - step_cycle) / PERIOD;

  always_comb begin
    for (int c = 0; c < CASCADES; c++) begin
      stage_valid[c][0] = 1'b0;
      stage_first[c][0] = 1'b0;
      stage_i[c][0] = '0;
      stage_q[c][0] = '0;
    end
    if (!reset && cycle >= FIRST_CYCLE && (cycle - FIRST_CYCLE) % PERIOD == 0) begin
      if (n_old < SAMPLES) begin
        for (int c = TESTED; c <= OLD; c++) begin
          stage_valid[c][0] = 1'b1;
          stage_first[c][0] = (n_old == 0);
          stage_i[c][0] = 18'(old_i[n_old]);
          stage_q[c][0] = 18'(old_q[n_old]);
        end
      end else begin
        stage_valid[OLD][0] = 1'b1;
      end
    end
    if (!reset && (cycle - step_cycle) % PERIOD == 0) begin
      if (cycle >= step_cycle && n_new < SAMPLES) begin
        for (int c = TESTED; c <= NEW; c += NEW - TESTED) begin
          stage_valid[c][0] = 1'b1;
          stage_first[c][0] = (n_new == 0);
          stage_i[c][0] = 18'(new_i[n_new]);
          stage_q[c][0] = 18'(new_q[n_new]);
        end
      end else if (cycle < step_cycle) begin
        stage_valid[NEW][0] = 1'b1;
      end
    end
  end

  // checks: outputs whose windows end at the last old sample follow the old reference, outputs whose
  // windows start at the flagged sample follow the new one, cycle for cycle
  // counted over every run, so they are set where they are declared and never reset
  /* verilator lint_off PROCASSINIT */
  int compared = 0;
  int errors = 0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clock)
    if (!reset) begin
      if (cycle <= last + LATENCY - 2 * REACH) begin
        if (stage_valid[TESTED][STAGES] || stage_valid[OLD][STAGES]) compared <= compared + 1;
        if (stage_valid[TESTED][STAGES] !== stage_valid[OLD][STAGES] || stage_valid[OLD][STAGES]
            && {stage_first[TESTED][STAGES], stage_i[TESTED][STAGES], stage_q[TESTED][STAGES]}
            !== {stage_first[OLD][STAGES], stage_i[OLD][STAGES], stage_q[OLD][STAGES]}) begin
          if (errors < 10)
            $display("gap %0d: output in cycle %0d after the flagged sample, %0d converter samples before it: got %0d %0d %0d valid %0d, old grid gives %0d %0d %0d valid %0d",
                     gap, cycle - step_cycle, (step_cycle + LATENCY - cycle) / 2,
                     $signed(stage_i[TESTED][STAGES]), $signed(stage_q[TESTED][STAGES]), stage_first[TESTED][STAGES],
                     stage_valid[TESTED][STAGES], $signed(stage_i[OLD][STAGES]), $signed(stage_q[OLD][STAGES]),
                     stage_first[OLD][STAGES], stage_valid[OLD][STAGES]);
          errors <= errors + 1;
        end
      end else if (cycle >= step_cycle + LATENCY + 2 * REACH) begin
        if (stage_valid[TESTED][STAGES] || stage_valid[NEW][STAGES]) compared <= compared + 1;
        if (stage_valid[TESTED][STAGES] !== stage_valid[NEW][STAGES] || stage_valid[NEW][STAGES]
            && {stage_first[TESTED][STAGES], stage_i[TESTED][STAGES], stage_q[TESTED][STAGES]}
            !== {stage_first[NEW][STAGES], stage_i[NEW][STAGES], stage_q[NEW][STAGES]}) begin
          if (errors < 10)
            $display("gap %0d: output in cycle %0d after the flagged sample: got %0d %0d %0d valid %0d, new grid gives %0d %0d %0d valid %0d",
                     gap, cycle - step_cycle,
                     $signed(stage_i[TESTED][STAGES]), $signed(stage_q[TESTED][STAGES]), stage_first[TESTED][STAGES],
                     stage_valid[TESTED][STAGES], $signed(stage_i[NEW][STAGES]), $signed(stage_q[NEW][STAGES]),
                     stage_first[NEW][STAGES], stage_valid[NEW][STAGES]);
          errors <= errors + 1;
        end
      end
    end

  // every spacing from 4 to PERIOD + 2 cycles, with random words and full-scale words
  int runs = 0;

  initial begin
    reset = 1'b1;
    for (int spacing = 4; spacing <= PERIOD + 2; spacing += 2) begin
      for (int r = 0; r < RUNS; r++) begin
        for (int n = 0; n < SAMPLES; n++) begin
          old_i[n] = (r == 1) ? ((n % 2 == 1) ? 16'sh7fff : 16'sh8000) : 16'($urandom);
          old_q[n] = (r == 1) ? ((n % 3 == 0) ? 16'sh7fff : 16'sh8000) : 16'($urandom);
          new_i[n] = (r == 1) ? ((n % 2 == 1) ? 16'sh8000 : 16'sh7fff) : 16'($urandom);
          new_q[n] = 16'($urandom);
        end
        gap = spacing;
        last = FIRST_CYCLE + (SAMPLES - 1) * PERIOD;
        step_cycle = last + gap;
        reset = 1'b1;
        repeat (4) @(posedge clock);
        reset = 1'b0;
        wait (cycle == step_cycle + SAMPLES * PERIOD + LATENCY);
        @(posedge clock);
        runs++;
      end
    end

    $display("variant %s: %0d runs, spacings 4 to %0d cycles, %0d outputs compared",
             ANTENNAS == 4 ? "A" : "B", runs, PERIOD + 2, compared);
    if (errors == 0 && compared > 0) begin
      $display("PASS interpolator_step: every output whose window lies on one side of the step equals its own grid");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL interpolator_step: %0d outputs differ", errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
