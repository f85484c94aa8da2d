// timing only: nextpnr packs the i/o cells only on real pins, so the unit gets a pinned wrapper
module sram_pinned (
  input  logic        sys_clock,
  input  logic        reset_n,

  output logic        sram_clock,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,
  output logic [17:0] sram_address,
  inout  wire  [35:0] sram_dq,

  output logic        observe
);

  logic        reset;
  logic [31:0] count;
  logic [1:0]  write_ready;
  logic        read_ready;
  logic        read_data_valid;
  logic [31:0] read_data;
  logic        read_parity_error;
  logic [33:0] fold;

  reset_sync reset_sync (.clock(sys_clock), .reset_in(!reset_n), .reset(reset));

  always_ff @(posedge sys_clock or posedge reset)
    if (reset) count <= '0;
    else count <= count + 1'b1;

  sram_controller memory (
    .clock(sys_clock), .reset(reset),
    .write_valid({count[1:0] == 2'd2, count[1:0] == 2'd0}), .write_ready(write_ready),
    .write_address({count[20:3], count[19:2]}), .write_data({count, ~count}),
    .read_valid(count[0]), .read_ready(read_ready), .read_address(count[25:8]),
    .read_data_valid(read_data_valid), .read_data(read_data), .read_parity_error(read_parity_error),
    .sram_clock(sram_clock), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld(sram_adv_ld),
    .sram_bw_n(sram_bw_n), .sram_address(sram_address), .sram_dq(sram_dq)
  );

  always_ff @(posedge sys_clock or posedge reset)
    if (reset) begin
      fold <= '0;
      observe <= 1'b0;
    end else begin
      fold <= fold ^ {read_data, read_data_valid, read_parity_error} ^ {write_ready, read_ready, 31'd0};
      observe <= ^fold;
    end

endmodule
