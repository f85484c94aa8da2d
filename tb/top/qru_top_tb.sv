`timescale 1ps / 1ps

module qru_top_tb;

  import qru_pkg::*;
  import qru_tb_pkg::*;

  parameter int ANTENNAS = 4;
  parameter int SLOT_CYCLES = 3072;
  parameter int SLOTS_PER_PPS = 16;

  localparam int SLOT_WORDS = SLOT_CYCLES / 4;
  localparam int FRAGMENT_WORDS = SLOT_CYCLES / 32;
  localparam int PAYLOAD_BYTES = FRAGMENT_WORDS * 4;
  localparam int SLOT_SAMPLES = SLOT_CYCLES / 2;
  localparam int SYS_SLOT_CYCLES = SLOT_CYCLES / 3072 * 3125;
  localparam int DEFAULT_LEAD = SYS_SLOT_CYCLES * 16 / 125;
  localparam int ANTENNA_MASK = (1 << ANTENNAS) - 1;
  localparam realtime SLOT_TIME = real'(SLOT_CYCLES) * 1.0e12 / 122.88e6;
  localparam realtime MICROSECOND = 1.0e6;

  // tick spread allowed on one port within a timeline, in converter samples (1 us)
  localparam int TICK_SPREAD_LIMIT = 61;

  logic clock_25m;
  logic reset_n = 0;
  logic pps = 0;
  logic spi_sck = 0;
  logic spi_cs_n = 1;
  logic spi_mosi = 0;
  logic spi_miso;
  logic [7:0] adc_data;
  logic [3:0] adc_bit_clock;
  logic [3:0] adc_frame_clock;
  logic [7:0] dac_data;
  logic [3:0] dac_clock;
  logic rgmii0_txc, rgmii0_tx_ctl, rgmii0_rxc, rgmii0_rx_ctl;
  logic [3:0] rgmii0_txd, rgmii0_rxd;
  logic rgmii1_txc, rgmii1_tx_ctl, rgmii1_rxc, rgmii1_rx_ctl;
  logic [3:0] rgmii1_txd, rgmii1_rxd;
  logic mdc;
  wire mdio;
  logic phy_reset_n;
  logic sram_clock, sram_ce_n, sram_we_n, sram_adv_ld;
  logic [3:0] sram_bw_n;
  logic [17:0] sram_address;
  wire [35:0] sram_dq;

  pullup (mdio);

  clock_source #(.FREQUENCY(25.0e6), .START(1234.0)) oscillator (.clock(clock_25m));

  adc_source #(.ANTENNAS(ANTENNAS)) adc (
    .adc_data, .adc_bit_clock, .adc_frame_clock
  );

  dac_sink #(.ANTENNAS(ANTENNAS)) dac (
    .dac_data, .dac_clock
  );

  // the rx domain resets tell the PHY models when a frame can start in the first cycle after one. The
  // gate-level build (NETLIST_ANTENNAS defined) has no hierarchy inside qru_top, so it leaves out every
  // check and case that looks inside.
  logic [1:0] receive_reset;

`ifdef NETLIST_ANTENNAS
  assign receive_reset = 2'b00;
