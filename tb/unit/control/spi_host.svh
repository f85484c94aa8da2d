// spi controller, mode 0

logic spi_sck = 1'b0;
logic spi_cs_n = 1'b1;
logic spi_mosi = 1'b0;
wire  spi_miso;

realtime spi_half = 100ns;

// frame state
bit        spi_read_frame = 1'b0;
int        spi_rises = 0;
int        spi_falls = 0;
realtime   spi_last_fall = 0;
realtime   spi_low_from = 0;
int        spi_changes = 0;
int        spi_late_changes = 0;
int        spi_high_outside = 0;
int        spi_high_after = 0;
realtime   spi_latest_change = 0;

task automatic spi_frame(input int bits, input logic [63:0] word, output logic [63:0] received);
  received = '0;
  spi_rises = 0;
  spi_falls = 0;

  // random phase against ctl
  #($urandom_range(0, 19999) * 1ps);
  spi_mosi = word[63];
  spi_cs_n = 1'b0;
  #(spi_half);

  for (int i = 0; i < bits; i++) begin
    spi_sck = 1'b1;
    spi_rises++;
    received[63 - i] = spi_miso;
    #(spi_half);
    spi_sck = 1'b0;
    spi_falls++;
    spi_last_fall = $realtime;
    if (i + 1 < bits) spi_mosi = word[62 - i];
    #(spi_half);
  end

  spi_cs_n = 1'b1;
  spi_read_frame = 1'b0;
  #(spi_half);
endtask

task automatic spi_write(input logic [15:0] address, input logic [31:0] data);
  logic [63:0] received;
  spi_frame(56, {8'h01, address, data, 8'h00}, received);
  check(received == '0, $sformatf("MISO low through a write frame to %04x", address));
endtask

task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
  logic [63:0] received;
  spi_read_frame = 1'b1;
  spi_frame(64, {8'h02, address, 8'h00, 32'h0}, received);
  check(received[63:32] == '0, $sformatf("MISO low through command, address and dummy of a read of %04x", address));
  data = received[31:0];
endtask

// miso monitor
always @(spi_miso)
  if (!spi_cs_n) begin
    spi_changes++;
    if (spi_falls == 0 || $realtime - spi_last_fall > 60ns) spi_late_changes++;
    if ($realtime - spi_last_fall > spi_latest_change) spi_latest_change = $realtime - spi_last_fall;
  end

always @(posedge clock)
  if (!spi_cs_n && spi_miso === 1'b1) begin
    if (!spi_read_frame || spi_falls < 32) spi_high_outside++;
    else if (spi_falls >= 64 && $realtime - spi_last_fall > 60ns) spi_high_after++;
  end
