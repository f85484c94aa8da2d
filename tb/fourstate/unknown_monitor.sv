`timescale 1ps / 1ps

module unknown_monitor #(
  parameter int WIDTH = 1,
  parameter string NAME = "signal",
  parameter string DOMAIN = "ctl",
  parameter int SETTLE_CYCLES = 8
) (
  input logic clock,
  input logic reset,
  input logic qualifier,
  input logic [WIDTH-1:0] value
);

  int released_cycles = 0;
  int checked = 0;
  int unknown = 0;
  realtime first_unknown = 0.0;
  logic [WIDTH-1:0] first_value;

  // a reset that is itself unknown counts as held, so an X reset can never pass as released
  always @(posedge clock) begin
    if (reset !== 1'b0) begin
      released_cycles = 0;
    end else begin
      if (released_cycles < SETTLE_CYCLES) released_cycles = released_cycles + 1;
      else if (qualifier !== 1'b0) begin
        checked = checked + 1;
        if ($isunknown(value)) begin
          if (unknown == 0) begin
            first_unknown = $realtime;
            first_value = value;
          end
          unknown = unknown + 1;
        end
      end
    end
  end

  always @(fourstate_tb.report) begin
    if (checked == 0) begin
      $display("FAIL %-5s %-34s never checked: reset not released for %0d cycles or qualifier never high",
               DOMAIN, NAME, SETTLE_CYCLES);
      fourstate_tb.failed = fourstate_tb.failed + 1;
    end else if (unknown != 0) begin
      $display("FAIL %-5s %-34s unknown in %0d of %0d cycles, first at %0.3f us as %b", DOMAIN, NAME,
               unknown, checked, first_unknown / 1.0e6, first_value);
      fourstate_tb.failed = fourstate_tb.failed + 1;
    end else begin
      $display("PASS %-5s %-34s %0d cycles", DOMAIN, NAME, checked);
      fourstate_tb.passed = fourstate_tb.passed + 1;
    end
  end

endmodule
