module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output reg Q
);
  timeunit 1ps;
  timeprecision 1ps;

  always @(posedge SCLK or posedge PD)
    if (PD) Q <= 1'b1;
    else if (SP) Q <= D;

endmodule
