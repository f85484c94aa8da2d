module sram_io #(
  parameter int INPUT_DELAY_TAPS = 80
) (
  input  logic        clock,
  input  logic        reset,

  input  logic [17:0] address,
  input  logic        select_n,
  input  logic        write_n,
  input  logic [35:0] write_data,
  input  logic        tristate,
  output logic [35:0] read_rising,
  output logic [35:0] read_falling,

  output logic        sram_clock,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,
  output logic [17:0] sram_address,
  inout  wire  [35:0] sram_dq
);

  // the forwarded clock rises in the middle of the cycle, centered on address, controls and write data
  ODDRX1F clock_cell (
    .SCLK(clock), .RST(1'b0), .D0(1'b0), .D1(1'b1), .Q(sram_clock)
  );

  // every other output leaves from an i/o cell register with both halves equal
  ODDRX1F select_cell (
    .SCLK(clock), .RST(1'b0), .D0(select_n), .D1(select_n), .Q(sram_ce_n)
  );

  ODDRX1F write_cell (
    .SCLK(clock), .RST(1'b0), .D0(write_n), .D1(write_n), .Q(sram_we_n)
  );

  // every access loads a new address, and all four bytes are always written
  ODDRX1F advance_cell (
    .SCLK(clock), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(sram_adv_ld)
  );

  for (genvar i = 0; i < 4; i++) begin : byte_write_cells
    ODDRX1F byte_write_cell (
      .SCLK(clock), .RST(1'b0), .D0(1'b0), .D1(1'b0), .Q(sram_bw_n[i])
    );
  end

  for (genvar i = 0; i < 18; i++) begin : address_cells
    ODDRX1F address_cell (
      .SCLK(clock), .RST(1'b0), .D0(address[i]), .D1(address[i]), .Q(sram_address[i])
    );
  end

  // data: output register, tristate register and delayed input register in each cell. The three share the
  // cell's one set/reset line, so all of them take the reset.
  for (genvar i = 0; i < 36; i++) begin : data_cells
    logic data_out;
    logic release_bus;
    logic data_in;
    logic data_delayed;

    ODDRX1F data_out_cell (
      .SCLK(clock), .RST(reset), .D0(write_data[i]), .D1(write_data[i]), .Q(data_out)
    );

    OFS1P3BX tristate_cell (
      .PD(reset), .D(tristate), .SP(1'b1), .SCLK(clock), .Q(release_bus)
    );

    BB pad (
      .I(data_out), .T(release_bus), .O(data_in), .B(sram_dq[i])
    );

    DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(INPUT_DELAY_TAPS)) input_delay (
      .A(data_in), .Z(data_delayed)
    );

    IDDRX1F data_in_cell (
      .D(data_delayed), .SCLK(clock), .RST(reset), .Q0(read_rising[i]), .Q1(read_falling[i])
    );
  end

endmodule
