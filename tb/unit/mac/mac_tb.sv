module mac_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int NONE = 0;
  localparam int BAD_FCS = 1;
  localparam int RECEIVE_ERROR = 2;
  localparam int UNDERRUN = 3;
  localparam int CLOCK_STOP = 4;
  localparam int OVERFLOW = 5;

  localparam byte unsigned STATUS_UP = 8'hDD;
  localparam byte unsigned STATUS_100 = 8'h33;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      $display("FAIL %0t: %s", $time, message);
    end
  endtask

  // crc by table, independent of the rtl function
  int unsigned crc_table [256];

  initial
    for (int i = 0; i < 256; i++) begin
      automatic int unsigned value = i;
      for (int b = 0; b < 8; b++) value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      crc_table[i] = value;
    end

  function automatic int unsigned fcs_of(input byte unsigned data [$]);
    int unsigned crc = 32'hFFFFFFFF;
    foreach (data[i]) crc = crc_table[(crc ^ data[i]) & 8'hFF] ^ (crc >> 8);
    return ~crc;
  endfunction

  // clocks, reset and the unit
  logic sys_clock = 1'b0;
  logic sys_reset = 1'b1;

  always #4000 sys_clock = !sys_clock;

  // the unit's txc clock, 90 degrees behind sys as the system pll makes it
  logic transmit_clock = 1'b0;

  always @(sys_clock) transmit_clock <= #2000 sys_clock;

  wire        rgmii_txc;
  wire        rgmii_tx_ctl;
  wire [3:0]  rgmii_txd;
  logic       rgmii_rxc = 1'b0;
  logic       rgmii_rx_ctl = 1'b0;
  logic [3:0] rgmii_rxd = 4'h0;

  logic [7:0] tx_data = 8'h00;
  logic       tx_valid = 1'b0;
  logic       tx_last = 1'b0;
  wire        tx_ready;
  wire        tx_underrun;
  wire [7:0]  rx_data;
  wire        rx_valid;
  wire        rx_last;
  wire        rx_good;
  wire        rx_fcs_error;
  wire        rx_overflow;
  wire        link_up;

  ethernet_mac dut (
    .sys_clock(sys_clock), .sys_reset(sys_reset), .transmit_clock(transmit_clock),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .tx_data(tx_data), .tx_valid(tx_valid), .tx_last(tx_last), .tx_ready(tx_ready), .tx_underrun(tx_underrun),
    .rx_data(rx_data), .rx_valid(rx_valid), .rx_last(rx_last), .rx_good(rx_good),
    .rx_fcs_error(rx_fcs_error), .rx_overflow(rx_overflow), .link_up(link_up)
  );

  // scoreboards: frames waiting at the transmit monitor, then at the receive checker
  byte unsigned tx_expect_bytes [$];
  int           tx_expect_lengths [$];
  int           tx_expect_kinds [$];
  int           tx_expect_cuts [$];
  byte unsigned rx_expect_bytes [$];
  int           rx_expect_lengths [$];
  int           rx_expect_kinds [$];

  // phy: frames as seen on the transmit pins (bit 8 is tx_er), replayed on the receive pins
  int           phy_symbols [$];
  int           phy_lengths [$];
  int           phy_kinds [$];
  int           phy_quarter = 2001;
  byte unsigned phy_status = STATUS_UP;
  int           phy_stop_after = 108;
  longint       phy_stop_time = 2_000_000_000;
  bit           phy_flush = 1'b0;

  int  tx_frames_seen = 0;
  int  rx_frames_seen = 0;
  int  tx_minimum_gap = 1000;
  int  underruns_seen = 0;
  bit  tx_monitor_quiet = 1'b0;
  bit  monitor_aborted = 1'b0;

  // transmit source. Inputs change on falling edges only, so the rising edge never races them, and a handshake
  // is read from the values held at the falling edge before the rising edge that takes it.
  task automatic send_frame(input int length, input int kind, input int fault_at);
    byte unsigned payload [$];
    int index;
    bit taken;

    for (int i = 0; i < length; i++) payload.push_back(8'($urandom));
    for (int i = 0; i < length; i++) tx_expect_bytes.push_back(payload[i]);
    tx_expect_lengths.push_back(length);
    tx_expect_kinds.push_back(kind);
    tx_expect_cuts.push_back(kind == UNDERRUN ? fault_at : length);

    tx_valid = 1'b1;
    tx_data = payload[0];
    tx_last = (length == 1);
    index = 0;
    taken = tx_ready;
    forever begin
      @(negedge sys_clock);
      if (taken) begin
        index++;
        if (index == length || (kind == UNDERRUN && index == fault_at)) break;
        tx_data = payload[index];
        tx_last = (index == length - 1);
      end
      taken = tx_valid && tx_ready;
    end
    tx_valid = 1'b0;
    tx_last = 1'b0;

    // the byte after the last one taken is missing, and tx_underrun follows it by a cycle
    if (kind == UNDERRUN) begin
      @(negedge sys_clock);
      check(tx_underrun === 1'b1, "tx_underrun pulses after a missing byte");
    end
  endtask

  function automatic int random_length();
    int pick = $urandom_range(0, 99);
    if (pick < 5) return $urandom_range(7000, 9014);
    if (pick < 20) return 60;
    return $urandom_range(60, 1514);
  endfunction

  // transmit monitor, sampling on each txc edge as the phy does with its tx delay off. Each edge must leave the
  // 1.2 ns of setup and hold that rgmii 2.0 asks of a transmitter with the clock delay built in.
  byte unsigned wire_data;
  bit           wire_enable;
  bit           wire_error;
  bit           wire_rise_enable;
  logic [3:0]   wire_low;
  realtime      data_changed = 0;
  realtime      clock_changed = 0;
  int           eye_faults = 0;

  always @(rgmii_txd or rgmii_tx_ctl) begin
    if ($realtime - clock_changed < 1200 && $realtime > 0) eye_faults++;
    data_changed = $realtime;
  end

  always @(rgmii_txc) begin
    if ($realtime - data_changed < 1200 && $realtime > 0) eye_faults++;
    clock_changed = $realtime;
  end

  always @(posedge rgmii_txc) begin
    wire_low = rgmii_txd;
    wire_rise_enable = rgmii_tx_ctl;
  end

  int           frame_symbols [$];
  int           idle_count = 1000;

  always @(negedge rgmii_txc) begin
    wire_data = {rgmii_txd, wire_low};
    wire_enable = wire_rise_enable;
    wire_error = wire_rise_enable ^ rgmii_tx_ctl;
    if (wire_enable) begin
      if (frame_symbols.size() == 0 && !tx_monitor_quiet) begin
        if (idle_count < tx_minimum_gap) tx_minimum_gap = idle_count;
      end
      frame_symbols.push_back({23'd0, wire_error, wire_data});
      idle_count = 0;
    end else begin
      if (frame_symbols.size() != 0) transmit_frame_ended();
      if (idle_count < 1000) idle_count++;
    end
  end

  task automatic transmit_frame_ended();
    int length;
    int kind;
    int cut;
    byte unsigned data [$];
    int unsigned fcs;
    bit preamble_good;
    bit any_error;
    bit match;

    if (tx_monitor_quiet || tx_expect_lengths.size() == 0) begin
      if (!tx_monitor_quiet) check(1'b0, "transmit monitor saw a frame that was never sent");
      frame_symbols.delete();
      return;
    end

    tx_frames_seen++;
    length = tx_expect_lengths.pop_front();
    kind = tx_expect_kinds.pop_front();
    cut = tx_expect_cuts.pop_front();
    preamble_good = frame_symbols.size() > 12;
    for (int i = 0; i < 8 && preamble_good; i++)
      preamble_good = (frame_symbols[i] == ((i == 7) ? 32'hD5 : 32'h55));
    check(preamble_good, "seven preamble bytes and the sfd");

    any_error = 1'b0;
    for (int i = 8; i < frame_symbols.size(); i++) begin
      data.push_back(8'(frame_symbols[i]));
      if (frame_symbols[i][8]) any_error = 1'b1;
    end
    fcs = 0;
    for (int i = 0; i < 4; i++) fcs |= 32'(data[data.size() - 4 + i]) << (8 * i);
    for (int i = 0; i < 4; i++) void'(data.pop_back());

    if (kind == UNDERRUN) begin
      underruns_seen++;
      check_aborted_frame(length, cut);
    end else begin
      check(!any_error, "no tx_er in a complete frame");
      check(fcs == fcs_of(data), $sformatf("fcs of a %0d byte frame", length));
      match = (data.size() == length);
      for (int i = 0; i < length && match; i++) match = (data[i] == tx_expect_bytes[i]);
      check(match, $sformatf("transmitted frame of %0d bytes matches the source", length));
      rx_expect_lengths.push_back(length);
      foreach (data[i]) rx_expect_bytes.push_back(data[i]);
    end
    repeat (length) void'(tx_expect_bytes.pop_front());
    rx_expect_kinds.push_back(kind);

    foreach (frame_symbols[i]) phy_symbols.push_back(frame_symbols[i]);
    phy_lengths.push_back(frame_symbols.size());
    phy_kinds.push_back(kind);
    frame_symbols.delete();
  endtask

  // an underrun frame after its sfd: the cut bytes taken from the source, one byte time with tx_er, then the
  // complement of the correct fcs over everything sent before it, error byte included, and nothing more
  task automatic check_aborted_frame(input int length, input int cut);
    int           error_at = 8 + cut;
    int           expected = 8 + cut + 5;
    byte unsigned sent [$];
    int unsigned  inverted;
    bit           match;

    check(frame_symbols.size() == expected,
          $sformatf("underrun frame cut after %0d of %0d bytes has %0d byte times after the sfd, expected %0d",
                    cut, length, frame_symbols.size() - 8, expected - 8));

    match = 1'b1;
    for (int i = 0; i < cut; i++) begin
      match &= (frame_symbols[8 + i] == {23'd0, 1'b0, tx_expect_bytes[i]});
      sent.push_back(tx_expect_bytes[i]);
    end
    check(match, $sformatf("underrun frame carries the %0d bytes taken, without tx_er", cut));

    check(error_at < frame_symbols.size() && frame_symbols[error_at][8],
          $sformatf("underrun frame has tx_er in the byte time after byte %0d", cut));
    sent.push_back(8'(frame_symbols[error_at]));

    inverted = ~fcs_of(sent);
    match = (frame_symbols.size() >= error_at + 5);
    for (int i = 0; i < 4 && match; i++)
      match = (frame_symbols[error_at + 1 + i] == {23'd0, 1'b0, 8'(inverted >> (8 * i))});
    check(match, "underrun frame ends with the complement of the fcs over the bytes sent, without tx_er");

    // the far end strips four bytes as the fcs, so it gets the bytes taken and the error byte
    rx_expect_lengths.push_back(sent.size());
    foreach (sent[i]) rx_expect_bytes.push_back(sent[i]);
  endtask

  // phy receive side, rgmii-id: data changes a quarter period before each rxc edge
  task automatic phy_symbol(input byte unsigned data, input bit valid, input bit error);
    rgmii_rxd = data[3:0];
    rgmii_rx_ctl = valid;
    #(phy_quarter);
    rgmii_rxc = 1'b1;
    #(phy_quarter);
    rgmii_rxd = data[7:4];
    rgmii_rx_ctl = valid ^ error;
    #(phy_quarter);
    rgmii_rxc = 1'b0;
    #(phy_quarter);
  endtask

  initial begin
    forever begin
      if (phy_flush) begin
        phy_symbols.delete();
        phy_lengths.delete();
        phy_kinds.delete();
        phy_flush = 1'b0;
      end
      if (phy_lengths.size() != 0) begin
        automatic int length = phy_lengths.pop_front();
        automatic int kind = phy_kinds.pop_front();
        automatic int corrupt_at = $urandom_range(8, length - 5);
        for (int i = 0; i < length; i++) begin
          automatic int symbol = phy_symbols.pop_front();
          automatic byte unsigned data = 8'(symbol);
          automatic bit error = symbol[8];
          if (kind == BAD_FCS && i == corrupt_at) data ^= 8'h10;
          if (kind == RECEIVE_ERROR && i == corrupt_at) error = 1'b1;
          if (kind == CLOCK_STOP && i == phy_stop_after) begin
            #(phy_stop_time);
            repeat (length - i - 1) void'(phy_symbols.pop_front());
            break;
          end
          if (phy_flush) break;
          phy_symbol(data, 1'b1, error);
        end
        repeat (12) phy_symbol(phy_status, 1'b0, 1'b0);
      end else begin
        phy_symbol(phy_status, 1'b0, 1'b0);
      end
    end
  end

  // a frame generated by the phy alone, for the overflow case
  task automatic phy_local_frame(input int length);
    byte unsigned payload [$];
    int unsigned fcs;
    for (int i = 0; i < length; i++) payload.push_back(8'($urandom));
    fcs = fcs_of(payload);
    for (int i = 0; i < 7; i++) phy_symbols.push_back(32'h55);
    phy_symbols.push_back(32'hD5);
    foreach (payload[i]) phy_symbols.push_back(32'(payload[i]));
    for (int i = 0; i < 4; i++) phy_symbols.push_back(32'(8'(fcs >> (8 * i))));
    phy_lengths.push_back(length + 12);
    phy_kinds.push_back(OVERFLOW);
    rx_expect_lengths.push_back(length);
    foreach (payload[i]) rx_expect_bytes.push_back(payload[i]);
    rx_expect_kinds.push_back(OVERFLOW);
  endtask

  // receive checker, sys side
  byte unsigned received [$];
  int           kinds_seen [6];
  int           overflow_pulses = 0;
  int           fcs_pulses = 0;

  always @(negedge sys_clock) begin
    if (rx_fcs_error) fcs_pulses++;
    if (rx_overflow) overflow_pulses++;
    if (rx_valid && !sys_reset) begin
      received.push_back(rx_data);
      if (rx_last) receive_frame_ended();
    end
  end

  task automatic receive_frame_ended();
    int length;
    int kind;
    bit match;

    if (rx_expect_lengths.size() == 0) begin
      check(1'b0, $sformatf("receive side delivered an unexpected frame of %0d bytes", received.size()));
      received.delete();
      return;
    end
    rx_frames_seen++;
    length = rx_expect_lengths.pop_front();
    kind = rx_expect_kinds.pop_front();
    kinds_seen[kind]++;

    case (kind)
      NONE: begin
        match = (received.size() == length);
        for (int i = 0; i < length && match; i++) match = (received[i] == rx_expect_bytes[i]);
        check(match, $sformatf("received frame of %0d bytes matches, got %0d", length, received.size()));
        check(rx_good && !rx_fcs_error && !rx_overflow, "good frame ends with rx_good");
      end
      BAD_FCS: begin
        check(received.size() == length, "a frame with a bad fcs keeps its length");
        check(!rx_good && rx_fcs_error && !rx_overflow, "bad fcs gives rx_fcs_error without rx_good");
      end
      RECEIVE_ERROR: begin
        match = (received.size() == length);
        for (int i = 0; i < length && match; i++) match = (received[i] == rx_expect_bytes[i]);
        check(match, "a frame with rx_er is delivered whole");
        check(!rx_good && !rx_fcs_error && !rx_overflow, "rx_er clears rx_good and is not an fcs error");
      end
      UNDERRUN: begin
        match = (received.size() == length);
        for (int i = 0; i < length && match; i++) match = (received[i] == rx_expect_bytes[i]);
        check(match, $sformatf("an underrun frame comes back up to its error byte, %0d bytes, got %0d", length,
                               received.size()));
        check(!rx_good && rx_fcs_error && !rx_overflow, "an underrun frame fails its fcs at the far end");
      end
      CLOCK_STOP: begin
        match = (received.size() <= length) && (received[received.size() - 1] == 8'h00);
        for (int i = 0; i < received.size() - 1 && match; i++) match = (received[i] == rx_expect_bytes[i]);
        check(match, $sformatf("frame cut by a stopped clock is a prefix and a filler (%0d of %0d bytes)",
                               received.size(), length));
        check(!rx_good && !rx_fcs_error && !rx_overflow, "frame cut by a stopped clock ends bad, no pulses");
      end
      OVERFLOW: begin
        match = (received.size() < length) && (received[received.size() - 1] == 8'h00);
        for (int i = 0; i < received.size() - 1 && match; i++) match = (received[i] == rx_expect_bytes[i]);
        check(match, $sformatf("overflowed frame is a prefix and a filler (%0d of %0d bytes)",
                               received.size(), length));
        check(!rx_good && !rx_fcs_error && rx_overflow, "overflowed frame ends with rx_overflow");
      end
      default: check(1'b0, "unknown frame kind");
    endcase
    repeat (length) void'(rx_expect_bytes.pop_front());
    received.delete();
  endtask

  // helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge sys_clock);
  endtask

  task automatic drain(input int limit_cycles, input string phase);
    int waited = 0;
    while ((tx_expect_lengths.size() != 0 || rx_expect_lengths.size() != 0) && waited < limit_cycles) begin
      @(negedge sys_clock);
      waited++;
    end
    check(tx_expect_lengths.size() == 0 && rx_expect_lengths.size() == 0,
          $sformatf("%s: every frame came back (%0d at tx, %0d at rx still expected)", phase,
                    tx_expect_lengths.size(), rx_expect_lengths.size()));
  endtask

  task automatic random_traffic(input int frames, input bit with_faults);
    for (int f = 0; f < frames; f++) begin
      automatic int kind = NONE;
      automatic int length = random_length();
      automatic int pick = $urandom_range(0, 99);
      if (with_faults && pick < 5) kind = BAD_FCS;
      else if (with_faults && pick < 10) kind = RECEIVE_ERROR;
      else if (with_faults && pick < 12) kind = UNDERRUN;
      send_frame(length, kind, $urandom_range(1, length - 1));
      if ($urandom_range(0, 2) == 0) wait_cycles($urandom_range(1, 40));
    end
  endtask

  task automatic wait_link(input bit level, input int limit_cycles, output int cycles);
    cycles = 0;
    while (link_up !== level && cycles < limit_cycles) begin
      @(negedge sys_clock);
      cycles++;
    end
  endtask

  // sequence
  initial begin
    int cycles;
    int fcs_before;
    int underrun_before;
    byte unsigned check_string [$] = '{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39};

    check(fcs_of(check_string) == 32'hCBF43926, "testbench crc gives the standard check value");

    wait_cycles(20);
    sys_reset = 1'b0;
    wait_link(1'b1, 2000, cycles);
    check(link_up === 1'b1, $sformatf("link up after reset (%0d cycles)", cycles));

    // random frames and gaps, with faults, receive clock 500 ppm slow
    random_traffic(120, 1'b1);
    drain(200_000, "slow receive clock");
    check(tx_minimum_gap == 12, $sformatf("smallest gap on the wire is 12 byte times, saw %0d", tx_minimum_gap));
    check(underruns_seen > 0, "the random run included underruns");

    // receive clock 500 ppm fast
    phy_quarter = 1999;
    random_traffic(60, 1'b1);
    drain(200_000, "fast receive clock");

    // receive clock stops for 2 ms in the middle of a frame
    send_frame(1500, CLOCK_STOP, 0);
    wait_link(1'b0, 100_000, cycles);
    check(link_up === 1'b0, "link goes down while the receive clock is stopped");
    cycles = 0;
    while (rgmii_rxc === 1'b0 && cycles < 300_000) begin
      @(negedge sys_clock);
      cycles++;
    end
    wait_link(1'b1, 2000, cycles);
    check(link_up === 1'b1, $sformatf("link back up after the clock returns (%0d cycles)", cycles));
    random_traffic(10, 1'b0);
    drain(100_000, "after the stopped clock");

    // in-band status below 1000 Mb/s takes the link down
    phy_status = STATUS_100;
    wait_link(1'b0, 200, cycles);
    check(link_up === 1'b0, "in-band 100 Mb/s status takes the link down");
    phy_status = STATUS_UP;
    wait_link(1'b1, 200, cycles);
    check(link_up === 1'b1, "in-band status back at 1000 Mb/s full duplex");

    // receive clock far faster than sys overflows the fifo in a jumbo frame
    phy_quarter = 1562;
    fcs_before = overflow_pulses;
    phy_local_frame(9014);
    drain(100_000, "overflow");
    check(overflow_pulses == fcs_before + 1, "one rx_overflow pulse");
    phy_quarter = 2001;
    random_traffic(10, 1'b0);
    drain(100_000, "after the overflow");

    // underruns at the first and last byte and deep in a jumbo frame, each followed at once by a full frame
    underrun_before = underruns_seen;
    send_frame(60, UNDERRUN, 1);
    send_frame(60, NONE, 0);
    send_frame(60, UNDERRUN, 59);
    send_frame(1514, NONE, 0);
    send_frame(9014, UNDERRUN, 8000);
    send_frame(60, NONE, 0);
    drain(100_000, "directed underruns");
    check(underruns_seen == underrun_before + 3, "three directed underrun frames seen at the pins");

    // sys reset in the middle of traffic, then a frame in the first cycle after it ends
    fork
      random_traffic(100, 1'b0);
      begin
        wait_cycles(3000);
        tx_monitor_quiet = 1'b1;
        sys_reset = 1'b1;
      end
    join_any
    disable fork;
    wait_cycles(2);
    check(tx_ready === 1'b0 && rx_valid === 1'b0 && link_up === 1'b0, "nothing is offered during reset");
    tx_valid = 1'b0;
    tx_last = 1'b0;
    wait_cycles(20);
    tx_expect_bytes.delete();
    tx_expect_lengths.delete();
    tx_expect_kinds.delete();
    tx_expect_cuts.delete();
    rx_expect_bytes.delete();
    rx_expect_lengths.delete();
    rx_expect_kinds.delete();
    phy_flush = 1'b1;
    received.delete();
    frame_symbols.delete();
    wait_cycles(50);
    tx_monitor_quiet = 1'b0;
    sys_reset = 1'b0;
    wait_cycles(1);
    send_frame(200, NONE, 0);
    random_traffic(5, 1'b0);
    drain(100_000, "after a sys reset");

    $display("%0d frames checked at the transmit pins, %0d at the receive port", tx_frames_seen, rx_frames_seen);
    $display("received: %0d good, %0d bad fcs, %0d rx_er, %0d underrun, %0d stopped clock, %0d overflow",
             kinds_seen[NONE], kinds_seen[BAD_FCS], kinds_seen[RECEIVE_ERROR], kinds_seen[UNDERRUN],
             kinds_seen[CLOCK_STOP], kinds_seen[OVERFLOW]);
    foreach (kinds_seen[k]) check(kinds_seen[k] > 0, $sformatf("frame kind %0d was exercised", k));
    check(eye_faults == 0, $sformatf("txc edges at least 1.2 ns from every data change, %0d closer", eye_faults));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #40ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
