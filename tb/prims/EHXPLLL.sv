module EHXPLLL #(
  parameter integer CLKI_DIV = 1,
  parameter integer CLKFB_DIV = 1,
  parameter integer CLKOP_DIV = 8,
  parameter integer CLKOS_DIV = 8,
  parameter integer CLKOS2_DIV = 8,
  parameter integer CLKOS3_DIV = 8,
  parameter CLKOP_ENABLE = "ENABLED",
  parameter CLKOS_ENABLE = "DISABLED",
  parameter CLKOS2_ENABLE = "DISABLED",
  parameter CLKOS3_ENABLE = "DISABLED",
  parameter integer CLKOP_CPHASE = 0,
  parameter integer CLKOS_CPHASE = 0,
  parameter integer CLKOS2_CPHASE = 0,
  parameter integer CLKOS3_CPHASE = 0,
  parameter integer CLKOP_FPHASE = 0,
  parameter integer CLKOS_FPHASE = 0,
  parameter integer CLKOS2_FPHASE = 0,
  parameter integer CLKOS3_FPHASE = 0,
  parameter FEEDBK_PATH = "CLKOP",
  parameter OUTDIVIDER_MUXA = "DIVA",
  parameter OUTDIVIDER_MUXB = "DIVB",
  parameter OUTDIVIDER_MUXC = "DIVC",
  parameter OUTDIVIDER_MUXD = "DIVD",
  parameter integer PLL_LOCK_MODE = 0,
  parameter integer PLL_LOCK_DELAY = 200,
  parameter STDBY_ENABLE = "DISABLED",
  parameter REFIN_RESET = "DISABLED",
  parameter SYNC_ENABLE = "DISABLED",
  parameter INT_LOCK_STICKY = "ENABLED",
  parameter DPHASE_SOURCE = "DISABLED",
  parameter PLLRST_ENA = "DISABLED",
  parameter INTFB_WAKE = "DISABLED",
  // model only: steady reference periods before the outputs start and before lock, and the idle time that drops it
  parameter integer START_PERIODS = 16,
  parameter integer LOCK_PERIODS = 32,
  parameter integer WATCHDOG_PS = 20000
) (
  input  CLKI,
  input  CLKFB,
  input  PHASESEL1,
  input  PHASESEL0,
  input  PHASEDIR,
  input  PHASESTEP,
  input  PHASELOADREG,
  input  STDBY,
  input  PLLWAKESYNC,
  input  RST,
  input  ENCLKOP,
  input  ENCLKOS,
  input  ENCLKOS2,
  input  ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output INTLOCK,
  output REFCLK,
  output CLKINTFB
);
  timeunit 1ps;
  timeprecision 1ps;

  // the output that closes the loop sets the vco, f_vco = f_ref * CLKFB_DIV * its divider
  localparam integer FEEDBACK_DIV =
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? CLKOS_DIV :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? CLKOS2_DIV :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? CLKOS3_DIV : CLKOP_DIV;
  localparam integer VCO_PER_REFERENCE = CLKFB_DIV * FEEDBACK_DIV;

  // this model re-aligns every output at each reference edge, so each must fit a whole number of cycles in one
  localparam integer OP_CYCLES = VCO_PER_REFERENCE / CLKOP_DIV;
  localparam integer OS_CYCLES = VCO_PER_REFERENCE / CLKOS_DIV;
  localparam integer OS2_CYCLES = VCO_PER_REFERENCE / CLKOS2_DIV;
  localparam integer OS3_CYCLES = VCO_PER_REFERENCE / CLKOS3_DIV;

  // static phase in vco cycles against the feedback output. Only the difference matters, so an output whose
  // CPHASE is its divider less one, as in Lattice's tools, is in phase with a feedback output set the same way.
  function automatic real phase_of(input integer cphase, input integer fphase, input integer divider);
    return real'(cphase - divider) + real'(fphase) / 8.0;
  endfunction

  localparam real FEEDBACK_PHASE =
    (FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS") ? phase_of(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV) :
    (FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2") ? phase_of(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV) :
    (FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3") ? phase_of(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV) :
    phase_of(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV);
  localparam real OP_SHIFT = phase_of(CLKOP_CPHASE, CLKOP_FPHASE, CLKOP_DIV) - FEEDBACK_PHASE;
  localparam real OS_SHIFT = phase_of(CLKOS_CPHASE, CLKOS_FPHASE, CLKOS_DIV) - FEEDBACK_PHASE;
  localparam real OS2_SHIFT = phase_of(CLKOS2_CPHASE, CLKOS2_FPHASE, CLKOS2_DIV) - FEEDBACK_PHASE;
  localparam real OS3_SHIFT = phase_of(CLKOS3_CPHASE, CLKOS3_FPHASE, CLKOS3_DIV) - FEEDBACK_PHASE;

  // delay of an output's edges after the reference edge, within one period of that output
  function automatic realtime lag_of(input realtime span, input integer cycles, input real shift);
    realtime period, lag;
    period = span / cycles;
    lag = shift * span / VCO_PER_REFERENCE;
    return lag - period * $floor(lag / period);
  endfunction

  initial begin
    if (CLKOP_ENABLE == "ENABLED" && OP_CYCLES * CLKOP_DIV != VCO_PER_REFERENCE)
      $fatal(1, "EHXPLLL model %m: CLKOP is not a whole multiple of the reference");
    if (CLKOS_ENABLE == "ENABLED" && OS_CYCLES * CLKOS_DIV != VCO_PER_REFERENCE)
      $fatal(1, "EHXPLLL model %m: CLKOS is not a whole multiple of the reference");
    if (CLKOS2_ENABLE == "ENABLED" && OS2_CYCLES * CLKOS2_DIV != VCO_PER_REFERENCE)
      $fatal(1, "EHXPLLL model %m: CLKOS2 is not a whole multiple of the reference");
    if (CLKOS3_ENABLE == "ENABLED" && OS3_CYCLES * CLKOS3_DIV != VCO_PER_REFERENCE)
      $fatal(1, "EHXPLLL model %m: CLKOS3 is not a whole multiple of the reference");
  end

  assign INTLOCK = LOCK;
  assign REFCLK = CLKI;
  assign CLKINTFB = CLKOP;

  // input period measurement and lock
  realtime last_edge;
  realtime input_period;
  realtime reference_start;
  realtime reference_span;
  integer steady_periods;
  integer divide_count;
  event reference_edge;

  initial begin
    CLKOP = 1'b0;
    CLKOS = 1'b0;
    CLKOS2 = 1'b0;
    CLKOS3 = 1'b0;
    LOCK = 1'b0;
    last_edge = -1.0;
    input_period = 0.0;
    steady_periods = 0;
    divide_count = 0;
  end

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      LOCK = 1'b0;
      steady_periods = 0;
      last_edge = -1.0;
    end else begin
      if (last_edge >= 0.0) begin
        if (input_period > 0.0 && ($realtime - last_edge > 1.01 * input_period ||
                                   $realtime - last_edge < 0.99 * input_period)) begin
          steady_periods = 0;
          LOCK = 1'b0;
        end else if (steady_periods < LOCK_PERIODS * CLKI_DIV) begin
          steady_periods = steady_periods + 1;
        end
        input_period = $realtime - last_edge;
      end
      last_edge = $realtime;

      // the outputs run for a while before lock, as in the device, so logic reset by lock sees clock edges
      divide_count = divide_count + 1;
      if (divide_count >= CLKI_DIV) begin
        divide_count = 0;
        if (steady_periods >= START_PERIODS * CLKI_DIV) begin
          reference_start = $realtime;
          reference_span = input_period * CLKI_DIV;
          -> reference_edge;
        end
        if (steady_periods >= LOCK_PERIODS * CLKI_DIV) LOCK = 1'b1;
      end
    end
  end

  // a stopped input drops lock, and the outputs stop after their current reference period
  initial forever begin
    #(WATCHDOG_PS);
    if (LOCK && last_edge >= 0.0 && $realtime - last_edge > 2.0 * input_period) begin
      LOCK = 1'b0;
      steady_periods = 0;
      last_edge = -1.0;
    end
  end

  // outputs, each edge scheduled from the reference edge so rounding does not build up. The first edge comes
  // less than half a period after the reference edge, so the last one is done before the next reference edge.
  always begin : op_output
    realtime start, span, half, lag;
    bit rising;
    @(reference_edge);
    span = reference_span;
    half = span / (2 * OP_CYCLES);
    lag = lag_of(span, OP_CYCLES, OP_SHIFT);
    rising = lag < half;
    start = reference_start + (rising ? lag : lag - half);
    if (CLKOP_ENABLE == "ENABLED")
      for (integer k = 0; k < 2 * OP_CYCLES; k++) begin
        if (start + k * half > $realtime) #(start + k * half - $realtime);
        CLKOP = rising ^ (k % 2 != 0);
      end
  end

  always begin : os_output
    realtime start, span, half, lag;
    bit rising;
    @(reference_edge);
    span = reference_span;
    half = span / (2 * OS_CYCLES);
    lag = lag_of(span, OS_CYCLES, OS_SHIFT);
    rising = lag < half;
    start = reference_start + (rising ? lag : lag - half);
    if (CLKOS_ENABLE == "ENABLED")
      for (integer k = 0; k < 2 * OS_CYCLES; k++) begin
        if (start + k * half > $realtime) #(start + k * half - $realtime);
        CLKOS = rising ^ (k % 2 != 0);
      end
  end

  always begin : os2_output
    realtime start, span, half, lag;
    bit rising;
    @(reference_edge);
    span = reference_span;
    half = span / (2 * OS2_CYCLES);
    lag = lag_of(span, OS2_CYCLES, OS2_SHIFT);
    rising = lag < half;
    start = reference_start + (rising ? lag : lag - half);
    if (CLKOS2_ENABLE == "ENABLED")
      for (integer k = 0; k < 2 * OS2_CYCLES; k++) begin
        if (start + k * half > $realtime) #(start + k * half - $realtime);
        CLKOS2 = rising ^ (k % 2 != 0);
      end
  end

  always begin : os3_output
    realtime start, span, half, lag;
    bit rising;
    @(reference_edge);
    span = reference_span;
    half = span / (2 * OS3_CYCLES);
    lag = lag_of(span, OS3_CYCLES, OS3_SHIFT);
    rising = lag < half;
    start = reference_start + (rising ? lag : lag - half);
    if (CLKOS3_ENABLE == "ENABLED")
      for (integer k = 0; k < 2 * OS3_CYCLES; k++) begin
        if (start + k * half > $realtime) #(start + k * half - $realtime);
        CLKOS3 = rising ^ (k % 2 != 0);
      end
  end

endmodule
