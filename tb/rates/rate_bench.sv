`timescale 1ps / 1ps

module frame_meter #(
  parameter string DIRECTION = "uplink",
  parameter int PORT = 0
) (
  input logic clock,
  input logic take,
  input logic [7:0] data,
  input logic last,
  input logic good
);

  int bytes = 0;
  logic [7:0] header [32];
  realtime first_byte;

  always @(posedge clock)
    if (take) begin
      if (bytes == 0) first_byte = $realtime;
      if (bytes < 32) header[bytes] = data;
      bytes = bytes + 1;
      if (last) begin
        // EtherType 12, type 14, SFN 18, slot 20 and fragment 21, as sent on the wire
        $fwrite(rate_bench.log_file, "frame %s %0d %0d %h%h %h%h %0d %0d %0d %0d %0.0f %0.0f\n", DIRECTION,
                PORT, bytes, header[12], header[13], header[14], header[15], {header[18], header[19]},
                header[20], header[21], good, first_byte, $realtime);
        $fflush(rate_bench.log_file);
        bytes = 0;
      end
    end

endmodule

module rate_bench #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440,
  parameter int SLOTS_PER_PPS = 16
);

  qru_top_tb #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES), .SLOTS_PER_PPS(SLOTS_PER_PPS)) bench ();

  int log_file;

  initial begin
    string path;
    if (!$value$plusargs("rate_log=%s", path)) $fatal(1, "no +rate_log given");
    log_file = $fopen(path, "w");
    if (log_file == 0) $fatal(1, "cannot write %s", path);
    $fwrite(log_file, "slot_cycles %0d antennas %0d\n", SLOT_CYCLES, ANTENNAS);
  end

  // frames as the MACs take them from the engine and hand them to it, FCS excluded
  frame_meter #(.DIRECTION("uplink"), .PORT(0)) transmit0 (
    bench.dut.sys_clock, bench.dut.tx0_valid && bench.dut.tx0_ready, bench.dut.tx0_data, bench.dut.tx0_last, 1'b1);
  frame_meter #(.DIRECTION("uplink"), .PORT(1)) transmit1 (
    bench.dut.sys_clock, bench.dut.tx1_valid && bench.dut.tx1_ready, bench.dut.tx1_data, bench.dut.tx1_last, 1'b1);
  frame_meter #(.DIRECTION("downlink"), .PORT(0)) receive0 (
    bench.dut.sys_clock, bench.dut.rx0_valid, bench.dut.rx0_data, bench.dut.rx0_last, bench.dut.rx0_good);
  frame_meter #(.DIRECTION("downlink"), .PORT(1)) receive1 (
    bench.dut.sys_clock, bench.dut.rx1_valid, bench.dut.rx1_data, bench.dut.rx1_last, bench.dut.rx1_good);

endmodule
