module board_clocks #(
  parameter int MONITOR_CYCLES = 50,
  parameter int SETTLE_CYCLES = 50
) (
  input  logic clock_25m,
  input  logic reset_n,
  input  logic adc_bit_clock,

  output logic conv_clock,
  output logic conv_edge_clock,
  output logic conv_reset,
  output logic dac_clock,
  output logic dac_edge_clock,
  output logic dac_reset,
  output logic sys_clock,
  output logic sys_reset,
  output logic transmit_clock,
  output logic ctl_clock,
  output logic ctl_reset,

  output logic conv_clock_present,
  output logic conv_clock_lost,
  input  logic conv_clock_lost_clear
);

  // sys, ctl and the rgmii transmit clock, upper-right pll on the oscillator pin. CLKOS2 has one vco period more
  // coarse phase than CLKOP, which delays transmit_clock by 2 ns (90 degrees) to centre txc in the data eye.
  logic system_lock;
  logic system_down;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "50", FREQUENCY_PIN_CLKOS2 = "125",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(10), .CLKOS_CPHASE(9), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(4), .CLKOS2_FPHASE(0)
  ) system_pll (
    .CLKI(clock_25m), .CLKFB(sys_clock), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sys_clock), .CLKOS(ctl_clock), .CLKOS2(transmit_clock), .CLKOS3(),
    .LOCK(system_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  assign system_down = !reset_n || !system_lock;

  reset_sync sys_reset_sync (.clock(sys_clock), .reset_in(system_down), .reset(sys_reset));
  reset_sync ctl_reset_sync (.clock(ctl_clock), .reset_in(system_down), .reset(ctl_reset));

  // conv, upper-left pll on the adc 0 bit clock pin
  logic conv_lock;
  logic conv_pll_clock;
  logic conv_stop;
  logic conv_divider_reset;

  (* FREQUENCY_PIN_CLKI = "245.76", FREQUENCY_PIN_CLKOP = "245.76",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(1), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) conv_pll (
    .CLKI(adc_bit_clock), .CLKFB(conv_pll_clock), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(conv_pll_clock), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(conv_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB conv_edge (.ECLKI(conv_pll_clock), .STOP(conv_stop), .ECLKO(conv_edge_clock));

  CLKDIVF #(.DIV("2.0")) conv_divider (
    .CLKI(conv_edge_clock), .RST(conv_divider_reset), .ALIGNWD(1'b0), .CDIVX(conv_clock)
  );

  // dac, lower-right pll fed with conv through the primary clock network. Nothing else ties this pll to its
  // corner, so it is placed by hand.
  logic dac_lock;
  logic dac_pll_clock;
  logic dac_stop;
  logic dac_divider_reset;

  (* FREQUENCY_PIN_CLKI = "122.88", FREQUENCY_PIN_CLKOP = "245.76", BEL = "X124/Y94/EHXPLL_LR",
     ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"), .DPHASE_SOURCE("DISABLED"),
    .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"), .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_FPHASE(0)
  ) dac_pll (
    .CLKI(conv_clock), .CLKFB(dac_pll_clock), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL0(1'b0), .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(dac_pll_clock), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(dac_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  ECLKSYNCB dac_edge (.ECLKI(dac_pll_clock), .STOP(dac_stop), .ECLKO(dac_edge_clock));

  CLKDIVF #(.DIV("2.0")) dac_divider (
    .CLKI(dac_edge_clock), .RST(dac_divider_reset), .ALIGNWD(1'b0), .CDIVX(dac_clock)
  );

  // activity taps for the monitor
  logic conv_tap_reset;
  logic dac_tap_reset;
  logic [3:0] conv_tap;
  logic [3:0] dac_tap;

  reset_sync conv_tap_sync (.clock(conv_clock), .reset_in(ctl_reset), .reset(conv_tap_reset));
  reset_sync dac_tap_sync (.clock(dac_clock), .reset_in(ctl_reset), .reset(dac_tap_reset));

  always_ff @(posedge conv_clock or posedge conv_tap_reset)
    if (conv_tap_reset) conv_tap <= '0;
    else conv_tap <= conv_tap + 1'b1;

  always_ff @(posedge dac_clock or posedge dac_tap_reset)
    if (dac_tap_reset) dac_tap <= '0;
    else dac_tap <= dac_tap + 1'b1;

  // start-up sequencers and monitor, index 0 conv, index 1 dac
  localparam int COUNT_LIMIT = (SETTLE_CYCLES > 2 * MONITOR_CYCLES) ? SETTLE_CYCLES : 2 * MONITOR_CYCLES;
  localparam int COUNT_BITS = $clog2(COUNT_LIMIT + 1);
  localparam int EDGE_BITS = $clog2(MONITOR_CYCLES + 1);

  typedef enum logic [1:0] {HOLD, SYNC, START, RUN} sequence_state_t;

  logic [1:0] sequence_enable;
  logic [1:0] pll_lock;
  logic [1:0] clock_tap;
  logic [1:0] edge_stop;
  logic [1:0] divider_reset;
  logic [1:0] running;
  logic conv_hold;
  logic dac_hold;

  assign sequence_enable = {running[0], 1'b1};
  assign pll_lock = {dac_lock, conv_lock};
  assign clock_tap = {dac_tap[3], conv_tap[3]};
  assign {dac_stop, conv_stop} = edge_stop;
  assign {dac_divider_reset, conv_divider_reset} = divider_reset;

  for (genvar i = 0; i < 2; i++) begin : sequencer
    logic locked;
    logic tap;
    logic tap_previous;
    logic toggling;
    logic [EDGE_BITS-1:0] since_edge;
    logic [COUNT_BITS-1:0] count;
    sequence_state_t state;

    sync_bit lock_sync (.clock(ctl_clock), .reset(ctl_reset), .data_in(pll_lock[i]), .data_out(locked));
    sync_bit tap_sync (.clock(ctl_clock), .reset(ctl_reset), .data_in(clock_tap[i]), .data_out(tap));

    assign toggling = since_edge < EDGE_BITS'(MONITOR_CYCLES);

    always_ff @(posedge ctl_clock or posedge ctl_reset)
      if (ctl_reset) begin
        tap_previous <= 1'b0;
        since_edge <= EDGE_BITS'(MONITOR_CYCLES);
      end else begin
        tap_previous <= tap;
        if (tap != tap_previous) since_edge <= '0;
        else if (toggling) since_edge <= since_edge + 1'b1;
      end

    // The divider is released before the edge clock starts, so the divided clock stays in phase with it.
    always_ff @(posedge ctl_clock or posedge ctl_reset)
      if (ctl_reset) begin
        state <= HOLD;
        count <= '0;
        edge_stop[i] <= 1'b1;
        divider_reset[i] <= 1'b1;
        running[i] <= 1'b0;
      end else begin
        count <= count + 1'b1;
        case (state)
          HOLD: begin
            if (!sequence_enable[i] || !locked) count <= '0;
            else if (count == COUNT_BITS'(SETTLE_CYCLES - 1)) begin
              state <= SYNC;
              count <= '0;
              divider_reset[i] <= 1'b0;
            end
          end
          SYNC: begin
            if (count == COUNT_BITS'(3)) begin
              state <= START;
              count <= '0;
              edge_stop[i] <= 1'b0;
            end
          end
          START: begin
            if (!sequence_enable[i] || !locked || count == COUNT_BITS'(2 * MONITOR_CYCLES - 1)) begin
              count <= '0;
              if (sequence_enable[i] && locked && toggling) begin
                state <= RUN;
                running[i] <= 1'b1;
              end else begin
                state <= HOLD;
                edge_stop[i] <= 1'b1;
                divider_reset[i] <= 1'b1;
              end
            end
          end
          default: begin
            count <= '0;
            if (!sequence_enable[i] || !locked || !toggling) begin
              state <= HOLD;
              edge_stop[i] <= 1'b1;
              divider_reset[i] <= 1'b1;
              running[i] <= 1'b0;
            end
          end
        endcase
      end
  end

  always_ff @(posedge ctl_clock or posedge ctl_reset)
    if (ctl_reset) begin
      conv_hold <= 1'b1;
      dac_hold <= 1'b1;
      conv_clock_present <= 1'b0;
      conv_clock_lost <= 1'b0;
    end else begin
      conv_hold <= !running[0];
      dac_hold <= !running[0] || !running[1];
      conv_clock_present <= running[0];
      if (conv_clock_present && !running[0]) conv_clock_lost <= 1'b1;
      else if (conv_clock_lost_clear) conv_clock_lost <= 1'b0;
    end

  reset_sync conv_reset_sync (.clock(conv_clock), .reset_in(conv_hold), .reset(conv_reset));
  reset_sync dac_reset_sync (.clock(dac_clock), .reset_in(dac_hold), .reset(dac_reset));

endmodule
