module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output reg CDIVX
);
  timeunit 1ps;
  timeprecision 1ps;

  localparam integer HALF_PERIOD = (DIV == "4.0") ? 2 : 1;

  initial if (DIV != "2.0" && DIV != "4.0") $fatal(1, "CLKDIVF model %m: DIV %s is not modelled", DIV);

  integer count;

  // the divided clock rises on the first input edge after reset, so sclk edges fall on eclk rising edges
  always @(posedge CLKI or posedge RST)
    if (RST) begin
      count <= 0;
      CDIVX <= 1'b0;
    end else if (count == HALF_PERIOD - 1) begin
      count <= 0;
      CDIVX <= !CDIVX;
    end else begin
      count <= count + 1;
    end

  always @(posedge ALIGNWD) $error("CLKDIVF model %m: ALIGNWD is not modelled");

endmodule
