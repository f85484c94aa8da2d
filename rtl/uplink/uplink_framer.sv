module uplink_framer #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440,
  parameter bit STREAM = 1'b0,
  parameter int CREDITS = 32,
  localparam int ANTENNA_BITS = uplink_pkg::antenna_bits(ANTENNAS),
  localparam int ADDRESS_BITS = uplink_pkg::address_bits(ANTENNAS, SLOT_CYCLES)
) (
  input  logic                    clock,
  input  logic                    reset,
  input  logic [47:0]             local_mac,
  input  logic [47:0]             server_mac,

  input  logic                    start,
  input  logic                    start_tick,
  input  logic [2:0]              start_fragment,
  input  logic [ADDRESS_BITS-1:0] start_address,
  input  logic [9:0]              iq_sfn,
  input  logic [4:0]              iq_slot_index,
  input  logic [9:0]              tick_sfn,
  input  logic [4:0]              tick_slot_index,
  input  logic [7:0]              tick_flags,
  input  logic [31:0]             tick_zero_slots,
  input  logic [31:0]             tick_frame_drops,
  input  logic [15:0]             tick_control_drops,
  input  logic [15:0]             tick_uplink_drops,
  input  logic [15:0]             tick_default_slots,
  input  logic                    power_write,
  input  logic [3:0]              power_address,
  input  logic [7:0]              power_byte,
  output logic                    idle,
  output logic                    tick_done,

  input  logic                    phase,
  output logic                    read_valid,
  output logic [ANTENNA_BITS-1:0] read_antenna,
  output logic [ADDRESS_BITS-1:0] read_address,
  input  logic                    data_valid,
  input  logic                    data_stream,
  input  logic [31:0]             data,

  output logic                    byte_valid,
  output logic                    byte_last,
  output logic [7:0]              byte_data,
  input  logic                    credit
);

  localparam int FRAGMENT_WORDS = qru_pkg::fragment_words(SLOT_CYCLES);
  localparam int IQ_HEADER_BYTES = qru_pkg::ETH_HEADER_BYTES + qru_pkg::ENGINE_HEADER_BYTES;
  localparam int TICK_BYTES = IQ_HEADER_BYTES + qru_pkg::SHORT_BODY_BYTES;
  localparam int IQ_BYTES = IQ_HEADER_BYTES + 4 * FRAGMENT_WORDS;
  localparam int POSITION_BITS = $clog2(IQ_BYTES);
  localparam int WORD_BITS = $clog2(FRAGMENT_WORDS + 1);
  localparam int CREDIT_BITS = $clog2(CREDITS + 1);
  localparam int DEPTH = uplink_pkg::WORD_FIFO_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);

  typedef enum logic [1:0] {IDLE, PREPARE, SEND} state_t;

  state_t state;

  // frame fields, taken at start
  logic        is_tick;
  logic [2:0]  fragment;
  logic [9:0]  sfn;
  logic [4:0]  slot_index;
  logic [7:0]  flags;
  logic [31:0] zero_slots;
  logic [31:0] frame_drops;
  logic [15:0] control_drops;
  logic [15:0] uplink_drops;
  logic [15:0] default_slots;
  logic [15:0] sequence_number;
  logic [15:0] checksum;
  logic [15:0] payload_length;

  always_ff @(posedge clock)
    if (start && state == IDLE) begin
      is_tick <= start_tick;
      fragment <= start_tick ? 3'd0 : start_fragment;
      sfn <= start_tick ? tick_sfn : iq_sfn;
      slot_index <= start_tick ? tick_slot_index : iq_slot_index;
      flags <= start_tick ? tick_flags : 8'h00;
      zero_slots <= tick_zero_slots;
      frame_drops <= tick_frame_drops;
      control_drops <= tick_control_drops;
      uplink_drops <= tick_uplink_drops;
      default_slots <= tick_default_slots;
      payload_length <= start_tick ? 16'(qru_pkg::SHORT_BODY_BYTES) : 16'(4 * FRAGMENT_WORDS);
    end

  // header checksum, one word per cycle while preparing, each word registered ahead of the adder. The
  // constant words of a frame kind (type, version, fragment count, payload length) enter as one
  // precomputed word; their sum is below 2^16, and the ones' complement sum does not depend on the order
  function automatic logic [15:0] constant_words(input bit tick);
    logic [15:0] total;
    total = 16'(tick ? int'(qru_pkg::TYPE_TICK) + 'h0100 + 'h0100 + qru_pkg::SHORT_BODY_BYTES
                     : int'(qru_pkg::TYPE_UPLINK_IQ) + (qru_pkg::FRAGMENTS << 8) + 'h0100 + 4 * FRAGMENT_WORDS);
    return total;
  endfunction

  localparam logic [15:0] TICK_CONSTANTS = constant_words(1'b1);
  localparam logic [15:0] IQ_CONSTANTS = constant_words(1'b0);

  logic [2:0]  step;
  logic [15:0] header_word;
  logic [15:0] header_word_held;
  logic [15:0] sum;
  logic [16:0] sum_carry;

  always_comb
    case (step)
      3'd0: header_word = is_tick ? TICK_CONSTANTS : IQ_CONSTANTS;
      3'd1: header_word = {8'h00, flags};
      3'd2: header_word = {6'b000000, sfn};
      3'd3: header_word = {3'b000, slot_index, 5'b00000, fragment};
      3'd4: header_word = sequence_number;
      default: header_word = '0;
    endcase

  assign sum_carry = {1'b0, sum} + {1'b0, header_word_held};

  always_ff @(posedge clock) begin
    header_word_held <= (state == PREPARE) ? header_word : '0;
    if (state == IDLE) sum <= '0;
    else begin
      sum <= sum_carry[15:0] + 16'(sum_carry[16]);
      checksum <= ~(sum_carry[15:0] + 16'(sum_carry[16]));
    end
  end

  // byte sequencing
  logic [POSITION_BITS-1:0] position;
  logic [POSITION_BITS-1:0] last_position;
  logic                     in_header;
  logic [1:0]               lane;
  logic [CREDIT_BITS-1:0]   credits;
  logic [POINTER_BITS:0]    stored;
  logic                     head_valid;
  logic [31:0]              head;
  logic                     emit;
  logic                     emit_last;
  logic                     pop;

  assign emit = (state == SEND) && (credits != 0) && (in_header || head_valid);
  assign emit_last = emit && (position == last_position);
  assign pop = emit && !in_header && (lane == 2'd3);
  assign idle = (state == IDLE);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= IDLE;
      step <= '0;
      position <= '0;
      last_position <= '0;
      in_header <= 1'b0;
      lane <= '0;
      sequence_number <= '0;
      tick_done <= 1'b0;
    end else begin
      tick_done <= 1'b0;
      case (state)
        IDLE:
          if (start) begin
            state <= PREPARE;
            step <= '0;
            position <= '0;
            in_header <= 1'b1;
            lane <= '0;
            last_position <= start_tick ? POSITION_BITS'(TICK_BYTES - 1) : POSITION_BITS'(IQ_BYTES - 1);
          end
        PREPARE: begin
          step <= step + 1'b1;
          if (step == 3'd7) state <= SEND;
        end
        default:
          if (emit) begin
            position <= position + 1'b1;
            if (position == POSITION_BITS'(IQ_HEADER_BYTES - 1) && !is_tick) in_header <= 1'b0;
            if (!in_header) lane <= lane + 1'b1;
            if (emit_last) begin
              state <= IDLE;
              sequence_number <= sequence_number + 1'b1;
              tick_done <= is_tick;
            end
          end
      endcase
    end

  // credits come back from the mac end as it drains
  always_ff @(posedge clock or posedge reset)
    if (reset) credits <= CREDIT_BITS'(CREDITS);
    else credits <= credits - CREDIT_BITS'(emit) + CREDIT_BITS'(credit);

  // payload reads in this stream's crossbar slot
  logic [WORD_BITS-1:0]    words_left;
  logic [POINTER_BITS:0]   reserved;
  logic [ANTENNA_BITS-1:0] antenna;
  logic [ADDRESS_BITS-1:0] address;
  logic                    request;
  logic                    popped;

  assign request = (state != IDLE) && (words_left != 0) && (int'(reserved) < DEPTH) && (phase != STREAM);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      words_left <= '0;
      reserved <= '0;
      antenna <= '0;
      address <= '0;
      read_valid <= 1'b0;
      read_antenna <= '0;
      read_address <= '0;
      popped <= 1'b0;
    end else begin
      read_valid <= request;

      // a pop frees its reservation a cycle late, because the request logic is placed at the far end of the
      // buffer's read chain from the word fifo; the count is then high by one word for a cycle at most
      popped <= pop;
      reserved <= reserved + (POINTER_BITS+1)'(request) - (POINTER_BITS+1)'(popped);
      if (state == IDLE && start) begin
        words_left <= start_tick ? '0 : WORD_BITS'(FRAGMENT_WORDS);
        antenna <= '0;
        address <= start_address;
      end else if (request) begin
        words_left <= words_left - 1'b1;
        read_antenna <= antenna;
        read_address <= address;
        if (int'(antenna) == ANTENNAS - 1) begin
          antenna <= '0;
          address <= address + 1'b1;
        end else antenna <= antenna + 1'b1;
      end
    end

  // word fifo with a registered head
  logic [31:0]             words [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    arrive;
  logic                    fetch;

  assign arrive = data_valid && (data_stream == STREAM);
  assign fetch = (stored != 0) && (!head_valid || pop);

  always_ff @(posedge clock)
    if (arrive) words[write_pointer] <= data;

  always_ff @(posedge clock)
    if (fetch) head <= words[read_pointer];

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
      head_valid <= 1'b0;
    end else begin
      if (arrive) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;
      stored <= stored + (POINTER_BITS+1)'(arrive) - (POINTER_BITS+1)'(fetch);
      if (fetch) head_valid <= 1'b1;
      else if (pop) head_valid <= 1'b0;
    end

  // header and tick body, written first byte first and indexed by position
  logic [8*TICK_BYTES-1:0]    head_fields;
  logic [TICK_BYTES-1:0][7:0] frame_head;

  assign head_fields = {
    server_mac, local_mac, qru_pkg::ETHERTYPE,
    8'h00, is_tick ? qru_pkg::TYPE_TICK[7:0] : qru_pkg::TYPE_UPLINK_IQ[7:0],
    qru_pkg::VERSION, flags,
    6'b000000, sfn,
    3'b000, slot_index,
    5'b00000, fragment,
    is_tick ? 8'd1 : 8'(qru_pkg::FRAGMENTS),
    8'h00,
    payload_length, sequence_number, checksum,
    128'd0,
    zero_slots, frame_drops, control_drops, uplink_drops, default_slots
  };

  for (genvar i = 0; i < TICK_BYTES; i++) begin : reorder
    assign frame_head[i] = head_fields[8*(TICK_BYTES - 1 - i) +: 8];
  end

  // the byte is chosen in two register steps, a word of four bytes (a header word by the position, or the
  // fifo head) and then the byte in it, because the whole 60-byte header mux behind one register took seven
  // logic levels
  logic [15:0][31:0] head_words;
  logic              chosen_valid;
  logic              chosen_last;
  logic [31:0]       chosen_word;
  logic [1:0]        chosen_lane;

  assign head_words = 512'(frame_head);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      chosen_valid <= 1'b0;
      chosen_last <= 1'b0;
      byte_valid <= 1'b0;
      byte_last <= 1'b0;
    end else begin
      chosen_valid <= emit;
      chosen_last <= emit_last;
      byte_valid <= chosen_valid;
      byte_last <= chosen_last;
    end

  // tick body powers, kept in LUT RAM at their frame position modulo 16 and ORed into the zero header bytes
  localparam int POWER_POSITION = qru_pkg::ETH_HEADER_BYTES + qru_pkg::ENGINE_HEADER_BYTES;

  (* ram_style = "distributed" *) logic [7:0] power_bytes [16];
  logic                                   power_position;
  logic [7:0]                             chosen_power;

  always_ff @(posedge clock)
    if (power_write) power_bytes[power_address] <= power_byte;

  assign power_position = position >= POSITION_BITS'(POWER_POSITION) && position < POSITION_BITS'(POWER_POSITION + 16);

  always_ff @(posedge clock)
    if (!(in_header && power_position)) chosen_power <= '0;
    else chosen_power <= power_bytes[position[3:0]];

  // iq words leave least significant byte first
  always_ff @(posedge clock) begin
    chosen_word <= in_header ? head_words[position[5:2]] : head;
    chosen_lane <= in_header ? position[1:0] : lane;
    byte_data <= chosen_word[8*chosen_lane +: 8] | chosen_power;
  end

endmodule
