module mdio_phy #(
  parameter logic [4:0] ADDRESS = 5'd0
) (
  input  logic mdc,
  input  logic reset,
  inout  wire  mdio,
  input  int   delay_ps
);
  timeunit 1ps;
  timeprecision 1ps;

  logic [15:0] registers [32];
  logic        drive = 1'b0;
  logic        value = 1'b0;
  int          writes = 0;
  int          reads = 0;
  realtime     released = -1s;

  assign mdio = drive ? value : 1'bz;

  initial
    for (int i = 0; i < 32; i++) registers[i] = 16'($urandom);

  // frame parser, abandoned on reset
  bit aborted;

  task automatic rise();
    @(posedge mdc or posedge reset);
    aborted = reset;
  endtask

  task automatic parse();
    int ones = 0;
    logic [11:0] header;
    logic [15:0] data;

    while (ones < 32) begin
      rise();
      if (aborted) return;
      ones = (mdio === 1'b1) ? ones + 1 : 0;
    end
    do begin
      rise();
      if (aborted) return;
    end while (mdio === 1'b1);
    rise();
    if (aborted || mdio !== 1'b1) return;
    for (int i = 11; i >= 0; i--) begin
      rise();
      if (aborted) return;
      header[i] = mdio;
    end
    if (header[9:5] != ADDRESS || !(header[11:10] inside {2'b01, 2'b10})) return;

    // read answer
    if (header[11:10] == 2'b10) begin
      data = registers[header[4:0]];
      rise();
      if (aborted) return;
      #(delay_ps * 1ps);
      drive = 1'b1;
      value = 1'b0;
      for (int i = 15; i >= -1; i--) begin
        rise();
        if (aborted) return;
        #(delay_ps * 1ps);
        if (i >= 0) value = data[i];
        else begin
          released = $realtime;
          drive = 1'b0;
        end
      end
      reads++;
      return;
    end

    for (int i = 0; i < 2; i++) begin
      rise();
      if (aborted) return;
    end
    for (int i = 15; i >= 0; i--) begin
      rise();
      if (aborted) return;
      data[i] = mdio;
    end
    registers[header[4:0]] = data;
    writes++;
  endtask

  always @(posedge reset) begin
    released = $realtime;
    drive = 1'b0;
  end

  initial forever begin
    parse();
    if (aborted) wait (!reset);
  end

endmodule

module mdio_master_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam logic [4:0] PHY_A = 5'd1;
  localparam logic [4:0] PHY_B = 5'd22;
  localparam logic [4:0] NO_PHY = 5'd9;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;

  // results by case
  string case_name = "setup";
  string case_order[$];
  int    case_passed[string];
  int    case_failed[string];

  task automatic begin_case(input string name);
    case_name = name;
    if (!case_passed.exists(name)) begin
      case_order.push_back(name);
      case_passed[name] = 0;
      case_failed[name] = 0;
    end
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

  // register file and master as in qru_top, with a direct port for the master alone
  wire        mdio_start;
  wire [31:0] mdio_command;
  wire        busy;
  wire [15:0] read_data;
  wire        mdc;
  wire        mdio;

  logic        direct = 1'b0;
  logic        direct_start = 1'b0;
  logic [1:0]  direct_op = '0;
  logic [4:0]  direct_phy = '0;
  logic [4:0]  direct_register = '0;
  logic [15:0] direct_data = '0;

  wire        start = direct ? direct_start : mdio_start;
  wire [1:0]  op = direct ? direct_op : mdio_command[27:26];
  wire [4:0]  phy = direct ? direct_phy : mdio_command[25:21];
  wire [4:0]  register_address = direct ? direct_register : mdio_command[20:16];
  wire [15:0] write_data = direct ? direct_data : mdio_command[15:0];

  control_registers registers (
    .clock(clock), .reset(reset),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso), .pps(1'b0),
    .timer_enable(), .free_run(), .phy_reset(), .start_slot(), .resume(), .resume_slot(),
    .rx_delay(), .tx_advance(), .default_config(), .local_mac(), .server_mac(), .decision_lead(), .uplink_guard(),
    .mdio_start(mdio_start), .mdio_command(mdio_command), .mdio_busy(busy), .mdio_read_data(read_data),
    .conv_clock_present(1'b1), .conv_running(1'b0), .pps_aligned(1'b0), .current_slot('0), .next_pps_slot('0),
    .lanes_trained('0), .lane_status('0), .dac_started(1'b0), .link_up('0), .zero_slots('0), .frame_drops('0),
    .control_drops('0), .uplink_drops('0), .default_slots('0), .parity_errors('0), .fcs_errors('0),
    .foreign_frames('0), .incomplete_slots('0), .rx_power('0), .rx_power_slot('0), .rx_power_whole(1'b0),
    .tx_saturations('0)
  );

  mdio_master master (
    .clock(clock), .reset(reset),
    .start(start), .op(op), .phy(phy), .register_address(register_address), .write_data(write_data),
    .busy(busy), .read_data(read_data), .mdc(mdc), .mdio(mdio)
  );

  // board pull-up
  logic pull = 1'b1;
  assign (weak0, weak1) mdio = pull;

  int phy_delay_ps = 0;

  mdio_phy #(.ADDRESS(PHY_A)) phy_a (.mdc(mdc), .reset(reset), .mdio(mdio), .delay_ps(phy_delay_ps));
  mdio_phy #(.ADDRESS(PHY_B)) phy_b (.mdc(mdc), .reset(reset), .mdio(mdio), .delay_ps(phy_delay_ps));

  wire phy_driving = phy_a.drive || phy_b.drive;

  // bits on the wire
  typedef enum { MASTER, RELEASED, PHY } driver_t;

  typedef struct {
    logic    level;
    driver_t driver;
  } wire_bit_t;

  wire_bit_t wire_bits[$];
  bit        probing = 1'b0;

  task automatic probe(output driver_t driver, output logic level);
    level = mdio;
    if (phy_driving) driver = PHY;
    else begin
      probing = 1'b1;
      pull = 1'b0;
      #1ps;
      driver = (level === 1'b0 || mdio === 1'b1) ? MASTER : RELEASED;
      pull = 1'b1;
      #1ps;
      probing = 1'b0;
    end
  endtask

  // the line is probed 50 ns before each rising edge, where master and PHY bits are both stable. The first
  // edge of a frame has no falling edge before it, so it is probed 5 ns after the edge.
  wire_bit_t before_rise;
  realtime   before_rise_time = -1;

  always @(negedge mdc) begin
    #150ns;
    if (!mdc && !reset) begin
      driver_t driver;
      logic level;
      probe(driver, level);
      before_rise = '{level, driver};
      before_rise_time = $realtime;
    end
  end

  always @(posedge mdc) begin
    wire_bit_t sample;
    if (before_rise_time >= 0 && $realtime - before_rise_time < 60ns) sample = before_rise;
    else begin
      driver_t driver;
      logic level;
      level = mdio;
      #5ns;
      probe(driver, sample.level);
      sample.driver = driver;
      if (sample.level !== level) sample.driver = PHY;
    end
    wire_bits.push_back(sample);
  end

  // mdc and mdio timing
  realtime last_rise = 0;
  realtime last_fall = 0;
  realtime last_master_change = 0;
  int      mdc_errors = 0;
  int      setup_errors = 0;
  int      hold_errors = 0;
  string   timing_error = "";
  realtime shortest_setup = 1s;
  realtime shortest_hold = 1s;
  realtime shortest_high = 1s;
  realtime longest_high = 0;

  always @(posedge mdc) begin
    if (last_fall > 0 && $realtime - last_fall < 10us && ($realtime - last_fall < 199.9ns ||
                                                           $realtime - last_fall > 200.1ns))
      mdc_errors++;
    if (!phy_driving && $realtime - last_master_change < shortest_setup)
      shortest_setup = $realtime - last_master_change;
    if (!phy_driving && $realtime - last_master_change < 10ns) begin
      setup_errors++;
      if (timing_error == "") timing_error = $sformatf("setup %0t ps at %0t ps", $realtime - last_master_change,
                                                       $realtime);
    end
    last_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (!reset) begin
      if ($realtime - last_rise < shortest_high) shortest_high = $realtime - last_rise;
      if ($realtime - last_rise > longest_high) longest_high = $realtime - last_rise;
      if ($realtime - last_rise < 199.9ns || $realtime - last_rise > 200.1ns) mdc_errors++;
    end
    last_fall = $realtime;
  end

  // a PHY release with no delay reaches the line at the next ctl edge under Verilator, so changes up to 20 ns
  // after a release belong to the PHY
  always @(mdio)
    if (!probing && !phy_driving && $realtime - phy_a.released > 20ns && $realtime - phy_b.released > 20ns) begin
      last_master_change = $realtime;
      if (last_rise > 0 && $realtime - last_rise < shortest_hold) shortest_hold = $realtime - last_rise;
      if (last_rise > 0 && $realtime - last_rise < 10ns) begin
        hold_errors++;
        if (timing_error == "") timing_error = $sformatf("hold %0t ps at %0t ps", $realtime - last_rise, $realtime);
      end
    end

  // busy length
  int busy_cycles = 0;
  int busy_lengths[$];
  int late_busy = 0;
  bit started_last = 1'b0;

  always @(posedge clock)
    if (reset) begin
      busy_cycles = 0;
      started_last = 1'b0;
    end else begin
      if (started_last && !busy) late_busy++;
      started_last = start && !busy;
      if (busy) busy_cycles++;
      else if (busy_cycles > 0) begin
        busy_lengths.push_back(busy_cycles);
        busy_cycles = 0;
      end
    end

  function automatic string bit_name(input int index);
    if (index < 32) return $sformatf("preamble %0d", index);
    if (index < 34) return $sformatf("start %0d", index - 32);
    if (index < 36) return $sformatf("op %0d", index - 34);
    if (index < 41) return $sformatf("PHY address bit %0d", 40 - index);
    if (index < 46) return $sformatf("register address bit %0d", 45 - index);
    if (index < 48) return $sformatf("turnaround %0d", index - 46);
    return $sformatf("data bit %0d", 63 - index);
  endfunction

  bit wrong_turnaround = 1'b0;

  task automatic check_frame(input logic [1:0] code, input logic [4:0] address, input logic [4:0] number,
                             input logic [15:0] data, input string what);
    logic [63:0] levels;
    logic [1:0] turnaround;
    bit present;
    int errors = 0;

    present = address == PHY_A || address == PHY_B;
    if (code != OP_READ) turnaround = wrong_turnaround ? 2'b01 : 2'b10;
    else turnaround = present ? 2'b10 : 2'b11;
    levels = {32'hFFFF_FFFF, 2'b01, code, address, number, turnaround, data};
    check(wire_bits.size() == 64, $sformatf("%s: %0d rising MDC edges, expected 64", what, wire_bits.size()));
    for (int i = 0; i < 64 && i < wire_bits.size(); i++) begin
      driver_t driver = MASTER;
      if (code == OP_READ && i >= 46) driver = (present && i >= 47) ? PHY : RELEASED;
      if (wire_bits[i].level !== levels[63 - i] || wire_bits[i].driver != driver) begin
        errors++;
        if (errors <= 3)
          check(1'b0, $sformatf("%s: %s is %b driven by %s, expected %b by %s", what, bit_name(i),
                                wire_bits[i].level, wire_bits[i].driver.name(), levels[63 - i], driver.name()));
      end
    end
    check(errors == 0, $sformatf("%s: %0d wrong bits", what, errors));
    wire_bits.delete();
  endtask

  // commands through SPI
  task automatic read_status(output logic [31:0] value);
    spi_read(16'h0204, value);
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] value;
    int polls = 0;
    do begin
      read_status(value);
      polls++;
    end while (value[31] && polls < 20);
    check(!value[31], $sformatf("%s: MDIO_STATUS busy clears", what));
    #1us;
  endtask

  logic [15:0] last_read = '0;

  task automatic command(input logic [1:0] code, input logic [4:0] address, input logic [4:0] number,
                         input logic [15:0] data, input string what);
    logic [31:0] value;
    logic [15:0] expected_data;
    bit present;

    present = address == PHY_A || address == PHY_B;
    expected_data = address == PHY_A ? phy_a.registers[number] : phy_b.registers[number];
    wire_bits.delete();
    spi_write(16'h0200, {4'b0, code, address, number, data});

    read_status(value);
    check(value[31], $sformatf("%s: MDIO_STATUS busy after the command", what));
    check(value[15:0] == last_read, $sformatf("%s: read data %04x held while busy, expected %04x", what, value[15:0],
                                              last_read));
    spi_read(16'h0200, value);
    check(value == {4'b0, code, address, number, data}, $sformatf("%s: MDIO_COMMAND reads %08x", what, value));
    wait_idle(what);

    if (code == OP_READ) check_frame(code, address, number, present ? expected_data : 16'hFFFF, what);
    else check_frame(code, address, number, data, what);

    if (code == OP_READ) last_read = present ? expected_data : 16'hFFFF;
    read_status(value);
    check(value == {16'b0, last_read}, $sformatf("%s: MDIO_STATUS %08x, expected %08x", what, value, last_read));
  endtask

  task automatic release_reset();
    @(posedge clock);
    #1ns;
    reset = 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic [63:0] received;
    logic [4:0] number;
    logic [15:0] data;
    int writes_before;
    int reads_before;
    int seed;
    int delays[6] = '{0, 1000, 100000, 200000, 299000, 300000};

    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($test$plusargs("wrong_turnaround")) wrong_turnaround = 1'b1;
    repeat (4) @(posedge clock);
    release_reset();
    repeat (4) @(posedge clock);

    begin_case("idle");
    read_status(value);
    check(value == 32'h0, $sformatf("MDIO_STATUS after reset %08x", value));
    spi_read(16'h0200, value);
    check(value == 32'h0, $sformatf("MDIO_COMMAND after reset %08x", value));
    check(wire_bits.size() == 0 && !mdc, "no MDC edge after reset");

    begin_case("write_frame");
    for (int i = 0; i < 6; i++) begin
      logic [4:0] address = i % 2 ? PHY_B : PHY_A;
      number = 5'($urandom);
      data = 16'($urandom);
      writes_before = address == PHY_A ? phy_a.writes : phy_b.writes;
      command(OP_WRITE, address, number, data, $sformatf("write %0d of %04x to PHY %0d register %0d", i, data,
                                                        address, number));
      if (address == PHY_A) check(phy_a.writes == writes_before + 1 && phy_a.registers[number] == data,
                                  "PHY A took the write");
      else check(phy_b.writes == writes_before + 1 && phy_b.registers[number] == data, "PHY B took the write");
    end

    begin_case("read_frame");
    foreach (delays[k]) begin
      phy_delay_ps = delays[k];
      for (int i = 0; i < 2; i++) begin
        logic [4:0] address = i % 2 ? PHY_B : PHY_A;
        reads_before = address == PHY_A ? phy_a.reads : phy_b.reads;
        command(OP_READ, address, 5'($urandom), 16'($urandom), $sformatf("read of PHY %0d at %0d ps", address,
                                                                         phy_delay_ps));
        check((address == PHY_A ? phy_a.reads : phy_b.reads) == reads_before + 1, "the PHY answered");
      end
    end
    phy_delay_ps = 150000;

    begin_case("absent_phy");
    command(OP_READ, NO_PHY, 5'd2, 16'h0, "read of an absent PHY");
    command(OP_WRITE, PHY_A, 5'd2, 16'h1234, "write after an absent PHY");
    check(phy_a.registers[2] == 16'h1234, "PHY A took the write after the absent read");

    begin_case("other_ops");
    writes_before = phy_a.writes;
    reads_before = phy_a.reads;
    command(2'b00, PHY_A, 5'd3, 16'hC3A5, "op 00");
    command(2'b11, PHY_A, 5'd4, 16'h5A3C, "op 11");
    check(phy_a.writes == writes_before && phy_a.reads == reads_before, "PHY A took no access for ops 00 and 11");

    begin_case("read_data_held");
    command(OP_READ, PHY_B, 5'd7, 16'h0, "read before writes");
    command(OP_WRITE, PHY_B, 5'd8, 16'hFFFF, "write after the read");
    command(OP_WRITE, PHY_A, 5'd8, 16'h0000, "second write after the read");

    begin_case("command_while_busy");
    wire_bits.delete();
    data = phy_a.registers[10];
    spi_write(16'h0200, {4'b0, OP_WRITE, PHY_A, 5'd9, 16'h9999});
    spi_write(16'h0200, {4'b0, OP_WRITE, PHY_A, 5'd10, 16'hAAAA});
    spi_read(16'h0200, value);
    check(value == {4'b0, OP_WRITE, PHY_A, 5'd9, 16'h9999}, $sformatf("MDIO_COMMAND kept the first command: %08x",
                                                                       value));
    wait_idle("two commands");
    check_frame(OP_WRITE, PHY_A, 5'd9, 16'h9999, "first of two commands");
    #30us;
    check(wire_bits.size() == 0, $sformatf("no frame for the second command, %0d edges", wire_bits.size()));
    check(phy_a.registers[9] == 16'h9999 && phy_a.registers[10] == data, "only the first command reached the PHY");

    begin_case("start_while_busy");
    wire_bits.delete();
    @(negedge clock);
    direct = 1'b1;
    direct_start = 1'b1;
    {direct_op, direct_phy, direct_register, direct_data} = {OP_WRITE, PHY_B, 5'd11, 16'h0B0B};
    @(negedge clock);
    direct_start = 1'b0;
    {direct_op, direct_phy, direct_register, direct_data} = {OP_READ, PHY_A, 5'd12, 16'hC0C0};
    repeat (300) @(negedge clock);
    direct_start = 1'b1;
    @(negedge clock);
    direct_start = 1'b0;
    while (busy) @(negedge clock);
    #1us;
    direct = 1'b0;
    check_frame(OP_WRITE, PHY_B, 5'd11, 16'h0B0B, "start while busy");
    check(phy_b.registers[11] == 16'h0B0B, "PHY B took the first command");

    begin_case("ctl_reset");
    wire_bits.delete();
    spi_write(16'h0200, {4'b0, OP_WRITE, PHY_A, 5'd13, 16'h1313});
    wait (wire_bits.size() == 40);
    #100ns;
    reset = 1'b1;
    #1ns;
    begin
      driver_t driver;
      logic level;
      check(!mdc, "MDC low at once on reset");
      probe(driver, level);
      check(driver == RELEASED, "MDIO released at once on reset");
    end
    #2us;
    check(wire_bits.size() == 40 && !mdc, $sformatf("the frame stopped at the reset, %0d edges", wire_bits.size()));
    wire_bits.delete();
    release_reset();
    spi_cs_n = 1'b0;
    read_status(value);
    check(value == 32'h0, $sformatf("MDIO_STATUS after the reset %08x", value));
    spi_read(16'h0200, value);
    check(value == 32'h0, $sformatf("MDIO_COMMAND after the reset %08x", value));
    last_read = '0;

    // reset in a read, command right after
    spi_write(16'h0200, {4'b0, OP_READ, PHY_B, 5'd14, 16'h0});
    wait (wire_bits.size() == 20);
    reset = 1'b1;
    #2us;
    wire_bits.delete();
    release_reset();
    spi_cs_n = 1'b0;
    command(OP_WRITE, PHY_B, 5'd15, 16'h1515, "command in the first cycle after a reset");
    check(phy_b.registers[15] == 16'h1515, "PHY B took the command after the reset");
    command(OP_READ, PHY_B, 5'd15, 16'h0, "read back after the reset");

    begin_case("timing");
    check(mdc_errors == 0, $sformatf("%0d MDC half periods other than 200 ns, high from %0t to %0t", mdc_errors,
                                     shortest_high, longest_high));
    check(setup_errors == 0 && hold_errors == 0,
          $sformatf("MDIO setup and hold by the master at least 10 ns, %0d setup and %0d hold errors, first %s",
                    setup_errors, hold_errors, timing_error));
    $display("- shortest MDIO setup %0t ps and hold %0t ps", shortest_setup, shortest_hold);
    check(late_busy == 0, $sformatf("busy late after %0d starts", late_busy));
    foreach (busy_lengths[i])
      check(busy_lengths[i] == 1280, $sformatf("busy for %0d ctl cycles, expected 1,280", busy_lengths[i]));
    check(busy_lengths.size() >= 20, $sformatf("%0d complete frames timed", busy_lengths.size()));

    finish();
  end

  function automatic void finish();
    int passed = 0;
    int failed = 0;
    foreach (case_order[i]) begin
      string name = case_order[i];
      if (case_failed[name] == 0 && case_passed[name] > 0) begin
        passed++;
        $display("PASS mdio %s (%0d checks)", name, case_passed[name]);
      end else begin
        failed++;
        $display("FAIL mdio %s (%0d of %0d checks failed)", name, case_failed[name],
                 case_passed[name] + case_failed[name]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endfunction

  initial begin
    #100ms;
    $display("FAIL mdio time-out (in %s)", case_name);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
