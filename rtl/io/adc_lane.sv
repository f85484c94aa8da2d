module adc_lane (
  input  logic clock,
  input  logic edge_clock,
  input  logic reset,
  input  logic serial,
  input  logic delay_reset,
  input  logic delay_move,
  input  logic delay_direction,
  output logic [3:0] nibble
);

  logic delayed;
  logic [3:0] word;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
    .A(serial), .LOADN(!delay_reset), .MOVE(delay_move), .DIRECTION(delay_direction), .Z(delayed), .CFLAG()
  );

  IDDRX2F gearing (
    .D(delayed), .SCLK(clock), .ECLK(edge_clock), .RST(reset), .ALIGNWD(1'b0),
    .Q0(word[3]), .Q1(word[2]), .Q2(word[1]), .Q3(word[0])
  );

  // earliest bit in bit 3
  always_ff @(posedge clock or posedge reset)
    if (reset) nibble <= '0;
    else nibble <= word;

endmodule
