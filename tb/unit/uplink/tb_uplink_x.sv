module tb_uplink_x #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 3072
);

  timeunit 1ps;
  timeprecision 1ps;

  localparam int N = ANTENNAS;
  localparam int SAMPLE_CYCLES = 4 * N;
  localparam int SLOT_SYS = SLOT_CYCLES / 3072 * 3125;

  logic conv_clock = 1'b0;
  logic sys_clock = 1'b0;
  always #4069 conv_clock = !conv_clock;
  always #4000 sys_clock = !sys_clock;

  logic              conv_reset = 1'b1;
  logic              sys_reset = 1'b1;
  logic [32*N-1:0]   iq = '0;
  logic [N-1:0]      iq_valid = '0;
  logic [N-1:0]      iq_first = '0;
  logic [15*N-1:0]   iq_slot = '0;
  logic              slot_event = 1'b0;
  logic [14:0]       slot_number = 15'd40;
  logic              timeline_valid = 1'b0;
  logic [7:0]        tx0_data;
  logic [7:0]        tx1_data;
  logic              tx0_valid;
  logic              tx1_valid;
  logic              tx0_last;
  logic              tx1_last;
  logic [15:0]       uplink_drops;
  logic [15:0]       parity_errors;

  uplink_engine #(.ANTENNAS(N), .SLOT_CYCLES(SLOT_CYCLES)) dut (
    .conv_clock, .conv_reset, .iq, .iq_valid, .iq_first, .iq_slot,
    .sys_clock, .sys_reset,
    .slot_event, .slot_event_number(slot_number), .slot_event_flags(8'h02), .slot_event_direction(2'b11),
    .slot_event_zero_slots(32'd0), .slot_event_default_slots(16'd0), .slot_event_powers('0),
    .slot_event_power_whole(1'b0),
    .timeline_valid, .link_up(2'b11), .local_mac(48'h0200_0000_0001), .server_mac(48'hFFFF_FFFF_FFFF),
    .uplink_guard(16'(SLOT_SYS * 16 / 125)), .frame_drops(32'd0), .control_drops(16'd0),
    .tx0_data, .tx0_valid, .tx0_last, .tx0_ready(1'b1),
    .tx1_data, .tx1_valid, .tx1_last, .tx1_ready(1'b1),
    .uplink_drops, .parity_errors
  );

  // rx chains: every antenna delivers one slot of samples per slot, starting at the boundary
  integer conv_cycle = 0;
  integer conv_slot = 40;

  always @(negedge conv_clock)
    if (!conv_reset) begin
      iq_valid = '0;
      iq_first = '0;
      if (conv_cycle % SAMPLE_CYCLES == 0)
        for (int a = 0; a < N; a++) begin
          iq[32*a +: 32] = 32'(conv_cycle * 7 + a);
          iq_valid[a] = 1'b1;
          iq_first[a] = (conv_cycle == 0);
          iq_slot[15*a +: 15] = 15'(conv_slot);
        end
      conv_cycle = conv_cycle + 1;
      if (conv_cycle == SLOT_CYCLES) begin
        conv_cycle = 0;
        conv_slot = conv_slot + 1;
      end
    end

  // slot events at the sys equivalent of each boundary
  integer sys_cycle = 0;

  always @(negedge sys_clock)
    if (!sys_reset) begin
      slot_event = 1'b0;
      if (sys_cycle % SLOT_SYS == 2) begin
        slot_event = 1'b1;
        slot_number = 15'(40 + sys_cycle / SLOT_SYS);
        timeline_valid = 1'b1;
      end
      sys_cycle = sys_cycle + 1;
    end

  // no unknown output once the resets are released
  integer unknowns = 0;
  integer frames = 0;

  always @(posedge sys_clock)
    if (!sys_reset) begin
      if (^{tx0_valid, tx1_valid, uplink_drops, parity_errors} === 1'bx) unknowns = unknowns + 1;
      if (tx0_valid && ^{tx0_data, tx0_last} === 1'bx) unknowns = unknowns + 1;
      if (tx1_valid && ^{tx1_data, tx1_last} === 1'bx) unknowns = unknowns + 1;
      if (tx0_valid && tx0_last) frames = frames + 1;
      if (tx1_valid && tx1_last) frames = frames + 1;
    end

  initial begin
    repeat (5) @(negedge sys_clock);
    conv_reset = 1'b0;
    sys_reset = 1'b0;
    repeat (4 * SLOT_SYS) @(negedge sys_clock);
    // three slots with a job: ticks on both ports each slot and four fragments per port per job
    if (unknowns == 0 && frames == 2 * 4 + 2 * 4 * 3 && uplink_drops == 0 && parity_errors == 0)
      $display("PASS four_state (%0d frames)", frames);
    else
      $display("FAIL four_state: %0d unknown samples, %0d frames, %0d drops, %0d parity errors",
               unknowns, frames, uplink_drops, parity_errors);
    $finish;
  end

endmodule
