module sram_tb;
  timeunit 1ps;
  timeprecision 1ps;

  localparam int READ_LATENCY = 7;
  localparam int WORDS = 262144;
  localparam int QUEUE_DEPTH = 8;
  localparam int RING_WORDS = 16 * 15360;

  // dq hand-over budget in ns, each side at its worst. The clock-to-out that the forwarded clock and the dq
  // cells share cancels, so fpga times are taken relative to sram_clock at the fpga pins.
  parameter real OUTPUT_SKEW = 0.5;
  parameter real CLOCK_EDGE_ERROR = 0.3;
  parameter real FLIGHT_TIME = 0.6;
  parameter real TRACE_MISMATCH = 0.1;
  parameter real T_CLZ = 1.0;
  parameter real T_CHZ = 2.6;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) passed++;
    else begin
      failed++;
      if (failed < 20) $display("FAIL %0t: %s", $time, message);
    end
  endtask

  function automatic logic [3:0] parity_of(input logic [31:0] word);
    logic [3:0] result;
    for (int b = 0; b < 4; b++) result[b] = ^word[8*b +: 8];
    return result;
  endfunction

  function automatic logic [31:0] initial_word(input int address);
    return 32'(address) * 32'h9E3779B1 ^ 32'h5A5A0F0F;
  endfunction

  // clock, reset, unit and part
  logic clock = 1'b0;
  logic reset = 1'b0;
  int   cycle = 0;

  // reset rises after time zero so that every asynchronous reset sees an edge
  initial #1ns reset = 1'b1;

  always #4000 clock = !clock;
  always @(posedge clock) cycle++;

  logic [1:0]  write_valid = 2'b00;
  wire  [1:0]  write_ready;
  logic [35:0] write_address = '0;
  logic [63:0] write_data = '0;
  logic        read_valid = 1'b0;
  wire         read_ready;
  logic [17:0] read_address = '0;
  wire         read_data_valid;
  wire  [31:0] read_data;
  wire         read_parity_error;

  wire         sram_clock;
  wire         sram_ce_n;
  wire         sram_we_n;
  wire         sram_adv_ld;
  wire  [3:0]  sram_bw_n;
  wire  [17:0] sram_address;
  wire  [35:0] sram_dq;

  sram_controller dut (
    .clock(clock), .reset(reset),
    .write_valid(write_valid), .write_ready(write_ready), .write_address(write_address), .write_data(write_data),
    .read_valid(read_valid), .read_ready(read_ready), .read_address(read_address),
    .read_data_valid(read_data_valid), .read_data(read_data), .read_parity_error(read_parity_error),
    .sram_clock(sram_clock), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld(sram_adv_ld),
    .sram_bw_n(sram_bw_n), .sram_address(sram_address), .sram_dq(sram_dq)
  );

  sram_model part (
    .sram_clock(sram_clock), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld(sram_adv_ld),
    .sram_bw_n(sram_bw_n), .sram_address(sram_address), .sram_dq(sram_dq)
  );

  // reference: the value a read taken now must return. A write counts from the cycle it is taken, before a
  // read taken in the same cycle, and a write of port 1 counts after one of port 0 taken with it.
  logic [31:0] reference [int];
  bit          corrupted [int];
  bit          unknown [int];
  int          history_address [$];
  int          history_cycle [$];

  function automatic logic [31:0] reference_of(input int address);
    return reference.exists(address) ? reference[address] : initial_word(address);
  endfunction

  always @(negedge clock)
    while (history_cycle.size() != 0 && history_cycle[0] < cycle - 16) begin
      void'(history_cycle.pop_front());
      void'(history_address.pop_front());
    end

  // outstanding reads: accept cycle, address, expected word and parity error
  int          pending_cycle [$];
  int          pending_address [$];
  logic [31:0] pending_word [$];
  bit          pending_corrupt [$];
  bit          pending_unknown [$];
  int          reads_checked = 0;
  int          parity_errors_seen = 0;

  logic [1:0]  dut_write_ready_before = 2'b00;
  logic        dut_read_ready_before = 1'b0;

  // every driver changes its inputs on falling edges and reads handshakes there, so nothing races a rising edge
  int          pool_size = 64;
  int          pool [$];
  int          write_percent [2] = '{25, 25};
  int          read_percent = 25;
  bit          traffic_on = 1'b0;
  int          longest_write_wait [2] = '{0, 0};
  int          write_wait [2] = '{0, 0};
  int          writes_accepted [2] = '{0, 0};
  int          writes_since_reset [2] = '{0, 0};
  int          reads_accepted = 0;

  // writers at line rate, one word in every 4 cycles
  bit   [1:0]  line_rate = 2'b00;
  int          line_words [2] = '{0, 0};

  function automatic int pick_address();
    if (pool.size() != 0) return pool[$urandom_range(0, pool.size() - 1)];
    if (pool_size > 0) return $urandom_range(0, pool_size - 1) * 4099 % WORDS;
    return $urandom_range(0, WORDS - 1);
  endfunction

  always @(negedge clock) begin
    // handshakes of the rising edge just gone were decided by the values held count_before it
    for (int p = 0; p < 2; p++) begin
      if (write_valid[p] && dut_write_ready_before[p]) begin
        automatic int address = int'(write_address[18*p +: 18]);
        reference[address] = write_data[32*p +: 32];
        if (corrupted.exists(address)) corrupted.delete(address);
        if (unknown.exists(address)) unknown.delete(address);
        history_address.push_back(address);
        history_cycle.push_back(cycle);
        writes_accepted[p]++;
        writes_since_reset[p]++;
        write_wait[p] = 0;
        write_valid[p] = 1'b0;
      end else if (write_valid[p]) begin
        write_wait[p]++;
        if (write_wait[p] > longest_write_wait[p]) longest_write_wait[p] = write_wait[p];
      end
    end
    if (read_valid && dut_read_ready_before) begin
      automatic int address = int'(read_address);
      pending_cycle.push_back(cycle);
      pending_address.push_back(address);
      pending_word.push_back(reference_of(address));
      pending_corrupt.push_back(corrupted.exists(address));
      pending_unknown.push_back(unknown.exists(address));
      reads_accepted++;
      read_valid = 1'b0;
    end

    // new requests
    for (int p = 0; p < 2; p++)
      if (line_rate[p] && cycle % 4 == 2 * p) line_words[p]++;
    if (traffic_on && !reset) begin
      for (int p = 0; p < 2; p++)
        if (!write_valid[p] && (line_rate[p] ? line_words[p] > 0 : $urandom_range(0, 99) < write_percent[p])) begin
          if (line_rate[p]) line_words[p]--;
          write_valid[p] = 1'b1;
          write_address[18*p +: 18] = 18'(pick_address());
          write_data[32*p +: 32] = $urandom;
        end
      if (!read_valid && $urandom_range(0, 99) < read_percent) begin
        read_valid = 1'b1;
        read_address = 18'(pick_address());
      end
    end

    dut_write_ready_before = write_ready;
    dut_read_ready_before = read_ready;
  end

  // read responses, in order, a fixed number of cycles after acceptance
  always @(negedge clock)
    if (read_data_valid) begin
      if (pending_cycle.size() == 0) check(1'b0, "read data without a read");
      else begin
        automatic int accepted = pending_cycle.pop_front();
        automatic int address = pending_address.pop_front();
        automatic logic [31:0] word = pending_word.pop_front();
        automatic bit corrupt = pending_corrupt.pop_front();
        automatic bit maybe_unknown = pending_unknown.pop_front();
        reads_checked++;
        check(cycle - accepted == READ_LATENCY,
              $sformatf("read of %05x returned %0d cycles after acceptance", address, cycle - accepted));
        if (!maybe_unknown) begin
          check(read_data == word, $sformatf("read of %05x taken in cycle %0d gave %08x, expected %08x", address,
                                             accepted, read_data, word));
          check(read_parity_error == corrupt, $sformatf("read of %05x parity error %b, expected %b", address,
                                                        read_parity_error, corrupt));
        end
        if (read_parity_error) parity_errors_seen++;
      end
    end

  // bus: the part and the controller never drive at once, and the controller drives only write slots
  int contention = 0;

  always @(sram_dq or part.out_enable or dut.pins.data_cells[0].release_bus)
    if (part.out_enable && !dut.pins.data_cells[0].release_bus) contention++;

  // dq drive windows from the pins. The fpga drives while any pad is enabled, and the part drives the data of a
  // read taken at sram_clock edge n from tCLZ after edge n+1 to tCHZ after edge n+2.
  wire [35:0] pad_released;

  for (genvar i = 0; i < 36; i++) begin : dq_pads
    assign pad_released[i] = dut.pins.data_cells[i].pad.T;
  end

  wire fpga_drives = (pad_released != '1);

  real fpga_windows [$][2];
  int  fpga_cycles [$];
  real part_windows [$][2];
  int  part_cycles [$];
  real fpga_start;
  int  fpga_start_cycle;
  bit  fpga_open = 1'b0;
  real part_start;
  int  part_start_cycle;
  bit  part_open = 1'b0;

  int  overlaps = 0;
  int  overlap_turns [2] = '{0, 0};
  real worst_overlap [2] = '{0.0, 0.0};
  int  worst_cycle [2] = '{0, 0};
  int  turns [2] = '{0, 0};

  typedef enum {IDLE, READ, WRITE} access_t;
  access_t access = IDLE;
  access_t last_access = IDLE;
  access_t last_busy = IDLE;
  bit      measuring = 1'b0;
  int      idle_cycles = 0;

  function automatic real now_ns();
    return $realtime / 1000.0;
  endfunction

  function automatic real overlap_of(input real first_start, input real first_end, input real second_start,
                                     input real second_end);
    real start = (first_start > second_start) ? first_start : second_start;
    real stop = (first_end < second_end) ? first_end : second_end;
    return stop - start;
  endfunction

  // worst case at both ends of the trace: the fpga as early and as late as its skew allows, the part as early
  // and as late as its clock edge error allows, and the far driver's signal arriving after the flight time
  task automatic judge(input real fpga_on, input real fpga_off, input int fpga_cycle, input real data_edge,
                       input real release_edge, input int part_cycle);
    real at_part;
    real at_fpga;
    int  kind = (fpga_on < data_edge) ? 0 : 1;
    int  cycle_seen = (kind == 0) ? part_cycle : fpga_cycle;
    string name [2] = '{"write then read", "read then write"};
    string prefix;

    at_part = overlap_of(fpga_on - OUTPUT_SKEW - TRACE_MISMATCH + FLIGHT_TIME,
                         fpga_off + OUTPUT_SKEW + TRACE_MISMATCH + FLIGHT_TIME,
                         data_edge + FLIGHT_TIME - CLOCK_EDGE_ERROR + T_CLZ,
                         release_edge + FLIGHT_TIME + CLOCK_EDGE_ERROR + T_CHZ);
    at_fpga = overlap_of(fpga_on - OUTPUT_SKEW, fpga_off + OUTPUT_SKEW,
                         data_edge + 2.0 * FLIGHT_TIME - TRACE_MISMATCH - CLOCK_EDGE_ERROR + T_CLZ,
                         release_edge + 2.0 * FLIGHT_TIME + TRACE_MISMATCH + CLOCK_EDGE_ERROR + T_CHZ);
    if (at_part <= 0.0005 && at_fpga <= 0.0005) return;

    overlaps++;
    overlap_turns[kind]++;
    if (at_part > worst_overlap[0] + 0.0005) begin
      worst_overlap[0] = at_part;
      worst_cycle[0] = cycle_seen;
    end
    if (at_fpga > worst_overlap[1] + 0.0005) begin
      worst_overlap[1] = at_fpga;
      worst_cycle[1] = cycle_seen;
    end
    // the first few go to the summary, the rest only to the log
    prefix = (overlaps <= 5) ? "" : "- ";
    $display("%sdq overlap in cycle %0d, %s: %.1f ns at the part pins, %.1f ns at the fpga pins", prefix,
             cycle_seen, name[kind], (at_part > 0.0) ? at_part : 0.0, (at_fpga > 0.0) ? at_fpga : 0.0);
  endtask

  // a window is judged against the other side's closed windows when it closes, and a closed window is kept
  // while the other side's open window could still reach it
  function automatic real keep_after(input bit open, input real start);
    return (open ? start : now_ns()) - 40.0;
  endfunction

  always @(fpga_drives)
    if (fpga_drives) begin
      fpga_start = now_ns();
      fpga_start_cycle = cycle;
      fpga_open = 1'b1;
    end else if (fpga_open) begin
      fpga_open = 1'b0;
      foreach (part_windows[i])
        judge(fpga_start, now_ns(), fpga_start_cycle, part_windows[i][0], part_windows[i][1], part_cycles[i]);
      fpga_windows.push_back('{fpga_start, now_ns()});
      fpga_cycles.push_back(fpga_start_cycle);
      while (part_windows.size() != 0 && part_windows[0][1] < keep_after(fpga_open, fpga_start)) begin
        void'(part_windows.pop_front());
        void'(part_cycles.pop_front());
      end
    end

  always @(posedge sram_clock) begin
    if (part_open) begin
      foreach (fpga_windows[i])
        judge(fpga_windows[i][0], fpga_windows[i][1], fpga_cycles[i], part_start, now_ns(), part_start_cycle);
      part_windows.push_back('{part_start, now_ns()});
      part_cycles.push_back(part_start_cycle);
    end

    part_open = (last_access == READ);
    part_start = now_ns();
    part_start_cycle = cycle;
    while (fpga_windows.size() != 0 && fpga_windows[0][1] < keep_after(part_open, part_start)) begin
      void'(fpga_windows.pop_front());
      void'(fpga_cycles.pop_front());
    end

    access = sram_ce_n ? IDLE : sram_we_n ? READ : WRITE;
    if (access != IDLE) begin
      if (last_busy == WRITE && access == READ) turns[0]++;
      if (last_busy == READ && access == WRITE) turns[1]++;
      last_busy = access;
    end
    if (measuring && access == IDLE) idle_cycles++;
    last_access = access;
  end

  task automatic run(input int cycles);
    traffic_on = 1'b1;
    repeat (cycles) @(negedge clock);
    traffic_on = 1'b0;
  endtask

  task automatic settle();
    int waited = 0;
    while ((write_valid != 0 || read_valid || pending_cycle.size() != 0) && waited < 1000) begin
      @(negedge clock);
      waited++;
    end
    repeat (READ_LATENCY + 2) @(negedge clock);
    check(write_valid == 0 && !read_valid && pending_cycle.size() == 0, "traffic drains");
  endtask

  // one set of requests, offered after a falling edge and taken at the next rising edge
  task automatic offer(input bit [1:0] writes, input int address, input logic [31:0] data [2], input bit read);
    @(negedge clock);
    #1ns;
    check(write_valid == 0 && !read_valid, "directed requests are taken in the cycle they are offered");
    for (int p = 0; p < 2; p++)
      if (writes[p]) begin
        write_valid[p] = 1'b1;
        write_address[18*p +: 18] = 18'(address);
        write_data[32*p +: 32] = data[p];
      end
    if (read) begin
      read_valid = 1'b1;
      read_address = 18'(address);
    end
  endtask

  task automatic idle(input int cycles);
    @(negedge clock);
    #1ns;
    check(write_valid == 0 && !read_valid, "directed requests are taken in the cycle they are offered");
    repeat (cycles) @(negedge clock);
  endtask

  // same-address writes on both sides of a queue's wrap. Each queue fills its entries in order from the
  // reset, so the count of writes taken on a port gives the entry of its next write.
  task automatic queue_wrap(input int port, input int address);
    logic [31:0] data [2];
    bit   [1:0]  own = 2'b01 << port;
    bit   [1:0]  other = 2'b10 >> port;

    while (writes_since_reset[port] % QUEUE_DEPTH != QUEUE_DEPTH - 2) begin
      data = '{$urandom, $urandom};
      offer(own, 18'h20000 + writes_since_reset[port], data, 1'b0);
      idle(0);
    end
    idle(48);

    data = '{$urandom, $urandom};
    offer(own, address, data, 1'b0);
    data = '{$urandom, $urandom};
    offer(own, address, data, 1'b1);
    data = '{$urandom, $urandom};
    offer(own, address, data, 1'b1);
    offer(2'b00, address, data, 1'b1);
    data = '{$urandom, $urandom};
    offer(other, address, data, 1'b1);
    offer(2'b00, address, data, 1'b1);
    data = '{$urandom, $urandom};
    offer(2'b11, address, data, 1'b1);
    offer(2'b00, address, data, 1'b1);
    idle(48);
    offer(2'b00, address, data, 1'b1);
    idle(READ_LATENCY + 2);
  endtask

  // cycle shares with the reader always asking
  task automatic measure(input bit [1:0] ports, input int cycles, output real read_share,
                         output real deselect_share, output real write_share);
    int reads_before;
    int writes_before;
    pool.delete();
    pool_size = 0;
    line_rate = ports;
    line_words = '{0, 0};
    write_percent = '{0, 0};
    read_percent = 100;
    traffic_on = 1'b1;
    repeat (1000) @(negedge clock);
    reads_before = reads_accepted;
    writes_before = writes_accepted[0] + writes_accepted[1];
    idle_cycles = 0;
    measuring = 1'b1;
    repeat (cycles) @(negedge clock);
    measuring = 1'b0;
    read_share = 100.0 * (reads_accepted - reads_before) / cycles;
    write_share = 100.0 * (writes_accepted[0] + writes_accepted[1] - writes_before) / cycles;
    deselect_share = 100.0 * idle_cycles / cycles;
    traffic_on = 1'b0;
    line_rate = 2'b00;
    settle();
  endtask

  task automatic corrupt_word(input int address, input int bit_number);
    logic [35:0] word = part.memory[address];
    word[bit_number] = !word[bit_number];
    part.memory[address] = word;
    reference[address] = word[31:0];
    corrupted[address] = 1'b1;
  endtask

  initial begin
    int  count_before;
    int  reads_before;
    int  pool_rates [4][3] = '{'{15, 15, 40}, '{40, 40, 60}, '{5, 60, 90}, '{60, 5, 30}};
    real read_share;
    real deselect_share;
    real write_share;

    for (int a = 0; a < WORDS; a++) part.memory[a] = {parity_of(initial_word(a)), initial_word(a)};

    repeat (5) @(negedge clock);
    reset = 1'b0;

    // light random traffic over a small pool, so that reads meet recent writes
    pool_size = 64;
    write_percent = '{20, 20};
    read_percent = 30;
    run(20_000);
    settle();

    // peak load: both writers at one word in four cycles and the reader always asking
    pool_size = 0;
    write_percent = '{25, 25};
    read_percent = 100;
    longest_write_wait = '{0, 0};
    count_before = writes_accepted[0] + writes_accepted[1];
    reads_before = reads_accepted;
    run(40_000);
    settle();
    $display("peak load: %0d writes and %0d reads in 40,000 cycles, longest write wait %0d and %0d cycles",
             writes_accepted[0] + writes_accepted[1] - count_before, reads_accepted - reads_before,
             longest_write_wait[0], longest_write_wait[1]);
    check(longest_write_wait[0] <= 2 && longest_write_wait[1] <= 2, "no write waits more than two cycles");
    check(reads_accepted - reads_before > 40_000 / 3, "the reader gets at least a third of the cycles");

    // three addresses, so that requests on one address meet in flight
    pool = '{18'h00123, 18'h10123, 18'h2A5A5};
    foreach (pool_rates[i]) begin
      write_percent = '{pool_rates[i][0], pool_rates[i][1]};
      read_percent = pool_rates[i][2];
      run(10_000);
      settle();
    end

    // ring wrap and the top of the address range
    pool = '{RING_WORDS - 2, RING_WORDS - 1, 0, 1};
    write_percent = '{30, 30};
    read_percent = 60;
    run(10_000);
    settle();
    pool = '{WORDS - 1, 0};
    write_percent = '{40, 20};
    read_percent = 80;
    run(5_000);
    settle();
    pool.delete();

    // queue wrap
    queue_wrap(0, RING_WORDS - 1);
    queue_wrap(1, 0);
    queue_wrap(0, 18'h0AAAA);
    queue_wrap(1, 18'h15555);

    // bandwidth at line rate
    measure(2'b11, 16_000, read_share, deselect_share, write_share);
    $display("both ports at line rate: %.2f%% writes, %.2f%% reads, %.2f%% deselect cycles", write_share,
             read_share, deselect_share);
    check(write_share > 49.9, $sformatf("both ports write at line rate, %.2f%% of the cycles", write_share));
    check(read_share >= 43.7 && deselect_share <= 6.3,
          $sformatf("with both ports at line rate the reader gets %.2f%% and deselects take %.2f%%", read_share,
                    deselect_share));
    measure(2'b01, 16_000, read_share, deselect_share, write_share);
    $display("one port at line rate: %.2f%% writes, %.2f%% reads, %.2f%% deselect cycles", write_share,
             read_share, deselect_share);
    check(write_share > 24.9, $sformatf("one port writes at line rate, %.2f%% of the cycles", write_share));
    check(read_share >= 66.6 && deselect_share <= 8.4,
          $sformatf("with one port at line rate the reader gets %.2f%% and deselects take %.2f%%", read_share,
                    deselect_share));

    // parity errors injected in the part, on data and on parity bits
    for (int i = 0; i < 8; i++) corrupt_word(i * 4099 % WORDS, (i % 2) ? 32 + i / 2 : i * 5);
    pool_size = 8;
    write_percent = '{2, 2};
    read_percent = 50;
    count_before = parity_errors_seen;
    run(2_000);
    settle();
    check(parity_errors_seen > count_before, $sformatf("%0d parity errors reported", parity_errors_seen - count_before));

    // reset in the middle of traffic, then a request in the first cycle after it
    pool_size = 64;
    write_percent = '{30, 30};
    read_percent = 50;
    traffic_on = 1'b1;
    repeat (1000) @(negedge clock);
    #1ns;
    reset = 1'b1;
    traffic_on = 1'b0;
    // writes accepted shortly before the reset may be lost or land with undriven data
    foreach (history_address[i]) unknown[history_address[i]] = 1'b1;
    writes_since_reset = '{0, 0};
    pending_cycle.delete();
    pending_address.delete();
    pending_word.delete();
    pending_corrupt.delete();
    pending_unknown.delete();
    write_valid = 2'b00;
    read_valid = 1'b0;
    @(negedge clock);
    check(write_ready == 2'b00 && !read_ready && !read_data_valid, "no port is ready during reset");
    repeat (4) @(negedge clock);
    check(read_data_valid == 1'b0 && sram_ce_n == 1'b1, "no read data and the part deselected after reset");
    #1ns;
    reset = 1'b0;
    write_valid = 2'b01;
    write_address[17:0] = 18'h01234;
    write_data[31:0] = 32'hC0FFEE00;
    read_valid = 1'b1;
    read_address = 18'h00777;
    repeat (20) @(negedge clock);
    #1ns;
    read_valid = 1'b1;
    read_address = 18'h01234;
    settle();
    check(reference_of(32'h01234) == 32'hC0FFEE00, "write from the first cycle after reset");

    run(5_000);
    settle();

    $display("%0d reads checked, %0d parity errors, %0d cycles with both sides driving, %0d protocol errors",
             reads_checked, parity_errors_seen, contention, part.protocol_errors);
    check(contention == 0, "the part and the controller never drive the bus together");
    check(part.protocol_errors == 0, "every access loads its address");

    $display("dq hand-over: %0d overlaps in %0d write-then-read turns, %0d in %0d read-then-write turns",
             overlap_turns[0], turns[0], overlap_turns[1], turns[1]);
    $display("dq hand-over: worst overlap %.1f ns at the part pins in cycle %0d, %.1f ns at the fpga pins in cycle %0d",
             worst_overlap[0], worst_cycle[0], worst_overlap[1], worst_cycle[1]);
    check(overlaps == 0 && !fpga_open && !part_open,
          "dq-overlap: the fpga and the part never drive dq together at the pins");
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
