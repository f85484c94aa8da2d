module receive_fifo #(
  parameter int WIDTH = 11,
  parameter int ADDRESS_BITS = 9
) (
  input  logic             write_clock,
  input  logic             write_reset,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  input  logic             read_clock,
  input  logic             read_reset,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  // held empty and full while either side is in reset, and accepting nothing until both are released
  logic write_peer_reset;
  logic read_peer_reset;
  logic write_local_reset;
  logic read_local_reset;

  reset_sync write_peer (.clock(write_clock), .reset_in(read_reset), .reset(write_peer_reset));
  reset_sync read_peer (.clock(read_clock), .reset_in(write_reset), .reset(read_peer_reset));

  assign write_local_reset = write_reset | write_peer_reset;
  assign read_local_reset = read_reset | read_peer_reset;

  logic [WIDTH-1:0] memory [DEPTH];

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  // write side. Full is registered and both of its next values come from registers, so a write decided late
  // in the cycle only selects between them and steps the pointers.
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS:0]   write_pointer_plus_one;
  logic [ADDRESS_BITS:0]   write_gray;
  logic [ADDRESS_BITS:0]   write_gray_plus_one;
  logic [ADDRESS_BITS:0]   read_gray;
  (* async_reg = "true" *) logic [ADDRESS_BITS:0] read_gray_meta;
  (* async_reg = "true" *) logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0]   full_gray;
  logic                    write_accept;

  assign full_gray = {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1], read_gray_synced[ADDRESS_BITS-2:0]};
  assign write_accept = write_enable && !write_full;

  always_ff @(posedge write_clock or posedge write_local_reset)
    if (write_local_reset) begin
      write_pointer <= '0;
      write_pointer_plus_one <= (ADDRESS_BITS+1)'(1);
      write_gray <= '0;
      write_gray_plus_one <= to_gray((ADDRESS_BITS+1)'(1));
      read_gray_meta <= '0;
      read_gray_synced <= '0;
      write_full <= 1'b1;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_synced <= read_gray_meta;
      if (write_accept) begin
        write_pointer <= write_pointer_plus_one[ADDRESS_BITS-1:0];
        write_pointer_plus_one <= write_pointer_plus_one + 1'b1;
        write_gray <= write_gray_plus_one;
        write_gray_plus_one <= to_gray(write_pointer_plus_one + 1'b1);
      end
      write_full <= write_accept ? (write_gray_plus_one == full_gray) : (write_gray == full_gray);
    end

  always_ff @(posedge write_clock)
    if (write_accept) memory[write_pointer] <= write_data;

  // read side; the reader never stalls, so every word is taken as soon as it is seen
  logic [ADDRESS_BITS:0] read_pointer;
  (* async_reg = "true" *) logic [ADDRESS_BITS:0] write_gray_meta;
  (* async_reg = "true" *) logic [ADDRESS_BITS:0] write_gray_synced;
  logic                  fetch;

  assign fetch = (read_gray != write_gray_synced);

  always_ff @(posedge read_clock or posedge read_local_reset)
    if (read_local_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_gray_meta <= '0;
      write_gray_synced <= '0;
      read_valid <= 1'b0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_synced <= write_gray_meta;
      read_valid <= fetch;
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
    end

  always_ff @(posedge read_clock)
    if (fetch) read_data <= memory[read_pointer[ADDRESS_BITS-1:0]];

endmodule
