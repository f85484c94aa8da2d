module sram_model #(
  // first and last instant of valid read data after the clock edge that drives it, folding the part's
  // clock-to-out and the board round trip into the model
  parameter int VALID_AFTER_PS = 6000,
  parameter int HOLD_AFTER_PS = 3000
) (
  input        sram_clock,
  input        sram_ce_n,
  input        sram_we_n,
  input        sram_adv_ld,
  input  [3:0] sram_bw_n,
  input [17:0] sram_address,
  inout [35:0] sram_dq
);
  timeunit 1ps;
  timeprecision 1ps;

  logic [35:0] memory [262144];

  logic        read_next = 1'b0;
  logic [17:0] read_address;
  logic [1:0]  write_pending = 2'b00;
  logic [17:0] write_address [2];
  logic [3:0]  write_bytes [2];
  logic [35:0] out_value = '0;
  logic        out_enable = 1'b0;
  int          protocol_errors = 0;

  assign sram_dq = out_enable ? out_value : 36'bz;

  // pipelined no-turnaround part: the address is taken at edge n, write data at edge n+2, and read data is
  // driven after edge n+1 until after edge n+2
  always @(posedge sram_clock) begin
    if (write_pending[1])
      for (int b = 0; b < 4; b++)
        if (!write_bytes[1][b]) begin
          memory[write_address[1]][8*b +: 8] = sram_dq[8*b +: 8];
          memory[write_address[1]][32 + b] = sram_dq[32 + b];
        end

    if (read_next) begin
      out_value <= #(VALID_AFTER_PS) memory[read_address];
      out_enable <= #(VALID_AFTER_PS) 1'b1;
    end else begin
      out_enable <= #(HOLD_AFTER_PS) 1'b0;
    end

    if (!sram_ce_n && sram_adv_ld !== 1'b0) protocol_errors++;
    write_pending <= {write_pending[0], !sram_ce_n && !sram_we_n};
    write_address[1] <= write_address[0];
    write_address[0] <= sram_address;
    write_bytes[1] <= write_bytes[0];
    write_bytes[0] <= sram_bw_n;
    read_next <= !sram_ce_n && sram_we_n;
    read_address <= sram_address;
  end

endmodule