`else
  assign receive_reset = {dut.port1.rx_reset, dut.port0.rx_reset};
`endif

  rgmii_phy #(.PORT(0), .START(2100.0)) phy0 (
    .rxc(rgmii0_rxc), .rx_ctl(rgmii0_rx_ctl), .rxd(rgmii0_rxd),
    .txc(rgmii0_txc), .tx_ctl(rgmii0_tx_ctl), .txd(rgmii0_txd), .phy_reset_n,
    .receive_reset(receive_reset[0])
  );

  rgmii_phy #(.PORT(1), .START(3700.0)) phy1 (
    .rxc(rgmii1_rxc), .rx_ctl(rgmii1_rx_ctl), .rxd(rgmii1_rxd),
    .txc(rgmii1_txc), .tx_ctl(rgmii1_tx_ctl), .txd(rgmii1_txd), .phy_reset_n,
    .receive_reset(receive_reset[1])
  );

  sram_model #(.RING_WORDS(RING_SLOTS * SLOT_WORDS)) sram (
    .clock(sram_clock), .ce_n(sram_ce_n), .we_n(sram_we_n), .adv_ld(sram_adv_ld),
    .bw_n(sram_bw_n), .address(sram_address), .dq(sram_dq)
  );

  qru_top #(
    .ANTENNAS(ANTENNAS),
    .SLOT_CYCLES(SLOT_CYCLES),
    .SLOTS_PER_PPS(SLOTS_PER_PPS)
  ) dut (
    .clock_25m, .reset_n, .pps, .spi_sck, .spi_cs_n, .spi_mosi, .spi_miso,
    .adc_data, .adc_bit_clock, .adc_frame_clock, .dac_data, .dac_clock,
    .rgmii0_txc, .rgmii0_tx_ctl, .rgmii0_txd, .rgmii0_rxc, .rgmii0_rx_ctl, .rgmii0_rxd,
    .rgmii1_txc, .rgmii1_tx_ctl, .rgmii1_txd, .rgmii1_rxc, .rgmii1_rx_ctl, .rgmii1_rxd,
    .mdc, .mdio, .phy_reset_n,
    .sram_clock, .sram_ce_n, .sram_we_n, .sram_adv_ld, .sram_bw_n, .sram_address, .sram_dq
  );

  string case_name;
  string out_directory;
  int errors = 0;
  int checks = 0;
  int schedule_file, tick_file, uplink_file;
  event finish_request;

  // the first three errors of each kind are printed, the kind being the message without
  // digits; one process does the sorting so that each call site stays small
  int error_kinds[string];
  string error_messages[$];

  task automatic fail(input string message);
    errors++;
    error_messages.push_back($sformatf("%t ERROR %s", $realtime, message));
  endtask

  initial begin
    string message, kind;
    forever begin
      wait (error_messages.size() != 0);
      while (error_messages.size() != 0) begin
        message = error_messages.pop_front();
        kind = "";
        for (int n = 0; n < message.len(); n++)
          if (message[n] < "0" || message[n] > "9") kind = {kind, message.substr(n, n)};
        if (!error_kinds.exists(kind)) error_kinds[kind] = 0;
        error_kinds[kind]++;
        if (error_kinds[kind] <= 3) $display("%s", message);
      end
    end
  end

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endtask

  task automatic note(input string message);
    $display("%t %s", $realtime, message);
  endtask

  // spi master, mode 0, at 5 MHz, the largest SCK of the interface unless +spi_khz says otherwise
  realtime spi_half = 100000.0;

  // register accesses are served one at a time by a single process, which keeps the
  // frame timing in one place instead of copying it into every caller
  typedef struct {
    bit write;
    bit held;
    logic [15:0] address;
    logic [31:0] data;
  } spi_request_t;

  // a held request stops before the last rising SCK edge until spi_release is set
  bit spi_holding = 0;
  bit spi_release = 0;

  spi_request_t spi_requests[$];
  logic [31:0] spi_results[int];
  int spi_issued = 0;
  int spi_completed = 0;
  int spi_reads = 0;

  initial begin
    spi_request_t request;
    byte unsigned transmit[8];
    byte unsigned receive[8];
    int length;
    forever begin
      wait (spi_requests.size() != 0);
      request = spi_requests.pop_front();
      transmit[0] = request.write ? 8'h01 : 8'h02;
      transmit[1] = request.address[15:8];
      transmit[2] = request.address[7:0];
      for (int n = 0; n < 4; n++) transmit[3+n] = request.write ? request.data[31 - 8*n -: 8] : 8'h00;
      transmit[7] = 0;
      length = request.write ? 7 : 8;
      spi_cs_n = 0;
      #(spi_half);
      for (int n = 0; n < length; n++) begin
        for (int b = 7; b >= 0; b--) begin
          spi_mosi = transmit[n][b];
          #(spi_half);
          if (request.held && n == length - 1 && b == 0) begin
            spi_holding = 1;
            wait (spi_release);
            spi_holding = 0;
            spi_release = 0;
          end
          spi_sck = 1;
          receive[n][b] = spi_miso;
          #(spi_half);
          spi_sck = 0;
        end
      end
      #(spi_half);
      spi_cs_n = 1;
      spi_mosi = 0;
      #(4.0 * spi_half);
      spi_results[spi_completed] = {receive[4], receive[5], receive[6], receive[7]};
      spi_completed++;
    end
  end

  task automatic register_access(input bit write, input logic [15:0] address,
                                 input logic [31:0] data, output logic [31:0] value,
                                 input bit held = 0);
    int ticket = spi_issued;
    spi_request_t request;
    request.write = write;
    request.held = held;
    request.address = address;
    request.data = data;
    spi_issued++;
    spi_requests.push_back(request);
    wait (spi_completed > ticket);
    value = spi_results[ticket];
    spi_results.delete(ticket);
    if (!write) spi_reads++;
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    register_access(1, address, value, ignored);
  endtask

  task automatic held_register_write(input logic [15:0] address, input logic [31:0] value);
    logic [31:0] ignored;
    register_access(1, address, value, ignored, 1);
  endtask

  task automatic register_read(input logic [15:0] address, output logic [31:0] value);
    register_access(0, address, 0, value);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input string name);
    logic [31:0] value;
    register_read(address, value);
    check(value == expected, $sformatf("%s (0x%h) reads 0x%h, expected 0x%h", name, address,
                                       value, expected));
  endtask

  // 1PPS, derived from the converter clock offset so that the slot grid stays put
  bit pps_enable = 0;
  realtime pps_first_edge;
  int pps_edges = 0;
  realtime pps_edge_time[$];

  // with pps_phase at 0 or 1, each edge waits for the next conv cycle whose strobe has that value and
  // comes in its middle, far from both clock edges
  localparam realtime CONV_HALF_PERIOD = 0.5e12 / 122.88e6;
  int pps_phase = -1;
  int pps_edge_strobe[$];

  function automatic realtime pps_period();
    return real'(SLOTS_PER_PPS) * SLOT_TIME / (1.0 + adc.ppm * 1.0e-6);
  endfunction

  logic conv_clock_seen, strobe_seen;

