module async_fifo_tb;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int ADDRESS_BITS = 3;

  localparam int WIDTH = 32;

  // a side leaves a reset caused by its peer on the third edge of its own clock after the peer's release,
  // as reset_sync does, and the fifo must then take a write within START_LIMIT write cycles
  localparam int RELEASE_EDGES = 3;
  localparam int START_LIMIT = 6;
  localparam int EDGE_MARGIN = 200;

  // results by scenario
  string scenario = "traffic";
  string scenarios [$] = '{"traffic", "read_reset", "write_reset", "both_resets"};
  int    passed [string];
  int    failed [string];

  task automatic check(input bit condition, input string what);
    if (condition) passed[scenario]++;
    else begin
      failed[scenario]++;
      if (failed[scenario] <= 5) $display("FAIL %0t ps, %s: %s", $time, scenario, what);
    end
  endtask

  int seed = 1;
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % 32'(high - low + 1));
  endfunction

  // clocks, periods and phases from the command line
  int write_period = 8000;
  int read_period = 8138;
  int write_phase = 0;
  int read_phase = 1700;
  logic write_clock = 1'b0;
  logic read_clock = 1'b0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("write_period=%d", write_period));
    void'($value$plusargs("read_period=%d", read_period));
    void'($value$plusargs("write_phase=%d", write_phase));
    void'($value$plusargs("read_phase=%d", read_phase));
    random_state = 32'h2545_F491 ^ 32'(seed);
    $display("seed %0d: write clock %0d ps from %0d ps, read clock %0d ps from %0d ps, %0d entries", seed,
             write_period, write_phase, read_period, read_phase, 1 << ADDRESS_BITS);
    fork
      begin
        #(write_phase);
        forever begin
          write_clock = 1'b1;
          #(write_period / 2);
          write_clock = 1'b0;
          #(write_period - write_period / 2);
        end
      end
      begin
        #(read_phase);
        forever begin
          read_clock = 1'b1;
          #(read_period / 2);
          read_clock = 1'b0;
          #(read_period - read_period / 2);
        end
      end
    join_none
  end

  // time of the n-th rising edge after t, counting an edge at t itself
  function automatic longint edge_after(input longint t, input int n, input int period, input int phase);
    longint last = (t <= phase) ? -1 : (t - 1 - phase) / period;
    return phase + (last + n) * period;
  endfunction

  function automatic bit near_edge(input longint t, input int period, input int phase);
    longint distance = (t < phase) ? phase - t : (t - phase) % period;
    return distance < EDGE_MARGIN || period - distance < EDGE_MARGIN;
  endfunction

  // unit
  logic                  write_reset = 1'b0;
  logic                  read_reset = 1'b0;
  logic                  write_enable = 1'b0;
  logic [WIDTH-1:0]      write_data = '0;
  wire                   write_full;
  wire  [ADDRESS_BITS:0] write_count;
  logic                  read_enable = 1'b0;
  wire  [WIDTH-1:0]      read_data;
  wire                   read_empty;

  async_fifo #(.WIDTH(WIDTH), .ADDRESS_BITS(ADDRESS_BITS)) dut (
    .write_clock(write_clock), .write_reset(write_reset), .write_enable(write_enable), .write_data(write_data),
    .write_full(write_full), .write_count(write_count),
    .read_clock(read_clock), .read_reset(read_reset), .read_enable(read_enable), .read_data(read_data),
    .read_empty(read_empty)
  );

  // reset windows. Either side is in reset while its own or its peer's reset is asserted, and after the
  // peer's release until that release has passed its synchronizer. An edge of the other clock that coincides
  // with a release may fall on either side of it in simulation, so it counts as the first synchronizer edge,
  // which shortens the window rather than guessing the order.
  bit     powered = 1'b0;
  longint read_peer_until = -1;
  longint write_peer_until = -1;
  longint write_reset_end = -1;

  always @(negedge write_reset)
    if (powered) begin
      write_reset_end = $time;
      read_peer_until = edge_after($time, RELEASE_EDGES, read_period, read_phase);
    end

  always @(negedge read_reset)
    if (powered) write_peer_until = edge_after($time, RELEASE_EDGES, write_period, write_phase);

  function automatic bit read_side_in_reset();
    return powered && (read_reset || write_reset || $time <= read_peer_until);
  endfunction

  function automatic bit write_side_in_reset();
    return powered && (write_reset || read_reset || $time <= write_peer_until);
  endfunction

  function automatic string reset_state();
    if (read_reset && write_reset) return "both resets asserted";
    if (read_reset) return "read reset asserted";
    if (write_reset) return "write reset asserted";
    if ($time <= read_peer_until)
      return $sformatf("read side still in reset, %0d ps after the write reset ended", $time - write_reset_end);
    return "write side still in reset after the read reset ended";
  endfunction

  // every word taken while write_full is low must come out once, in order, unless a reset flushes it
  logic [WIDTH-1:0] expected [$];
  int               writes_taken = 0;
  int               reads_taken = 0;
  int               flushed = 0;

  always @(posedge write_reset or posedge read_reset) begin
    flushed += expected.size();
    expected.delete();
  end

  // traffic: the monitors sample the values held before each rising edge, then the drivers change them
  int   write_percent = 50;
  int   read_percent = 50;
  bit   hold_enables = 1'b0;
  logic [WIDTH-1:0] sequence_number = 32'h1000_0000;

  always @(posedge write_clock) begin
    if (write_side_in_reset() || read_side_in_reset())
      check(write_full, $sformatf("write_full low with the %s", reset_state()));
    if (write_enable && !write_full) begin
      expected.push_back(write_data);
      writes_taken++;
    end

    write_enable <= hold_enables || pick(0, 99) < write_percent;
    write_data <= sequence_number;
    sequence_number <= sequence_number + 1'b1;
  end

  always @(posedge read_clock) begin
    if (write_side_in_reset() || read_side_in_reset())
      check(read_empty, $sformatf("read_empty low with the %s", reset_state()));
    if (read_enable && !read_empty) begin
      reads_taken++;
      if (expected.size() == 0) check(1'b0, $sformatf("read %08x, which was never written or was flushed", read_data));
      else begin
        automatic logic [WIDTH-1:0] word = expected.pop_front();
        check(read_data == word, $sformatf("read %08x, expected %08x", read_data, word));
      end
    end

    read_enable <= hold_enables || pick(0, 99) < read_percent;
  end

  // scenario steps
  task automatic write_cycles(input int count);
    repeat (count) @(posedge write_clock);
  endtask

  task automatic traffic(input int count);
    write_percent = pick(10, 100);
    read_percent = pick(10, 100);
    write_cycles(count);
  endtask

  task automatic drain();
    int waited = 0;
    write_percent = 0;
    read_percent = 100;
    while ((expected.size() != 0 || !read_empty) && waited < 64 * (1 << ADDRESS_BITS)) begin
      @(posedge read_clock);
      waited++;
    end
    repeat (8) @(posedge read_clock);
    check(expected.size() == 0, $sformatf("%0d words written and never read", expected.size()));
    check(read_empty, "read_empty high once every word is read");
  endtask

  // a time at least EDGE_MARGIN from every rising edge, so that an asynchronous assertion has one meaning
  task automatic wait_off_edge(input int longest);
    longint target = $time + longint'(pick(0, longest));
    while (near_edge(target, write_period, write_phase) || near_edge(target, read_period, read_phase))
      target += EDGE_MARGIN / 2;
    #(target - $time);
  endtask

  task automatic release_after(input bit read_side, input int edges);
    if (read_side) begin
      repeat (edges) @(posedge read_clock);
      read_reset <= 1'b0;
    end else begin
      repeat (edges) @(posedge write_clock);
      write_reset <= 1'b0;
    end
  endtask

  // a reset in mid-traffic with both enables held high from the assertion until the first write is taken
  // after the release, so that each port is accessed in the first cycle after the reset ends
  task automatic reset_in_traffic(input bit reset_write, input bit reset_read);
    int     longest = (write_period > read_period) ? write_period : read_period;
    bit     read_first = pick(0, 1);
    longint out;
    longint limit;
    int     taken;

    wait_off_edge(2 * longest);
    hold_enables = 1'b1;
    if (reset_write && reset_read) begin
      if (read_first) read_reset = 1'b1;
      else write_reset = 1'b1;
      wait_off_edge(3 * longest);
      if (read_first) write_reset = 1'b1;
      else read_reset = 1'b1;
    end else if (reset_read) read_reset = 1'b1;
    else write_reset = 1'b1;

    fork
      if (reset_read) release_after(1'b1, pick(1, 6));
      if (reset_write) release_after(1'b0, pick(1, 6));
    join

    // both sides out of reset by the rule above, then a bounded start
    @(negedge write_clock);
    out = (read_peer_until > write_peer_until) ? read_peer_until : write_peer_until;
    if ($time > out) out = $time;
    limit = edge_after(out, START_LIMIT, write_period, write_phase);
    taken = writes_taken;
    #(limit + 1 - $time);
    check(writes_taken > taken,
          $sformatf("no write taken within %0d write cycles after both sides left reset", START_LIMIT));
    hold_enables = 1'b0;
  endtask

  initial begin
    int reset_count;

    foreach (scenarios[i]) begin
      passed[scenarios[i]] = 0;
      failed[scenarios[i]] = 0;
    end
    reset_count = 100;
    void'($value$plusargs("resets=%d", reset_count));

    // power-up reset of both sides, asserted after time zero so that every asynchronous reset sees an edge
    #1000;
    powered = 1'b1;
    write_reset = 1'b1;
    read_reset = 1'b1;
    fork
      release_after(1'b1, 4);
      release_after(1'b0, 4);
    join
    write_cycles(2 * START_LIMIT + 2 * RELEASE_EDGES * read_period / write_period);

    scenario = "traffic";
    repeat (8) traffic(pick(50, 400));
    drain();

    scenario = "read_reset";
    repeat (reset_count) begin
      traffic(pick(5, 120));
      reset_in_traffic(1'b0, 1'b1);
    end
    drain();

    scenario = "write_reset";
    repeat (reset_count) begin
      traffic(pick(5, 120));
      reset_in_traffic(1'b1, 1'b0);
    end
    drain();

    scenario = "both_resets";
    repeat (reset_count) begin
      traffic(pick(5, 120));
      reset_in_traffic(1'b1, 1'b1);
    end
    drain();

    $display("%0d words written, %0d read, %0d flushed by resets", writes_taken, reads_taken, flushed);
    foreach (scenarios[i])
      $display("result %s %0d %0d", scenarios[i], passed[scenarios[i]], failed[scenarios[i]]);
    $finish;
  end

  initial begin
    #2s;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
