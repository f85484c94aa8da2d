module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output Z,
  output CFLAG
);
  timeunit 1ps;
  timeprecision 1ps;

  // the tap moves as in the timed model, but the output follows the input at once. a zero-delay build of
  // the adc source changes its bits half a bit after the clock edge, so every sample is taken mid-bit.
  integer tap = DEL_VALUE;

  always @(negedge LOADN or negedge MOVE)
    if (!LOADN) tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127) tap <= tap + 1;
    else if (DIRECTION && tap > 0) tap <= tap - 1;

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);
  assign Z = A;

endmodule