`ifdef NETLIST_ANTENNAS
  assign conv_clock_seen = 1'b0;
  assign strobe_seen = 1'b0;
`else
  assign conv_clock_seen = dut.conv_clock;
  assign strobe_seen = dut.strobe;
`endif

  task automatic place_pps_edge();
    realtime rise;
    forever begin
      @(posedge conv_clock_seen);
      rise = $realtime;
      #(1000.0);
      if (strobe_seen == 1'(pps_phase)) break;
    end
    #(rise + CONV_HALF_PERIOD - $realtime);
  endtask

  task automatic raise_pps();
    pps = 1;
    pps_edges++;
    pps_edge_time.push_back($realtime);
    pps_edge_strobe.push_back(pps_phase >= 0 ? int'(strobe_seen) : -1);
  endtask

  // a case that places its own edges keeps this source off
  bit pps_by_case = 0;

  initial begin
    realtime next_edge;
    wait (pps_enable && !pps_by_case);
    next_edge = pps_first_edge;
    forever begin
      #(next_edge - $realtime);
      if (pps_phase >= 0) place_pps_edge();
      raise_pps();
      #(20.0 * MICROSECOND);
      pps = 0;
      next_edge = next_edge + pps_period();
    end
  end

  // every chain boundary comes in a strobe cycle and every DAC sample changes on the edge that starts
  // one, whatever the phase of the 1PPS edge; the chain strobes must match the strobe of the DAC crossing
  int rx_boundaries[ANTENNAS];
  int tx_boundaries[ANTENNAS];

`ifndef NETLIST_ANTENNAS
  for (genvar a = 0; a < ANTENNAS; a++) begin : strobe_phase
    logic [15:0] last_dac_sample = 0;

    initial begin
      rx_boundaries[a] = 0;
      tx_boundaries[a] = 0;
    end

    always @(posedge dut.conv_clock) begin
      if (dut.chain[a].rx.boundary) begin
        rx_boundaries[a]++;
        if (!dut.chain[a].rx.strobe) fail($sformatf("RX %0d boundary outside a strobe cycle", a));
      end
      if (dut.chain[a].tx.boundary) begin
        tx_boundaries[a]++;
        if (!dut.chain[a].tx.strobe) fail($sformatf("TX %0d boundary outside a strobe cycle", a));
      end
      if (!dut.chain[a].tx.reset) begin
        if (dut.chain[a].tx.dac_sample != last_dac_sample && !dut.chain[a].tx.strobe)
          fail($sformatf("DAC %0d sample changed outside a strobe cycle", a));
        if (dut.chain[a].tx.strobe != dut.strobe)
          fail($sformatf("TX %0d strobe differs from the DAC crossing strobe", a));
      end
      last_dac_sample = dut.chain[a].tx.dac_sample;
    end
  end

  // every gate sample of every TX chain against its gain stage output
  int gain_checked[ANTENNAS];
  int gain_nonzero[ANTENNAS];

  for (genvar a = 0; a < ANTENNAS; a++) begin : gain_checks
    int reported = 0;

    gain_checker #(.NAME(a == 0 ? "TX 0" : a == 1 ? "TX 1" : a == 2 ? "TX 2" : "TX 3")) gain_check (
      .clock         (dut.conv_clock),
      .reset         (dut.chain[a].tx.gain_control.reset),
      .delay         (dut.chain[a].tx.gain_control.DELAY),
      .boundary      (dut.chain[a].tx.boundary),
      .boundary_gain (dut.chain[a].tx.boundary_gain),
      .gate_valid    (dut.chain[a].tx.gate_valid),
      .gate_first    (dut.chain[a].tx.gate_first),
      .gate_i        (dut.chain[a].tx.gate_i),
      .gate_q        (dut.chain[a].tx.gate_q),
      .gained_valid  (dut.chain[a].tx.gained_valid),
      .gained_first  (dut.chain[a].tx.gained_first),
      .gained_i      (dut.chain[a].tx.gained_i),
      .gained_q      (dut.chain[a].tx.gained_q)
    );

    assign gain_checked[a] = gain_check.checked;
    assign gain_nonzero[a] = gain_check.nonzero;

    always @(negedge dut.conv_clock)
      while (reported < gain_check.failures) begin
        fail(gain_check.message);
        reported++;
      end
  end

  // chain boundaries and chain DAC samples by conv strobe index, for the fixed latency checks of the checker
  int chain_file = 0;
  int chain_dac_file = 0;
  longint strobe_index = 0;
  logic [15:0] chain_dac_sample[ANTENNAS];

  always @(posedge dut.conv_clock) begin
    if (dut.strobe) begin
      if (chain_dac_file != 0) begin
        $fwrite(chain_dac_file, "%0d", strobe_index);
        for (int a = 0; a < 4; a++) $fwrite(chain_dac_file, " %h", a < ANTENNAS ? chain_dac_sample[a] : 16'h0);
        $fwrite(chain_dac_file, "\n");
      end
      strobe_index <= strobe_index + 1;
    end
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : chain_log
    assign chain_dac_sample[a] = dut.chain[a].tx.dac_sample;

    always @(posedge dut.conv_clock) begin
      if (chain_file != 0 && dut.chain[a].rx.boundary)
        $fwrite(chain_file, "rx %0d %0d %0d\n", a, dut.chain[a].rx.boundary_slot, strobe_index);
      if (chain_file != 0 && dut.chain[a].tx.boundary)
        $fwrite(chain_file, "tx %0d %0d %0d %0d\n", a, dut.chain[a].tx.boundary_slot, strobe_index,
                dut.chain[a].tx.boundary_enable);
    end
  end
`endif

  `include "host.svh"
  `include "cases.svh"

  // clocks and run control
  realtime timeout;

  initial begin
    int timeout_us, spi_khz;
    oscillator.ppm = 30.0;
    oscillator.drift = 0.05;
    oscillator.ppm_limit = 60.0;
    adc.ppm = -15.0;
    phy0.ppm = 80.0;
    phy0.drift = -0.1;
    phy1.ppm = -90.0;
    phy1.drift = 0.1;

    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "no +case given");
    if (!$value$plusargs("out=%s", out_directory)) out_directory = ".";
    if (!$value$plusargs("timeout_us=%d", timeout_us)) timeout_us = 3000;
    if ($value$plusargs("spi_khz=%d", spi_khz)) spi_half = 0.5e9 / real'(spi_khz);
    timeout = real'(timeout_us) * MICROSECOND;
    open_logs();
    $display("CASE %s ANTENNAS=%0d SLOT_CYCLES=%0d SLOTS_PER_PPS=%0d", case_name, ANTENNAS,
             SLOT_CYCLES, SLOTS_PER_PPS);

    fork
      receive_port(0);
      receive_port(1);
      host_loop();
    join_none

    case_go = 1;
  end

  initial begin
    #1;
    #(timeout);
    fail($sformatf("time-out after %0.0f us", timeout / MICROSECOND));
    -> finish_request;
  end

endmodule
