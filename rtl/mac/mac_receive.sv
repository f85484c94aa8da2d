module mac_receive
  import ethernet_pkg::*;
(
  input  logic                  clock,
  input  logic                  reset,

  input  logic [7:0]            line_data,
  input  logic                  line_valid,
  input  logic                  line_error,

  output logic                  fifo_write,
  output logic [ENTRY_BITS-1:0] fifo_entry,
  input  logic                  fifo_full,

  output logic                  link_status
);

  typedef enum logic [1:0] {DISCARD, IDLE, PREAMBLE, DATA} state_t;

  state_t          state;
  logic [4:0][7:0] held;
  logic [2:0]      held_count;
  logic [31:0]     crc;
  logic            receive_error;
  logic            dropping;
  logic            terminator_owed;

  logic [7:0]      oldest;
  logic            write_request;
  logic            overflow;
  logic            frame_start;
  logic [1:0]      frame_status;

  // the last four bytes are the fcs, so a byte goes to the fifo only once four more have arrived
  assign oldest = held[4];

  always_comb begin
    if (crc != CRC_RESIDUE) frame_status = STATUS_FCS_ERROR;
    else if (receive_error) frame_status = STATUS_RECEIVE_ERROR;
    else frame_status = STATUS_GOOD;

    write_request = 1'b0;
    fifo_entry = '0;
    if (terminator_owed) begin
      write_request = 1'b1;
      fifo_entry = {1'b1, STATUS_OVERFLOW, 8'h00};
    end else if (state == DATA && !dropping && held_count == 3'd5) begin
      write_request = 1'b1;
      fifo_entry = line_valid ? {1'b0, STATUS_GOOD, oldest} : {1'b1, frame_status, oldest};
    end
  end

  // the fifo itself refuses a write while full, so fifo_full only feeds registers here and its path
  // through the pointer arithmetic ends one gate later
  assign fifo_write = write_request;
  assign overflow = write_request && fifo_full && !terminator_owed;

  assign frame_start = line_valid && line_data == SFD_BYTE && (state == IDLE || state == PREAMBLE);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= DISCARD;
      held <= '0;
      held_count <= '0;
      crc <= '1;
      receive_error <= 1'b0;
      dropping <= 1'b0;
      terminator_owed <= 1'b0;
      link_status <= 1'b0;
    end else begin
      // in-band status between frames: link, speed 1000, full duplex
      if (!line_valid && !line_error)
        link_status <= line_data[0] && line_data[2:1] == 2'b10 && line_data[3];

      // a frame that lost a byte is ended by a terminator entry as soon as there is room
      if (overflow) begin
        dropping <= 1'b1;
        terminator_owed <= 1'b1;
      end else if (terminator_owed && !fifo_full) begin
        terminator_owed <= 1'b0;
      end

      case (state)
        DISCARD:
          if (!line_valid) state <= IDLE;

        IDLE, PREAMBLE:
          if (frame_start) begin
            state <= DATA;
            held_count <= '0;
            crc <= '1;
            receive_error <= 1'b0;
            // a terminator still waiting for room costs the next frame as well
            dropping <= terminator_owed && fifo_full;
          end else if (!line_valid) begin
            state <= IDLE;
          end else if (line_data == PREAMBLE_BYTE) begin
            state <= PREAMBLE;
          end else begin
            state <= DISCARD;
          end

        DATA:
          if (line_valid) begin
            held <= {held[3:0], line_data};
            if (held_count != 3'd5) held_count <= held_count + 1'b1;
            crc <= crc_next(crc, line_data);
            if (line_error) receive_error <= 1'b1;
          end else begin
            state <= IDLE;
          end

        default: state <= DISCARD;
      endcase
    end

endmodule
