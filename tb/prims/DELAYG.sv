module DELAYG #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  // model only: delay of one tap
  parameter integer STEP_PS = 25
) (
  input  A,
  output reg Z
);
  timeunit 1ps;
  timeprecision 1ps;

  initial if (DEL_MODE != "USER_DEFINED") $fatal(1, "DELAYG model %m: DEL_MODE %s is not modelled", DEL_MODE);

  // transport delay, so pulses shorter than the delay survive
  always @(A) Z <= #(DEL_VALUE * STEP_PS) A;

endmodule
