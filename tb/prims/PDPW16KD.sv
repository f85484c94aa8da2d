module PDPW16KD #(
  parameter int DATA_WIDTH_W = 36,
  parameter int DATA_WIDTH_R = 36,
  // accepted for the cell's interface, with no effect in simulation
  /* verilator lint_off UNUSEDPARAM */
  parameter string GSR = "ENABLED",
  parameter string ASYNC_RESET_RELEASE = "SYNC",
  /* verilator lint_on UNUSEDPARAM */
  parameter string REGMODE = "NOREG",
  parameter string RESETMODE = "SYNC",
  parameter string CSDECODE_W = "0b000",
  parameter string CSDECODE_R = "0b000"
) (
  input
    DI0, DI1, DI2, DI3, DI4, DI5, DI6, DI7, DI8, DI9, DI10, DI11,
    DI12, DI13, DI14, DI15, DI16, DI17, DI18, DI19, DI20, DI21, DI22, DI23,
    DI24, DI25, DI26, DI27, DI28, DI29, DI30, DI31, DI32, DI33, DI34, DI35,
    ADW0, ADW1, ADW2, ADW3, ADW4, ADW5, ADW6, ADW7, ADW8, BE0, BE1, BE2, BE3, CEW, CLKW, CSW0, CSW1, CSW2,
    // in 36-bit mode the word address is ADR13 to ADR5
    /* verilator lint_off UNUSEDSIGNAL */
    ADR0, ADR1, ADR2, ADR3, ADR4,
    /* verilator lint_on UNUSEDSIGNAL */
    ADR5, ADR6, ADR7, ADR8, ADR9, ADR10, ADR11, ADR12, ADR13, CER, OCER, CLKR, CSR0, CSR1, CSR2, RST,
  output
    DO0, DO1, DO2, DO3, DO4, DO5, DO6, DO7, DO8, DO9, DO10, DO11,
    DO12, DO13, DO14, DO15, DO16, DO17, DO18, DO19, DO20, DO21, DO22, DO23,
    DO24, DO25, DO26, DO27, DO28, DO29, DO30, DO31, DO32, DO33, DO34, DO35
);
  // only 512 x 36 with the chip selects tied low is modelled, and any other setting stops the simulation
  initial
    if (DATA_WIDTH_W != 36 || DATA_WIDTH_R != 36 || CSDECODE_W != "0b000" || CSDECODE_R != "0b000"
        || RESETMODE != "SYNC" || (REGMODE != "NOREG" && REGMODE != "OUTREG"))
      $fatal(1, "PDPW16KD model: unsupported configuration");

  wire [35:0] data_in = {DI35, DI34, DI33, DI32, DI31, DI30, DI29, DI28, DI27, DI26, DI25, DI24, DI23, DI22, DI21, DI20, DI19, DI18, DI17, DI16, DI15, DI14, DI13, DI12, DI11, DI10, DI9, DI8, DI7, DI6, DI5, DI4, DI3, DI2, DI1, DI0};
  wire [8:0]  write_address = {ADW8, ADW7, ADW6, ADW5, ADW4, ADW3, ADW2, ADW1, ADW0};
  wire [3:0]  byte_enable = {BE3, BE2, BE1, BE0};
  wire [8:0]  read_address = {ADR13, ADR12, ADR11, ADR10, ADR9, ADR8, ADR7, ADR6, ADR5};
  wire        write_select = {CSW2, CSW1, CSW0} == 3'b000;
  wire        read_select = {CSR2, CSR1, CSR0} == 3'b000;

  reg [35:0] memory [0:511];
  reg [35:0] latched;
  reg [35:0] registered;
  integer i;

  initial begin
    for (i = 0; i < 512; i = i + 1) memory[i] = 36'd0;
    latched = 36'd0;
    registered = 36'd0;
  end

  always @(posedge CLKW)
    if (CEW && write_select)
      for (i = 0; i < 4; i = i + 1)
        if (byte_enable[i]) memory[write_address][9*i +: 9] <= data_in[9*i +: 9];

  // a synchronous RST clears the output latch in NOREG mode and the output register in OUTREG mode, where the
  // latch goes on reading
  always @(posedge CLKR) begin
    if (RST && REGMODE == "NOREG") latched <= 36'd0;
    else if (CER && read_select) latched <= memory[read_address];
    if (RST && REGMODE == "OUTREG") registered <= 36'd0;
    else if (OCER) registered <= latched;
  end

  wire [35:0] data_out = (REGMODE == "OUTREG") ? registered : latched;
  assign {DO35, DO34, DO33, DO32, DO31, DO30, DO29, DO28, DO27, DO26, DO25, DO24, DO23, DO22, DO21, DO20, DO19, DO18, DO17, DO16, DO15, DO14, DO13, DO12, DO11, DO10, DO9, DO8, DO7, DO6, DO5, DO4, DO3, DO2, DO1, DO0} = data_out;

endmodule
