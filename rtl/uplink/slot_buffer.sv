module slot_buffer #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440,
  localparam int ANTENNA_BITS = uplink_pkg::antenna_bits(ANTENNAS),
  localparam int ADDRESS_BITS = uplink_pkg::address_bits(ANTENNAS, SLOT_CYCLES)
) (
  input  logic                      conv_clock,
  input  logic                      conv_reset,
  input  logic [32*ANTENNAS-1:0]    iq,
  input  logic [ANTENNAS-1:0]       iq_valid,
  input  logic [ANTENNAS-1:0]       iq_first,
  input  logic [15*ANTENNAS-1:0]    iq_slot,

  input  logic                      sys_clock,
  input  logic                      sys_reset,
  output logic                      complete_valid,
  output logic [14:0]               complete_slot,

  input  logic                      read_valid,
  input  logic                      read_stream,
  input  logic [ANTENNA_BITS-1:0]   read_antenna,
  input  logic [ADDRESS_BITS-1:0]   read_address,
  output logic                      data_valid,
  output logic                      data_stream,
  output logic [31:0]               data,
  output logic                      data_parity_error
);

  localparam int SAMPLES = uplink_pkg::buffer_samples(ANTENNAS, SLOT_CYCLES);
  localparam int BANKS_PER_ANTENNA = uplink_pkg::banks_per_antenna(ANTENNAS, SLOT_CYCLES);
  localparam int BANKS = ANTENNAS * BANKS_PER_ANTENNA;
  localparam int COUNT_BITS = $clog2(SAMPLES + 1);
  localparam int UPPER_BITS = (ADDRESS_BITS > 9) ? ADDRESS_BITS - 9 : 1;

  // the first half of the antennas is placed in EBR row 22 and the others in row 46, and each row has a
  // read chain of its own through groups of 4 banks
  localparam int UPPER_ANTENNAS = ANTENNAS / 2;
  localparam int UPPER_BANKS = UPPER_ANTENNAS * BANKS_PER_ANTENNA;
  localparam int GROUP_BANKS = 4;
  localparam int UPPER_GROUPS = (UPPER_BANKS + GROUP_BANKS - 1) / GROUP_BANKS;
  localparam int LOWER_GROUPS = (BANKS - UPPER_BANKS + GROUP_BANKS - 1) / GROUP_BANKS;
  localparam int GROUPS = UPPER_GROUPS + LOWER_GROUPS;
  localparam int LEAD = LOWER_GROUPS - UPPER_GROUPS + 2;
  localparam int READ_LATENCY = LOWER_GROUPS + 7;

  if (ANTENNAS < 2 || ANTENNAS % 2 != 0) begin : unsupported
    $error("slot_buffer needs an even number of antennas");
  end

  logic [READ_LATENCY-2:0] tag_valid;
  logic [READ_LATENCY-2:0] tag_stream;

  logic [ANTENNAS-1:0]              write_valid;
  logic [ADDRESS_BITS*ANTENNAS-1:0] write_address;
  logic [36*ANTENNAS-1:0]           write_data;
  logic [ANTENNAS-1:0]              finish;
  logic [15*ANTENNAS-1:0]           finish_slot;

  // write side, one port per antenna
  for (genvar a = 0; a < ANTENNAS; a++) begin : antenna
    logic                    input_valid;
    logic                    input_first;
    logic [31:0]             input_word;
    logic [14:0]             input_slot;
    logic                    active;
    logic [14:0]             slot_number;
    logic [COUNT_BITS-1:0]   count;
    logic [ADDRESS_BITS-1:0] address;
    logic [ADDRESS_BITS-1:0] first_address;
    logic                    word_valid;
    logic [ADDRESS_BITS-1:0] word_address;
    logic [35:0]             word;
    logic                    ended;
    logic [14:0]             ended_slot;

    always_ff @(posedge conv_clock or posedge conv_reset)
      if (conv_reset) begin
        input_valid <= 1'b0;
        input_first <= 1'b0;
      end else begin
        input_valid <= iq_valid[a];
        input_first <= iq_first[a];
      end

    always_ff @(posedge conv_clock) begin
      input_word <= iq[32*a +: 32];
      input_slot <= iq_slot[15*a +: 15];
    end

    // slot m goes to half m mod 2
    assign first_address = input_slot[0] ? ADDRESS_BITS'(SAMPLES) : '0;

    always_ff @(posedge conv_clock or posedge conv_reset)
      if (conv_reset) begin
        active <= 1'b0;
        slot_number <= '0;
        count <= '0;
        address <= '0;
        word_valid <= 1'b0;
        word_address <= '0;
        ended <= 1'b0;
        ended_slot <= '0;
      end else begin
        word_valid <= 1'b0;
        ended <= 1'b0;

        if (input_valid && input_first) begin
          // a first word ends a slot that came up short
          if (active) begin
            ended <= 1'b1;
            ended_slot <= slot_number;
          end
          active <= (SAMPLES > 1);
          slot_number <= input_slot;
          count <= COUNT_BITS'(1);
          address <= first_address + 1'b1;
          word_valid <= 1'b1;
          word_address <= first_address;
        end else if (input_valid && active) begin
          count <= count + 1'b1;
          address <= address + 1'b1;
          word_valid <= 1'b1;
          word_address <= address;
          if (count == COUNT_BITS'(SAMPLES - 1)) begin
            active <= 1'b0;
            ended <= 1'b1;
            ended_slot <= slot_number;
          end
        end
      end

    always_ff @(posedge conv_clock)
      word <= {qru_pkg::byte_parity(input_word), input_word};

    assign write_valid[a] = word_valid;
    assign write_address[ADDRESS_BITS*a +: ADDRESS_BITS] = word_address;
    assign write_data[36*a +: 36] = word;
    // the write passes the banks one per cycle, so the slot end waits until the last bank has its word
    logic [BANKS_PER_ANTENNA:0] ended_late;
    logic [14:0]                ended_slot_late;

    always_ff @(posedge conv_clock or posedge conv_reset)
      if (conv_reset) begin
        ended_late <= '0;
        ended_slot_late <= '0;
      end else begin
        ended_late <= {ended_late[BANKS_PER_ANTENNA-1:0], ended};
        if (ended) ended_slot_late <= ended_slot;
      end

    assign finish[a] = ended_late[BANKS_PER_ANTENNA];
    assign finish_slot[15*a +: 15] = ended_slot_late;
  end

  // slot complete, with the antenna ends taken one at a time so that each update sees the one before it
  logic [ANTENNAS-1:0]     finish_waiting;
  logic [ANTENNA_BITS-1:0] scan;
  logic                    candidate_valid;
  logic [ANTENNA_BITS-1:0] candidate_antenna;
  logic [14:0]             candidate_slot;
  logic [ANTENNAS-1:0]     done;
  logic [ANTENNAS-1:0]     done_next;
  logic [14:0]             done_slot;
  logic                    pending;
  logic [14:0]             pending_slot;
  logic                    pending_ready;

  always_comb begin
    done_next = (candidate_slot == done_slot) ? done : '0;
    done_next[candidate_antenna] = 1'b1;
  end

  always_ff @(posedge conv_clock or posedge conv_reset)
    if (conv_reset) begin
      finish_waiting <= '0;
      scan <= '0;
      candidate_valid <= 1'b0;
      candidate_antenna <= '0;
      candidate_slot <= '0;
      done <= '0;
      done_slot <= '0;
      pending <= 1'b0;
      pending_slot <= '0;
    end else begin
      finish_waiting <= (finish_waiting & ~(ANTENNAS'(1) << scan)) | finish;
      scan <= (int'(scan) == ANTENNAS - 1) ? '0 : scan + 1'b1;
      candidate_valid <= finish_waiting[scan];
      candidate_antenna <= scan;
      candidate_slot <= finish_slot[15*scan +: 15];

      if (pending && pending_ready) pending <= 1'b0;
      if (candidate_valid) begin
        done_slot <= candidate_slot;
        if (&done_next) begin
          done <= '0;
          pending <= 1'b1;
          pending_slot <= candidate_slot;
        end else done <= done_next;
      end
    end

  handshake_sync #(.WIDTH(15)) complete_crossing (
    .source_clock(conv_clock), .source_reset(conv_reset),
    .source_valid(pending), .source_data(pending_slot), .source_ready(pending_ready),
    .destination_clock(sys_clock), .destination_reset(sys_reset),
    .destination_valid(complete_valid), .destination_data(complete_slot)
  );

  // write ports: the word passes the antenna's banks one per cycle. Each group of RESET_STAGES stages takes
  // its reset from the group before it, so the reset is released along the banks ahead of the first word,
  // and the antennas of EBR row 46 reach theirs through one register in the top band. Every flip-flop of a
  // group, its word and address registers too, is cleared by the group's copy, and the next group's copy is
  // set by it, so a group is one control set (one clock and LSR net per logic tile) of about 200
  // flip-flops. Small control sets among the word registers of the 4-row slots band made the placer's
  // legaliser give up: a copy per stage (two flip-flops each) and then per eight stages, with the words
  // beside them on no reset (runs/slot-band-legaliser.md).
  localparam int RESET_STAGES = 4;

  logic lower_write_reset;

  (* keep *)
  always_ff @(posedge conv_clock or posedge conv_reset)
    if (conv_reset) lower_write_reset <= 1'b1;
    else lower_write_reset <= 1'b0;

  for (genvar a = 0; a < ANTENNAS; a++) begin : write_port
    for (genvar s = 0; s < BANKS_PER_ANTENNA; s++) begin : stage
      logic                    previous_reset;
      logic                    previous_valid;
      logic [ADDRESS_BITS-1:0] previous_address;
      logic [35:0]             previous_word;
      logic                    hold;
      logic                    valid;
      logic [ADDRESS_BITS-1:0] address;
      logic [35:0]             word;

      if (s == 0) begin : head
        assign previous_reset = (a < UPPER_ANTENNAS) ? conv_reset : lower_write_reset;
        assign previous_valid = write_valid[a];
        assign previous_address = write_address[ADDRESS_BITS*a +: ADDRESS_BITS];
        assign previous_word = write_data[36*a +: 36];
      end else begin : link
        assign previous_reset = stage[s-1].hold;
        assign previous_valid = stage[s-1].valid;
        assign previous_address = stage[s-1].address;
        assign previous_word = stage[s-1].word;
      end

      // the first stage of a group keeps the reset copy, the others share it
      if (s % RESET_STAGES == 0) begin : copy
        (* keep *)
        always_ff @(posedge conv_clock or posedge previous_reset)
          if (previous_reset) hold <= 1'b1;
          else hold <= 1'b0;
      end else begin : shared
        assign hold = previous_reset;
      end

      always_ff @(posedge conv_clock or posedge hold)
        if (hold) begin
          valid <= 1'b0;
          address <= '0;
          word <= '0;
        end else begin
          valid <= previous_valid;
          address <= previous_address;
          word <= previous_word;
        end
    end
  end

  // read requests pass the groups of a row one per cycle. Every bank reads the address as the request goes
  // by, and a register beside each bank says whether the word now in its output register was asked for, so
  // a group ORs only a few gated words into the row's chain
  logic [LEAD-1:0]              lead_valid;
  logic [ANTENNA_BITS*LEAD-1:0] lead_antenna;
  logic [UPPER_BITS*LEAD-1:0]   lead_bank;
  logic [9*LEAD-1:0]            lead_address;
  logic [1:0]                   read_reset;

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) lead_valid <= '0;
    else lead_valid <= LEAD'({lead_valid, read_valid});

  always_ff @(posedge sys_clock) begin
    lead_antenna <= (ANTENNA_BITS*LEAD)'({lead_antenna, read_antenna});
    lead_bank <= (UPPER_BITS*LEAD)'({lead_bank, UPPER_BITS'(int'(read_address) >> 9)});
    lead_address <= (9*LEAD)'({lead_address, read_address[8:0]});
  end

  // the lower row's first group takes sys reset and the upper row's a copy one cycle later, because a
  // request reaches the lower row first
  assign read_reset[1] = sys_reset;

  (* keep *)
  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) read_reset[0] <= 1'b1;
    else read_reset[0] <= 1'b0;

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam bit UPPER = g < UPPER_GROUPS;
    localparam int FIRST = UPPER ? GROUP_BANKS * g : UPPER_BANKS + GROUP_BANKS * (g - UPPER_GROUPS);
    localparam int LAST = UPPER ? UPPER_BANKS : BANKS;
    localparam int MEMBERS = (LAST - FIRST < GROUP_BANKS) ? LAST - FIRST : GROUP_BANKS;
    logic                    hold;
    logic                    request_valid;
    logic [ANTENNA_BITS-1:0] request_antenna;
    logic [UPPER_BITS-1:0]   request_bank;
    logic [8:0]              request_address;
    logic [MEMBERS-1:0]      selected;
    logic [MEMBERS-1:0]      passed;
    logic [36*MEMBERS-1:0]   bank_data;
    logic [35:0]             previous_chain;
    logic [35:0]             combined;
    logic [35:0]             chain;

    // a row's first group takes the request from the lead registers directly, so that no net of its own
    // names them and they keep their place in the top band. The request registers are kept, because a
    // group of one row holds the same request as a group of the other a few cycles on, and merged they
    // would span both rows
    if (g == 0 || g == UPPER_GROUPS) begin : head
      localparam int SOURCE = UPPER ? LEAD - 1 : 0;

      (* keep *)
      always_ff @(posedge sys_clock or posedge read_reset[!UPPER])
        if (read_reset[!UPPER]) hold <= 1'b1;
        else hold <= 1'b0;

      (* keep *)
      always_ff @(posedge sys_clock or posedge hold)
        if (hold) begin
          request_valid <= 1'b0;
          request_antenna <= '0;
          request_bank <= '0;
          request_address <= '0;
        end else begin
          request_valid <= lead_valid[SOURCE];
          request_antenna <= lead_antenna[ANTENNA_BITS*SOURCE +: ANTENNA_BITS];
          request_bank <= lead_bank[UPPER_BITS*SOURCE +: UPPER_BITS];
          request_address <= lead_address[9*SOURCE +: 9];
        end

      assign previous_chain = '0;
    end else begin : link
      (* keep *)
      always_ff @(posedge sys_clock or posedge group[g-1].hold)
        if (group[g-1].hold) hold <= 1'b1;
        else hold <= 1'b0;

      (* keep *)
      always_ff @(posedge sys_clock or posedge hold)
        if (hold) begin
          request_valid <= 1'b0;
          request_antenna <= '0;
          request_bank <= '0;
          request_address <= '0;
        end else begin
          request_valid <= group[g-1].request_valid;
          request_antenna <= group[g-1].request_antenna;
          request_bank <= group[g-1].request_bank;
          request_address <= group[g-1].request_address;
        end

      assign previous_chain = group[g-1].chain;
    end

    // the select is registered with the block's address latch and again with its output register, so that
    // it gates the word it belongs to
    always_ff @(posedge sys_clock or posedge hold)
      if (hold) begin
        selected <= '0;
        passed <= '0;
      end else begin
        for (int member = 0; member < MEMBERS; member++)
          selected[member] <= request_valid
                              && int'(request_antenna) == (FIRST + member) / BANKS_PER_ANTENNA
                              && int'(request_bank) == (FIRST + member) % BANKS_PER_ANTENNA;
        passed <= selected;
      end

    for (genvar member = 0; member < MEMBERS; member++) begin : bank
      localparam int INDEX = FIRST + member;
      localparam int ANTENNA = INDEX / BANKS_PER_ANTENNA;
      localparam int STAGE = INDEX % BANKS_PER_ANTENNA;
      logic [ADDRESS_BITS-1:0] stage_address;
      logic                    enable;

      assign stage_address = write_port[ANTENNA].stage[STAGE].address;
      assign enable = write_port[ANTENNA].stage[STAGE].valid && (int'(stage_address) >> 9) == STAGE;

      slot_buffer_bank block (
        .write_clock(conv_clock), .write_enable(enable), .write_address(stage_address[8:0]),
        .write_data(write_port[ANTENNA].stage[STAGE].word),
        .read_clock(sys_clock), .read_address(request_address),
        .read_data(bank_data[36*member +: 36])
      );
    end

    always_comb begin
      combined = previous_chain;
      for (int member = 0; member < MEMBERS; member++) combined |= bank_data[36*member +: 36] & {36{passed[member]}};
    end

    // the chain word is cleared with the group, so that the group's flip-flops share one control set
    always_ff @(posedge sys_clock or posedge hold)
      if (hold) chain <= '0;
      else chain <= combined;
  end

  // the lower row's word lands in the top band before it meets the upper row's
  logic [35:0] lower_word;
  logic [35:0] merged;

  always_ff @(posedge sys_clock) begin
    lower_word <= group[GROUPS-1].chain;
    merged <= group[UPPER_GROUPS-1].chain | lower_word;
  end

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) begin
      tag_valid <= '0;
      tag_stream <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_LATENCY-3:0], read_valid};
      tag_stream <= {tag_stream[READ_LATENCY-3:0], read_stream};
    end

  // parity check, the word goes on unchanged
  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) begin
      data_valid <= 1'b0;
      data_stream <= 1'b0;
      data_parity_error <= 1'b0;
    end else begin
      data_valid <= tag_valid[READ_LATENCY-2];
      data_stream <= tag_stream[READ_LATENCY-2];
      data_parity_error <= tag_valid[READ_LATENCY-2] && (qru_pkg::byte_parity(merged[31:0]) != merged[35:32]);
    end

  always_ff @(posedge sys_clock)
    data <= merged[31:0];

endmodule
