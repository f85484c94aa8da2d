module rgmii_output (
  input  logic       clock,
  input  logic [7:0] line_data,
  input  logic       line_enable,
  input  logic       line_error,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // txc leaves through the same cell type as the data, so the two stay edge aligned and the phy adds the delay
  ODDRX1F clock_cell (
    .SCLK(clock), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

  ODDRX1F control_cell (
    .SCLK(clock), .RST(1'b0), .D0(line_enable), .D1(line_enable ^ line_error), .Q(rgmii_tx_ctl)
  );

  for (genvar i = 0; i < 4; i++) begin : data_cells
    ODDRX1F data_cell (
      .SCLK(clock), .RST(1'b0), .D0(line_data[i]), .D1(line_data[i+4]), .Q(rgmii_txd[i])
    );
  end

endmodule
