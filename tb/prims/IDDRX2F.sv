module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);
  timeunit 1ps;
  timeprecision 1ps;

  // bits taken on both eclk edges, newest in bit 0
  reg [3:0] shift;

  always @(posedge ECLK or negedge ECLK) shift <= {shift[2:0], D};

  // The word handed over at an sclk edge ends with the bit taken on the eclk edge under it. Q0 is the earliest.
  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0000;
    else {Q0, Q1, Q2, Q3} <= shift;

  always @(posedge SCLK) if (ALIGNWD === 1'b1) $error("IDDRX2F model %m: ALIGNWD is not modelled");

endmodule
