module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output reg Q
);
  timeunit 1ps;
  timeprecision 1ps;

  reg second;

  // D0 leaves while SCLK is high and D1 while it is low; both are taken on the rising edge
  always @(posedge SCLK or negedge SCLK or posedge RST)
    if (RST) begin
      Q <= 1'b0;
      second <= 1'b0;
    end else if (SCLK) begin
      Q <= D0;
      second <= D1;
    end else begin
      Q <= second;
    end

endmodule
