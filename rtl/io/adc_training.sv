module adc_training #(
  parameter int CONVERTERS = 4,
  parameter int SETTLE_CYCLES = 8,
  parameter int OBSERVE_CYCLES = 64,
  parameter int MIN_WINDOW = 16
) (
  input  logic clock,
  input  logic reset,
  input  logic strobe,
  input  logic [12*CONVERTERS-1:0] frame_history,
  input  logic [CONVERTERS-1:0] handback,
  output logic [CONVERTERS-1:0] delay_reset,
  output logic [CONVERTERS-1:0] frame_move,
  output logic [CONVERTERS-1:0] data_move,
  output logic direction,
  output logic [CONVERTERS-1:0] trained,
  output logic [7*CONVERTERS-1:0] tap,
  output logic [2*CONVERTERS-1:0] offset,
  output logic [CONVERTERS-1:0] late,
  output logic [7*CONVERTERS-1:0] half_widest
);

  localparam int TAPS = 128;
  localparam int COUNT_LIMIT = SETTLE_CYCLES + OBSERVE_CYCLES + 4;
  localparam int COUNT_BITS = $clog2(COUNT_LIMIT + 1);
  localparam logic [7:0] FRAME = 8'b1111_0000;

  typedef enum logic [3:0] {
    LOAD, SETTLE, OBSERVE, SCORE, RECORD, STEP, SWEPT, CENTRE_LOAD, CENTRE_STEP, CENTRE_WAIT, ALIGN, VERIFY, NEXT
  } training_state_t;

  typedef struct packed {
    logic [6:0] tap;
    logic [1:0] offset;
    logic late;
  } converter_state_t;

  function automatic logic frame_rotation(input logic [7:0] window);
    logic found;
    found = 1'b0;
    for (int r = 0; r < 8; r++)
      if (window == 8'((FRAME >> r) | (FRAME << (8 - r)))) found = 1'b1;
    return found;
  endfunction

  training_state_t state;
  logic [COUNT_BITS-1:0] count;
  logic [CONVERTERS-1:0] turn;
  converter_state_t current;

  logic [CONVERTERS-1:0] sweeping;
  logic [CONVERTERS-1:0] swept;
  logic [8*CONVERTERS-1:0] best_lengths;
  logic [7*CONVERTERS-1:0] best_starts;
  logic [CONVERTERS-1:0] wide_enough;
  logic [7:0] best_length;
  logic [6:0] best_start;
  logic best_wide;
  logic [6:0] target;
  logic at_target;

  logic [11:0] history;
  logic clear_failed;
  logic judge;
  logic [3:0] match;
  logic [3:0] match_registered;
  logic complete;
  logic complete_registered;
  logic frame_error;
  logic next_trained;
  logic next_swept;
  logic verified;

  // frame lane of the converter in turn
  always_comb begin
    history = '0;
    for (int c = 0; c < CONVERTERS; c++)
      if (turn[c]) history = history | frame_history[12*c +: 12];
  end

  // Every converter judges its own frame lane, so that all converters that are not trained sweep together.
  // The check is registered, so every decision below acts one cycle after its word.
  assign clear_failed = state == SETTLE;
  assign judge = state == OBSERVE && count != 0;

  for (genvar c = 0; c < CONVERTERS; c++) begin : judging
    logic [11:0] own_history;
    logic stable;
    logic stable_registered;
    logic lane_failed;
    logic [7:0] run_length;
    logic [6:0] run_start;
    logic [7:0] widest_length;
    logic [6:0] widest_start;

    assign best_lengths[8*c +: 8] = widest_length;
    assign best_starts[7*c +: 7] = widest_start;
    assign half_widest[7*c +: 7] = widest_length[7:1];
    assign own_history = frame_history[12*c +: 12];
    assign stable = own_history[3:0] == own_history[11:8] && frame_rotation(own_history[7:0]);

    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        stable_registered <= 1'b0;
        lane_failed <= 1'b0;
        run_length <= '0;
        run_start <= '0;
        widest_length <= '0;
        widest_start <= '0;
      end else begin
        stable_registered <= stable;
        if (clear_failed) lane_failed <= 1'b0;
        else if (judge && !stable_registered) lane_failed <= 1'b1;

        // longest run of good taps
        if (state == LOAD) begin
          run_length <= '0;
          widest_length <= '0;
        end else if (state == SCORE) begin
          if (lane_failed) run_length <= '0;
          else begin
            run_length <= run_length + 1'b1;
            if (run_length == 0) run_start <= current.tap;
          end
        end else if (state == RECORD && run_length > widest_length) begin
          widest_length <= run_length;
          widest_start <= run_start;
        end
      end

    always_ff @(posedge clock or posedge reset)
      if (reset) wide_enough[c] <= 1'b0;
      else wide_enough[c] <= widest_length >= 8'(MIN_WINDOW);
  end

  always_comb begin
    best_length = '0;
    best_start = '0;
    for (int c = 0; c < CONVERTERS; c++)
      if (turn[c]) begin
        best_length = best_length | best_lengths[8*c +: 8];
        best_start = best_start | best_starts[7*c +: 7];
      end
  end

  assign best_wide = |(wide_enough & turn);

  // The window matches are registered, so alignment decides one cycle after the word that matched, and the frame
  // check picks its window from the registered matches.
  for (genvar j = 0; j < 4; j++) begin : window
    assign match[j] = history[j +: 8] == FRAME;
  end

  assign complete = strobe != current.late;
  assign next_trained = |(trained & {turn[CONVERTERS-2:0], turn[CONVERTERS-1]});
  assign next_swept = |(swept & {turn[CONVERTERS-2:0], turn[CONVERTERS-1]});

  // The centre comparison is a cycle behind the tap. CENTRE_STEP moves the tap at most every third cycle and is
  // entered after a cycle without a move, so it reads the comparison of the current tap.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      match_registered <= '0;
      complete_registered <= 1'b0;
      at_target <= 1'b0;
    end else begin
      match_registered <= match;
      complete_registered <= complete;
      at_target <= current.tap == target;
    end

  assign frame_error = complete_registered && !match_registered[current.offset];

  // Lane status of every converter, taken while it has the turn and is not trained. The turn passes over a
  // trained converter, which keeps its offset and phase from training.
  for (genvar c = 0; c < CONVERTERS; c++) begin : status
    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        tap[7*c +: 7] <= '0;
        offset[2*c +: 2] <= '0;
        late[c] <= 1'b0;
      end else if (turn[c] && !trained[c]) begin
        tap[7*c +: 7] <= current.tap;
        offset[2*c +: 2] <= current.offset;
        late[c] <= current.late;
      end
  end

  // A tracker hands its converter back with a one-cycle pulse, and the flag is cleared in the next cycle.
  // Training sets the flag only for the converter in turn, which is never tracked.
  assign verified = state == VERIFY && !(count != 0 && frame_error) && count == COUNT_BITS'(OBSERVE_CYCLES - 1);

  always_ff @(posedge clock or posedge reset)
    if (reset) trained <= '0;
    else trained <= (trained & ~handback) | (verified ? turn : '0);

  // DIRECTION is only changed in a cycle without a move pulse, because the delay line takes it on the falling
  // edge of MOVE. A move or a delay reset reaches the converter in turn only, and the turn never passes in the
  // cycle after one.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= LOAD;
      count <= '0;
      turn <= CONVERTERS'(1);
      current <= '0;
      sweeping <= '0;
      swept <= '0;
      target <= '0;
      delay_reset <= '1;
      frame_move <= '0;
      data_move <= '0;
      direction <= 1'b0;
    end else begin
      count <= count + 1'b1;
      frame_move <= '0;
      data_move <= '0;
      case (state)

        // delay sweep, all three lanes of every converter that is not trained together
        LOAD: begin
          sweeping <= ~trained | turn;
          delay_reset <= ~trained | turn;
          direction <= 1'b0;
          current.tap <= '0;
          if (count == COUNT_BITS'(3)) begin
            state <= SETTLE;
            count <= '0;
            delay_reset <= '0;
          end
        end

        SETTLE: begin
          if (count == COUNT_BITS'(SETTLE_CYCLES - 1)) begin
            state <= OBSERVE;
            count <= '0;
          end
        end

        OBSERVE: begin
          if (count == COUNT_BITS'(OBSERVE_CYCLES)) begin
            state <= SCORE;
            count <= '0;
          end
        end

        SCORE: state <= RECORD;

        RECORD: begin
          count <= '0;
          if (current.tap == 7'(TAPS - 1)) begin
            swept <= swept | sweeping;
            state <= SWEPT;
          end else state <= STEP;
        end

        STEP: begin
          frame_move <= sweeping;
          data_move <= sweeping;
          current.tap <= current.tap + 1'b1;
          count <= '0;
          state <= SETTLE;
        end

        // one cycle for the window check, which is registered from the last record
        SWEPT: begin
          count <= '0;
          state <= CENTRE_LOAD;
        end

        // Centre of the widest window, for the converter in turn. The others that were swept wait for their
        // turns, and a converter that fails is swept again on its next turn.
        CENTRE_LOAD: begin
          if (!best_wide) begin
            swept <= swept & ~turn;
            state <= NEXT;
            count <= '0;
          end else begin
            delay_reset <= turn;
            current.tap <= '0;
            target <= best_start + best_length[7:1];
            if (count == COUNT_BITS'(3)) begin
              state <= CENTRE_STEP;
              count <= '0;
              delay_reset <= '0;
            end
          end
        end

        CENTRE_STEP: begin
          count <= '0;
          if (at_target) state <= ALIGN;
          else begin
            frame_move <= turn;
            data_move <= turn;
            current.tap <= current.tap + 1'b1;
            state <= CENTRE_WAIT;
          end
        end

        CENTRE_WAIT: begin
          if (count == COUNT_BITS'(1)) begin
            state <= CENTRE_STEP;
            count <= '0;
          end
        end

        // word alignment, one cycle behind the words
        ALIGN: begin
          if (count >= COUNT_BITS'(SETTLE_CYCLES + 1)) begin
            if (|match_registered) begin
              current.offset <= match_registered[0] ? 2'd0 : match_registered[1] ? 2'd1
                                : match_registered[2] ? 2'd2 : 2'd3;
              current.late <= strobe;
              state <= VERIFY;
              count <= '0;
            end else if (count == COUNT_BITS'(SETTLE_CYCLES + 4)) begin
              swept <= swept & ~turn;
              state <= NEXT;
              count <= '0;
            end
          end
        end

        VERIFY: begin
          if (count != 0 && frame_error) begin
            swept <= swept & ~turn;
            state <= NEXT;
            count <= '0;
          end else if (count == COUNT_BITS'(OBSERVE_CYCLES - 1)) begin
            swept <= swept & ~turn;
            state <= NEXT;
            count <= '0;
          end
        end

        // the next converter: passed over if it is trained, its centre if it was swept, a sweep otherwise
        default: begin
          count <= '0;
          turn <= {turn[CONVERTERS-2:0], turn[CONVERTERS-1]};
          if (next_trained) state <= NEXT;
          else if (next_swept) state <= CENTRE_LOAD;
          else state <= LOAD;
        end
      endcase
    end

endmodule
