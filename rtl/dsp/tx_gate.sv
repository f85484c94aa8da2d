module tx_gate #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440
) (
  input  logic               clock,
  input  logic               reset,
  input  logic               boundary,
  input  logic [14:0]        boundary_slot,
  input  logic               boundary_enable,
  input  logic               boundary_link_up,
  // bits 33:32 of a data entry are spare
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]        prefetch_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               prefetch_empty,
  output logic               prefetch_read,
  output logic               sample_valid,
  output logic               sample_first,
  output logic signed [15:0] sample_i,
  output logic signed [15:0] sample_q,
  output logic               slot_zeroed,
  output logic               slot_silent,
  output logic               sample_error
);

  localparam int PERIOD = 4 * ANTENNAS;
  localparam int WORDS = SLOT_CYCLES / PERIOD;
  localparam int PHASE_BITS = $clog2(PERIOD);
  localparam int COUNT_BITS = $clog2(WORDS + 1);
  localparam int SLOT_COUNT = 20480;
  localparam int LOOKAHEAD = 15;

  function automatic logic [14:0] slot_after(input logic [14:0] from, input int distance);
    logic [14:0] ahead;
    logic [15:0] wrapped;
    ahead = from + 15'(distance);
    wrapped = {1'b0, from} + 16'(distance - SLOT_COUNT);
    return wrapped[15] ? ahead : wrapped[14:0];
  endfunction

  // the slot is decided and its marker popped in the cycle after the boundary, and sample 0 is taken in
  // the cycle after that, so the fifo must show the entry behind the marker at once
  localparam int PICK_PHASE = 2;

  logic [PHASE_BITS-1:0] phase;
  logic [COUNT_BITS-1:0] remaining;
  logic                  started;
  logic                  sending;
  logic                  discarding;
  logic                  first_pending;
  logic                  deciding;
  logic                  offered;
  logic                  silent_offered;
  logic                  slot_match;
  logic                  pick_due;
  logic                  pick_data_due;
  logic                  pop_pending;
  logic                  marker_found;

  // fifo head
  logic        head_marker;
  logic        head_silent;
  logic        head_error;
  logic [14:0] head_slot;

  assign head_marker = prefetch_data[35];
  assign head_error = prefetch_data[34];
  assign head_silent = prefetch_data[16];
  assign head_slot = prefetch_data[14:0];

  // marker for one of slots m+1 to m+15 modulo the slot count, with the
  // bounds set at the boundary so the head needs only two compares
  logic [14:0] window_low;
  logic [14:0] window_high;
  logic        window_wraps;
  logic        above_low;
  logic        below_high;
  logic        in_window;

  assign above_low = head_slot >= window_low;
  assign below_high = head_slot <= window_high;
  assign in_window = window_wraps ? ((above_low && head_slot < 15'(SLOT_COUNT)) || below_high)
                                  : (above_low && below_high);

  logic keep;
  logic accept;
  logic pick;
  logic pick_data;
  logic take;
  logic shortfall;
  logic drop;

  assign keep = head_marker && in_window;
  assign accept = offered && slot_match;
  assign pick = pick_due && !boundary;
  assign pick_data = pick_data_due && !boundary;
  assign take = pick_data && !prefetch_empty && !head_marker;
  assign shortfall = pick_data && (prefetch_empty || head_marker);

  // every pop is made in an odd cycle after the boundary from a decision registered in the even cycle
  // before it, and boundaries come on strobe cycles, so a boundary never meets a pop
  assign drop = !boundary && !phase[0] && discarding && !prefetch_empty && !keep;

  assign prefetch_read = (pop_pending || accept) && !prefetch_empty;

  // boundary compare and pick flags one cycle ahead
  always_ff @(posedge clock)
    if (reset) begin
      deciding <= 1'b0;
      offered <= 1'b0;
      silent_offered <= 1'b0;
      slot_match <= 1'b0;
      pick_due <= 1'b0;
      pick_data_due <= 1'b0;
      pop_pending <= 1'b0;
      marker_found <= 1'b0;
    end else begin
      deciding <= boundary;

      offered <= boundary && !prefetch_empty && head_marker && !head_silent && boundary_enable && boundary_link_up;
      silent_offered <= boundary && !prefetch_empty && head_marker && head_silent && boundary_enable;
      slot_match <= head_slot == boundary_slot;

      // sending and remaining cannot change in the cycle before a pick, except by the boundary decision
      pick_due <= started && !boundary && phase == PHASE_BITS'(PICK_PHASE - 1);
      pick_data_due <= started && !boundary && phase == PHASE_BITS'(PICK_PHASE - 1) && remaining != '0
                    && (deciding ? accept : sending);
      pop_pending <= take || drop;

      // discarding stops in the next cycle, and the marker cannot leave before, because nothing is
      // popped while it is at the head and no slot is being sent
      marker_found <= discarding && !prefetch_empty && keep;
    end

  always_ff @(posedge clock)
    if (reset) begin
      phase <= '0;
      remaining <= '0;
      window_low <= '0;
      window_high <= '0;
      window_wraps <= 1'b0;
      started <= 1'b0;
      sending <= 1'b0;
      discarding <= 1'b0;
      first_pending <= 1'b0;
    end else if (boundary) begin
      phase <= PHASE_BITS'(1);
      remaining <= COUNT_BITS'(WORDS);
      window_low <= slot_after(boundary_slot, 1);
      window_high <= slot_after(boundary_slot, LOOKAHEAD);
      window_wraps <= boundary_slot >= 15'(SLOT_COUNT - LOOKAHEAD)
                   && boundary_slot != 15'(SLOT_COUNT - 1);
      started <= 1'b1;
      first_pending <= 1'b1;
    end else begin
      phase <= phase + 1'b1;
      if (pick && remaining != '0) begin
        remaining <= remaining - 1'b1;
        first_pending <= 1'b0;
      end

      // an underrun or a marker inside the slot zeroes the rest of it
      if (shortfall) begin
        sending <= 1'b0;
        discarding <= 1'b1;
      end

      // discarding goes on through an empty fifo, because the rest of a late slot can still be arriving
      if (marker_found) discarding <= 1'b0;

      // slot decision
      if (deciding) begin
        sending <= accept;
        discarding <= !accept;
      end
    end

  always_ff @(posedge clock)
    if (reset) begin
      sample_valid <= 1'b0;
      sample_first <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
      slot_zeroed <= 1'b0;
      slot_silent <= 1'b0;
      sample_error <= 1'b0;
    end else begin
      sample_valid <= pick;
      sample_first <= pick && first_pending;
      sample_i <= (take && !head_error) ? prefetch_data[15:0] : '0;
      sample_q <= (take && !head_error) ? prefetch_data[31:16] : '0;
      slot_zeroed <= deciding && !accept;
      slot_silent <= deciding && silent_offered && slot_match;
      sample_error <= (take && head_error) || shortfall;
    end

endmodule
