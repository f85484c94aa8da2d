// timing only: nextpnr packs the i/o cells only on real pins, so the unit gets a pinned wrapper
module mac_pinned (
  input  logic       sys_clock,
  input  logic       reset_n,

  output logic       rgmii0_txc,
  output logic       rgmii0_tx_ctl,
  output logic [3:0] rgmii0_txd,
  input  logic       rgmii0_rxc,
  input  logic       rgmii0_rx_ctl,
  input  logic [3:0] rgmii0_rxd,

  output logic       observe
);

  logic        sys_reset;
  logic [10:0] count;
  logic        tx_ready;
  logic        tx_underrun;
  logic [7:0]  rx_data;
  logic        rx_valid;
  logic        rx_last;
  logic        rx_good;
  logic        rx_fcs_error;
  logic        rx_overflow;
  logic        link_up;
  logic [14:0] fold;

  reset_sync sys_reset_sync (.clock(sys_clock), .reset_in(!reset_n), .reset(sys_reset));

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) count <= '0;
    else if (tx_ready) count <= (count == 11'd1499) ? '0 : count + 1'b1;

  ethernet_mac port0 (
    .sys_clock(sys_clock), .sys_reset(sys_reset), .transmit_clock(sys_clock),
    .rgmii_txc(rgmii0_txc), .rgmii_tx_ctl(rgmii0_tx_ctl), .rgmii_txd(rgmii0_txd),
    .rgmii_rxc(rgmii0_rxc), .rgmii_rx_ctl(rgmii0_rx_ctl), .rgmii_rxd(rgmii0_rxd),
    .tx_data(count[7:0]), .tx_valid(1'b1), .tx_last(count == 11'd1499), .tx_ready(tx_ready),
    .tx_underrun(tx_underrun),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_last(rx_last), .rx_good(rx_good),
    .rx_fcs_error(rx_fcs_error), .rx_overflow(rx_overflow), .link_up(link_up)
  );

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) begin
      fold <= '0;
      observe <= 1'b0;
    end else begin
      fold <= fold ^ {rx_data, rx_valid, rx_last, rx_good, rx_fcs_error, rx_overflow, link_up, tx_underrun};
      observe <= ^fold;
    end

endmodule
