module register_map_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import qru_pkg::*;

  parameter int ANTENNAS = 4;
  parameter int SLOT_CYCLES = SLOT_CYCLES_FULL;
  parameter int SLOTS_PER_PPS = 2000;

  localparam string VARIANT_NAME = ANTENNAS == 4 ? "A" : "B";
  localparam logic [31:0] LEAD_RESET = 32'(longint'(SLOT_CYCLES) * 3125 * 16 / (3072 * 125));

  // image identity as synthesis would set it, a value of its own in each variant
  localparam logic [31:0] BUILD_ID = ANTENNAS == 4 ? 32'h9E37_79B9 : 32'h7F4A_7C15;
  localparam logic [15:0] RELEASE = ANTENNAS == 4 ? 16'h0105 : 16'h0A0B;
  localparam logic [31:0] LOOP_MASK = 32'((1 << ANTENNAS) - 1);

  // results by case
  string case_name = "setup";
  string case_order[$];
  int    case_passed[string];
  int    case_failed[string];

  task automatic begin_case(input string name);
    case_name = name;
    case_order.push_back(name);
    case_passed[name] = 0;
    case_failed[name] = 0;
  endtask

  task automatic check(input bit condition, input string message);
    if (condition) case_passed[case_name]++;
    else begin
      case_failed[case_name]++;
      if (case_failed[case_name] <= 6) $display("  %0t ps, %s: %s", $time, case_name, message);
    end
  endtask

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #10000 clock = !clock;

  `include "spi_host.svh"

  // status inputs
  logic pps = 1'b0;
  logic conv_clock_present = 1'b0;
  logic conv_running = 1'b0;
  logic pps_aligned = 1'b0;
  logic [SLOT_BITS-1:0] current_slot = '0;
  logic [SLOT_BITS-1:0] next_pps_slot = '0;
  logic pps_taken = 1'b0;
  logic [SLOT_BITS-1:0] pps_taken_slot = '0;
  logic [3:0] lanes_trained = '0;
  logic [75:0] lane_status = '0;
  logic dac_started = 1'b0;
  logic [1:0] link_up = '0;
  logic [31:0] zero_slots = '0;
  logic [31:0] frame_drops = '0;
  logic [15:0] control_drops = '0;
  logic [15:0] uplink_drops = '0;
  logic [15:0] default_slots = '0;
  logic [15:0] parity_errors = '0;
  logic [31:0] fcs_errors = '0;
  logic [15:0] foreign_frames = '0;
  logic [15:0] incomplete_slots = '0;
  logic [32*ANTENNAS-1:0] rx_power = '0;
  logic [SLOT_BITS-1:0] rx_power_slot = '0;
  logic rx_power_whole = 1'b0;
  logic [16*ANTENNAS-1:0] tx_saturations = '0;
  logic mdio_busy = 1'b0;
  logic [15:0] mdio_read_data = '0;

  // configuration outputs
  wire timer_enable, free_run, phy_reset, resume;
  wire [SLOT_BITS-1:0] start_slot, resume_slot;
  wire [9*ANTENNAS-1:0] rx_delay, tx_advance;
  slot_config_t default_config;
  wire [47:0] local_mac, server_mac;
  wire [15:0] decision_lead, uplink_guard;
  wire [ANTENNAS-1:0] loopback;
  wire mdio_start;
  wire [31:0] mdio_command;

  control_registers #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES), .SLOTS_PER_PPS(SLOTS_PER_PPS),
                      .BUILD_ID(BUILD_ID), .RELEASE(RELEASE)) dut (
    .clock(clock), .reset(reset),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .pps(pps),
    .timer_enable(timer_enable), .free_run(free_run), .phy_reset(phy_reset),
    .start_slot(start_slot), .resume(resume), .resume_slot(resume_slot),
    .rx_delay(rx_delay), .tx_advance(tx_advance), .default_config(default_config), .loopback(loopback),
    .local_mac(local_mac), .server_mac(server_mac), .decision_lead(decision_lead), .uplink_guard(uplink_guard),
    .mdio_start(mdio_start), .mdio_command(mdio_command), .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
    .conv_clock_present(conv_clock_present), .conv_running(conv_running), .pps_aligned(pps_aligned),
    .current_slot(current_slot), .next_pps_slot(next_pps_slot), .pps_taken(pps_taken),
    .pps_taken_slot(pps_taken_slot),
    .lanes_trained(lanes_trained), .lane_status(lane_status), .dac_started(dac_started), .link_up(link_up),
    .zero_slots(zero_slots), .frame_drops(frame_drops), .control_drops(control_drops),
    .uplink_drops(uplink_drops), .default_slots(default_slots), .parity_errors(parity_errors),
    .fcs_errors(fcs_errors), .foreign_frames(foreign_frames), .incomplete_slots(incomplete_slots),
    .rx_power(rx_power), .rx_power_slot(rx_power_slot), .rx_power_whole(rx_power_whole),
    .tx_saturations(tx_saturations)
  );

  // register map
  typedef struct {
    string       name;
    logic [31:0] reset_value;
    logic [31:0] mask;
  } writable_t;

  writable_t   writable [logic [15:0]];
  string       read_only [logic [15:0]];
  string       unfitted [logic [15:0]];
  logic [31:0] shadow [logic [15:0]];

  function automatic void add_writable(input logic [15:0] address, input string name, input logic [31:0] reset_value,
                                       input logic [31:0] mask);
    writable[address] = '{name, reset_value, mask};
  endfunction

  function automatic void build_map();
    add_writable(16'h0008, "CONTROL", 32'h0, 32'h7);
    add_writable(16'h000C, "START_SFN", 32'h0, 32'h001F_03FF);
    add_writable(16'h0020, "LOCAL_MAC_HIGH", 32'h0200, 32'hFFFF);
    add_writable(16'h0024, "LOCAL_MAC_LOW", 32'h0000_0001, 32'hFFFF_FFFF);
    add_writable(16'h0028, "SERVER_MAC_HIGH", 32'hFFFF, 32'hFFFF);
    add_writable(16'h002C, "SERVER_MAC_LOW", 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    add_writable(16'h0030, "DECISION_LEAD", LEAD_RESET, 32'hFFFF);
    add_writable(16'h0034, "UPLINK_GUARD", LEAD_RESET, 32'hFFFF);
    add_writable(16'h0040, "DEFAULT_SLOT", 32'hF3, 32'hF3);
    add_writable(16'h0044, "DEFAULT_FREQUENCY", 32'h0, 32'hFFFF_FFFF);
    add_writable(16'h0048, "DEFAULT_PHASE", 32'h0, 32'hFFFF);
    add_writable(16'h004C, "LOOPBACK", 32'h0, LOOP_MASK);
    add_writable(16'h0200, "MDIO_COMMAND", 32'h0, 32'h0FFF_FFFF);
    for (int a = 0; a < 4; a++) begin
      if (a < ANTENNAS) begin
        add_writable(16'(16'h0080 + 4 * a), $sformatf("RX_DELAY %0d", a), 32'h0, 32'h1FF);
        add_writable(16'(16'h0090 + 4 * a), $sformatf("TX_ADVANCE %0d", a), 32'h0, 32'h1FF);
        add_writable(16'(16'h00A0 + 4 * a), $sformatf("DEFAULT_GAIN %0d", a), 32'h0, 32'hFFFF);
        read_only[16'(16'h00C0 + 4 * a)] = $sformatf("LANE_STATUS %0d", a);
        read_only[16'(16'h0140 + 4 * a)] = $sformatf("RX_POWER %0d", a);
        read_only[16'(16'h0160 + 4 * a)] = $sformatf("TX_SATURATIONS %0d", a);
      end else begin
        unfitted[16'(16'h0080 + 4 * a)] = $sformatf("RX_DELAY %0d", a);
        unfitted[16'(16'h0090 + 4 * a)] = $sformatf("TX_ADVANCE %0d", a);
        unfitted[16'(16'h00A0 + 4 * a)] = $sformatf("DEFAULT_GAIN %0d", a);
        unfitted[16'(16'h00C0 + 4 * a)] = $sformatf("LANE_STATUS %0d", a);
        unfitted[16'(16'h0140 + 4 * a)] = $sformatf("RX_POWER %0d", a);
        unfitted[16'(16'h0160 + 4 * a)] = $sformatf("TX_SATURATIONS %0d", a);
      end
    end
    read_only[16'h0000] = "ID";
    read_only[16'h0004] = "VARIANT";
    read_only[16'h0010] = "STATUS";
    read_only[16'h0014] = "CURRENT_SLOT";
    read_only[16'h0018] = "BUILD_ID";
    read_only[16'h001C] = "RELEASE";
    read_only[16'h0100] = "ZERO_SLOTS";
    read_only[16'h0104] = "FRAME_DROPS";
    read_only[16'h0108] = "CONTROL_DROPS";
    read_only[16'h010C] = "UPLINK_DROPS";
    read_only[16'h0110] = "DEFAULT_SLOTS";
    read_only[16'h0114] = "PARITY_ERRORS";
    read_only[16'h0118] = "FCS_ERRORS 0";
    read_only[16'h011C] = "FCS_ERRORS 1";
    read_only[16'h0120] = "FOREIGN_FRAMES";
    read_only[16'h0124] = "PPS_COUNT";
    read_only[16'h0128] = "INCOMPLETE_SLOTS";
    read_only[16'h0150] = "RX_POWER_SLOT";
    read_only[16'h0204] = "MDIO_STATUS";
  endfunction

  function automatic string name_of(input logic [15:0] address);
    if (writable.exists(address)) return writable[address].name;
    if (read_only.exists(address)) return read_only[address];
    if (unfitted.exists(address)) return {unfitted[address], " (unfitted)"};
    return $sformatf("unlisted %04x", address);
  endfunction

  function automatic void reset_shadow();
    foreach (writable[address]) shadow[address] = writable[address].reset_value;
  endfunction

  int pps_edges = 0;

  // expected words
  function automatic logic [31:0] expected(input logic [15:0] address);
    logic [31:0] status;

    if (writable.exists(address)) return shadow[address];
    if (unfitted.exists(address)) return '0;
    if (!read_only.exists(address)) return '0;

    status = {24'b0, !conv_clock_present, dac_started, link_up[1], link_up[0], pps_aligned, conv_running,
              &lanes_trained[ANTENNAS-1:0], conv_clock_present};
    for (int a = 0; a < ANTENNAS; a++) begin
      if (address == 16'(16'h00C0 + 4 * a)) return {13'b0, lane_status[19*a+:19]};
      if (address == 16'(16'h0140 + 4 * a)) return rx_power[32*a+:32];
      if (address == 16'(16'h0160 + 4 * a)) return {16'b0, tx_saturations[16*a+:16]};
    end
    case (address)
      16'h0000: return 32'h5152_0001;
      16'h0004: return 32'(ANTENNAS);
      16'h0010: return status;
      16'h0014: return {17'b0, current_slot};
      16'h0018: return BUILD_ID;
      16'h001C: return {16'b0, RELEASE};
      16'h0100: return zero_slots;
      16'h0104: return frame_drops;
      16'h0108: return {16'b0, control_drops};
      16'h010C: return {16'b0, uplink_drops};
      16'h0110: return {16'b0, default_slots};
      16'h0114: return {16'b0, parity_errors};
      16'h0118: return {16'b0, fcs_errors[15:0]};
      16'h011C: return {16'b0, fcs_errors[31:16]};
      16'h0120: return {16'b0, foreign_frames};
      16'h0124: return 32'(pps_edges);
      16'h0128: return {16'b0, incomplete_slots};
      16'h0150: return {15'b0, rx_power_whole, 1'b0, rx_power_slot};
      16'h0204: return {mdio_busy, 15'b0, mdio_read_data};
      default: return 'x;
    endcase
  endfunction

  task automatic read_check(input logic [15:0] address, input string when);
    logic [31:0] value;
    spi_read(address, value);
    check(value === expected(address), $sformatf("%s reads %08x, expected %08x %s", name_of(address), value,
                                                 expected(address), when));
  endtask

  task automatic check_map(input string when);
    foreach (writable[address]) read_check(address, when);
    foreach (read_only[address]) read_check(address, when);
    foreach (unfitted[address]) read_check(address, when);
  endtask

  // LANE_STATUS bits 7:2 and 15 stay zero, as the converter receiver drives them
  task automatic randomize_status();
    conv_clock_present = 1'($urandom);
    conv_running = 1'($urandom);
    pps_aligned = 1'($urandom);
    current_slot = 15'($urandom_range(0, 20479));
    lanes_trained = 4'($urandom);
    for (int c = 0; c < 4; c++) lane_status[19*c+:19] = 19'($urandom) & 19'h7_7F03;
    dac_started = 1'($urandom);
    link_up = 2'($urandom);
    zero_slots = $urandom;
    frame_drops = $urandom;
    control_drops = 16'($urandom);
    uplink_drops = 16'($urandom);
    default_slots = 16'($urandom);
    parity_errors = 16'($urandom);
    fcs_errors = $urandom;
    foreign_frames = 16'($urandom);
    incomplete_slots = 16'($urandom);
    for (int a = 0; a < ANTENNAS; a++) rx_power[32*a+:32] = $urandom;
    rx_power_slot = 15'($urandom_range(0, 20479));
    rx_power_whole = 1'($urandom);
    for (int a = 0; a < ANTENNAS; a++) tx_saturations[16*a+:16] = 16'($urandom);
    mdio_busy = 1'($urandom);
    mdio_read_data = 16'($urandom);
  endtask

  task automatic clear_status();
    {conv_clock_present, conv_running, pps_aligned, dac_started, rx_power_whole, mdio_busy} = '0;
    {current_slot, next_pps_slot, lanes_trained, lane_status, link_up, rx_power_slot} = '0;
    {zero_slots, frame_drops, control_drops, uplink_drops, default_slots, parity_errors} = '0;
    {fcs_errors, foreign_frames, incomplete_slots, rx_power, tx_saturations, mdio_read_data} = '0;
  endtask

  function automatic logic [31:0] random_field(input logic [15:0] address);
    case (address)
      16'h000C: return {11'b0, 5'($urandom_range(0, 19)), 6'b0, 10'($urandom_range(0, 1023))};
      16'h0030, 16'h0034: return 32'($urandom_range(1, SLOT_CYCLES * 3125 / 3072 - 1));
      default: return $urandom & writable[address].mask;
    endcase
  endfunction

  // configuration outputs
  task automatic check_outputs(input string when);
    logic [31:0] start;
    start = shadow[16'h000C];
    check({phy_reset, free_run, timer_enable} == shadow[16'h0008][2:0], $sformatf("CONTROL outputs %s", when));
    check(start_slot == 15'(start[9:0] * 20 + start[20:16]),
          $sformatf("start slot %0d from SFN %0d slot %0d %s", start_slot, start[9:0], start[20:16], when));
    check(local_mac == {shadow[16'h0020][15:0], shadow[16'h0024]}, $sformatf("local address %s", when));
    check(server_mac == {shadow[16'h0028][15:0], shadow[16'h002C]}, $sformatf("server address %s", when));
    check(decision_lead == shadow[16'h0030][15:0], $sformatf("decision lead %s", when));
    check(uplink_guard == shadow[16'h0034][15:0], $sformatf("uplink guard %s", when));
    check(default_config.direction == shadow[16'h0040][1:0] && default_config.antenna_mask == shadow[16'h0040][7:4],
          $sformatf("default direction and mask %s", when));
    check(default_config.nco_frequency == shadow[16'h0044], $sformatf("default frequency %s", when));
    check(default_config.nco_phase == shadow[16'h0048][15:0], $sformatf("default phase %s", when));
    for (int a = 0; a < ANTENNAS; a++) begin
      check(rx_delay[9*a+:9] == shadow[16'(16'h0080 + 4 * a)][8:0], $sformatf("receive delay %0d %s", a, when));
      check(tx_advance[9*a+:9] == shadow[16'(16'h0090 + 4 * a)][8:0], $sformatf("transmit advance %0d %s", a, when));
      check(default_config.gain[a] == shadow[16'(16'h00A0 + 4 * a)][15:0], $sformatf("default gain %0d %s", a, when));
    end
    for (int a = ANTENNAS; a < 4; a++)
      check(default_config.gain[a] == '0, $sformatf("default gain of unfitted antenna %0d is zero %s", a, when));
    check(32'(loopback) == shadow[16'h004C], $sformatf("loop bits %b %s", loopback, when));
  endtask

  // every register from 0x0010 to 0x0050 and the first delay, each against its expected value
  task automatic check_neighbours(input string when);
    for (int address = 16'h0010; address <= 16'h0050; address += 4) read_check(16'(address), when);
    read_check(16'h0080, when);
  endtask

  int mdio_starts = 0;

  always @(posedge clock)
    if (mdio_start) mdio_starts++;

  task automatic pps_pulses(input int count);
    for (int i = 0; i < count; i++) begin
      #($urandom_range(40000, 500000) * 1ps);
      pps = 1'b1;
      pps_edges++;
      #($urandom_range(40000, 500000) * 1ps);
      pps = 1'b0;
    end
  endtask

  // a pps edge and, lag ns after it (before it when negative), a marker that brings conv's value, or the
  // edge alone, which adds 2,000 in ctl
  task automatic resume_step(input bit with_edge, input int lag, input bit taken, input logic [SLOT_BITS-1:0] value,
                             input string what);
    if (taken && lag < 0) begin
      {conv_running, next_pps_slot, pps_taken_slot, pps_taken} = {1'b1, value, value, !pps_taken};
      #(-lag * 1ns);
    end
    if (with_edge) begin
      pps = 1'b1;
      pps_edges++;
    end
    if (taken && lag >= 0) begin
      #(lag * 1ns);
      {conv_running, next_pps_slot, pps_taken_slot, pps_taken} = {1'b1, value, value, !pps_taken};
    end
    #2us;
    pps = 1'b0;
    #1us;
    check(resume_slot == value, $sformatf("resume slot %0d after %s, expected %0d", resume_slot, what, value));
  endtask

  task automatic release_reset();
    @(posedge clock);
    #1ns;
    reset = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic [63:0] received;
    logic [15:0] address;
    int starts_before;
    int seed;

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    build_map();
    if ($test$plusargs("flip_reset"))
      add_writable(16'h0040, "DEFAULT_SLOT", 32'hF2, writable[16'h0040].mask);
    reset_shadow();
    repeat (4) @(posedge clock);
    release_reset();
    repeat (4) @(posedge clock);

    begin_case("reset_values");
    check_map("after reset");
    check_outputs("after reset");

    begin_case("read_write");
    for (int round = 0; round < 3; round++) begin
      foreach (writable[address]) begin
        shadow[address] = random_field(address);
        spi_write(address, shadow[address]);
        read_check(address, "after its write");
      end
      check_map($sformatf("after round %0d of writes", round));
      check_outputs($sformatf("after round %0d of writes", round));
    end
    foreach (writable[address]) begin
      for (int b = 0; b < 32; b++) begin
        if (!writable[address].mask[b] || address == 16'h0030 || address == 16'h0034) continue;
        shadow[address] = 32'(1) << b;
        spi_write(address, shadow[address]);
        read_check(address, $sformatf("with bit %0d alone", b));
      end
    end
    check_outputs("after the walking ones");

    begin_case("reserved_bits");
    foreach (writable[address]) begin
      if (address == 16'h0030 || address == 16'h0034) continue;
      spi_write(address, 32'hFFFF_FFFF);
      shadow[address] = writable[address].mask;
      read_check(address, "after writing all ones");
      spi_write(address, 32'h0);
      shadow[address] = 32'h0;
      read_check(address, "after writing zero");
    end
    check_outputs("after the reserved bits");

    begin_case("read_only");
    randomize_status();
    mdio_busy = 1'b0;
    foreach (read_only[address]) begin
      spi_write(address, 32'hFFFF_FFFF);
      spi_write(address, 32'h0000_0000);
      spi_write(address, $urandom);
      read_check(address, "after writes to it");
    end
    foreach (unfitted[address]) begin
      spi_write(address, $urandom | 32'h1);
      read_check(address, "after a write to it");
    end
    check_map("after writes to read-only registers");
    check_outputs("after writes to read-only registers");

    begin_case("unlisted");
    for (int a = 0; a < 16'h0400; a++) begin
      address = 16'(a);
      if (writable.exists(address) || read_only.exists(address) || unfitted.exists(address)) continue;
      if (a % 4 == 0) spi_write(address, 32'hFFFF_FFFF);
      read_check(address, "unlisted");
    end
    for (int i = 0; i < 200; i++) begin
      address = 16'($urandom_range(16'h0400, 16'hFFFF));
      spi_write(address, $urandom);
      read_check(address, "unlisted");
    end
    check_map("after writes to unlisted addresses");
    check_outputs("after writes to unlisted addresses");

    begin_case("status_inputs");
    for (int round = 0; round < 12; round++) begin
      randomize_status();
      if (round < 2) conv_clock_present = 1'(round);
      if (round == 2) lanes_trained = 4'((1 << ANTENNAS) - 1);
      if (round == 3) lanes_trained = 4'((1 << ANTENNAS) - 2);
      if (round == 4) lanes_trained = ANTENNAS == 2 ? 4'b1100 : 4'b0111;
      foreach (read_only[address]) read_check(address, $sformatf("in round %0d", round));
      foreach (unfitted[address]) read_check(address, $sformatf("in round %0d", round));
    end
    clear_status();

    begin_case("pps_count");
    read_check(16'h0124, "before any edge");
    pps_pulses(37);
    #1us;
    read_check(16'h0124, "after 37 edges");
    spi_write(16'h0124, 32'h0);
    read_check(16'h0124, "after a write to it");

    // the slot number kept for a restart, with markers before and after the edges they match and edges
    // that no marker matches while the status still shows the timer running, as after a clock stop
    begin_case("resume_slot");
    shadow[16'h0008] = 32'h1;
    spi_write(16'h0008, shadow[16'h0008]);
    conv_clock_present = 1'b1;
    resume_step(1'b1, 150, 1'b1, 15'd2100, "start edge, marker after it");
    check(resume, "resume set once the timer runs");
    resume_step(1'b1, 150, 1'b1, 15'd4100, "marker after the edge");
    resume_step(1'b1, -40, 1'b1, 15'd6100, "marker before the edge");
    resume_step(1'b1, 0, 1'b0, 15'd8100, "edge without a marker, status still running");
    conv_clock_present = 1'b0;
    #30ns;
    {conv_running, next_pps_slot, pps_taken_slot, pps_taken} = '0;
    resume_step(1'b1, 0, 1'b0, 15'd10100, "edge while conv is held");
    conv_clock_present = 1'b1;
    #1us;
    check(resume_slot == 15'd10100, $sformatf("resume slot %0d after the release of a conv reset", resume_slot));
    resume_step(1'b1, 150, 1'b1, 15'd12100, "restart edge, marker after it");
    resume_step(1'b1, 150, 1'b0, 15'd14100, "a second edge without a marker");
    shadow[16'h0008] = 32'h0;
    spi_write(16'h0008, shadow[16'h0008]);
    clear_status();
    #100ns;
    {pps_taken, pps_taken_slot} = '0;

    begin_case("mdio_command");
    mdio_busy = 1'b0;
    starts_before = mdio_starts;
    shadow[16'h0200] = 32'h0ABC_1234;
    spi_write(16'h0200, shadow[16'h0200]);
    #1us;
    check(mdio_starts == starts_before + 1, $sformatf("one start for a command, saw %0d", mdio_starts - starts_before));
    check(mdio_command[27:0] == shadow[16'h0200][27:0], "command fields at the master");
    read_check(16'h0200, "after a command");
    mdio_busy = 1'b1;
    spi_write(16'h0200, 32'h0543_8765);
    #1us;
    check(mdio_starts == starts_before + 1, "no start for a command while busy");
    check(mdio_command[27:0] == shadow[16'h0200][27:0], "command fields at the master kept while busy");
    read_check(16'h0200, "after a command while busy");
    mdio_busy = 1'b0;
    spi_write(16'h0204, 32'hFFFF_FFFF);
    #1us;
    check(mdio_starts == starts_before + 1, "no start for a write to MDIO_STATUS");
    read_check(16'h0204, "after a write to it");

    begin_case("short_frames");
    for (int bits = 1; bits < 56; bits += (bits < 48 ? 7 : 1)) begin
      spi_frame(bits, {8'h01, 16'h0044, 32'h5A5A_A5A5, 8'h00}, received);
      read_check(16'h0044, $sformatf("after a write frame cut after %0d bits", bits));
    end
    for (int bits = 8; bits < 64; bits += 8) begin
      spi_read_frame = 1'b1;
      spi_frame(bits, {8'h02, 16'h0000, 8'h00, 32'h0}, received);
      read_check(16'h0008, $sformatf("after a read frame cut after %0d bits", bits));
    end
    check_map("after the short frames");

    begin_case("sck_rates");
    foreach (writable[address]) begin
      spi_half = ($urandom_range(0, 1) ? 100ns : 100ns + $urandom_range(1, 400000) * 1ps);
      shadow[address] = random_field(address);
      spi_write(address, shadow[address]);
      spi_half = 100ns + $urandom_range(0, 400000) * 1ps;
      read_check(address, $sformatf("with SCK half period %0t", spi_half));
    end
    spi_half = 100ns;
    check_outputs("after the SCK rates");

    begin_case("ctl_reset");
    foreach (writable[address]) begin
      if (address == 16'h0200) continue;
      shadow[address] = random_field(address);
      spi_write(address, shadow[address]);
    end
    pps_pulses(3);
    fork
      spi_write(16'h0048, 32'h0000_1357);
      begin
        wait (spi_rises == 40);
        #50ns;
        reset = 1'b1;
      end
    join
    spi_write(16'h0044, 32'h2468_ACE0);
    repeat (3) @(posedge clock);
    check(!timer_enable && !phy_reset && !mdio_start, "configuration outputs cleared during reset");
    reset_shadow();
    pps_edges = 0;
    @(posedge clock);
    #1ns;
    reset = 1'b0;
    #1ns;
    spi_cs_n = 1'b0;
    spi_frame(56, {8'h01, 16'h0048, 32'h0000_0BAD, 8'h00}, received);
    shadow[16'h0048] = 32'h0000_0BAD;
    check_map("after the ctl reset");
    check_outputs("after the ctl reset");

    begin_case("build_identity");
    randomize_status();
    read_check(16'h0018, "");
    read_check(16'h001C, "");
    check(expected(16'h0018) == BUILD_ID && expected(16'h001C) == 32'(RELEASE), "identity values of the map");
    foreach (writable[address]) begin
      if (address == 16'h0200) continue;
      shadow[address] = random_field(address);
      spi_write(address, shadow[address]);
    end
    check_neighbours("before writes to the identity");
    for (int k = 0; k < 3; k++) begin
      value = k == 0 ? 32'hFFFF_FFFF : k == 1 ? 32'h0 : $urandom;
      spi_write(16'h0018, value);
      spi_write(16'h001C, ~value);
      check_neighbours($sformatf("after writes of %08x to BUILD_ID and RELEASE", value));
    end
    check_outputs("after writes to the identity");
    clear_status();

    begin_case("loopback");
    for (int bits = 0; bits < 16; bits++) begin
      spi_write(16'h004C, 32'(bits) | 32'hFFFF_FFF0 & $urandom);
      shadow[16'h004C] = 32'(bits) & LOOP_MASK;
      read_check(16'h004C, $sformatf("after a write of %b", 4'(bits)));
      check(32'(loopback) == shadow[16'h004C], $sformatf("loop bits %b after a write of %b", loopback, 4'(bits)));
    end
    spi_write(16'h004C, 32'hF);
    shadow[16'h004C] = LOOP_MASK;
    spi_read(16'h004C, value);
    check(value[3:0] == (ANTENNAS == 4 ? 4'hF : 4'h3), $sformatf("LOOPBACK reads %b after a write of 1111", value[3:0]));

    // the registers either side, and the unlisted word after it
    shadow[16'h0048] = 32'h0000_C3A5;
    spi_write(16'h0048, shadow[16'h0048]);
    spi_write(16'h0050, 32'hFFFF_FFFF);
    spi_write(16'h004D, 32'h0);
    spi_write(16'h004E, 32'h0);
    check_neighbours("after writes beside LOOPBACK");
    shadow[16'h004C] = 32'h5 & LOOP_MASK;
    spi_write(16'h004C, 32'h5);
    check_neighbours("after a LOOPBACK write");
    check_outputs("after the loop writes");

    begin_case("miso_after_data");
    check(spi_high_after == 0, $sformatf("MISO high after the last data bit in %0d ctl cycles", spi_high_after));

    begin_case("miso_timing");
    check(spi_changes > 1000 && spi_late_changes == 0,
          $sformatf("%0d of %0d MISO changes later than 60 ns after SCK fell, latest %0t", spi_late_changes,
                    spi_changes, spi_latest_change));
    check(spi_high_outside == 0, $sformatf("MISO high outside the data bytes in %0d ctl cycles", spi_high_outside));

    finish();
  end

  function automatic void finish();
    int passed = 0;
    int failed = 0;
    foreach (case_order[i]) begin
      string name = case_order[i];
      if (case_failed[name] == 0 && case_passed[name] > 0) begin
        passed++;
        $display("PASS %s %s (%0d checks)", VARIANT_NAME, name, case_passed[name]);
      end else begin
        failed++;
        $display("FAIL %s %s (%0d of %0d checks failed)", VARIANT_NAME, name, case_failed[name],
                 case_passed[name] + case_failed[name]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endfunction

  initial begin
    #200ms;
    $display("FAIL %s time-out (in %s)", VARIANT_NAME, case_name);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
