`ifdef SYNTHESIS
// synthesis declaration of the tristate output pad, which synth_ecp5 maps onto TRELLIS_IO

(* blackbox *)
module OBZ (
  input  I,
  input  T,
  output O
);
endmodule
`endif
