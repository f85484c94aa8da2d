module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0,
  // model only: delay of one tap
  parameter integer STEP_PS = 25
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);
  timeunit 1ps;
  timeprecision 1ps;

  integer tap = DEL_VALUE;

  // direction is taken on the falling edge of move, high decreases the delay
  always @(negedge LOADN or negedge MOVE)
    if (!LOADN) tap <= DEL_VALUE;
    else if (!DIRECTION && tap < 127) tap <= tap + 1;
    else if (DIRECTION && tap > 0) tap <= tap - 1;

  assign CFLAG = DIRECTION ? (tap == 0) : (tap == 127);

  // Transport delay through a queue of pending changes. Verilator 5.046 suspends the process for "Z <= #d A",
  // which drops every bit that arrives within the delay, and Icarus 13 does not run threads forked from a task.
  realtime pending_time [$];
  logic pending_value [$];
  event arrived;

  always @(A) begin
    pending_time.push_back($realtime + tap * STEP_PS);
    pending_value.push_back(A);
    -> arrived;
  end

  initial begin
    Z = 1'b0;
    forever begin
      if (pending_time.size() == 0) @(arrived);
      if (pending_time[0] > $realtime) #(pending_time[0] - $realtime);
      Z = pending_value.pop_front();
      void'(pending_time.pop_front());
    end
  end

endmodule
