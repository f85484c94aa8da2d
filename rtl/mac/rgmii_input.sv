module rgmii_input (
  input  logic       clock,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  output logic [7:0] line_data,
  output logic       line_valid,
  output logic       line_error
);

  logic [3:0] rising_data;
  logic [3:0] falling_data;
  logic       rising_control;
  logic       falling_control;

  IDDRX1F control_cell (
    .D(rgmii_rx_ctl), .SCLK(clock), .RST(1'b0), .Q0(rising_control), .Q1(falling_control)
  );

  for (genvar i = 0; i < 4; i++) begin : data_cells
    IDDRX1F data_cell (
      .D(rgmii_rxd[i]), .SCLK(clock), .RST(1'b0), .Q0(rising_data[i]), .Q1(falling_data[i])
    );
  end

  // rx_ctl carries rx_dv on the rising edge and rx_dv xor rx_er on the falling edge. Both halves are
  // registered as they leave the I/O cells, and the error is decoded after the registers.
  logic line_falling;

  always_ff @(posedge clock) begin
    line_data <= {falling_data, rising_data};
    line_valid <= rising_control;
    line_falling <= falling_control;
  end

  assign line_error = line_valid ^ line_falling;

endmodule
