module dac_lane (
  input  logic clock,
  input  logic edge_clock,
  input  logic reset,
  input  logic [3:0] nibble,
  output logic serial
);

  // bit 3 leaves first
  ODDRX2F gearing (
    .SCLK(clock), .ECLK(edge_clock), .RST(reset),
    .D0(nibble[3]), .D1(nibble[2]), .D2(nibble[1]), .D3(nibble[0]), .Q(serial)
  );

endmodule
