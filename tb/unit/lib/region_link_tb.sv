module region_link_tb;
  timeunit 1ps;
  timeprecision 1ps;

  parameter int STAGES = 1;
  parameter int DEPTH = 2 * STAGES + 4;

  localparam int WIDTH = 24;
  localparam int PERIOD = 8000;
  localparam int LATENCY = STAGES + 2;

  // the full rate is owed only from the default depth up, and after a start-up of a few cycles
  localparam bit FULL_RATE = DEPTH >= 2 * STAGES + 4;
  localparam int START_UP = 2 * STAGES + 6;
  localparam int DRAIN_LIMIT = 8 * (DEPTH + 2 * STAGES) + 32;

  // results by scenario
  string scenario = "traffic";
  string scenarios [$] = '{"traffic", "resets", "latency", "throughput"};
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

  logic clock = 1'b0;
  logic reset = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2) clock = !clock;

  logic             source_valid = 1'b0;
  wire              source_ready;
  logic [WIDTH-1:0] source_data = '0;
  wire              destination_valid;
  logic             destination_ready = 1'b0;
  wire  [WIDTH-1:0] destination_data;

  region_link #(.WIDTH(WIDTH), .STAGES(STAGES), .DEPTH(DEPTH)) dut (
    .clock(clock), .reset(reset),
    .source_valid(source_valid), .source_ready(source_ready), .source_data(source_data),
    .destination_valid(destination_valid), .destination_ready(destination_ready),
    .destination_data(destination_data)
  );

  // words taken at the source and the cycle each was taken in. A reset flushes them, and every word offered
  // carries a new number, so a word from before a reset cannot match one taken after it.
  logic [WIDTH-1:0] expected [$];
  int               taken_cycle [$];
  int               words_taken = 0;
  int               words_delivered = 0;
  int               flushed = 0;
  int               last_latency = -1;
  int               head_latency = -1;

  always @(posedge reset) begin
    flushed += expected.size();
    expected.delete();
    taken_cycle.delete();
    head_latency = -1;
  end

  // traffic: the monitor samples the values held before each rising edge, then the drivers change them
  int   source_percent = 50;
  int   destination_percent = 50;
  bit   hold_source = 1'b0;
  bit   hold_destination = 1'b0;
  bit   source_off = 1'b0;
  int   source_transfers = 0;
  int   destination_transfers = 0;
  logic [WIDTH-1:0] next_word = WIDTH'(24'h100000);
  bit               stalled_before = 1'b0;
  logic [WIDTH-1:0] stalled_data;
  bit               reset_since_stall = 1'b0;

  always @(posedge reset) reset_since_stall = 1'b1;

  always @(posedge clock) begin
    bit offer;
    cycle++;

    if (reset) begin
      check(!source_ready, "source_ready high during reset");
      check(!destination_valid, "destination_valid high during reset");
    end

    // an offered word stays until taken
    if (stalled_before && !reset_since_stall) begin
      check(destination_valid, "destination_valid fell without a transfer");
      check(destination_data == stalled_data,
            $sformatf("destination_data changed from %06x to %06x without a transfer", stalled_data,
                      destination_data));
    end
    stalled_before = destination_valid && !destination_ready && !reset;
    stalled_data = destination_data;
    reset_since_stall = 1'b0;

    if (source_valid && source_ready && !reset) begin
      expected.push_back(source_data);
      taken_cycle.push_back(cycle);
      words_taken++;
      source_transfers++;
    end

    if (destination_valid && !reset && expected.size() != 0 && head_latency < 0)
      head_latency = cycle - taken_cycle[0];
    if (destination_valid && destination_ready && !reset) begin
      destination_transfers++;
      if (expected.size() == 0)
        check(1'b0, $sformatf("delivered %06x, which was never taken or was taken before a reset",
                              destination_data));
      else begin
        automatic logic [WIDTH-1:0] word = expected.pop_front();
        void'(taken_cycle.pop_front());
        words_delivered++;
        last_latency = head_latency;
        head_latency = -1;
        check(destination_data == word, $sformatf("delivered %06x, expected %06x", destination_data, word));
      end
    end

    // source: a word offered stays until it is taken
    if (source_valid && source_ready && !reset) begin
      next_word = next_word + 1'b1;
      offer = !source_off && (hold_source || pick(0, 99) < source_percent);
    end else if (source_valid) offer = 1'b1;
    else offer = !source_off && (hold_source || pick(0, 99) < source_percent);
    source_valid <= offer;
    source_data <= next_word;
    destination_ready <= hold_destination || pick(0, 99) < destination_percent;
  end

  // scenario steps
  task automatic cycles(input int count);
    repeat (count) @(posedge clock);
  endtask

  task automatic traffic(input int count);
    source_percent = pick(10, 100);
    destination_percent = pick(5, 100);
    cycles(count);
  endtask

  task automatic drain();
    int waited = 0;
    source_off = 1'b1;
    hold_destination = 1'b1;
    while ((expected.size() != 0 || source_valid || destination_valid) && waited < DRAIN_LIMIT) begin
      @(posedge clock);
      waited++;
    end
    cycles(4 * STAGES + 8);
    check(expected.size() == 0, $sformatf("%0d words taken and never delivered", expected.size()));
    check(!destination_valid, "destination_valid low once every word is delivered");
    source_off = 1'b0;
    hold_destination = 1'b0;
  endtask

  // asserted between clock edges, released on an edge
  task automatic reset_in_traffic();
    #(pick(PERIOD / 8, 7 * PERIOD / 8));
    if (pick(0, 1)) begin
      hold_source = 1'b1;
      hold_destination = 1'b1;
    end
    reset = 1'b1;
    cycles(pick(1, 5));
    reset <= 1'b0;
    cycles(pick(1, 8));
    hold_source = 1'b0;
    hold_destination = 1'b0;
  endtask

  initial begin
    int reset_count = 150;
    int window;

    foreach (scenarios[i]) begin
      passed[scenarios[i]] = 0;
      failed[scenarios[i]] = 0;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("resets=%d", reset_count));
    random_state = 32'h9E37_79B9 ^ 32'(seed);
    $display("seed %0d: %0d stages, %0d entries", seed, STAGES, DEPTH);

    #(PERIOD / 4);
    reset = 1'b1;
    cycles(3);
    reset <= 1'b0;
    cycles(2);

    scenario = "traffic";
    repeat (20) traffic(pick(20, 400));
    drain();

    scenario = "resets";
    repeat (reset_count) begin
      traffic(pick(3, 60));
      reset_in_traffic();
    end
    drain();

    // a single word into an empty link
    scenario = "latency";
    repeat (8) begin
      int taken_before;
      int delivered_before;
      int start;
      source_off = 1'b1;
      hold_destination = 1'b1;
      cycles(pick(1, 4));
      @(negedge clock);
      taken_before = words_taken;
      delivered_before = words_delivered;
      start = cycle;
      source_valid = 1'b1;
      source_data = next_word;
      while (words_delivered == delivered_before && cycle < start + DRAIN_LIMIT) @(negedge clock);
      check(words_taken == taken_before + 1 && last_latency == LATENCY,
            $sformatf("word reached the destination %0d cycles after it was taken, expected %0d", last_latency,
                      LATENCY));
      drain();
    end

    // both ends held ready from an empty link
    scenario = "throughput";
    hold_source = 1'b1;
    hold_destination = 1'b1;
    cycles(START_UP);
    @(negedge clock);
    window = 400;
    source_transfers = 0;
    destination_transfers = 0;
    repeat (window) @(negedge clock);
    $display("%0d stages, %0d entries: %0d source and %0d destination transfers in %0d cycles", STAGES, DEPTH,
             source_transfers, destination_transfers, window);
    if (FULL_RATE) begin
      check(source_transfers == window, $sformatf("%0d source transfers in %0d cycles after a start-up of %0d",
                                                  source_transfers, window, START_UP));
      check(destination_transfers == window,
            $sformatf("%0d destination transfers in %0d cycles after a start-up of %0d", destination_transfers,
                      window, START_UP));
    end else begin
      check(source_transfers > 0 && destination_transfers > 0, "the link makes progress below its round trip");
    end
    hold_source = 1'b0;
    hold_destination = 1'b0;
    drain();

    $display("%0d words taken, %0d delivered, %0d flushed by resets", words_taken, words_delivered, flushed);
    foreach (scenarios[i])
      $display("result %s %0d %0d", scenarios[i], passed[scenarios[i]], failed[scenarios[i]]);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
