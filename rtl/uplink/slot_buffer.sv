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
  localparam int GROUP_BANKS = 8;
  localparam int GROUPS = (BANKS + GROUP_BANKS - 1) / GROUP_BANKS;
  localparam int READ_LATENCY = GROUPS + 5;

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

  // write ports: the word passes the antenna's banks one per cycle
  for (genvar a = 0; a < ANTENNAS; a++) begin : write_port
    logic [BANKS_PER_ANTENNA-1:0]              valid;
    logic [ADDRESS_BITS*BANKS_PER_ANTENNA-1:0] address;
    logic [36*BANKS_PER_ANTENNA-1:0]           word;

    always_ff @(posedge conv_clock or posedge conv_reset)
      if (conv_reset) valid <= '0;
      else begin
        valid[0] <= write_valid[a];
        for (int stage = 1; stage < BANKS_PER_ANTENNA; stage++) valid[stage] <= valid[stage-1];
      end

    always_ff @(posedge conv_clock) begin
      address[0 +: ADDRESS_BITS] <= write_address[ADDRESS_BITS*a +: ADDRESS_BITS];
      word[0 +: 36] <= write_data[36*a +: 36];
      for (int stage = 1; stage < BANKS_PER_ANTENNA; stage++) begin
        address[ADDRESS_BITS*stage +: ADDRESS_BITS] <= address[ADDRESS_BITS*(stage-1) +: ADDRESS_BITS];
        word[36*stage +: 36] <= word[36*(stage-1) +: 36];
      end
    end
  end

  // read requests pass the groups one per cycle, and every group adds its bank's word to the chain as the
  // request goes by, so only a request and one word run between neighbouring groups
  localparam int UPPER_BITS = (ADDRESS_BITS > 9) ? ADDRESS_BITS - 9 : 1;

  logic [GROUPS-1:0]              request_valid;
  logic [ANTENNA_BITS*GROUPS-1:0] request_antenna;
  logic [UPPER_BITS*GROUPS-1:0]   request_bank;
  logic [9*GROUPS-1:0]            request_address;
  logic [36*GROUPS-1:0]        chain;
  logic [36*BANKS-1:0]         bank_data;
  logic [READ_LATENCY-2:0]     tag_valid;
  logic [READ_LATENCY-2:0]     tag_stream;

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) request_valid <= '0;
    else begin
      request_valid[0] <= read_valid;
      for (int g = 1; g < GROUPS; g++) request_valid[g] <= request_valid[g-1];
    end

  always_ff @(posedge sys_clock) begin
    request_antenna[0 +: ANTENNA_BITS] <= read_antenna;
    request_bank[0 +: UPPER_BITS] <= UPPER_BITS'(int'(read_address) >> 9);
    request_address[0 +: 9] <= read_address[8:0];
    for (int g = 1; g < GROUPS; g++) begin
      request_antenna[ANTENNA_BITS*g +: ANTENNA_BITS] <= request_antenna[ANTENNA_BITS*(g-1) +: ANTENNA_BITS];
      request_bank[UPPER_BITS*g +: UPPER_BITS] <= request_bank[UPPER_BITS*(g-1) +: UPPER_BITS];
      request_address[9*g +: 9] <= request_address[9*(g-1) +: 9];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : group
    localparam int MEMBERS = (BANKS - g * GROUP_BANKS < GROUP_BANKS) ? BANKS - g * GROUP_BANKS : GROUP_BANKS;
    logic [MEMBERS-1:0] select;
    logic [MEMBERS-1:0] select_latched;
    logic [MEMBERS-1:0] select_out;
    logic                    previous_valid;
    logic [ANTENNA_BITS-1:0] previous_antenna;
    logic [UPPER_BITS-1:0]   previous_bank;
    logic [35:0]        combined;

    // the select is decoded one stage early, so that it follows the read through the block's address
    // latch and output register beside the request
    if (g == 0) begin : first
      assign previous_valid = read_valid;
      assign previous_antenna = read_antenna;
      assign previous_bank = UPPER_BITS'(int'(read_address) >> 9);
    end else begin : next
      assign previous_valid = request_valid[g-1];
      assign previous_antenna = request_antenna[ANTENNA_BITS*(g-1) +: ANTENNA_BITS];
      assign previous_bank = request_bank[UPPER_BITS*(g-1) +: UPPER_BITS];
    end

    always_ff @(posedge sys_clock or posedge sys_reset)
      if (sys_reset) begin
        select <= '0;
        select_latched <= '0;
        select_out <= '0;
      end else begin
        for (int member = 0; member < MEMBERS; member++)
          select[member] <= previous_valid
                            && int'(previous_antenna) == (g * GROUP_BANKS + member) / BANKS_PER_ANTENNA
                            && int'(previous_bank) == (g * GROUP_BANKS + member) % BANKS_PER_ANTENNA;
        select_latched <= select;
        select_out <= select_latched;
      end

    for (genvar member = 0; member < MEMBERS; member++) begin : bank
      localparam int INDEX = g * GROUP_BANKS + member;
      localparam int ANTENNA = INDEX / BANKS_PER_ANTENNA;
      localparam int STAGE = INDEX % BANKS_PER_ANTENNA;
      logic [ADDRESS_BITS-1:0] stage_address;
      logic                    enable;

      assign stage_address = write_port[ANTENNA].address[ADDRESS_BITS*STAGE +: ADDRESS_BITS];
      assign enable = write_port[ANTENNA].valid[STAGE] && (int'(stage_address) >> 9) == STAGE;

      slot_buffer_bank block (
        .write_clock(conv_clock), .write_enable(enable), .write_address(stage_address[8:0]),
        .write_data(write_port[ANTENNA].word[36*STAGE +: 36]),
        .read_clock(sys_clock), .read_address(request_address[9*g +: 9]),
        .read_data(bank_data[36*INDEX +: 36])
      );
    end

    logic [35:0] passed;

    if (g == 0) begin : head
      assign passed = '0;
    end else begin : link
      assign passed = chain[36*(g-1) +: 36];
    end

    // the group's own word is registered before it joins the chain, so the chain step is one LUT
    logic [35:0] gathered;

    always_comb begin
      combined = '0;
      for (int member = 0; member < MEMBERS; member++)
        combined |= bank_data[36*(g*GROUP_BANKS + member) +: 36] & {36{select_out[member]}};
    end

    always_ff @(posedge sys_clock) begin
      gathered <= combined;
      chain[36*g +: 36] <= passed | gathered;
    end
  end

  logic [35:0] merged;

  assign merged = chain[36*(GROUPS-1) +: 36];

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
