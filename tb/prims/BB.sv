module BB (
  input  I,
  input  T,
  output O,
  inout  B
);
  timeunit 1ps;
  timeprecision 1ps;

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
