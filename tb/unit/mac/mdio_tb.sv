module mdio_tb;
  timeunit 1ps;
  timeprecision 1ps;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  logic clock = 1'b0;
  logic reset = 1'b1;

  always #10000 clock = !clock;

  logic        start = 1'b0;
  logic [1:0]  op = 2'b00;
  logic [4:0]  phy = 5'd0;
  logic [4:0]  register_address = 5'd0;
  logic [15:0] write_data = 16'h0000;
  wire         busy;
  wire [15:0]  read_data;
  wire         mdc;
  wire         mdio;

  pullup (mdio);

  mdio_master dut (
    .clock(clock), .reset(reset),
    .start(start), .op(op), .phy(phy), .register_address(register_address), .write_data(write_data),
    .busy(busy), .read_data(read_data), .mdc(mdc), .mdio(mdio)
  );

  // phy model: samples on the rising edge of mdc and drives read data 250 ns after it
  logic [15:0] registers [32];
  logic        phy_drive = 1'b0;
  logic        phy_value = 1'b1;
  int          phy_address = 7;
  int          frames_seen = 0;
  int          last_op;
  int          last_register;
  logic [15:0] last_data;

  assign mdio = phy_drive ? phy_value : 1'bz;

  initial
    for (int i = 0; i < 32; i++) registers[i] = 16'h1000 + 16'(i * 257);

  // a reset of the master abandons the frame in progress; the rising edge that reveals it counts as preamble
  bit phy_abort = 1'b0;
  int carried_ones = 0;

  task automatic rise(output bit aborted);
    @(posedge mdc);
    aborted = phy_abort;
    if (aborted) carried_ones = (mdio === 1'b1);
    phy_abort = 1'b0;
  endtask

  task automatic parse_frame();
    int ones;
    bit aborted;
    logic [13:0] header;
    logic [15:0] data;

    phy_drive = 1'b0;
    ones = carried_ones;
    carried_ones = 0;
    while (ones < 32) begin
      rise(aborted);
      if (aborted) ones = carried_ones;
      else ones = (mdio === 1'b1) ? ones + 1 : 0;
    end
    carried_ones = 0;
    do begin
      rise(aborted);
      if (aborted) return;
    end while (mdio !== 1'b0);
    header[13] = 1'b0;
    for (int i = 12; i >= 0; i--) begin
      rise(aborted);
      if (aborted) return;
      header[i] = mdio;
    end
    check(header[13:12] == 2'b01, "start of frame is 01");
    last_op = header[11:10];
    last_register = header[4:0];
    if (header[9:5] != 5'(phy_address)) return;
    if (last_op == 2) begin
      rise(aborted);
      if (aborted) return;
      check(!!dut.mdio_release, "master releases mdio in the first turnaround bit");
      #250ns;
      phy_drive = 1'b1;
      phy_value = 1'b0;
      data = registers[last_register];
      for (int i = 15; i >= 0; i--) begin
        rise(aborted);
        if (aborted) return;
        #250ns;
        phy_value = data[i];
      end
      rise(aborted);
      #250ns;
      phy_drive = 1'b0;
      if (aborted) return;
    end else begin
      rise(aborted);
      if (aborted) return;
      check(mdio === 1'b1, "write turnaround bit 1");
      rise(aborted);
      if (aborted) return;
      check(mdio === 1'b0, "write turnaround bit 0");
      for (int i = 15; i >= 0; i--) begin
        rise(aborted);
        if (aborted) return;
        data[i] = mdio;
      end
      registers[last_register] = data;
    end
    last_data = data;
    frames_seen++;
  endtask

  initial forever parse_frame();

  // mdc period and mdio setup and hold around every rising edge while the master drives
  realtime last_mdc_rise = 0;
  realtime last_mdc_fall = 0;
  realtime last_mdio_change = 0;
  realtime shortest_high = 1e12;
  realtime shortest_low = 1e12;
  realtime shortest_setup = 1e12;
  realtime shortest_hold = 1e12;

  always @(posedge mdc) begin
    if (last_mdc_fall > 0 && $realtime - last_mdc_fall < shortest_low) shortest_low = $realtime - last_mdc_fall;
    if (!dut.mdio_release && $realtime - last_mdio_change < shortest_setup) shortest_setup = $realtime - last_mdio_change;
    last_mdc_rise = $realtime;
  end

  always @(negedge mdc) begin
    if (!reset && $realtime - last_mdc_rise < shortest_high) shortest_high = $realtime - last_mdc_rise;
    last_mdc_fall = $realtime;
  end

  always @(mdio) begin
    if (!dut.mdio_release && last_mdc_rise > 0 && $realtime - last_mdc_rise < shortest_hold)
      shortest_hold = $realtime - last_mdc_rise;
    last_mdio_change = $realtime;
  end

  // commands are applied on falling edges of the ctl clock
  task automatic command(input logic [1:0] code, input int address, input int register_number,
                         input logic [15:0] value);
    @(negedge clock);
    start = 1'b1;
    op = code;
    phy = 5'(address);
    register_address = 5'(register_number);
    write_data = value;
    @(negedge clock);
    start = 1'b0;
  endtask

  task automatic wait_idle();
    int cycles = 0;
    while (busy && cycles < 2000) begin
      @(negedge clock);
      cycles++;
    end
    check(!busy, "command finishes within 2,000 ctl cycles");
  endtask

  initial begin
    int frames_before;

    repeat (5) @(negedge clock);
    reset = 1'b0;

    command(2'b01, 7, 3, 16'hBEEF);
    @(negedge clock);
    check(busy, "busy during a command");
    wait_idle();
    #1us;
    check(frames_seen == 1 && last_op == 1 && last_register == 3 && last_data == 16'hBEEF, "write reaches the phy");

    command(2'b10, 7, 5, 16'h0000);
    wait_idle();
    check(read_data == registers[5], $sformatf("read returns %04x, got %04x", registers[5], read_data));

    command(2'b10, 7, 3, 16'h0000);
    wait_idle();
    check(read_data == 16'hBEEF, "read back the written register");

    // a start while busy is ignored
    #1us;
    frames_before = frames_seen;
    command(2'b01, 7, 9, 16'h1234);
    command(2'b01, 7, 10, 16'h5678);
    wait_idle();
    #1us;
    check(frames_seen == frames_before + 1 && registers[10] != 16'h5678,
          $sformatf("start while busy is ignored (%0d frames, register 10 is %04x)", frames_seen - frames_before,
                    registers[10]));

    // reset in the middle of a frame, then a command in the first cycle after it
    command(2'b01, 7, 11, 16'hAAAA);
    repeat (300) @(negedge clock);
    reset = 1'b1;
    phy_abort = 1'b1;
    @(negedge clock);
    check(!busy && !mdc && mdio === 1'b1, "reset stops the frame, mdc low and mdio released");
    repeat (3) @(negedge clock);
    reset = 1'b0;
    start = 1'b1;
    op = 2'b01;
    phy = 5'd7;
    register_address = 5'd12;
    write_data = 16'h0F0F;
    @(negedge clock);
    start = 1'b0;
    wait_idle();
    #1us;
    check(registers[12] == 16'h0F0F && registers[11] != 16'hAAAA, "command in the first cycle after reset");

    check(shortest_high >= 200ns && shortest_low >= 200ns,
          $sformatf("mdc high and low at least 200 ns, saw %0t and %0t", shortest_high, shortest_low));
    check(shortest_setup >= 10ns && shortest_hold >= 10ns,
          $sformatf("mdio setup and hold at least 10 ns, saw %0t and %0t", shortest_setup, shortest_hold));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
