// fabric stand-ins for the converter i/o cells, read only for out-of-context timing, where nextpnr has no pads to
// pack the real cells into. Each keeps a register where the real cell hands over to the fabric.

module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
  assign Z = A;
  assign CFLAG = 1'b0;
endmodule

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
  always @(posedge SCLK) {Q0, Q1, Q2, Q3} <= {Q1, Q2, Q3, D};
endmodule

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
  output Q
);
  (* keep *) reg [3:0] word;

  always @(posedge SCLK) word <= {D3, D2, D1, D0};

  assign Q = ^word;
endmodule
