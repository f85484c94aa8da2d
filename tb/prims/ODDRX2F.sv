module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output reg Q
);
  timeunit 1ps;
  timeprecision 1ps;

  reg [3:0] word;

  always @(posedge SCLK or posedge RST)
    if (RST) word <= 4'b0000;
    else word <= {D3, D2, D1, D0};

  // D0 leaves on the eclk falling edge after the sclk rising edge that loaded it, D3 on the next sclk rising edge.
  // An eclk rising edge sees sclk before the divider updates it, which places D1 and D3 without a race.
  always @(posedge ECLK or negedge ECLK)
    if (ECLK) Q <= SCLK ? word[1] : word[3];
    else Q <= SCLK ? word[0] : word[2];

endmodule
