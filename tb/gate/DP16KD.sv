// the cell's whole interface is accepted, and both ports write the one array as in the device
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off MULTIDRIVEN */
/* verilator lint_off WIDTHEXPAND */
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter [319:0] INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0,
  parameter [319:0] INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0,
  parameter [319:0] INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0,
  parameter [319:0] INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0,
  parameter [319:0] INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0,
  parameter [319:0] INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0,
  parameter [319:0] INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0,
  parameter [319:0] INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0,
  parameter [319:0] INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0,
  parameter [319:0] INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0,
  parameter [319:0] INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0,
  parameter [319:0] INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0,
  parameter [319:0] INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0,
  parameter [319:0] INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0,
  parameter [319:0] INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0,
  parameter [319:0] INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0
) (
  input DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
  input ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
  input CEA, OCEA, CLKA, WEA, RSTA, CSA0, CSA1, CSA2,
  output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
  input DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
  input ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
  input CEB, OCEB, CLKB, WEB, RSTB, CSB0, CSB1, CSB2,
  output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);
  timeunit 1ps;
  timeprecision 1ps;

  // 1024 rows of 18 bits; a 9-bit word is half a row (even address low) and a 36-bit word is two rows
  // (even row low). In 36-bit mode port A writes and port B reads, with the low half on DOA.
  localparam bit WIDE = DATA_WIDTH_A == 36 || DATA_WIDTH_B == 36;

  initial
    if (!(DATA_WIDTH_A == 9 || DATA_WIDTH_A == 18 || DATA_WIDTH_A == 36)
        || !(DATA_WIDTH_B == 9 || DATA_WIDTH_B == 18 || DATA_WIDTH_B == 36)
        || (WIDE && DATA_WIDTH_A != DATA_WIDTH_B)
        || !(REGMODE_A == "NOREG" || REGMODE_A == "OUTREG") || !(REGMODE_B == "NOREG" || REGMODE_B == "OUTREG")
        || !(RESETMODE == "SYNC" || RESETMODE == "ASYNC")
        || CSDECODE_A != "0b000" || CSDECODE_B != "0b000" || CLKAMUX != "CLKA" || CLKBMUX != "CLKB"
        || !(WRITEMODE_A == "NORMAL" || WRITEMODE_A == "WRITETHROUGH" || WRITEMODE_A == "READBEFOREWRITE")
        || !(WRITEMODE_B == "NORMAL" || WRITEMODE_B == "WRITETHROUGH" || WRITEMODE_B == "READBEFOREWRITE"))
      $fatal(1, "DP16KD model %m: unsupported configuration");

  wire [17:0] data_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

  localparam [320*64-1:0] INITIAL_ROWS = {
    INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
    INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
    INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
    INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
    INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
    INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
    INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
    INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  reg [17:0] memory [0:1023];
  reg [17:0] latched_a, latched_b, registered_a, registered_b;
  integer row;

  // each INITVAL holds 16 rows on a 20-bit stride
  initial begin
    for (row = 0; row < 1024; row = row + 1) memory[row] = INITIAL_ROWS[row * 20 +: 18];
    latched_a = 18'd0;
    latched_b = 18'd0;
    registered_a = 18'd0;
    registered_b = 18'd0;
  end

  function automatic [17:0] read_word(input [13:0] address, input integer width);
    reg [17:0] value;
    value = memory[address[13:4]];
    if (width == 9) read_word = {9'd0, address[3] ? value[17:9] : value[8:0]};
    else read_word = value;
  endfunction

  function automatic [17:0] written(input [17:0] old, input [13:0] address, input [17:0] data,
                                    input integer width);
    written = old;
    if (width == 9) begin
      if (address[3]) written[17:9] = data[8:0];
      else written[8:0] = data[8:0];
    end else begin
      if (address[0]) written[8:0] = data[8:0];
      if (address[1]) written[17:9] = data[17:9];
    end
  endfunction

  // an asynchronous reset is modelled only while it stays low, which is how synthesis ties it
  always @(posedge RSTA or posedge RSTB)
    if (RESETMODE == "ASYNC") $fatal(1, "DP16KD model %m: asynchronous output reset is not modelled");

  if (WIDE) begin : wide
    always @(posedge CLKA)
      if (CEA && select_a && WEA) begin
        if (ADA0) memory[{address_a[13:5], 1'b0}][8:0] <= data_a[8:0];
        if (ADA1) memory[{address_a[13:5], 1'b0}][17:9] <= data_a[17:9];
        if (ADA2) memory[{address_a[13:5], 1'b1}][8:0] <= data_b[8:0];
        if (ADA3) memory[{address_a[13:5], 1'b1}][17:9] <= data_b[17:9];
      end

    always @(posedge CLKB)
      if (RSTB) begin
        latched_a <= 18'd0;
        latched_b <= 18'd0;
      end else if (CEB && select_b) begin
        if (WEB) $fatal(1, "DP16KD model %m: write on the read port in 36-bit mode");
        latched_a <= memory[{address_b[13:5], 1'b0}];
        latched_b <= memory[{address_b[13:5], 1'b1}];
      end

    always @(posedge CLKB)
      if (OCEB) begin
        registered_a <= latched_a;
        registered_b <= latched_b;
      end
  end else begin : dual
    always @(posedge CLKA)
      if (RSTA) latched_a <= 18'd0;
      else if (CEA && select_a) begin
        if (WEA) begin
          memory[address_a[13:4]] <= written(memory[address_a[13:4]], address_a, data_a, DATA_WIDTH_A);
          if (WRITEMODE_A == "WRITETHROUGH") latched_a <= data_a;
          else if (WRITEMODE_A == "READBEFOREWRITE") latched_a <= read_word(address_a, DATA_WIDTH_A);
        end else begin
          latched_a <= read_word(address_a, DATA_WIDTH_A);
        end
      end

    always @(posedge CLKB)
      if (RSTB) latched_b <= 18'd0;
      else if (CEB && select_b) begin
        if (WEB) begin
          memory[address_b[13:4]] <= written(memory[address_b[13:4]], address_b, data_b, DATA_WIDTH_B);
          if (WRITEMODE_B == "WRITETHROUGH") latched_b <= data_b;
          else if (WRITEMODE_B == "READBEFOREWRITE") latched_b <= read_word(address_b, DATA_WIDTH_B);
        end else begin
          latched_b <= read_word(address_b, DATA_WIDTH_B);
        end
      end

    always @(posedge CLKA) if (OCEA) registered_a <= latched_a;
    always @(posedge CLKB) if (OCEB) registered_b <= latched_b;
  end

  localparam bit REGISTERED_A = WIDE ? REGMODE_B == "OUTREG" : REGMODE_A == "OUTREG";
  localparam bit REGISTERED_B = REGMODE_B == "OUTREG";

  wire [17:0] out_a = REGISTERED_A ? registered_a : latched_a;
  wire [17:0] out_b = REGISTERED_B ? registered_b : latched_b;
  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
/* verilator lint_on WIDTHEXPAND */
/* verilator lint_on MULTIDRIVEN */
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
