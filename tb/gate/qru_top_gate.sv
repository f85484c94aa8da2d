module qru_top #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440,
  parameter int SLOTS_PER_PPS = 2000
) (
  input  logic clock_25m,
  input  logic reset_n,
  input  logic pps,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic [7:0] adc_data,
  input  logic [3:0] adc_bit_clock,
  input  logic [3:0] adc_frame_clock,
  output logic [7:0] dac_data,
  output logic [3:0] dac_clock,
  output logic rgmii0_txc,
  output logic rgmii0_tx_ctl,
  output logic [3:0] rgmii0_txd,
  input  logic rgmii0_rxc,
  input  logic rgmii0_rx_ctl,
  input  logic [3:0] rgmii0_rxd,
  output logic rgmii1_txc,
  output logic rgmii1_tx_ctl,
  output logic [3:0] rgmii1_txd,
  input  logic rgmii1_rxc,
  input  logic rgmii1_rx_ctl,
  input  logic [3:0] rgmii1_rxd,
  output logic mdc,
  inout  wire  mdio,
  output logic phy_reset_n,
  output logic sram_clock,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld,
  output logic [3:0] sram_bw_n,
  output logic [17:0] sram_address,
  inout  wire  [35:0] sram_dq
);

  // the netlist has its parameters built in, so a testbench asking for others must stop here
  initial
    if (ANTENNAS != `NETLIST_ANTENNAS || SLOT_CYCLES != `NETLIST_SLOT_CYCLES
        || SLOTS_PER_PPS != `NETLIST_SLOTS_PER_PPS)
      $fatal(1, "the netlist was synthesized for ANTENNAS=%0d SLOT_CYCLES=%0d SLOTS_PER_PPS=%0d",
             `NETLIST_ANTENNAS, `NETLIST_SLOT_CYCLES, `NETLIST_SLOTS_PER_PPS);

  qru_top_netlist netlist (.*);

endmodule
