module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  timeunit 1ps;
  timeprecision 1ps;

  // stop is taken while the clock is low, so the gated clock never glitches
  reg stopped = 1'b1;

  always @(negedge ECLKI or posedge STOP)
    if (STOP) stopped <= 1'b1;
    else stopped <= 1'b0;

  assign ECLKO = ECLKI & !stopped;

endmodule
