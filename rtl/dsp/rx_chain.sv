module rx_chain #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        strobe,
  input  logic [15:0] adc_sample,
  input  logic        boundary,
  input  logic [14:0] boundary_slot,
  input  logic        boundary_enable,
  input  logic        boundary_steady,
  input  logic [31:0] boundary_frequency,
  input  logic [15:0] boundary_phase,
  input  logic        boundary_loop,
  output logic [31:0] iq,
  output logic        iq_valid,
  output logic        iq_first,
  output logic [14:0] iq_slot,
  output logic        power_valid,
  output logic [31:0] power,
  output logic [14:0] power_slot,
  output logic        power_whole,

  // loop buffer, read in place of the decimated words in a looped slot
  output logic        loop_first,
  output logic        loop_next,
  output logic        loop_slot_looped,
  output logic [1:0]  loop_slot,
  input  logic        loop_take_first,
  input  logic        loop_take_next,
  input  logic [31:0] loop_word
);

  localparam int STAGES = dsp_coefficients_pkg::stage_count(ANTENNAS);
  localparam int WORDS = SLOT_CYCLES / (4 * ANTENNAS);
  localparam int COUNT_BITS = $clog2(WORDS + 1);

  // one reset copy per part, kept apart by the attribute, so that no single reset net spans the chain;
  // every part sees the same one-cycle delay
  logic nco_reset;
  logic mixer_reset;
  logic gate_reset;
  logic power_reset;
  logic [STAGES-1:0] stage_reset;

  (* keep *)
  always_ff @(posedge clock) begin
    nco_reset <= reset;
    mixer_reset <= reset;
    gate_reset <= reset;
    power_reset <= reset;
    stage_reset <= {STAGES{reset}};
  end

  // nco, loaded on the boundary strobe
  logic               cosine_valid;
  logic signed [15:0] trig;

  nco oscillator (
    .clock          (clock),
    .reset          (nco_reset),
    .sample_valid   (strobe),
    .load           (boundary),
    .load_frequency (boundary_frequency),
    .load_phase     (boundary_phase),
    .cosine_valid   (cosine_valid),
    .value          (trig)
  );

  // mixer, one multiplier for x*cos then x*(-sin)
  logic [7:0]         valid_line;
  logic [7:0]         first_line;
  logic signed [15:0] sample_new;
  logic signed [15:0] sample_held;
  logic signed [15:0] sample_kept;
  logic signed [35:0] product;
  logic signed [35:0] rounded;
  logic signed [17:0] mixed_i;
  logic signed [17:0] mixed_q;

  assign rounded = product + 36'sd8192;

  always_ff @(posedge clock)
    if (mixer_reset) begin
      valid_line <= '0;
      first_line <= '0;
      sample_new <= '0;
      sample_held <= '0;
      mixed_i <= '0;
      mixed_q <= '0;
    end else begin
      valid_line <= {valid_line[6:0], strobe};
      first_line <= {first_line[6:0], strobe && boundary};
      if (strobe) sample_new <= adc_sample;
      if (valid_line[1]) sample_held <= sample_new;
      if (valid_line[5]) mixed_i <= 18'(rounded >>> 14);
      if (valid_line[6]) mixed_q <= 18'(rounded >>> 14);
    end

  always_ff @(posedge clock)
    if (cosine_valid) sample_kept <= sample_held;

  dsp_multiplier multiplier (
    .clock   (clock),
    .a       (18'(trig)),
    .b       (18'(cosine_valid ? sample_held : sample_kept)),
    .product (product)
  );

  // decimators
  logic [STAGES:0]            stage_valid;
  logic [STAGES:0]            stage_first;
  logic [STAGES:0][17:0]      stage_i;
  logic [STAGES:0][17:0]      stage_q;

  assign stage_valid[0] = valid_line[7];
  assign stage_first[0] = first_line[7];
  assign stage_i[0] = mixed_i;
  assign stage_q[0] = mixed_q;

  // in A the power meter squares on the last stage's multiplier, which its jobs leave idle 6 cycles of 16
  localparam bit LANE_SQUARES = 4 * ANTENNAS >= 16;

  logic [1:0]       square_request;
  logic [1:0][17:0] square_a;
  logic [1:0][17:0] square_b;
  logic [1:0]       square_grant;
  logic [1:0][39:0] square_term;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [STAGES-1:0][1:0]       stage_grant;
  logic [STAGES-1:0][1:0][39:0] stage_term;
  /* verilator lint_on UNUSEDSIGNAL */

  assign square_grant = stage_grant[STAGES-1];
  assign square_term = stage_term[STAGES-1];

  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    localparam int BITS = (s == STAGES - 1) ? 16 : 18;
    localparam bit AUX = LANE_SQUARES && s == STAGES - 1;

    logic signed [BITS-1:0] output_i;
    logic signed [BITS-1:0] output_q;

    halfband_decimator #(
      .ANTENNAS     (ANTENNAS),
      .STAGE        (s),
      .INPUT_PERIOD (2 << s),
      .OUTPUT_BITS  (BITS),
      .AUX          (AUX)
    ) decimator (
      .clock        (clock),
      .reset        (stage_reset[s]),
      .input_valid  (stage_valid[s]),
      .input_first  (stage_first[s]),
      .input_i      (stage_i[s]),
      .input_q      (stage_q[s]),
      .output_valid (stage_valid[s+1]),
      .output_first (stage_first[s+1]),
      .output_i     (output_i),
      .output_q     (output_q),
      .aux_request  (AUX ? square_request : 2'b00),
      .aux_a        (square_a),
      .aux_b        (square_b),
      .aux_grant    (stage_grant[s]),
      .aux_term     (stage_term[s])
    );

    assign stage_i[s+1] = 18'(output_i);
    assign stage_q[s+1] = 18'(output_q);
  end

  // gate, S words from each flagged output
  logic [14:0]           pending_slot;
  logic                  pending_enable;
  logic                  pending_steady;
  logic                  pending_loop;
  logic                  slot_enable;
  logic [COUNT_BITS-1:0] emitted;
  logic [31:0]           word;

  assign word = {stage_q[STAGES][15:0], stage_i[STAGES][15:0]};

  assign loop_first = stage_valid[STAGES] && stage_first[STAGES];
  assign loop_next = stage_valid[STAGES] && !stage_first[STAGES] && emitted != COUNT_BITS'(WORDS);
  assign loop_slot_looped = pending_loop;
  assign loop_slot = pending_slot[1:0];

  // a looped slot sends the buffer's words, or zeros where the buffer has none, and never the decimated ones.
  // The selects are shared by all 32 bits, so each bit takes one LUT.
  logic loop_select;
  logic word_select;

  assign loop_select = stage_first[STAGES] ? loop_take_first : loop_take_next;
  assign word_select = stage_first[STAGES] ? pending_enable && !pending_loop : slot_enable;

  always_ff @(posedge clock)
    if (gate_reset) begin
      pending_slot <= '0;
      pending_enable <= 1'b0;
      pending_steady <= 1'b0;
      pending_loop <= 1'b0;
      slot_enable <= 1'b0;
      emitted <= COUNT_BITS'(WORDS);
      iq <= '0;
      iq_valid <= 1'b0;
      iq_first <= 1'b0;
      iq_slot <= '0;
    end else begin
      if (boundary) begin
        pending_slot <= boundary_slot;
        pending_enable <= boundary_enable;
        pending_steady <= boundary_steady;
        pending_loop <= boundary_loop;
      end

      iq_valid <= 1'b0;
      iq_first <= 1'b0;
      if (stage_valid[STAGES] && stage_first[STAGES]) begin
        emitted <= COUNT_BITS'(1);
        slot_enable <= pending_enable && !pending_loop;
        iq <= loop_select ? loop_word : word_select ? word : '0;
        iq_valid <= 1'b1;
        iq_first <= 1'b1;
        iq_slot <= pending_slot;
      end else if (stage_valid[STAGES] && emitted != COUNT_BITS'(WORDS)) begin
        emitted <= emitted + 1'b1;
        iq <= loop_select ? loop_word : word_select ? word : '0;
        iq_valid <= 1'b1;
      end
    end

  // received power of the last stage's output, whatever the slot's direction and mask
  power_meter #(
    .ANTENNAS    (ANTENNAS),
    .SLOT_CYCLES (SLOT_CYCLES)
  ) meter (
    .clock         (clock),
    .reset         (power_reset),
    .sample_valid  (stage_valid[STAGES]),
    .sample_first  (stage_first[STAGES]),
    .sample_i      (stage_i[STAGES][15:0]),
    .sample_q      (stage_q[STAGES][15:0]),
    .window_slot   (pending_slot),
    .window_steady (pending_steady),
    .record_valid  (power_valid),
    .record_power  (power),
    .record_slot   (power_slot),
    .record_whole  (power_whole),
    .mac_request   (square_request),
    .mac_a         (square_a),
    .mac_b         (square_b),
    .mac_grant     (square_grant),
    .mac_term      (square_term)
  );

endmodule
