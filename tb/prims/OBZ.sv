module OBZ (
  input  I,
  input  T,
  output O
);
  timeunit 1ps;
  timeprecision 1ps;

  assign O = T ? 1'bz : I;

endmodule
