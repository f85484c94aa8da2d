`timescale 1ps / 1ps

module fourstate_tb;

  parameter int ANTENNAS = 4;
  parameter int SLOT_CYCLES = 3072;
  parameter int SLOTS_PER_PPS = 16;
  parameter int RUN_US = 100;

  localparam realtime BIT_TIME = 1.0e12 / (2.0 * 245.76e6);

  int passed = 0;
  int failed = 0;
  event report;

  // board inputs
  logic clock_25m = 0;
  logic reset_n = 0;
  logic pps = 0;
  logic spi_sck = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic [7:0] adc_data = 0;
  logic [3:0] adc_bit_clock = 0;
  logic [3:0] adc_frame_clock = 0;
  wire rgmii0_rxc, rgmii1_rxc, rgmii0_rx_ctl, rgmii1_rx_ctl;
  wire [3:0] rgmii0_rxd, rgmii1_rxd;

  // board outputs
  wire spi_miso;
  wire [7:0] dac_data;
  wire [3:0] dac_clock;
  wire rgmii0_txc, rgmii0_tx_ctl, rgmii1_txc, rgmii1_tx_ctl;
  wire [3:0] rgmii0_txd, rgmii1_txd;
  wire mdc, phy_reset_n;
  wire mdio;
  wire sram_clock, sram_ce_n, sram_we_n, sram_adv_ld;
  wire [3:0] sram_bw_n;
  wire [17:0] sram_address;
  wire [35:0] sram_dq;

  pullup (mdio);

  qru_top #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES), .SLOTS_PER_PPS(SLOTS_PER_PPS)) dut (
    .clock_25m, .reset_n, .pps, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .adc_data, .adc_bit_clock, .adc_frame_clock, .dac_data, .dac_clock,
    .rgmii0_txc, .rgmii0_tx_ctl, .rgmii0_txd, .rgmii0_rxc, .rgmii0_rx_ctl, .rgmii0_rxd,
    .rgmii1_txc, .rgmii1_tx_ctl, .rgmii1_txd, .rgmii1_rxc, .rgmii1_rx_ctl, .rgmii1_rxd,
    .mdc, .mdio, .phy_reset_n,
    .sram_clock, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_bw_n, .sram_address, .sram_dq
  );

  always #20000 clock_25m = !clock_25m;

  rgmii_source #(.START(0.0)) phy0 (.rxc(rgmii0_rxc), .rx_ctl(rgmii0_rx_ctl), .rxd(rgmii0_rxd));
  rgmii_source #(.START(1300.0)) phy1 (.rxc(rgmii1_rxc), .rx_ctl(rgmii1_rx_ctl), .rxd(rgmii1_rxd));

  // converters: a ramp per converter, MSB first, frame clock high for the first four bits
  initial begin : converters
    logic [15:0] sample [4];
    int bit_number;
    for (int c = 0; c < 4; c++) sample[c] = 16'(c * 4099);
    bit_number = 0;
    #2000;
    forever begin
      adc_bit_clock = {4{bit_number[0] == 1'b0}};
      #250;
      for (int c = 0; c < 4; c++) begin
        adc_data[2*c] = sample[c][15 - bit_number];
        adc_data[2*c+1] = sample[c][7 - bit_number];
        adc_frame_clock[c] = bit_number < 4;
      end
      #(BIT_TIME - 250);
      bit_number = (bit_number + 1) % 8;
      if (bit_number == 0)
        for (int c = 0; c < 4; c++) sample[c] = sample[c] + 16'd97;
    end
  end

  // pipelined no-turnaround SRAM, zero-filled, two cycles from address to data
  logic [35:0] sram_memory [1024];
  logic [35:0] sram_drive_data = 0;
  logic sram_drive = 0;
  logic [1:0] sram_read_stage = 0, sram_write_stage = 0;
  logic [9:0] sram_address_stage [2];

  assign sram_dq = sram_drive ? sram_drive_data : 36'bz;

  initial for (int n = 0; n < 1024; n++) sram_memory[n] = 0;

  always @(posedge sram_clock) begin
    if (sram_write_stage[1]) sram_memory[sram_address_stage[1]] <= sram_dq;
    sram_drive <= #1000 sram_read_stage[0];
    if (sram_read_stage[0]) sram_drive_data <= #1000 sram_memory[sram_address_stage[0]];
    sram_read_stage <= {sram_read_stage[0], !sram_ce_n && !sram_adv_ld && sram_we_n};
    sram_write_stage <= {sram_write_stage[0], !sram_ce_n && !sram_adv_ld && !sram_we_n};
    sram_address_stage[1] <= sram_address_stage[0];
    sram_address_stage[0] <= sram_address[9:0];
  end

  // SPI master, mode 0, 5 MHz
  task automatic spi_frame(input logic [7:0] command, input logic [15:0] address, input logic [31:0] data,
                           output logic [31:0] value);
    logic [63:0] frame = {command, address, command == 8'h01 ? data : 32'd0, 8'd0};
    int length = command == 8'h01 ? 56 : 64;
    spi_cs_n = 0;
    #100000;
    for (int b = 0; b < length; b++) begin
      spi_mosi = frame[63 - b];
      #100000;
      spi_sck = 1;
      value = {value[30:0], spi_miso};
      #100000;
      spi_sck = 0;
    end
    #100000;
    spi_cs_n = 1;
    spi_mosi = 0;
    #400000;
  endtask

  logic [31:0] identity = 'x;

  // stimulus
  initial begin
    logic [31:0] value;
    #2000000;
    reset_n = 1;
    wait (dut.ctl_reset === 1'b0);
    #5000000;
    spi_frame(8'h02, 16'h0000, 0, value);
    $display("%0.3f us: ID reads %h", $realtime / 1.0e6, value);
    identity = value;
    spi_frame(8'h01, 16'h0008, 32'h3, value);
    wait (dut.timer_running === 1'b1);
    $display("%0.3f us: timer running", $realtime / 1.0e6);
    #10000000;
    fork
      phy0.send_frame();
      phy1.send_frame();
    join
    $display("%0.3f us: a frame sent on each port", $realtime / 1.0e6);
  end

  // a known fault for checking the check itself
  initial
    if ($test$plusargs("inject_unknown")) begin
      wait (dut.timer_running === 1'b1);
      #5000000;
      force dut.tx0_valid = 1'bx;
      #100000;
      release dut.tx0_valid;
      $display("%0.3f us: tx0_valid forced unknown for 100 ns", $realtime / 1.0e6);
    end

  initial begin
    #(real'(RUN_US) * 1.0e6);
    -> report;
    #1;
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // domain clocks and resets
  wire conv_clock = dut.conv_clock, conv_reset = dut.conv_reset;
  wire dac_clock_domain = dut.dac_clock_domain, dac_reset = dut.dac_reset;
  wire sys_clock = dut.sys_clock, sys_reset = dut.sys_reset;
  wire ctl_clock = dut.ctl_clock, ctl_reset = dut.ctl_reset;

  // spi_miso at the pin: released while chip select is high, a known level while it is low. It is sampled 1 ns
  // after each ctl edge, because chip select changes on ctl edges here and the pad follows it without a clock.
  int miso_released = 0;
  int miso_driven = 0;
  int miso_wrong = 0;
  realtime miso_first_wrong = 0.0;

  always @(posedge ctl_clock) begin
    #1000;
    if (ctl_reset === 1'b0) begin
      if (spi_cs_n === 1'b1 && spi_miso === 1'bz) miso_released++;
      else if (spi_cs_n === 1'b0 && !$isunknown(spi_miso)) miso_driven++;
      else begin
        if (miso_wrong == 0) miso_first_wrong = $realtime;
        miso_wrong++;
      end
    end
  end

  always @(report) begin
    if (miso_wrong == 0 && miso_released > 0 && miso_driven > 0) begin
      $display("PASS ctl   spi_miso high impedance while spi_cs_n is high in %0d cycles, driven in %0d", miso_released,
               miso_driven);
      passed++;
    end else begin
      $display("FAIL ctl   spi_miso wrong in %0d cycles, first at %0.3f us (released in %0d, driven in %0d)", miso_wrong,
               miso_first_wrong / 1.0e6, miso_released, miso_driven);
      failed++;
    end
    if (identity === 32'h5152_0001) begin
      $display("PASS ctl   ID read over SPI as %h", identity);
      passed++;
    end else begin
      $display("FAIL ctl   ID read over SPI as %h, expected 51520001", identity);
      failed++;
    end
  end

  // control outputs; dac_data, rgmii*_txd and sram_dq carry payload and are left out
  unknown_monitor #(.NAME("mdc")) o2 (ctl_clock, ctl_reset, 1'b1, mdc);
  unknown_monitor #(.NAME("mdio")) o3 (ctl_clock, ctl_reset, 1'b1, mdio);
  unknown_monitor #(.NAME("phy_reset_n")) o4 (ctl_clock, ctl_reset, 1'b1, phy_reset_n);
  unknown_monitor #(.NAME("rgmii0_txc"), .DOMAIN("sys")) o5 (sys_clock, sys_reset, 1'b1, rgmii0_txc);
  unknown_monitor #(.NAME("rgmii0_tx_ctl"), .DOMAIN("sys")) o6 (sys_clock, sys_reset, 1'b1, rgmii0_tx_ctl);
  unknown_monitor #(.NAME("rgmii1_txc"), .DOMAIN("sys")) o7 (sys_clock, sys_reset, 1'b1, rgmii1_txc);
  unknown_monitor #(.NAME("rgmii1_tx_ctl"), .DOMAIN("sys")) o8 (sys_clock, sys_reset, 1'b1, rgmii1_tx_ctl);
  unknown_monitor #(.NAME("sram_clock"), .DOMAIN("sys")) o9 (sys_clock, sys_reset, 1'b1, sram_clock);
  unknown_monitor #(.NAME("sram_ce_n"), .DOMAIN("sys")) o10 (sys_clock, sys_reset, 1'b1, sram_ce_n);
  unknown_monitor #(.NAME("sram_we_n"), .DOMAIN("sys")) o11 (sys_clock, sys_reset, 1'b1, sram_we_n);
  unknown_monitor #(.NAME("sram_adv_ld"), .DOMAIN("sys")) o12 (sys_clock, sys_reset, 1'b1, sram_adv_ld);
  unknown_monitor #(.WIDTH(4), .NAME("sram_bw_n"), .DOMAIN("sys")) o13 (sys_clock, sys_reset, 1'b1, sram_bw_n);
  unknown_monitor #(.WIDTH(18), .NAME("sram_address"), .DOMAIN("sys")) o14 (sys_clock, sys_reset, 1'b1,
                                                                            sram_address);
  unknown_monitor #(.WIDTH(4), .NAME("dac_clock"), .DOMAIN("dac")) o15 (dac_clock_domain, dac_reset, 1'b1,
                                                                        dac_clock);

  // unit boundaries in conv
  wire [2*ANTENNAS-1:0] prefetch_read_side;

  for (genvar a = 0; a < ANTENNAS; a++) begin : chain
    assign prefetch_read_side[2*a +: 2] = {dut.chain[a].fifo_empty, dut.chain[a].fifo_read};
  end

  unknown_monitor #(.NAME("strobe"), .DOMAIN("conv")) c1 (conv_clock, conv_reset, 1'b1, dut.strobe);
  unknown_monitor #(.WIDTH(4), .NAME("lanes_trained"), .DOMAIN("conv")) c2 (conv_clock, conv_reset, 1'b1,
                                                                            dut.lanes_trained);
  unknown_monitor #(.NAME("timer_running"), .DOMAIN("conv")) c3 (conv_clock, conv_reset, 1'b1, dut.timer_running);
  unknown_monitor #(.NAME("slot_event"), .DOMAIN("conv")) c4 (conv_clock, conv_reset, 1'b1, dut.slot_event_conv);
  unknown_monitor #(.WIDTH(4), .NAME("table_address"), .DOMAIN("conv")) c5 (conv_clock, conv_reset, 1'b1,
                                                                            dut.table_port.address);
  unknown_monitor #(.WIDTH(2 * ANTENNAS), .NAME("rx_boundary, rx_enable"), .DOMAIN("conv")) c6 (
    conv_clock, conv_reset, 1'b1, {dut.rx_boundary, dut.rx_enable});
  unknown_monitor #(.WIDTH(2 * ANTENNAS), .NAME("tx_boundary, tx_enable"), .DOMAIN("conv")) c7 (
    conv_clock, conv_reset, 1'b1, {dut.tx_boundary, dut.tx_enable});
  unknown_monitor #(.NAME("tx_link_up"), .DOMAIN("conv")) c8 (conv_clock, conv_reset, 1'b1, dut.tx_link_up);
  unknown_monitor #(.WIDTH(2 * ANTENNAS), .NAME("tx_slot_zeroed, tx_sample_error"), .DOMAIN("conv")) c9 (
    conv_clock, conv_reset, 1'b1, {dut.tx_slot_zeroed, dut.tx_sample_error});
  unknown_monitor #(.WIDTH(2 * ANTENNAS), .NAME("uplink_valid, uplink_first"), .DOMAIN("conv")) c10 (
    conv_clock, conv_reset, 1'b1, {dut.uplink_valid, dut.uplink_first});
  unknown_monitor #(.NAME("dac_started"), .DOMAIN("conv")) c11 (conv_clock, conv_reset, 1'b1, dut.dac_started);
  unknown_monitor #(.WIDTH(2 * ANTENNAS), .NAME("chain fifo_empty, fifo_read"), .DOMAIN("conv")) c12 (
    conv_clock, conv_reset, 1'b1, prefetch_read_side);

  // unit boundaries in sys
  unknown_monitor #(.NAME("slot_event"), .DOMAIN("sys")) s1 (sys_clock, sys_reset, 1'b1, dut.slot_event);
  unknown_monitor #(.NAME("timeline_valid"), .DOMAIN("sys")) s2 (sys_clock, sys_reset, 1'b1, dut.timeline_valid);
  unknown_monitor #(.WIDTH(2), .NAME("link_up"), .DOMAIN("sys")) s3 (sys_clock, sys_reset, 1'b1, dut.link_up);
  unknown_monitor #(.WIDTH(2), .NAME("tx0 valid, ready"), .DOMAIN("sys")) s4 (sys_clock, sys_reset, 1'b1,
                                                                              {dut.tx0_valid, dut.tx0_ready});
  unknown_monitor #(.WIDTH(2), .NAME("tx1 valid, ready"), .DOMAIN("sys")) s5 (sys_clock, sys_reset, 1'b1,
                                                                              {dut.tx1_valid, dut.tx1_ready});
  unknown_monitor #(.WIDTH(3), .NAME("rx0 valid, last, good"), .DOMAIN("sys")) s6 (
    sys_clock, sys_reset, 1'b1, {dut.rx0_valid, dut.rx0_last, dut.rx0_good});
  unknown_monitor #(.WIDTH(3), .NAME("rx1 valid, last, good"), .DOMAIN("sys")) s7 (
    sys_clock, sys_reset, 1'b1, {dut.rx1_valid, dut.rx1_last, dut.rx1_good});
  unknown_monitor #(.WIDTH(6), .NAME("fcs_error, tx_underrun, rx_overflow"), .DOMAIN("sys")) s8 (
    sys_clock, sys_reset, 1'b1, {dut.fcs_error, dut.tx_underrun, dut.rx_overflow});
  unknown_monitor #(.WIDTH(4), .NAME("sram write_valid, write_ready"), .DOMAIN("sys")) s9 (
    sys_clock, sys_reset, 1'b1, {dut.write_valid, dut.write_ready});
  unknown_monitor #(.WIDTH(4), .NAME("sram read valid, ready, data valid, parity"), .DOMAIN("sys")) s10 (
    sys_clock, sys_reset, 1'b1, {dut.read_valid, dut.read_ready, dut.read_data_valid, dut.read_parity_error});
  unknown_monitor #(.WIDTH(2 * ANTENNAS), .NAME("prefetch_write, prefetch_full"), .DOMAIN("sys")) s11 (
    sys_clock, sys_reset, 1'b1, {dut.prefetch_write, dut.prefetch_full});

  // last comes from the stream buffer memory, which holds no reset value, so it is judged with valid
  unknown_monitor #(.NAME("tx0_last while tx0_valid"), .DOMAIN("sys")) s12 (sys_clock, sys_reset, dut.tx0_valid,
                                                                          dut.tx0_last);
  unknown_monitor #(.NAME("tx1_last while tx1_valid"), .DOMAIN("sys")) s13 (sys_clock, sys_reset, dut.tx1_valid,
                                                                          dut.tx1_last);

  // unit boundaries in ctl
  unknown_monitor #(.WIDTH(3), .NAME("conv present, running, dac started")) t1 (
    ctl_clock, ctl_reset, 1'b1, {dut.conv_clock_present, dut.conv_running_ctl, dut.dac_started_ctl});
  unknown_monitor #(.WIDTH(2), .NAME("mdio_start, mdio_busy")) t2 (ctl_clock, ctl_reset, 1'b1,
                                                                   {dut.mdio_start, dut.mdio_busy});
  unknown_monitor #(.WIDTH(3), .NAME("timer_enable, free_run, phy_reset")) t3 (
    ctl_clock, ctl_reset, 1'b1, {dut.timer_enable_ctl, dut.free_run_ctl, dut.phy_reset_ctl});
  unknown_monitor #(.WIDTH(2), .NAME("link_up")) t4 (ctl_clock, ctl_reset, 1'b1, dut.link_up_ctl);

endmodule
