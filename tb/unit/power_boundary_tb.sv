module power_boundary_tb #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 3072
);

  localparam int PERIOD = 4 * ANTENNAS;
  localparam int WINDOW = SLOT_CYCLES / PERIOD;
  localparam int STAGES = dsp_coefficients_pkg::stage_count(ANTENNAS);
  localparam int RESET_CYCLES = 16;

  // after two steady boundaries the delay moves by 1 to PERIOD - 1 converter samples either way, so
  // the stage phases meet every step from every phase
  localparam int STEPS = 2 * (PERIOD - 1);
  localparam int BOUNDARIES = 3 * STEPS + 3;

  logic clock;
  initial clock = 1'b0;
  always #4 clock = ~clock;

  logic        reset;
  logic        strobe;
  logic [15:0] adc_sample;
  logic        boundary;
  logic [14:0] boundary_slot;
  logic        boundary_steady;
  logic [31:0] boundary_frequency;
  logic [15:0] boundary_phase;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] iq;
  logic        iq_valid;
  logic        iq_first;
  logic [14:0] iq_slot;
  logic        loop_first;
  logic        loop_next;
  logic        loop_slot_looped;
  logic [1:0]  loop_slot;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        power_valid;
  logic [31:0] power;
  logic [14:0] power_slot;
  logic        power_whole;

  rx_chain #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) dut (
    .clock              (clock),
    .reset              (reset),
    .strobe             (strobe),
    .adc_sample         (adc_sample),
    .boundary           (boundary),
    .boundary_slot      (boundary_slot),
    .boundary_enable    (1'b1),
    .boundary_steady    (boundary_steady),
    .boundary_frequency (boundary_frequency),
    .boundary_phase     (boundary_phase),
    .boundary_loop      (1'b0),
    .iq                 (iq),
    .iq_valid           (iq_valid),
    .iq_first           (iq_first),
    .iq_slot            (iq_slot),
    .power_valid        (power_valid),
    .power              (power),
    .power_slot         (power_slot),
    .power_whole        (power_whole),
    .loop_first         (loop_first),
    .loop_next          (loop_next),
    .loop_slot_looped   (loop_slot_looped),
    .loop_slot          (loop_slot),
    .loop_take_first    (1'b0),
    .loop_take_next     (1'b0),
    .loop_word          ('0)
  );

  // boundary cycles from the end of reset and their steady bits
  int   boundary_cycle [BOUNDARIES];
  logic boundary_steady_at [BOUNDARIES];

  initial begin
    int at;
    int n;
    at = 64;
    n = 0;
    for (int step = 0; step <= STEPS; step++) begin
      int move;
      move = (step == 0) ? 0 : (step <= PERIOD - 1) ? step : step - 2 * PERIOD + 1;
      for (int k = 0; k < 3 && n < BOUNDARIES; k++) begin
        boundary_cycle[n] = at;
        boundary_steady_at[n] = (n > 0) && k > 0;
        n++;
        at += SLOT_CYCLES + ((k == 2) ? 2 * move : 0);
      end
    end
  end

  int cycle;
  int next;

  always_ff @(posedge clock) begin
    if (reset) begin
      cycle <= -RESET_CYCLES;
      next <= 0;
      boundary <= 1'b0;
      strobe <= 1'b0;
    end else begin
      cycle <= cycle + 1;
      strobe <= ((cycle + 1) % 2) == 0;
      if (((cycle + 1) % 2) == 0) adc_sample <= ($urandom % 16 == 0) ? 16'h8000 : 16'($urandom);
      boundary <= 1'b0;
      if (next < BOUNDARIES && cycle + 1 == boundary_cycle[next]) begin
        boundary <= 1'b1;
        boundary_slot <= 15'(next);
        boundary_steady <= boundary_steady_at[next];
        boundary_frequency <= $urandom;
        boundary_phase <= 16'($urandom);
        next <= next + 1;
      end
    end
  end

  // reference sums of the first WINDOW samples from each flag, by slot
  longint sum;
  int     counted;
  int     slot;
  longint reference [BOUNDARIES];
  int     records;
  int     whole;
  int     errors;
  int     replaced;
  int     requested;
  int     longest_request;
  int     replaced_whole [BOUNDARIES];

  always_ff @(posedge clock)
    if (!reset && dut.stage_valid[STAGES]) begin
      logic signed [15:0] i;
      logic signed [15:0] q;
      i = dut.stage_i[STAGES][15:0];
      q = dut.stage_q[STAGES][15:0];
      if (dut.stage_first[STAGES]) begin
        if (slot >= 0) reference[slot] <= sum / longint'(WINDOW);
        sum <= longint'(i) * i + longint'(q) * q;
        counted <= 1;
        slot <= int'(dut.pending_slot);
      end else if (slot >= 0 && counted < WINDOW) begin
        sum <= sum + longint'(i) * i + longint'(q) * q;
        counted <= counted + 1;
      end
    end

  // in A a counted sample that finds a square still wanted takes the request over
  // and the cycles from a sample to its last grant are counted
  if (ANTENNAS == 4) begin : g_shared
    always_ff @(posedge clock)
      if (!reset) begin
        if (dut.meter.counted && dut.meter.g_lane.pending != 2'b00) begin
          replaced <= replaced + 1;
          replaced_whole[slot] <= replaced_whole[slot] + 1;
        end
        if (dut.meter.counted) requested <= 0;
        else if (|dut.square_request) requested <= requested + 1;
        if (requested > longest_request) longest_request <= requested;
      end
  end

  always_ff @(posedge clock)
    if (!reset && power_valid) begin
      records <= records + 1;
      if (power_whole) begin
        whole <= whole + 1;
        if (longint'(power) != reference[int'(power_slot)]) begin
          if (errors < 8) $display("slot %0d: whole record %0d, expected %0d", power_slot, power, reference[int'(power_slot)]);
          errors <= errors + 1;
        end
      end
    end

  initial begin
    int in_whole;
    sum = 0;
    counted = 0;
    slot = -1;
    records = 0;
    whole = 0;
    errors = 0;
    replaced = 0;
    requested = 0;
    longest_request = 0;
    for (int n = 0; n < BOUNDARIES; n++) replaced_whole[n] = 0;
    reset = 1'b1;
    repeat (RESET_CYCLES) @(posedge clock);
    reset <= 1'b0;
    wait (cycle == boundary_cycle[BOUNDARIES-1] + 2 * SLOT_CYCLES);
    @(posedge clock);

    // a replaced request counts against the window of the sample that lost its square
    in_whole = 0;
    for (int n = 0; n + 1 < BOUNDARIES; n++)
      if (boundary_steady_at[n] && boundary_steady_at[n + 1]) in_whole += replaced_whole[n];
    $display("variant %s: %0d boundaries, %0d records, %0d whole, %0d requests taken over, %0d of them in whole windows",
             ANTENNAS == 4 ? "A" : "B", BOUNDARIES, records, whole, replaced, in_whole);
    if (ANTENNAS == 4) $display("  every square granted at most %0d cycles after its sample", longest_request);
    if (errors == 0 && in_whole == 0 && whole >= STEPS) begin
      $display("PASS power_boundary: every whole record exact");
      $display("1 passed, 0 failed");
    end else begin
      $display("FAIL power_boundary: %0d whole records wrong, %0d requests taken over in whole windows", errors, in_whole);
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
