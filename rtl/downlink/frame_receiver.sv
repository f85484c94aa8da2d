module frame_receiver #(
  parameter int SLOT_CYCLES = 61440
) (
  input  logic clock,
  input  logic reset,

  input  logic [7:0] rx_data,
  input  logic rx_valid,
  input  logic rx_last,
  input  logic rx_good,
  input  logic [47:0] local_mac,

  // claim
  output logic claim_request,
  output logic frame_control,
  output logic [14:0] frame_slot,
  output logic [2:0] frame_fragment,
  input  logic claim_accept,
  input  logic claim_reject,
  input  logic revoke,

  // commit
  output logic commit_request,
  output logic commit_good,
  output qru_pkg::slot_config_t commit_config,
  input  logic commit_done,

  // sram write port
  output logic write_valid,
  input  logic write_ready,
  output logic [17:0] write_address,
  output logic [31:0] write_data,
  input  logic write_queued,

  // counter events
  output logic foreign_frame,
  output logic frame_drop,
  output logic control_drop,
  output logic fcs_error
);

  import qru_pkg::*;

  localparam int FRAGMENT_WORDS = SLOT_CYCLES / 32;
  localparam int SLOT_WORDS = SLOT_CYCLES / 4;
  localparam logic [15:0] IQ_LENGTH = 16'(FRAGMENT_WORDS * 4);
  localparam logic [15:0] CONTROL_LENGTH = 16'(SHORT_BODY_BYTES);
  localparam int HEADER_END = ETH_HEADER_BYTES + ENGINE_HEADER_BYTES;
  localparam int BUFFER_BITS = 4;

  // constant products as small tables, so that synthesis does not spend multipliers on them
  function automatic logic [17:0] scaled(input logic [3:0] value, input int factor);
    scaled = '0;
    for (int i = 0; i < 16; i++) if (value == 4'(i)) scaled = 18'(i * factor);
  endfunction

  // byte position
  logic [5:0] byte_index;
  logic [15:0] payload_bytes;
  logic in_payload;
  logic skip;


  // header fields
  logic destination_local;
  logic destination_broadcast;
  logic [7:0] previous_byte;
  logic [18:0] checksum;
  logic type_iq;
  logic type_control;
  logic version_ok;
  logic [9:0] sfn;
  logic sfn_ok;
  logic [4:0] slot;
  logic slot_ok;
  logic [2:0] fragment_index;
  logic index_zero;
  logic index_iq;
  logic count_one;
  logic count_iq;
  logic [15:0] payload_length;
  logic length_control;
  logic length_iq;

  logic [15:0] ethertype;

  assign ethertype = {previous_byte, rx_data};

  // header checks in interface order
  logic header_checksum_ok;
  logic header_type_ok;
  logic header_range_ok;
  logic header_is_control;
  logic control_fields_ok;
  logic iq_fields_ok;
  logic [14:0] slot_number;

  // the eight header words are summed without end-around carry. the ones' complement sum is 0xFFFF exactly
  // when the low half plus the carries (at most 7) is 0xFFFF
  assign header_checksum_ok = checksum[15:0] == {13'h1FFF, ~checksum[18:16]};
  assign header_type_ok = (type_iq || type_control) && version_ok;
  assign header_range_ok = sfn_ok && slot_ok;
  assign header_is_control = type_control;
  assign control_fields_ok = index_zero && count_one && length_control;
  assign iq_fields_ok = index_iq && count_iq && length_iq;
  assign slot_number = {1'b0, sfn, 4'b0000} + {3'b000, sfn, 2'b00} + 15'(slot);

  logic header_byte;
  logic ethertype_byte;
  logic end_byte;

  assign header_byte = rx_valid && !skip && byte_index == 6'(HEADER_END - 1);
  assign ethertype_byte = rx_valid && !skip && byte_index == 6'(ETH_HEADER_BYTES - 1);
  assign end_byte = rx_valid && rx_last;

  logic short_frame;
  logic header_frame_drop;
  logic header_control_drop;
  logic runt_foreign;
  logic ethertype_foreign;

  assign ethertype_foreign = ethertype_byte && (!(destination_local || destination_broadcast) || ethertype != ETHERTYPE);
  assign runt_foreign = end_byte && !skip && byte_index < 6'(ETH_HEADER_BYTES - 1);
  assign short_frame = end_byte && !skip && byte_index >= 6'(ETH_HEADER_BYTES - 1) && byte_index < 6'(HEADER_END - 1)
                       && !ethertype_foreign;
  assign header_frame_drop = !header_checksum_ok || !header_type_ok || !header_range_ok
                             || !header_is_control && !iq_fields_ok;
  assign header_control_drop = !header_frame_drop && header_is_control && !control_fields_ok;

  // parser
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      byte_index <= '0;
      in_payload <= 1'b0;
      payload_bytes <= '0;
      skip <= 1'b0;
      destination_local <= 1'b1;
      destination_broadcast <= 1'b1;
    end else if (rx_valid) begin
      if (rx_last) begin
        byte_index <= '0;
        in_payload <= 1'b0;
        payload_bytes <= '0;
        skip <= 1'b0;
        destination_local <= 1'b1;
        destination_broadcast <= 1'b1;
      end else begin
        if (!in_payload) byte_index <= byte_index + 1'b1;
        else if (payload_bytes != 16'hFFFF) payload_bytes <= payload_bytes + 1'b1;
        if (byte_index == 6'(HEADER_END - 1)) in_payload <= 1'b1;
        if (byte_index < 6'd6) begin
          destination_local <= destination_local && rx_data == local_mac[47 - 8 * byte_index[2:0] -: 8];
          destination_broadcast <= destination_broadcast && rx_data == 8'hFF;
        end
        if (ethertype_foreign) skip <= 1'b1;
      end
    end

  always_ff @(posedge clock)
    if (rx_valid) begin
      previous_byte <= rx_data;
      if (byte_index == 6'(ETH_HEADER_BYTES)) checksum <= '0;
      else if (byte_index > 6'(ETH_HEADER_BYTES) && byte_index < 6'(HEADER_END) && byte_index[0])
        checksum <= checksum + 19'(ethertype);
      case (byte_index)
        6'd15: begin
          type_iq <= ethertype == TYPE_DOWNLINK_IQ;
          type_control <= ethertype == TYPE_CONTROL;
        end
        6'd16: version_ok <= rx_data == VERSION;
        6'd19: begin
          sfn <= ethertype[9:0];
          sfn_ok <= ethertype < 16'(SFN_COUNT);
        end
        6'd20: begin
          slot <= rx_data[4:0];
          slot_ok <= rx_data < 8'(SLOTS_PER_FRAME);
        end
        6'd21: begin
          fragment_index <= rx_data[2:0];
          index_zero <= rx_data == 8'd0;
          index_iq <= rx_data < 8'(FRAGMENTS);
        end
        6'd22: begin
          count_one <= rx_data == 8'd1;
          count_iq <= rx_data == 8'(FRAGMENTS);
        end
        6'd25: begin
          payload_length <= ethertype;
          length_control <= ethertype == CONTROL_LENGTH;
          length_iq <= ethertype == IQ_LENGTH;
        end
        default: ;
      endcase
    end

  // the header is checked in the cycle after its last byte, and the frame end is delayed to match, so that a
  // frame ending on its last header byte is seen with its header
  logic header_seen;
  logic end_seen;
  logic seen_good;
  logic seen_length_ok;
  logic [15:0] length_before_last;
  logic length_ok;

  assign length_ok = in_payload ? payload_bytes == length_before_last : payload_length == 16'd0;

  always_ff @(posedge clock)
    if (rx_valid && byte_index == 6'(HEADER_END - 4)) length_before_last <= payload_length - 1'b1;

  logic header_done;
  logic header_candidate;
  logic header_control;
  logic [14:0] header_slot;
  logic [2:0] header_fragment;
  logic frame_end;
  logic end_good;
  logic end_length_ok;
  logic header_drop;
  logic short_drop;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      header_seen <= 1'b0;
      end_seen <= 1'b0;
      header_done <= 1'b0;
      header_candidate <= 1'b0;
      header_drop <= 1'b0;
      control_drop <= 1'b0;
      short_drop <= 1'b0;
      frame_end <= 1'b0;
      foreign_frame <= 1'b0;
      fcs_error <= 1'b0;
    end else begin
      header_seen <= header_byte;
      end_seen <= end_byte;
      header_done <= header_seen;
      header_candidate <= header_seen && !header_frame_drop && !header_control_drop;
      header_drop <= header_seen && header_frame_drop;
      control_drop <= header_seen && header_control_drop;
      short_drop <= short_frame;
      frame_end <= end_seen;
      foreign_frame <= ethertype_foreign || runt_foreign;
      fcs_error <= end_byte && !rx_good;
    end

  always_ff @(posedge clock)
    if (header_seen) begin
      header_control <= header_is_control;
      header_slot <= slot_number;
      header_fragment <= fragment_index;
    end

  always_ff @(posedge clock) begin
    if (end_byte) begin
      seen_good <= rx_good;
      seen_length_ok <= length_ok;
    end
    if (end_seen) begin
      end_good <= seen_good;
      end_length_ok <= seen_length_ok;
    end
  end

  // control body, offsets 0 to 15
  logic [4:0] body_offset;

  always_ff @(posedge clock)
    if (rx_valid && (rx_last || !in_payload)) body_offset <= '0;
    else if (rx_valid && !body_offset[4]) body_offset <= body_offset + 1'b1;

  logic [1:0]  body_direction;
  logic [3:0]  body_mask;
  logic [31:0] body_frequency;
  logic [15:0] body_phase;

  always_ff @(posedge clock)
    if (rx_valid && in_payload)
      case (body_offset)
        5'd0: body_direction <= rx_data[1:0];
        5'd1: body_mask <= rx_data[3:0];
        5'd2: body_frequency[31:24] <= rx_data;
        5'd3: body_frequency[23:16] <= rx_data;
        5'd4: body_frequency[15:8] <= rx_data;
        5'd5: body_frequency[7:0] <= rx_data;
        5'd6: body_phase[15:8] <= rx_data;
        5'd7: body_phase[7:0] <= rx_data;
        default: ;
      endcase

  // gains, offsets 8 to 15, shifted in from the top so that antenna 0 ends in the low word, each gain with
  // its bytes swapped
  logic [63:0] gain_bytes;

  always_ff @(posedge clock)
    if (rx_valid && in_payload && body_offset[4:3] == 2'b01) gain_bytes <= {rx_data, gain_bytes[63:8]};

  always_comb begin
    commit_config.direction = body_direction;
    commit_config.antenna_mask = body_mask;
    commit_config.nco_frequency = body_frequency;
    commit_config.nco_phase = body_phase;
    commit_config.gain = {gain_bytes[55:48], gain_bytes[63:56], gain_bytes[39:32], gain_bytes[47:40],
                          gain_bytes[23:16], gain_bytes[31:24], gain_bytes[7:0], gain_bytes[15:8]};
  end

  // payload words, least significant byte first
  logic [23:0] word_bytes;
  logic word_done;
  logic [31:0] word;

  always_ff @(posedge clock or posedge reset)
    if (reset) word_done <= 1'b0;
    else word_done <= rx_valid && in_payload && payload_bytes[1:0] == 2'd3;

  always_ff @(posedge clock)
    if (rx_valid && in_payload) begin
      word_bytes[8 * payload_bytes[1:0] +: 8] <= rx_data;
      if (payload_bytes[1:0] == 2'd3) word <= {rx_data, word_bytes};
    end

  // writer
  typedef enum logic [2:0] {IDLE, CLAIM, ACCEPTED, DISCARD, COMMIT} state_t;
  state_t state;
  logic owned;
  logic ended;
  logic overlap;
  logic [BUFFER_BITS:0] buffer_write;
  logic [BUFFER_BITS:0] buffer_read;
  logic buffer_empty;
  logic buffer_full;
  logic [31:0] buffer [1 << BUFFER_BITS];
  logic [15:0] words_pushed;
  logic [15:0] words_written;
  logic [17:0] next_address;
  logic push;
  logic load;
  logic take;

  assign buffer_empty = buffer_write == buffer_read;
  assign buffer_full = buffer_write == {~buffer_read[BUFFER_BITS], buffer_read[BUFFER_BITS-1:0]};
  assign overlap = header_done && header_candidate && state != IDLE;
  assign take = header_done && header_candidate && state == IDLE;

  assign push = word_done && owned && !frame_control && (state == CLAIM || state == ACCEPTED) && !revoke
                && words_pushed < 16'(FRAGMENT_WORDS) && !buffer_full;
  assign load = state == ACCEPTED && !revoke && !buffer_empty && (!write_valid || write_ready);

  // the commit waits until the sram controller has queued the last word. A queued word counts as written,
  // because reads look it up and later writes leave after it. Words on their way through the write link are
  // not looked up, so each is counted in words_sent until write_queued reports it.
  logic [4:0] words_sent;
  logic settled;

  always_ff @(posedge clock or posedge reset)
    if (reset) words_sent <= '0;
    else if (write_valid && write_ready && !write_queued) words_sent <= words_sent + 1'b1;
    else if (!(write_valid && write_ready) && write_queued) words_sent <= words_sent - 1'b1;

  // the last word is pushed a cycle before frame_end, so it is in the buffer when ended is first seen
  always_ff @(posedge clock or posedge reset)
    if (reset) settled <= 1'b0;
    else settled <= buffer_empty && !write_valid && words_sent == '0;

  assign claim_request = state == CLAIM;
  assign commit_request = state == COMMIT;

  // a header that completes while the previous frame is still committing is dropped
  assign frame_drop = header_drop || short_drop || overlap;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= IDLE;
      owned <= 1'b0;
      ended <= 1'b0;
      buffer_write <= '0;
      buffer_read <= '0;
      words_pushed <= '0;
      words_written <= '0;
      write_valid <= 1'b0;
      commit_good <= 1'b0;
    end else begin
      if (frame_end) owned <= 1'b0;
      if (take && !frame_end) owned <= 1'b1;

      if (push) begin
        buffer_write <= buffer_write + 1'b1;
        words_pushed <= words_pushed + 1'b1;
      end

      if (load) buffer_read <= buffer_read + 1'b1;
      if (write_valid && write_ready) words_written <= words_written + 1'b1;
      if (load) write_valid <= 1'b1;
      else if (write_ready) write_valid <= 1'b0;

      case (state)
        IDLE:
          if (take) begin
            state <= CLAIM;
            ended <= frame_end;
            buffer_write <= '0;
            buffer_read <= '0;
            words_pushed <= '0;
            words_written <= '0;
          end
        CLAIM: begin
          if (frame_end && owned) ended <= 1'b1;
          if (claim_accept) state <= ACCEPTED;
          if (claim_reject) begin
            state <= DISCARD;
            buffer_read <= buffer_write;
          end
        end
        ACCEPTED: begin
          if (frame_end && owned) ended <= 1'b1;
          if (revoke) buffer_read <= buffer_write;
          if (ended && settled) begin
            state <= COMMIT;
            commit_good <= end_good && end_length_ok && (frame_control || words_written == 16'(FRAGMENT_WORDS));
          end
        end
        DISCARD:
          if (ended || frame_end && owned) state <= IDLE;
        COMMIT:
          if (commit_done) state <= IDLE;
        default: state <= IDLE;
      endcase
    end

  always_ff @(posedge clock)
    if (push) buffer[buffer_write[BUFFER_BITS-1:0]] <= word;

  always_ff @(posedge clock)
    if (take) begin
      frame_control <= header_control;
      frame_slot <= header_slot;
      frame_fragment <= header_fragment;
    end

  // ring address of word 0 of the fragment
  always_ff @(posedge clock)
    if (state == CLAIM) next_address <= scaled(frame_slot[3:0], SLOT_WORDS) + scaled({1'b0, frame_fragment}, FRAGMENT_WORDS);
    else if (load) next_address <= next_address + 1'b1;

  always_ff @(posedge clock)
    if (load) begin
      write_address <= next_address;
      write_data <= buffer[buffer_read[BUFFER_BITS-1:0]];
    end

endmodule
