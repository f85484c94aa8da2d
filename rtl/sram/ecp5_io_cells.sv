`ifdef SYNTHESIS
// synthesis declarations of the i/o cells that the yosys black box library does not list;
// synth_ecp5 maps them onto TRELLIS_IO and an i/o cell flip-flop

(* blackbox *)
module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
endmodule

(* blackbox *)
module OFS1P3BX #(
  parameter GSR = "ENABLED"
) (
  input  PD,
  input  D,
  input  SP,
  input  SCLK,
  output Q
);
endmodule
`endif
