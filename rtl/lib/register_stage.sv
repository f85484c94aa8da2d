module register_stage #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clock,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  always_ff @(posedge clock or posedge reset)
    if (reset) data_out <= RESET_VALUE;
    else data_out <= data_in;

endmodule
