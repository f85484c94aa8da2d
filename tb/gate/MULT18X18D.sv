// the cell's whole interface is accepted, and what the modelled mode does not use is left unconnected inside
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
module MULT18X18D #(
  parameter REG_INPUTA_CLK = "NONE",
  parameter REG_INPUTA_CE = "CE0",
  parameter REG_INPUTA_RST = "RST0",
  parameter REG_INPUTB_CLK = "NONE",
  parameter REG_INPUTB_CE = "CE0",
  parameter REG_INPUTB_RST = "RST0",
  parameter REG_INPUTC_CLK = "NONE",
  parameter REG_INPUTC_CE = "CE0",
  parameter REG_INPUTC_RST = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK = "NONE",
  parameter REG_OUTPUT_CE = "CE0",
  parameter REG_OUTPUT_RST = "RST0",
  parameter CLK0_DIV = "ENABLED",
  parameter CLK1_DIV = "ENABLED",
  parameter CLK2_DIV = "ENABLED",
  parameter CLK3_DIV = "ENABLED",
  parameter HIGHSPEED_CLK = "NONE",
  parameter GSR = "ENABLED",
  parameter CAS_MATCH_REG = "FALSE",
  parameter SOURCEB_MODE = "B_SHIFT",
  parameter MULT_BYPASS = "DISABLED",
  parameter RESETMODE = "SYNC"
) (
  input A0, A1, A2, A3, A4, A5, A6, A7, A8, A9, A10, A11, A12, A13, A14, A15, A16, A17,
  input B0, B1, B2, B3, B4, B5, B6, B7, B8, B9, B10, B11, B12, B13, B14, B15, B16, B17,
  input C0, C1, C2, C3, C4, C5, C6, C7, C8, C9, C10, C11, C12, C13, C14, C15, C16, C17,
  input SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input CLK0, CLK1, CLK2, CLK3,
  input CE0, CE1, CE2, CE3,
  input RST0, RST1, RST2, RST3,
  output P0, P1, P2, P3, P4, P5, P6, P7, P8, P9, P10, P11,
  output P12, P13, P14, P15, P16, P17, P18, P19, P20, P21, P22, P23,
  output P24, P25, P26, P27, P28, P29, P30, P31, P32, P33, P34, P35,
  output SIGNEDP
);
  timeunit 1ps;
  timeprecision 1ps;

  // only the direct multiply on clock, enable and reset 0 is modelled; the shift chain and
  // the C input do not reach the product in this mode, and any other setting stops the run
  initial
    if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0")
        || (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0")
        || (REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0")
        || (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0")
        || REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_PIPELINE_CE != "CE0"
        || REG_OUTPUT_CE != "CE0" || REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0"
        || REG_PIPELINE_RST != "RST0" || REG_OUTPUT_RST != "RST0"
        || MULT_BYPASS != "DISABLED" || RESETMODE != "SYNC")
      $fatal(1, "MULT18X18D model %m: unsupported configuration");

  always @(SOURCEA or SOURCEB)
    if (SOURCEA === 1'b1 || SOURCEB === 1'b1) $fatal(1, "MULT18X18D model %m: shift input selected");

  wire [17:0] a = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  reg [17:0] a_register;
  reg [17:0] b_register;
  reg a_signed_register;
  reg b_signed_register;
  reg [35:0] pipeline_register;
  reg [35:0] output_register;
  reg p_signed_register;
  reg p_signed_output;

  initial begin
    a_register = 18'd0;
    b_register = 18'd0;
    a_signed_register = 1'b0;
    b_signed_register = 1'b0;
    pipeline_register = 36'd0;
    output_register = 36'd0;
    p_signed_register = 1'b0;
    p_signed_output = 1'b0;
  end

  // input stage
  always @(posedge CLK0)
    if (RST0) begin
      a_register <= 18'd0;
      b_register <= 18'd0;
      a_signed_register <= 1'b0;
      b_signed_register <= 1'b0;
    end else if (CE0) begin
      a_register <= a;
      b_register <= b;
      a_signed_register <= SIGNEDA;
      b_signed_register <= SIGNEDB;
    end

  wire [17:0] a_used = (REG_INPUTA_CLK == "CLK0") ? a_register : a;
  wire [17:0] b_used = (REG_INPUTB_CLK == "CLK0") ? b_register : b;
  wire a_signed = (REG_INPUTA_CLK == "CLK0") ? a_signed_register : SIGNEDA;
  wire b_signed = (REG_INPUTB_CLK == "CLK0") ? b_signed_register : SIGNEDB;

  // multiply
  wire [35:0] a_extended = {{18{a_signed & a_used[17]}}, a_used};
  wire [35:0] b_extended = {{18{b_signed & b_used[17]}}, b_used};
  wire [35:0] product = a_extended * b_extended;
  wire product_signed = a_signed | b_signed;

  // pipeline and output stages
  always @(posedge CLK0)
    if (RST0) begin
      pipeline_register <= 36'd0;
      p_signed_register <= 1'b0;
    end else if (CE0) begin
      pipeline_register <= product;
      p_signed_register <= product_signed;
    end

  wire [35:0] piped = (REG_PIPELINE_CLK == "CLK0") ? pipeline_register : product;
  wire piped_signed = (REG_PIPELINE_CLK == "CLK0") ? p_signed_register : product_signed;

  always @(posedge CLK0)
    if (RST0) begin
      output_register <= 36'd0;
      p_signed_output <= 1'b0;
    end else if (CE0) begin
      output_register <= piped;
      p_signed_output <= piped_signed;
    end

  wire [35:0] result = (REG_OUTPUT_CLK == "CLK0") ? output_register : piped;
  assign SIGNEDP = (REG_OUTPUT_CLK == "CLK0") ? p_signed_output : piped_signed;
  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18,
          P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = result;

endmodule
/* verilator lint_on UNUSEDSIGNAL */
/* verilator lint_on UNUSEDPARAM */
