module async_fifo #(
  parameter int WIDTH = 36,
  parameter int ADDRESS_BITS = 9
) (
  input  logic                  write_clock,
  input  logic                  write_reset,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic                  write_full,
  output logic [ADDRESS_BITS:0] write_count,

  input  logic                  read_clock,
  input  logic                  read_reset,
  input  logic                  read_enable,
  output logic [WIDTH-1:0]      read_data,
  output logic                  read_empty
);

  localparam int DEPTH = 1 << ADDRESS_BITS;

  // held empty and full while either side is in reset. A write reset keeps the read side in reset for
  // three read edges after it ends, so the write side waits for that copy too (write_echo) and is
  // released last. write_echo takes the copy straight from its flip-flop, so that every signal that
  // crosses leaves a register.
  logic write_peer_reset;
  logic write_echo_reset;
  logic read_peer_reset;
  logic write_local_reset;
  logic read_local_reset;

  reset_sync write_peer (.clock(write_clock), .reset_in(read_reset), .reset(write_peer_reset));
  reset_sync write_echo (.clock(write_clock), .reset_in(read_peer_reset), .reset(write_echo_reset));
  reset_sync read_peer (.clock(read_clock), .reset_in(write_reset), .reset(read_peer_reset));

  assign write_local_reset = write_reset | write_peer_reset | write_echo_reset;
  assign read_local_reset = read_reset | read_peer_reset;

  logic [WIDTH-1:0] memory [DEPTH];

  function automatic logic [ADDRESS_BITS:0] to_gray(input logic [ADDRESS_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDRESS_BITS:0] from_gray(input logic [ADDRESS_BITS:0] value);
    logic [ADDRESS_BITS:0] result;
    result[ADDRESS_BITS] = value[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // write side
  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] write_pointer_next;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_next;
  (* async_reg = "true" *) logic [ADDRESS_BITS:0] read_gray_meta;
  (* async_reg = "true" *) logic [ADDRESS_BITS:0] read_gray_synced;
  logic [ADDRESS_BITS:0] read_pointer_at_write;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] full_gray;
  logic                  full;
  logic                  write_accept;

  assign read_pointer_at_write = from_gray(read_gray_synced);
  assign write_count = write_pointer - read_pointer_at_write;
  assign full_gray = read_gray_synced ^ ((ADDRESS_BITS+1)'(3) << (ADDRESS_BITS - 1));
  assign write_full = write_local_reset || full;
  assign write_accept = write_enable && !write_full;

  always_ff @(posedge write_clock or posedge write_local_reset)
    if (write_local_reset) begin
      write_pointer <= '0;
      write_pointer_next <= (ADDRESS_BITS+1)'(1);
      write_gray <= '0;
      write_gray_next <= to_gray((ADDRESS_BITS+1)'(1));
      read_gray_meta <= '0;
      read_gray_synced <= '0;
      full <= 1'b0;
    end else begin
      read_gray_meta <= read_gray;
      read_gray_synced <= read_gray_meta;
      if (write_accept) begin
        write_pointer <= write_pointer_next;
        write_pointer_next <= write_pointer_next + 1'b1;
        write_gray <= write_gray_next;
        write_gray_next <= to_gray(write_pointer_next + 1'b1);
      end

      // full is compared from registers for both outcomes, so a late write enable only picks one. it sees the
      // read pointer a cycle late, which can hold it one cycle longer but never admits a write to a full memory
      full <= write_accept ? (write_gray_next == full_gray) : (write_gray == full_gray);
    end

  always_ff @(posedge write_clock)
    if (write_accept) memory[write_pointer[ADDRESS_BITS-1:0]] <= write_data;

  // read side, first word falls through a block RAM stage and a fabric output register, so that logic
  // reading the head starts from a flip-flop and not from the slow RAM output
  logic [ADDRESS_BITS:0] read_pointer;
  (* async_reg = "true" *) logic [ADDRESS_BITS:0] write_gray_meta;
  (* async_reg = "true" *) logic [ADDRESS_BITS:0] write_gray_synced;
  logic [WIDTH-1:0] memory_data;
  logic memory_valid;
  logic output_valid;
  logic memory_empty;
  logic advance;
  logic fetch;

  assign memory_empty = (read_gray == write_gray_synced);
  assign advance = memory_valid && (!output_valid || read_enable);
  assign fetch = !memory_empty && (!memory_valid || advance);
  assign read_empty = !output_valid;

  always_ff @(posedge read_clock or posedge read_local_reset)
    if (read_local_reset) begin
      read_pointer <= '0;
      read_gray <= '0;
      write_gray_meta <= '0;
      write_gray_synced <= '0;
      memory_valid <= 1'b0;
      output_valid <= 1'b0;
      read_data <= '0;
    end else begin
      write_gray_meta <= write_gray;
      write_gray_synced <= write_gray_meta;
      if (fetch) begin
        read_pointer <= read_pointer + 1'b1;
        read_gray <= to_gray(read_pointer + 1'b1);
      end
      if (fetch) memory_valid <= 1'b1;
      else if (advance) memory_valid <= 1'b0;
      if (advance) begin
        output_valid <= 1'b1;
        read_data <= memory_data;
      end else if (read_enable) begin
        output_valid <= 1'b0;
      end
    end

  always_ff @(posedge read_clock)
    if (fetch) memory_data <= memory[read_pointer[ADDRESS_BITS-1:0]];

endmodule
