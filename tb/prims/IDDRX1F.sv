module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);
  timeunit 1ps;
  timeprecision 1ps;

  reg rising;
  reg falling;

  always @(posedge SCLK or posedge RST)
    if (RST) rising <= 1'b0;
    else rising <= D;

  always @(negedge SCLK or posedge RST)
    if (RST) falling <= 1'b0;
    else falling <= D;

  // Q0 is the bit taken on a rising edge and Q1 the bit taken on the falling edge after it
  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1} <= 2'b00;
    else {Q0, Q1} <= {rising, falling};

endmodule
