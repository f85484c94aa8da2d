module rgmii_output (
  input  logic       clock,
  input  logic       transmit_clock,
  input  logic [7:0] line_data,
  input  logic       line_enable,
  input  logic       line_control,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // txc is made from constants on transmit_clock, which lags sys by 2 ns, and no data crosses. The phy's own tx
  // delay must be off.
  ODDRX1F clock_cell (
    .SCLK(transmit_clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

  // tx_ctl carries tx_en on the rising edge and tx_en xor tx_er on the falling edge. The transmitter
  // registers both, because no logic may sit between the fabric and the output register.
  ODDRX1F control_cell (
    .SCLK(clock), .RST(1'b0), .D0(line_enable), .D1(line_control), .Q(rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : data_cells
    ODDRX1F data_cell (
      .SCLK(clock), .RST(1'b0), .D0(line_data[i]), .D1(line_data[i+4]), .Q(rgmii_txd[i])
    );
  end

endmodule
