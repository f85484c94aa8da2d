module tx_chain #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        strobe,
  input  logic        boundary,
  input  logic [14:0] boundary_slot,
  input  logic        boundary_enable,
  input  logic        boundary_link_up,
  input  logic [31:0] boundary_frequency,
  input  logic [15:0] boundary_phase,
  input  logic [15:0] boundary_gain,
  input  logic        boundary_loop,
  input  logic [35:0] prefetch_data,
  input  logic        prefetch_empty,
  output logic        prefetch_read,
  output logic [15:0] dac_sample,
  output logic        slot_zeroed,
  output logic        slot_silent,
  output logic        sample_error,
  output logic [15:0] saturations,

  // gained words of looped slots
  output logic        loop_valid,
  output logic        loop_first,
  output logic [1:0]  loop_slot,
  output logic [31:0] loop_word
);

  localparam int STAGES = dsp_coefficients_pkg::stage_count(ANTENNAS);
  localparam int PERIOD = 4 * ANTENNAS;

  // one reset copy per part, kept apart by the attribute, so that no single reset net spans the chain;
  // every part sees the same one-cycle delay
  logic nco_reset;
  logic mixer_reset;
  logic gate_reset;
  logic gain_reset;
  logic [STAGES-1:0] stage_reset;

  (* keep *)
  always_ff @(posedge clock) begin
    nco_reset <= reset;
    mixer_reset <= reset;
    gate_reset <= reset;
    gain_reset <= reset;
    stage_reset <= {STAGES{reset}};
  end

  // gate
  logic               gate_valid;
  logic               gate_first;
  logic signed [15:0] gate_i;
  logic signed [15:0] gate_q;

  tx_gate #(
    .ANTENNAS    (ANTENNAS),
    .SLOT_CYCLES (SLOT_CYCLES)
  ) gate (
    .clock            (clock),
    .reset            (gate_reset),
    .boundary         (boundary),
    .boundary_slot    (boundary_slot),
    .boundary_enable  (boundary_enable),
    .boundary_link_up (boundary_link_up),
    .prefetch_data    (prefetch_data),
    .prefetch_empty   (prefetch_empty),
    .prefetch_read    (prefetch_read),
    .sample_valid     (gate_valid),
    .sample_first     (gate_first),
    .sample_i         (gate_i),
    .sample_q         (gate_q),
    .slot_zeroed      (slot_zeroed),
    .slot_silent      (slot_silent),
    .sample_error     (sample_error)
  );

  // loop bit and slot tag of the coming slot, kept like the nco settings until its flagged sample is out
  logic       loop_pending;
  logic [1:0] loop_pending_slot;

  always_ff @(posedge clock)
    if (nco_reset) begin
      loop_pending <= 1'b0;
      loop_pending_slot <= '0;
    end else if (boundary) begin
      loop_pending <= boundary_loop;
      loop_pending_slot <= boundary_slot[1:0];
    end

  // gain, in the path for every gain so that the latency never changes
  logic               gained_valid;
  logic               gained_first;
  logic               gained_looped;
  logic signed [15:0] gained_i;
  logic signed [15:0] gained_q;
  logic               gain_saturated;

  // The gain takes its products from the second interpolator, whose multipliers are idle 2 cycles of every
  // 8 (A, one lane for both rails) or 1 of every 4 (B, a lane per rail).
  localparam int LENDER = 1;
  localparam int LENDER_UNIQUE = dsp_coefficients_pkg::unique_count(ANTENNAS, STAGES - 1 - LENDER);
  localparam bit SHARED = 2 * LENDER_UNIQUE <= (PERIOD >> LENDER);

  logic [1:0]       gain_request;
  logic [1:0][17:0] gain_a;
  logic [1:0][17:0] gain_b;
  logic [1:0]       gain_grant;
  logic [1:0][39:0] gain_term;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES-1:0][1:0]       stage_grant;
  logic [STAGES-1:0][1:0][39:0] stage_term;
  /* verilator lint_on UNUSEDSIGNAL */

  assign gain_grant = stage_grant[LENDER];
  assign gain_term = stage_term[LENDER];

  gain_stage #(.SHARED(SHARED)) gain_control (
    .clock          (clock),
    .reset          (gain_reset),
    .boundary       (boundary),
    .boundary_gain  (boundary_gain),
    .input_valid    (gate_valid),
    .input_first    (gate_first),
    .input_i        (gate_i),
    .input_q        (gate_q),
    .loop           (loop_pending),
    .output_valid   (gained_valid),
    .output_first   (gained_first),
    .output_looped  (gained_looped),
    .output_i       (gained_i),
    .output_q       (gained_q),
    .gain_saturated (gain_saturated),
    .mac_request    (gain_request),
    .mac_a          (gain_a),
    .mac_b          (gain_b),
    .mac_grant      (gain_grant),
    .mac_term       (gain_term)
  );

  always_ff @(posedge clock)
    if (gain_reset) saturations <= '0;
    else if (gain_saturated) saturations <= saturations + 1'b1;

  // the loop buffer takes the stage's own output registers in the cycle of their valid
  assign loop_valid = gained_looped;
  assign loop_first = gained_first;
  assign loop_slot = loop_pending_slot;
  assign loop_word = {gained_q, gained_i};

  // interpolators, sharpest stage first
  logic [STAGES:0]       stage_valid;
  logic [STAGES:0]       stage_first;
  logic [STAGES:0][17:0] stage_i;
  logic [STAGES:0][17:0] stage_q;

  assign stage_valid[0] = gained_valid;
  assign stage_first[0] = gained_first;
  assign stage_i[0] = 18'(gained_i);
  assign stage_q[0] = 18'(gained_q);

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam bit AUX = s == LENDER;

    halfband_interpolator #(
      .ANTENNAS     (ANTENNAS),
      .STAGE        (STAGES - 1 - s),
      .INPUT_PERIOD (PERIOD >> s),
      .AUX          (AUX)
    ) interpolator (
      .clock        (clock),
      .reset        (stage_reset[s]),
      .input_valid  (stage_valid[s]),
      .input_first  (stage_first[s]),
      .input_i      (stage_i[s]),
      .input_q      (stage_q[s]),
      .output_valid (stage_valid[s+1]),
      .output_first (stage_first[s+1]),
      .output_i     (stage_i[s+1]),
      .output_q     (stage_q[s+1]),
      .aux_request  (AUX ? gain_request : 2'b00),
      .aux_a        (gain_a),
      .aux_b        (gain_b),
      .aux_grant    (stage_grant[s]),
      .aux_term     (stage_term[s])
    );
  end

  // nco settings wait for the flagged sample to reach the mixer
  logic [31:0] pending_frequency;
  logic [15:0] pending_phase;

  always_ff @(posedge clock)
    if (nco_reset) begin
      pending_frequency <= '0;
      pending_phase <= '0;
    end else if (boundary) begin
      pending_frequency <= boundary_frequency;
      pending_phase <= boundary_phase;
    end

  logic               cosine_valid;
  logic signed [15:0] trig;

  nco oscillator (
    .clock          (clock),
    .reset          (nco_reset),
    .sample_valid   (stage_valid[STAGES]),
    .load           (stage_first[STAGES]),
    .load_frequency (pending_frequency),
    .load_phase     (pending_phase),
    .cosine_valid   (cosine_valid),
    .value          (trig)
  );

  // mixer, one multiplier for I*cos then Q*(-sin). A looped slot enters it as zeros from its flagged sample
  // on, which leaves the zero code at the DAC for exactly its samples.
  logic               loop_mixer;
  logic               mixer_zero;
  logic [7:0]         valid_line;
  logic signed [17:0] sample_i_new;
  logic signed [17:0] sample_q_new;
  logic signed [17:0] sample_i_held;
  logic signed [17:0] sample_q_held;
  logic signed [17:0] sample_q_late;
  logic signed [35:0] product;
  logic signed [35:0] mix_sum;
  logic signed [15:0] mixed;

  assign mixer_zero = stage_first[STAGES] ? loop_pending : loop_mixer;

  always_ff @(posedge clock)
    if (mixer_reset) begin
      loop_mixer <= 1'b0;
      valid_line <= '0;
      sample_i_new <= '0;
      sample_q_new <= '0;
      sample_i_held <= '0;
      sample_q_held <= '0;
      sample_q_late <= '0;
      mix_sum <= '0;
      mixed <= '0;
      dac_sample <= '0;
    end else begin
      valid_line <= {valid_line[6:0], stage_valid[STAGES]};
      if (stage_valid[STAGES]) begin
        loop_mixer <= mixer_zero;
        sample_i_new <= mixer_zero ? '0 : stage_i[STAGES];
        sample_q_new <= mixer_zero ? '0 : stage_q[STAGES];
      end
      if (valid_line[1]) begin
        sample_i_held <= sample_i_new;
        sample_q_held <= sample_q_new;
      end
      if (valid_line[3]) sample_q_late <= sample_q_held;
      if (valid_line[5]) mix_sum <= product + 36'sd16384;
      if (valid_line[6]) mix_sum <= mix_sum + product;
      if (valid_line[7]) mixed <= limit_dac(mix_sum);

      // dac_sample changes on the edge that starts a strobe cycle
      if (!strobe) dac_sample <= mixed;
    end

  dsp_multiplier multiplier (
    .clock   (clock),
    .a       (18'(trig)),
    .b       (cosine_valid ? sample_i_held : sample_q_late),
    .product (product)
  );

  function automatic logic signed [15:0] limit_dac(input logic signed [35:0] total);
    logic signed [20:0] shifted;
    shifted = 21'(total >>> 15);
    if (shifted > 21'sd32767) return 16'sh7FFF;
    if (shifted < -21'sd32768) return 16'sh8000;
    return shifted[15:0];
  endfunction

endmodule
