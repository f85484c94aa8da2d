module gain_boundary_tb #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 3072,
  parameter int SPACING = 40
);

  localparam int PERIOD = 4 * ANTENNAS;
  localparam int STAGES = dsp_coefficients_pkg::stage_count(ANTENNAS);
  localparam int RESET_CYCLES = 16;

  // boundaries SPACING IQ samples apart plus one sample or not, plus a step of 0 to PERIOD - 2 cycles, so
  // that every pair of consecutive steps meets both sample parities
  localparam int STEPS = PERIOD / 2;
  localparam int BOUNDARIES = 2 * 4 * STEPS * STEPS + 1;

  logic clock;
  initial clock = 1'b0;
  always #4 clock = ~clock;

  logic        reset;
  logic        strobe;
  logic        boundary;
  logic [14:0] boundary_slot;
  logic [31:0] boundary_frequency;
  logic [15:0] boundary_phase;
  logic [15:0] boundary_gain;
  logic        boundary_loop;
  logic [35:0] prefetch_data;
  logic        prefetch_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] dac_sample;
  logic        slot_zeroed;
  logic        slot_silent;
  logic        sample_error;
  logic [15:0] saturations;
  logic        loop_valid;
  logic        loop_first;
  logic [1:0]  loop_slot;
  logic [31:0] loop_word;
  /* verilator lint_on UNUSEDSIGNAL */

  tx_chain #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) dut (
    .clock              (clock),
    .reset              (reset),
    .strobe             (strobe),
    .boundary           (boundary),
    .boundary_slot      (boundary_slot),
    .boundary_enable    (1'b1),
    .boundary_link_up   (1'b1),
    .boundary_frequency (boundary_frequency),
    .boundary_phase     (boundary_phase),
    .boundary_gain      (boundary_gain),
    .boundary_loop      (boundary_loop),
    .prefetch_data      (prefetch_data),
    .prefetch_empty     (1'b0),
    .prefetch_read      (prefetch_read),
    .dac_sample         (dac_sample),
    .slot_zeroed        (slot_zeroed),
    .slot_silent        (slot_silent),
    .sample_error       (sample_error),
    .saturations        (saturations),
    .loop_valid         (loop_valid),
    .loop_first         (loop_first),
    .loop_slot          (loop_slot),
    .loop_word          (loop_word)
  );

  // interpolators that lend nothing, fed with the gained samples, against which every stage output of the
  // chain is compared
  logic [STAGES:0]       reference_valid;
  logic [STAGES:0]       reference_first;
  logic [STAGES:0][17:0] reference_i;
  logic [STAGES:0][17:0] reference_q;
  logic                  reference_reset;

  always_ff @(posedge clock) reference_reset <= reset;

  assign reference_valid[0] = dut.gained_valid;
  assign reference_first[0] = dut.gained_first;
  assign reference_i[0] = 18'(dut.gained_i);
  assign reference_q[0] = 18'(dut.gained_q);

  for (genvar s = 0; s < STAGES; s++) begin : g_reference
    /* verilator lint_off PINCONNECTEMPTY */
    halfband_interpolator #(
      .ANTENNAS     (ANTENNAS),
      .STAGE        (STAGES - 1 - s),
      .INPUT_PERIOD (PERIOD >> s),
      .AUX          (1'b0)
    ) interpolator (
      .clock        (clock),
      .reset        (reference_reset),
      .input_valid  (reference_valid[s]),
      .input_first  (reference_first[s]),
      .input_i      (reference_i[s]),
      .input_q      (reference_q[s]),
      .output_valid (reference_valid[s+1]),
      .output_first (reference_first[s+1]),
      .output_i     (reference_i[s+1]),
      .output_q     (reference_q[s+1]),
      .aux_request  (2'b00),
      .aux_a        ('0),
      .aux_b        ('0),
      .aux_grant    (),
      .aux_term     ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // boundary cycles, counted from the end of reset
  int boundary_cycle [BOUNDARIES];
  int boundary_step [BOUNDARIES];
  logic [15:0] slot_gain [BOUNDARIES];

  initial begin
    int at;
    int n;
    at = 64;
    n = 0;
    boundary_cycle[n] = at;
    boundary_step[n] = 0;
    n++;
    for (int first = 0; first < STEPS; first++)
      for (int second = 0; second < STEPS; second++)
        for (int parity = 0; parity < 4; parity++) begin
          at += (SPACING + parity % 2) * PERIOD + 2 * first;
          boundary_cycle[n] = at;
          boundary_step[n] = 2 * first;
          n++;
          at += (SPACING + parity / 2) * PERIOD + 2 * second;
          boundary_cycle[n] = at;
          boundary_step[n] = 2 * second;
          n++;
        end
  end

  // gains include the extremes and zero, so both limits and the plain path are met
  function automatic logic [15:0] pick_gain(input int n);
    case (n % 8)
      0: return 16'h0000;
      1: return 16'h7FFF;
      2: return 16'h8000;
      3: return 16'h0001;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic signed [15:0] gained(input logic signed [15:0] x, input logic signed [15:0] g);
    longint value;
    value = longint'(x) + ((longint'(x) * longint'(g) + 64'sd16384) >>> 15);
    if (value > 32767) return 16'sh7FFF;
    if (value < -32768) return 16'sh8000;
    return 16'(value);
  endfunction

  // the fifo always shows the marker of the coming slot at its boundary, then random words
  int cycle;
  int next;
  int position;
  logic [31:0] word;

  assign prefetch_data = (position == 0) ? {1'b1, 20'd0, boundary_slot} : {4'b0000, word};

  always_ff @(posedge clock) begin
    if (reset) begin
      cycle <= -RESET_CYCLES;
      next <= 0;
      position <= 0;
      boundary <= 1'b0;
      strobe <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      strobe <= ((cycle + 1) % 2) == 0;
      boundary <= 1'b0;
      if (prefetch_read) begin
        position <= position + 1;
        word <= (position % 5 == 0) ? {16'h8000, 16'h7FFF} : $urandom;
      end
      if (next < BOUNDARIES && cycle + 1 == boundary_cycle[next]) begin
        boundary <= 1'b1;
        boundary_slot <= 15'(next);
        boundary_gain <= slot_gain[next];
        boundary_frequency <= $urandom;
        boundary_phase <= 16'($urandom);
        boundary_loop <= 1'($urandom);
        position <= 0;
        next <= next + 1;
      end
    end
  end

  // every gate sample must leave at the gain stage's delay with its own value under its slot's gain
  int delay;

  assign delay = dut.gain_control.DELAY;

  typedef struct {
    int                 due;
    logic               first;
    logic signed [15:0] i;
    logic signed [15:0] q;
    int                 gap;
    int                 after_step;
  } expected_t;

  expected_t expected [$];
  logic [15:0] current_gain;
  int last_sample;
  int since_step;
  int samples;
  int near_step;
  int short_gaps [PERIOD + 3];
  int errors;
  int stage_errors;
  int late;
  int requested;
  int longest_request;

  always_ff @(posedge clock)
    if (!reset) begin
      if (boundary) begin
        current_gain <= boundary_gain;
        since_step <= 0;
      end

      if (dut.gate_valid) begin
        expected_t entry;
        entry.due = cycle + delay;
        entry.first = dut.gate_first;
        entry.i = gained(dut.gate_i, current_gain);
        entry.q = gained(dut.gate_q, current_gain);
        entry.gap = cycle - last_sample;
        entry.after_step = since_step;
        expected.push_back(entry);
        samples <= samples + 1;
        if (cycle - last_sample < PERIOD) short_gaps[cycle - last_sample] <= short_gaps[cycle - last_sample] + 1;
        if (since_step < 4) near_step <= near_step + 1;
        last_sample <= cycle;
        if (!boundary) since_step <= since_step + 1;
      end

      // cycles from the gate sample to its last grant
      if (dut.gate_valid) requested <= 0;
      else if (|dut.gain_request) requested <= requested + 1;
      if (requested > longest_request) longest_request <= requested;

      if (dut.gained_valid) begin
        if (expected.size() == 0 || expected[0].due != cycle) begin
          if (late < 8) $display("gain output at cycle %0d not due", cycle);
          late <= late + 1;
        end else begin
          expected_t head;
          head = expected.pop_front();
          if (dut.gained_first !== head.first || dut.gained_i !== head.i || dut.gained_q !== head.q) begin
            if (errors < 8)
              $display("cycle %0d: sample %0d after a boundary, %0d cycles after the previous one: expected %04h %04h first %0d, got %04h %04h first %0d",
                       cycle, head.after_step, head.gap, head.i, head.q, head.first, dut.gained_i, dut.gained_q,
                       dut.gained_first);
            errors <= errors + 1;
          end
        end
      end else if (expected.size() != 0 && expected[0].due <= cycle) begin
        if (late < 8) $display("gain output due at cycle %0d missing", expected[0].due);
        late <= late + 1;
        void'(expected.pop_front());
      end

      for (int s = 1; s <= STAGES; s++)
        if (dut.stage_valid[s] !== reference_valid[s]
            || reference_valid[s] && (dut.stage_first[s] !== reference_first[s] || dut.stage_i[s] !== reference_i[s]
                                      || dut.stage_q[s] !== reference_q[s])) begin
          if (stage_errors < 8) $display("cycle %0d: interpolator %0d differs from the reference", cycle, s - 1);
          stage_errors <= stage_errors + 1;
        end
    end

  initial begin
    for (int n = 0; n < BOUNDARIES; n++) slot_gain[n] = pick_gain(n);
    samples = 0;
    near_step = 0;
    errors = 0;
    stage_errors = 0;
    late = 0;
    requested = 0;
    longest_request = 0;
    last_sample = 0;
    since_step = 0;
    current_gain = '0;
    for (int d = 0; d < PERIOD + 3; d++) short_gaps[d] = 0;
    reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clock);
    reset <= 1'b0;
    wait (cycle == boundary_cycle[BOUNDARIES-1] + 2 * SPACING * PERIOD);
    @(posedge clock);

    $display("variant %s: %0d boundaries, %0d gate samples, %0d of them among the first four after a boundary, delay %0d",
             ANTENNAS == 4 ? "A" : "B", BOUNDARIES, samples, near_step, delay);
    $display("  every product granted at most %0d cycles after its gate sample", longest_request);
    for (int d = 0; d < PERIOD; d++)
      if (short_gaps[d] != 0) $display("  %0d gate samples %0d cycles after the previous one", short_gaps[d], d);
    if (errors == 0 && late == 0 && stage_errors == 0) begin
      $display("PASS gain_boundary: every gate sample exact at %0d cycles, every interpolator output equal to the reference",
               delay);
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL gain_boundary: %0d wrong gained samples, %0d missing or unexpected outputs, %0d interpolator differences",
               errors, late, stage_errors);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
