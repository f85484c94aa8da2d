module loop_smoke_tb #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 3072
);

  localparam int PERIOD = 4 * ANTENNAS;
  localparam int WORDS = SLOT_CYCLES / PERIOD;
  localparam int GAIN_DELAY = (ANTENNAS == 4) ? 18 : 10;
  localparam int DAC_LATENCY = (ANTENNAS == 4) ? 170 : 100;
  localparam int SLOTS = 7;
  localparam int START = 4 * SLOT_CYCLES;

  // slots 3, 4 and 6 are looped, bit s - 1 for slot s
  localparam logic [SLOTS-1:0] LOOPED = 7'b0101100;

  logic clock;
  initial clock = 1'b0;
  always #4 clock = ~clock;

  logic        reset;
  logic        strobe;
  int          cycle;
  int          advance;
  int          delay;
  bit          plant_rx;
  bit          plant_tx;

  logic        tx_boundary;
  logic [14:0] tx_slot;
  logic        tx_loop;
  logic        rx_boundary;
  logic [14:0] rx_slot;
  logic        rx_loop;

  localparam int ENTRIES = SLOTS * (WORDS + 1);

  logic [35:0] fifo [ENTRIES];
  int          fifo_head;
  int          reference_head;
  logic [35:0] prefetch_data;
  logic        prefetch_empty;
  logic        prefetch_read;
  logic [15:0] dac_sample;
  logic [35:0] reference_data;
  logic        reference_empty;
  logic        reference_read;
  logic [15:0] reference_dac;
  logic [15:0] adc_sample;

  logic        loop_valid, loop_first;
  logic [1:0]  loop_slot;
  logic [31:0] loop_word;
  logic        read_first, read_next, read_loop, take_first, take_next;
  logic [1:0]  read_slot;
  logic [31:0] read_word;
  logic [31:0] iq;
  logic        iq_valid, iq_first;
  logic [14:0] iq_slot;

  assign prefetch_empty = fifo_head >= ENTRIES;
  assign prefetch_data = prefetch_empty ? '0 : fifo[fifo_head];
  assign reference_empty = reference_head >= ENTRIES;
  assign reference_data = reference_empty ? '0 : fifo[reference_head];

  /* verilator lint_off PINCONNECTEMPTY */
  tx_chain #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) tx (
    .clock(clock), .reset(reset), .strobe(strobe),
    .boundary(tx_boundary), .boundary_slot(tx_slot), .boundary_enable(1'b1), .boundary_link_up(1'b1),
    .boundary_frequency(32'h0400_0000), .boundary_phase('0), .boundary_gain(16'h1000),
    .boundary_loop(tx_loop),
    .prefetch_data(prefetch_data), .prefetch_empty(prefetch_empty), .prefetch_read(prefetch_read),
    .dac_sample(dac_sample), .slot_zeroed(), .sample_error(), .saturations(),
    .loop_valid(loop_valid), .loop_first(loop_first), .loop_slot(loop_slot), .loop_word(loop_word)
  );

  // the same chain without the loop, whose dac output the looped one must equal outside its looped slots
  tx_chain #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) reference (
    .clock(clock), .reset(reset), .strobe(strobe),
    .boundary(tx_boundary), .boundary_slot(tx_slot), .boundary_enable(1'b1), .boundary_link_up(1'b1),
    .boundary_frequency(32'h0400_0000), .boundary_phase('0), .boundary_gain(16'h1000),
    .boundary_loop(1'b0),
    .prefetch_data(reference_data), .prefetch_empty(reference_empty), .prefetch_read(reference_read),
    .dac_sample(reference_dac), .slot_zeroed(), .sample_error(), .saturations(),
    .loop_valid(), .loop_first(), .loop_slot(), .loop_word()
  );

  loop_buffer loop_buffer (
    .clock(clock), .reset(reset),
    .write_valid(loop_valid), .write_first(loop_first), .write_slot(loop_slot), .write_word(loop_word),
    .read_first(read_first), .read_next(read_next), .read_loop(read_loop), .read_slot(read_slot),
    .take_first(take_first), .take_next(take_next), .word(read_word)
  );

  rx_chain #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) rx (
    .clock(clock), .reset(reset), .strobe(strobe), .adc_sample(adc_sample),
    .boundary(rx_boundary), .boundary_slot(rx_slot), .boundary_enable(1'b1), .boundary_steady(1'b1),
    .boundary_frequency(32'h0200_0000), .boundary_phase('0), .boundary_loop(rx_loop),
    .iq(iq), .iq_valid(iq_valid), .iq_first(iq_first), .iq_slot(iq_slot),
    .power_valid(), .power(), .power_slot(), .power_whole(),
    .loop_first(read_first), .loop_next(read_next), .loop_slot_looped(read_loop), .loop_slot(read_slot),
    .loop_take_first(take_first), .loop_take_next(take_next), .loop_word(read_word)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // every slot's marker and words, in the fifo from the start; both chains read their own copy
  initial begin
    for (int s = 1; s <= SLOTS; s++) begin
      fifo[(s - 1) * (WORDS + 1)] = {1'b1, 18'd0, 2'b00, 15'(s)};
      for (int k = 0; k < WORDS; k++) fifo[(s - 1) * (WORDS + 1) + 1 + k] = {4'b0000, 32'($urandom)};
    end
  end

  always @(posedge clock)
    if (reset) begin
      fifo_head <= 0;
      reference_head <= 0;
    end else begin
      if (prefetch_read && !prefetch_empty) fifo_head <= fifo_head + 1;
      if (reference_read && !reference_empty) reference_head <= reference_head + 1;
    end

  // gained words of each tx slot, and the dac samples of every cycle
  logic [31:0] gained [SLOTS+1][$];
  int          gained_slot;
  logic [15:0] dac_trace [$];
  logic [15:0] reference_trace [$];

  always @(posedge clock) begin
    if (!reset && loop_valid) begin
      if (loop_first) gained_slot <= int'(tx_slot);
      gained[loop_first ? int'(tx_slot) : gained_slot].push_back(loop_word);
    end
    dac_trace.push_back(dac_sample);
    reference_trace.push_back(reference_dac);
  end

  // uplink words of each rx slot
  logic [31:0] uplink [SLOTS+1][$];
  int          uplink_slot;

  always @(posedge clock)
    if (!reset && iq_valid) begin
      if (iq_first) uplink_slot <= int'(iq_slot);
      uplink[iq_first ? int'(iq_slot) : uplink_slot].push_back(iq);
    end

  // timeline: slot s has its nominal boundary at START + s * SLOT_CYCLES, strobes on even cycles
  function automatic int tx_point(input int s);
    return START + s * SLOT_CYCLES - GAIN_DELAY - 2 * advance;
  endfunction

  always @(posedge clock) begin
    cycle <= cycle + 1;
    strobe <= (cycle % 2) == 1;
    adc_sample <= 16'($urandom);
    tx_boundary <= 1'b0;
    rx_boundary <= 1'b0;
    for (int s = 1; s <= SLOTS; s++) begin
      if (cycle + 1 == tx_point(s)) begin
        tx_boundary <= 1'b1;
        tx_slot <= 15'(s);
        // the planted faults clear the loop bit of one rx slot or set that of one played tx slot, which the
        // checks below must catch
        tx_loop <= LOOPED[s-1] || (plant_tx && s == 5);
      end
      if (cycle + 1 == START + s * SLOT_CYCLES + 2 * delay) begin
        rx_boundary <= 1'b1;
        rx_slot <= 15'(s);
        rx_loop <= LOOPED[s-1] && !(plant_rx && s == 3);
      end
    end
  end

  initial begin
    int errors;
    if (!$value$plusargs("advance=%d", advance)) advance = 0;
    if (!$value$plusargs("delay=%d", delay)) delay = 0;
    plant_rx = $test$plusargs("plant_rx");
    plant_tx = $test$plusargs("plant_tx");
    cycle = 0;
    strobe = 1'b0;
    tx_boundary = 1'b0;
    rx_boundary = 1'b0;
    tx_slot = '0;
    rx_slot = '0;
    tx_loop = 1'b0;
    rx_loop = 1'b0;
    reset = 1'b1;
    repeat (20) @(posedge clock);
    reset <= 1'b0;
    while (cycle < START + (SLOTS + 1) * SLOT_CYCLES + 2 * delay + 400) @(posedge clock);

    errors = 0;
    for (int s = 1; s < SLOTS; s++) begin
      int first;
      int last;
      int nonzero;
      if (uplink[s].size() != WORDS) begin
        $display("slot %0d: %0d uplink words, expected %0d", s, uplink[s].size(), WORDS);
        errors++;
      end
      if (LOOPED[s-1]) begin
        int wrong;
        wrong = 0;
        if (gained[s].size() != WORDS) begin
          $display("slot %0d: %0d gained words, expected %0d", s, gained[s].size(), WORDS);
          errors++;
        end
        for (int k = 0; k < WORDS && k < uplink[s].size() && k < gained[s].size(); k++)
          if (uplink[s][k] !== gained[s][k]) wrong++;
        if (wrong != 0) begin
          $display("slot %0d: %0d of %0d uplink words differ from the gained downlink words", s, wrong, WORDS);
          errors++;
        end
      end

      // the flagged sample leaves the dac DAC_LATENCY cycles after the tx boundary
      first = tx_point(s) + DAC_LATENCY + 1;
      last = tx_point(s + 1) + DAC_LATENCY - 1;
      nonzero = 0;
      for (int c = first; c < last; c++) if (dac_trace[c] !== '0) nonzero++;
      if (LOOPED[s-1] && nonzero != 0) begin
        $display("slot %0d: looped, but %0d dac cycles are not the zero code", s, nonzero);
        errors++;
      end
      if (!LOOPED[s-1] && nonzero < (last - first) / 2) begin
        $display("slot %0d: played, but only %0d of %0d dac cycles carry a sample", s, nonzero, last - first);
        errors++;
      end
    end
    // outside the looped slots the dac output is the played one, sample for sample; one cycle at each edge
    // is left out, because a sample lasts two
    begin
      int different;
      different = 0;
      for (int c = 0; c < dac_trace.size(); c++) begin
        bit looped_cycle;
        looped_cycle = 0;
        for (int s = 1; s <= SLOTS; s++)
          if (LOOPED[s-1] && c >= tx_point(s) + DAC_LATENCY - 1 && c <= tx_point(s + 1) + DAC_LATENCY + 1) looped_cycle = 1;
        if (!looped_cycle && c > START && dac_trace[c] !== reference_trace[c]) different++;
      end
      if (different != 0) begin
        $display("%0d dac cycles outside the looped slots differ from the chain without the loop", different);
        errors++;
      end
    end

    if (errors == 0)
      $display("PASS loop smoke ANTENNAS=%0d advance %0d delay %0d: looped slots return their %0d gained words, %s",
               ANTENNAS, advance, delay, WORDS, "the dac carries the zero code through them and the played samples elsewhere");
    else
      $display("FAIL loop smoke ANTENNAS=%0d advance %0d delay %0d: %0d errors", ANTENNAS, advance, delay, errors);
    if (errors != 0) $fatal(1, "loop smoke failed");
    $finish;
  end

endmodule
