/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off WIDTHEXPAND */
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);
  timeunit 1ps;
  timeprecision 1ps;

  // Yosys's model compares T with 1'bz, which Verilator cannot lower on a bidirectional pad;
  // the project drives T on every pad it uses
  initial
    if (!(DIR == "INPUT" || DIR == "OUTPUT" || DIR == "BIDIR"))
      $fatal(1, "TRELLIS_IO model %m: DIR %s is not modelled", DIR);

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on UNUSEDSIGNAL */
