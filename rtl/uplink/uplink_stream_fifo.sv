module uplink_stream_fifo #(
  parameter int DEPTH = 32
) (
  input  logic       clock,
  input  logic       reset,

  input  logic       write_valid,
  input  logic       write_last,
  input  logic [7:0] write_data,
  output logic       credit,

  output logic [7:0] tx_data,
  output logic       tx_valid,
  output logic       tx_last,
  input  logic       tx_ready
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [8:0]              memory [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   stored;
  logic                    take;
  logic                    fetch;

  // the framer never pauses inside a frame and the credits keep this fifo from running dry, so the head can go out at once
  assign take = tx_valid && tx_ready;
  assign fetch = (stored != 0) && (!tx_valid || take);

  always_ff @(posedge clock)
    if (write_valid) memory[write_pointer] <= {write_last, write_data};

  always_ff @(posedge clock)
    if (fetch) {tx_last, tx_data} <= memory[read_pointer];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      tx_valid <= 1'b0;
      credit <= 1'b0;
    end else begin
      if (write_valid) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      stored <= stored + (POINTER_BITS+1)'(write_valid) - (POINTER_BITS+1)'(fetch);
      if (fetch) tx_valid <= 1'b1;
      else if (take) tx_valid <= 1'b0;
      credit <= take;
    end

endmodule
