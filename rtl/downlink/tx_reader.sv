module tx_reader #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440
) (
  input  logic clock,
  input  logic reset,

  input  logic decision_valid,
  input  logic [14:0] decision_slot,
  input  logic decision_play,
  input  logic slot_start,
  input  logic [14:0] upcoming_start_number,
  input  logic abort,

  output logic read_valid,
  input  logic read_ready,
  output logic [17:0] read_address,
  input  logic read_data_valid,
  input  logic [31:0] read_data,
  input  logic read_parity_error,

  output logic [35:0] prefetch_data,
  output logic [ANTENNAS-1:0] prefetch_write,
  input  logic [ANTENNAS-1:0] prefetch_full,
  input  logic [10*ANTENNAS-1:0] prefetch_count
);

  import qru_pkg::*;

  localparam int SLOT_WORDS = SLOT_CYCLES / 4;
  localparam int ANTENNA_BITS = $clog2(ANTENNAS);

  // a read counts against its fifo from issue until it leaves here, and the fifo count takes it over five
  // cycles later. The level sampled in cycle u misses at most the entries written here in cycles u-4 to u,
  // and reads or a marker started in u, u+1 and u+2 pass the compare on older figures, so a fifo holds at
  // most 499 + 5 + 3 = 507 of its 512 entries
  localparam logic [10:0] SPACE_LIMIT = 11'd500;

  function automatic logic [17:0] ring_base(input logic [3:0] entry);
    ring_base = '0;
    for (int i = 0; i < 16; i++) if (entry == 4'(i)) ring_base = 18'(i * SLOT_WORDS);
  endfunction

  typedef enum logic [1:0] {IDLE, MARKER, STREAM} state_t;
  state_t state;

  logic pending_valid;
  logic [14:0] pending_slot;
  logic pending_play;
  logic [14:0] active_slot;
  logic active_play;
  logic [13:0] word_index;
  logic [ANTENNA_BITS-1:0] issue_antenna;
  logic [ANTENNA_BITS-1:0] return_antenna;
  logic [ANTENNAS-1:0][9:0] outstanding;
  logic space;
  logic discard;
  logic idle_pipeline;
  logic marker_write;
  logic issue;
  logic cut_off;

  // fifo space, summed in one cycle and compared in the next, from registers only. Reads wait while any
  // fifo is short of space, which costs nothing because the reads rotate over the fifos and these drain
  // together, and it leaves read_valid one gate from flip-flops.
  logic [ANTENNAS-1:0][10:0] level;
  logic [ANTENNAS-1:0] room;

  always_comb
    for (int a = 0; a < ANTENNAS; a++) room[a] = !prefetch_full[a] && level[a] < SPACE_LIMIT;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      level <= '0;
      space <= 1'b0;
    end else begin
      for (int a = 0; a < ANTENNAS; a++) level[a] <= {1'b0, prefetch_count[10*a +: 10]} + {1'b0, outstanding[a]};
      space <= &room;
    end

  // the marker waits until every earlier read has been written, so that it follows them in each fifo
  always_ff @(posedge clock or posedge reset)
    if (reset) idle_pipeline <= 1'b0;
    else idle_pipeline <= outstanding == '0 && !discard;

  assign marker_write = state == MARKER && idle_pipeline && space;
  assign read_valid = state == STREAM && space;
  assign issue = read_valid && read_ready;

  // the slot compare of the cut-off is made a cycle ahead, against the slot that will be active then
  logic start_differs;

  always_ff @(posedge clock or posedge reset)
    if (reset) start_differs <= 1'b0;
    else if (state == IDLE && pending_valid) start_differs <= pending_slot != upcoming_start_number;
    else start_differs <= active_slot != upcoming_start_number;

  assign cut_off = slot_start && state != IDLE && start_differs;

  // slot sequence
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= IDLE;
      pending_valid <= 1'b0;
      pending_slot <= '0;
      pending_play <= 1'b0;
      active_slot <= '0;
      active_play <= 1'b0;
      word_index <= '0;
      issue_antenna <= '0;
      read_address <= '0;
    end else if (abort) begin
      state <= IDLE;
      pending_valid <= 1'b0;
    end else begin
      if (issue) begin
        word_index <= word_index + 1'b1;
        read_address <= read_address + 1'b1;
        issue_antenna <= issue_antenna == ANTENNA_BITS'(ANTENNAS - 1) ? '0 : issue_antenna + 1'b1;
      end

      case (state)
        IDLE:
          if (pending_valid) begin
            state <= MARKER;
            active_slot <= pending_slot;
            active_play <= pending_play;
            pending_valid <= 1'b0;
          end
        MARKER:
          if (marker_write && !cut_off) begin
            if (active_play) state <= STREAM;
            else state <= IDLE;
            word_index <= '0;
            issue_antenna <= '0;
            read_address <= ring_base(active_slot[3:0]);
          end
        STREAM:
          if (issue && word_index == 14'(SLOT_WORDS - 1)) state <= IDLE;
        default: state <= IDLE;
      endcase

      // a slot still being read when the next one begins is cut off, because its entry is then reused.
      // Its reads still on their way are dropped as they return, because the controller can take them after
      // a write of the new slot
      if (cut_off) state <= IDLE;

      if (decision_valid) begin
        pending_valid <= 1'b1;
        pending_slot <= decision_slot;
        pending_play <= decision_play;
      end
    end

  // outstanding reads per antenna
  logic [ANTENNAS-1:0] issued;
  logic [ANTENNAS-1:0] released;
  logic dropped;
  logic data_entry;

  assign dropped = read_data_valid && (discard || abort || cut_off);
  assign data_entry = !prefetch_data[PREFETCH_MARKER];

  always_comb
    for (int a = 0; a < ANTENNAS; a++) begin
      issued[a] = issue && issue_antenna == ANTENNA_BITS'(a);
      released[a] = prefetch_write[a] && data_entry
                    || dropped && return_antenna == ANTENNA_BITS'(a);
    end

  always_ff @(posedge clock or posedge reset)
    if (reset) outstanding <= '0;
    else
      for (int a = 0; a < ANTENNAS; a++)
        if (issued[a] && !released[a]) outstanding[a] <= outstanding[a] + 1'b1;
        else if (!issued[a] && released[a]) outstanding[a] <= outstanding[a] - 1'b1;

  // words that return after an abort or a cut-off are dropped
  always_ff @(posedge clock or posedge reset)
    if (reset) discard <= 1'b0;
    else if (abort || cut_off) discard <= 1'b1;
    else if (outstanding == '0) discard <= 1'b0;

  // fifo writes
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      prefetch_write <= '0;
      prefetch_data <= '0;
      return_antenna <= '0;
    end else begin
      prefetch_write <= '0;
      if (marker_write) begin
        if (!abort && !cut_off) prefetch_write <= '1;
        prefetch_data <= '0;
        prefetch_data[PREFETCH_MARKER] <= 1'b1;
        prefetch_data[PREFETCH_SILENT] <= !active_play;
        prefetch_data[14:0] <= active_slot;
        return_antenna <= '0;
      end else if (read_data_valid) begin
        // the word is taken even when it is dropped, so that the drop decision only reaches the write
        return_antenna <= return_antenna == ANTENNA_BITS'(ANTENNAS - 1) ? '0 : return_antenna + 1'b1;
        prefetch_data <= {1'b0, read_parity_error, 2'b00, read_data};
        if (!dropped) prefetch_write <= ANTENNAS'(1) << return_antenna;
      end
    end

endmodule
