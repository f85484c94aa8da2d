module sram_write_buffer #(
  parameter int WIDTH = 50
) (
  input  logic             clock,
  input  logic             reset,

  input  logic             push,
  input  logic [WIDTH-1:0] push_entry,
  input  logic             pop,

  output logic [WIDTH-1:0] head,
  output logic             occupied,
  output logic             occupied_next,
  output logic             full
);

  logic [WIDTH-1:0] second;
  logic [1:0]       count;

  assign occupied = (count != 0);
  assign occupied_next = (count > 1) || (count == 1 && !pop) || push;
  assign full = (count == 2);

  always_ff @(posedge clock or posedge reset)
    if (reset) count <= '0;
    else if (push && !pop) count <= count + 1'b1;
    else if (pop && !push) count <= count - 1'b1;

  always_ff @(posedge clock)
    case ({push, pop})
      2'b10:
        if (count == 0) head <= push_entry;
        else second <= push_entry;
      2'b01:
        head <= second;
      2'b11:
        if (count == 2) begin
          head <= second;
          second <= push_entry;
        end else begin
          head <= push_entry;
        end
      default: ;
    endcase

endmodule
