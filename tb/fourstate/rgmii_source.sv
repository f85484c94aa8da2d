`timescale 1ps / 1ps

module rgmii_source #(
  parameter real START = 0.0
) (
  output logic rxc,
  output logic rx_ctl,
  output logic [3:0] rxd
);

  // idle carries the in-band status: link up, 1000 Mb/s, full duplex
  localparam logic [3:0] STATUS = 4'b1101;

  initial begin
    rxc = 0;
    rx_ctl = 0;
    rxd = STATUS;
    #(START);
    forever #4000 rxc = !rxc;
  end

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value = crc ^ {24'd0, data};
    for (int b = 0; b < 8; b++) value = value[0] ? (value >> 1) ^ 32'hEDB8_8320 : value >> 1;
    return value;
  endfunction

  // The PHY adds the receive delay, so data moves half-way between clock edges.
  task automatic put(input logic [7:0] value);
    @(negedge rxc);
    #2000;
    rx_ctl = 1;
    rxd = value[3:0];
    @(posedge rxc);
    #2000;
    rxd = value[7:4];
  endtask

  // a minimum-size broadcast frame of a foreign EtherType, dropped by the engine after reception
  task automatic send_frame();
    logic [7:0] body [60];
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int n = 0; n < 60; n++) body[n] = 0;
    for (int n = 0; n < 6; n++) body[n] = 8'hFF;
    body[6] = 8'h02;
    body[11] = 8'h99;
    body[12] = 8'h88;
    body[13] = 8'hB5;
    repeat (7) put(8'h55);
    put(8'hD5);
    for (int n = 0; n < 60; n++) begin
      put(body[n]);
      crc = crc_step(crc, body[n]);
    end
    crc = ~crc;
    for (int n = 0; n < 4; n++) put(crc[8*n +: 8]);
    @(negedge rxc);
    #2000;
    rx_ctl = 0;
    rxd = STATUS;
  endtask

endmodule
