module sram_port_model #(
  parameter int READ_LATENCY = 7
) (
  input  logic clock,
  input  logic reset,
  input  int stall_percent,
  input  bit read_hold,

  input  logic [1:0] write_valid,
  output logic [1:0] write_ready,
  input  logic [35:0] write_address,
  input  logic [63:0] write_data,
  input  logic read_valid,
  output logic read_ready,
  input  logic [17:0] read_address,
  output logic read_data_valid,
  output logic [31:0] read_data,
  output logic read_parity_error
);

  import qru_pkg::*;

  logic [35:0] memory [1 << 18];
  logic [1:0] turn;
  logic [1:0] grant;
  logic stalled;
  logic [READ_LATENCY-1:0] pipe_valid;
  logic [17:0] pipe_address [READ_LATENCY];

  // parity faults, keyed by address
  bit parity_fault [int];

  function automatic void corrupt_parity(input int address);
    parity_fault[address] = 1'b1;
  endfunction

  always @(posedge clock) stalled <= $urandom_range(99) < stall_percent;

  // round robin over write 0, write 1 and read, one access per cycle
  always_comb begin
    logic [2:0] request;
    request = {read_valid && !read_hold, write_valid};
    grant = 2'd3;
    for (int i = 0; i < 3; i++) begin
      int candidate;
      candidate = (int'(turn) + i) % 3;
      if (grant == 2'd3 && request[candidate]) grant = 2'(candidate);
    end
    if (stalled) grant = 2'd3;
    write_ready = {grant == 2'd1, grant == 2'd0};
    read_ready = grant == 2'd2;
  end

  always @(posedge clock)
    if (reset) begin
      turn <= '0;
      pipe_valid <= '0;
    end else begin
      if (grant != 2'd3) turn <= grant == 2'd2 ? 2'd0 : grant + 1'b1;
      for (int p = 0; p < 2; p++)
        if (write_valid[p] && write_ready[p]) begin
          memory[write_address[18*p +: 18]] <= {byte_parity(write_data[32*p +: 32]), write_data[32*p +: 32]};
          parity_fault.delete(int'(write_address[18*p +: 18]));
        end
      pipe_valid <= {pipe_valid[READ_LATENCY-2:0], read_valid && read_ready};
      pipe_address[0] <= read_address;
      for (int i = 1; i < READ_LATENCY; i++) pipe_address[i] <= pipe_address[i-1];
    end

  always_comb begin
    logic [35:0] stored;
    stored = memory[pipe_address[READ_LATENCY-1]];
    read_data_valid = pipe_valid[READ_LATENCY-1];
    read_data = stored[31:0];
    read_parity_error = stored[35:32] != byte_parity(stored[31:0])
                        || parity_fault.exists(int'(pipe_address[READ_LATENCY-1]));
  end

endmodule
