// fabric stand-ins for the i/o cells, for out-of-context runs where nextpnr has no pads to pack them into

module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);
  (* keep *) reg first;
  (* keep *) reg second;

  always @(posedge SCLK) begin
    first <= D0;
    second <= D1;
  end

  assign Q = first;
endmodule

module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);
  always @(posedge SCLK) begin
    Q0 <= D;
    Q1 <= !D;
  end
endmodule

module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);
  (* keep *) reg value;

  always @(posedge SCLK or posedge PD)
    if (PD) value <= 1'b1;
    else if (SP) value <= D;

  assign Q = value;
endmodule

module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input  A,
  output Z
);
  assign Z = A;
endmodule

module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  assign O = B;
endmodule
