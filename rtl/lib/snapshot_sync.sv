module snapshot_sync #(
  parameter int WIDTH = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic [WIDTH-1:0] source_data,

  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic [WIDTH-1:0] destination_data,
  output logic             destination_fresh
);

  logic             arrived;
  logic [WIDTH-1:0] arrived_data;

  handshake_sync #(.WIDTH(WIDTH)) transfer (
    .source_clock(source_clock), .source_reset(source_reset),
    .source_valid(1'b1), .source_data(source_data), .source_ready(),
    .destination_clock(destination_clock), .destination_reset(destination_reset),
    .destination_valid(arrived), .destination_data(arrived_data)
  );

  always_ff @(posedge destination_clock or posedge destination_reset)
    if (destination_reset) begin
      destination_data <= RESET_VALUE;
      destination_fresh <= 1'b0;
    end else if (arrived) begin
      destination_data <= arrived_data;
      destination_fresh <= 1'b1;
    end

endmodule
