module adc_training #(
  parameter int SETTLE_CYCLES = 8,
  parameter int OBSERVE_CYCLES = 64,
  parameter int MIN_WINDOW = 16
) (
  input  logic clock,
  input  logic reset,
  input  logic strobe,
  input  logic [11:0] frame_history,
  output logic delay_reset,
  output logic frame_move,
  output logic data_move,
  output logic direction,
  output logic trained,
  output logic [6:0] tap,
  output logic [1:0] offset,
  output logic late
);

  localparam int TAPS = 128;
  localparam int COUNT_LIMIT = SETTLE_CYCLES + OBSERVE_CYCLES + 4;
  localparam int COUNT_BITS = $clog2(COUNT_LIMIT + 1);
  localparam logic [7:0] FRAME = 8'b1111_0000;
  localparam int GUARD = 4;

  typedef enum logic [4:0] {
    LOAD, SETTLE, OBSERVE, SCORE, RECORD, STEP, CENTRE_LOAD, CENTRE_STEP, CENTRE_WAIT, ALIGN, VERIFY, LOCKED,
    SCAN_TURN, SCAN_STEP, SCAN_SKIP_WAIT, SCAN_SETTLE, SCAN_OBSERVE, SCAN_SCORE, SCAN_BACK, SCAN_RETURN,
    SCAN_RETURN_WAIT, FOLLOW, FOLLOW_MOVE, FOLLOW_WAIT
  } training_state_t;

  function automatic logic frame_rotation(input logic [7:0] window);
    logic found;
    found = 1'b0;
    for (int r = 0; r < 8; r++)
      if (window == 8'((FRAME >> r) | (FRAME << (8 - r)))) found = 1'b1;
    return found;
  endfunction

  training_state_t state;
  logic [COUNT_BITS-1:0] count;
  logic failed;
  logic [7:0] run_length;
  logic [6:0] run_start;
  logic [7:0] best_length;
  logic [6:0] best_start;
  logic [6:0] target;

  // eye tracking on the frame lane
  logic [6:0] probe;
  logic [7:0] distance;
  logic [7:0] below;
  logic [7:0] above;
  logic [7:0] last_edge;
  logic [7:0] skip;
  logic upward;
  logic retry;
  logic at_end;
  logic first_look;

  logic stable;
  logic stable_registered;
  logic [3:0] match;
  logic complete;
  logic frame_error;

  // tap and alignment checks
  assign stable = frame_history[3:0] == frame_history[11:8] && frame_rotation(frame_history[7:0]);

  for (genvar j = 0; j < 4; j++) begin : window
    assign match[j] = frame_history[j +: 8] == FRAME;
  end

  assign complete = strobe != late;
  assign at_end = upward ? probe == 7'(TAPS - 1) : probe == 7'd0;
  assign last_edge = upward ? above : below;
  assign first_look = skip != 0 && distance == skip + 1'b1;

  // both checks are registered, so every decision below acts one cycle after its word
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      stable_registered <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      stable_registered <= stable;
      frame_error <= complete && frame_history[4'(offset) +: 8] != FRAME;
    end

  // DIRECTION is only changed in a cycle without a move pulse, because the delay line takes it on the falling
  // edge of MOVE
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= LOAD;
      count <= '0;
      failed <= 1'b0;
      run_length <= '0;
      run_start <= '0;
      best_length <= '0;
      best_start <= '0;
      target <= '0;
      tap <= '0;
      offset <= '0;
      late <= 1'b0;
      delay_reset <= 1'b1;
      frame_move <= 1'b0;
      data_move <= 1'b0;
      direction <= 1'b0;
      trained <= 1'b0;
      probe <= '0;
      distance <= '0;
      below <= '0;
      above <= '0;
      skip <= '0;
      upward <= 1'b0;
      retry <= 1'b0;
    end else begin
      count <= count + 1'b1;
      frame_move <= 1'b0;
      data_move <= 1'b0;
      case (state)

        // delay sweep, all three lanes together
        LOAD: begin
          delay_reset <= 1'b1;
          direction <= 1'b0;
          tap <= '0;
          run_length <= '0;
          best_length <= '0;
          below <= '0;
          above <= '0;
          trained <= 1'b0;
          if (count == COUNT_BITS'(3)) begin
            state <= SETTLE;
            count <= '0;
            delay_reset <= 1'b0;
          end
        end

        SETTLE: begin
          failed <= 1'b0;
          if (count == COUNT_BITS'(SETTLE_CYCLES - 1)) begin
            state <= OBSERVE;
            count <= '0;
          end
        end

        OBSERVE: begin
          if (count != 0 && !stable_registered) failed <= 1'b1;
          if (count == COUNT_BITS'(OBSERVE_CYCLES)) begin
            state <= SCORE;
            count <= '0;
          end
        end

        SCORE: begin
          if (failed) run_length <= '0;
          else begin
            run_length <= run_length + 1'b1;
            if (run_length == 0) run_start <= tap;
          end
          state <= RECORD;
        end

        RECORD: begin
          count <= '0;
          if (run_length > best_length) begin
            best_length <= run_length;
            best_start <= run_start;
          end
          if (tap == 7'(TAPS - 1)) state <= CENTRE_LOAD;
          else state <= STEP;
        end

        STEP: begin
          frame_move <= 1'b1;
          data_move <= 1'b1;
          tap <= tap + 1'b1;
          count <= '0;
          state <= SETTLE;
        end

        // centre of the widest window
        CENTRE_LOAD: begin
          if (best_length < 8'(MIN_WINDOW)) begin
            state <= LOAD;
            count <= '0;
          end else begin
            delay_reset <= 1'b1;
            tap <= '0;
            target <= best_start + best_length[7:1];
            if (count == COUNT_BITS'(3)) begin
              state <= CENTRE_STEP;
              count <= '0;
              delay_reset <= 1'b0;
            end
          end
        end

        CENTRE_STEP: begin
          count <= '0;
          if (tap == target) state <= ALIGN;
          else begin
            frame_move <= 1'b1;
            data_move <= 1'b1;
            tap <= tap + 1'b1;
            state <= CENTRE_WAIT;
          end
        end

        CENTRE_WAIT: begin
          if (count == COUNT_BITS'(1)) begin
            state <= CENTRE_STEP;
            count <= '0;
          end
        end

        // word alignment
        ALIGN: begin
          if (count >= COUNT_BITS'(SETTLE_CYCLES)) begin
            if (|match) begin
              offset <= match[0] ? 2'd0 : match[1] ? 2'd1 : match[2] ? 2'd2 : 2'd3;
              late <= !strobe;
              state <= VERIFY;
              count <= '0;
            end else if (count == COUNT_BITS'(SETTLE_CYCLES + 3)) begin
              state <= LOAD;
              count <= '0;
            end
          end
        end

        VERIFY: begin
          if (count != 0 && frame_error) begin
            state <= LOAD;
            count <= '0;
          end else if (count == COUNT_BITS'(OBSERVE_CYCLES - 1)) begin
            state <= LOCKED;
            count <= '0;
            trained <= 1'b1;
          end
        end

        // trained: the frame lane sits at the data lanes' tap, and any frame error starts again
        LOCKED: begin
          if (count > COUNT_BITS'(SETTLE_CYCLES) && frame_error) begin
            state <= LOAD;
            count <= '0;
            trained <= 1'b0;
          end else if (count == COUNT_BITS'(SETTLE_CYCLES + OBSERVE_CYCLES)) begin
            state <= SCAN_TURN;
            count <= '0;
            upward <= 1'b0;
          end
        end

        // Move the frame lane alone away from the data lanes' tap until its pattern fails, once downward and
        // once upward. The frame lane carries no sample bits, so the data lanes are not disturbed. Taps more
        // than GUARD inside the edge found last time are passed without a look, and if the first tap looked at
        // already fails, that side is searched again from the data lanes' tap.
        SCAN_TURN: begin
          direction <= !upward;
          probe <= tap;
          distance <= '0;
          skip <= (last_edge > 8'(GUARD + 1)) ? last_edge - 8'(GUARD + 1) : '0;
          retry <= 1'b0;
          count <= '0;
          state <= SCAN_STEP;
        end

        SCAN_STEP: begin
          count <= '0;
          if (at_end) begin
            if (upward) above <= distance + 1'b1;
            else below <= distance + 1'b1;
            state <= SCAN_BACK;
          end else begin
            frame_move <= 1'b1;
            probe <= upward ? probe + 1'b1 : probe - 1'b1;
            distance <= distance + 1'b1;
            if (distance < skip) state <= SCAN_SKIP_WAIT;
            else state <= SCAN_SETTLE;
          end
        end

        SCAN_SKIP_WAIT: begin
          if (count == COUNT_BITS'(1)) begin
            state <= SCAN_STEP;
            count <= '0;
          end
        end

        SCAN_SETTLE: begin
          failed <= 1'b0;
          if (count == COUNT_BITS'(SETTLE_CYCLES - 1)) begin
            state <= SCAN_OBSERVE;
            count <= '0;
          end
        end

        SCAN_OBSERVE: begin
          if (count != 0 && !stable_registered) failed <= 1'b1;
          if (count == COUNT_BITS'(OBSERVE_CYCLES)) begin
            state <= SCAN_SCORE;
            count <= '0;
          end
        end

        SCAN_SCORE: begin
          count <= '0;
          if (failed) begin
            retry <= first_look;
            if (upward) above <= first_look ? 8'd0 : distance;
            else below <= first_look ? 8'd0 : distance;
            state <= SCAN_BACK;
          end else state <= SCAN_STEP;
        end

        SCAN_BACK: begin
          direction <= upward;
          count <= '0;
          state <= SCAN_RETURN;
        end

        SCAN_RETURN: begin
          count <= '0;
          if (probe != tap) begin
            frame_move <= 1'b1;
            probe <= upward ? probe - 1'b1 : probe + 1'b1;
            state <= SCAN_RETURN_WAIT;
          end else if (retry) state <= SCAN_TURN;
          else if (!upward) begin
            upward <= 1'b1;
            state <= SCAN_TURN;
          end else state <= FOLLOW;
        end

        SCAN_RETURN_WAIT: begin
          if (count == COUNT_BITS'(1)) begin
            state <= SCAN_RETURN;
            count <= '0;
          end
        end

        // one tap toward the middle of the frame lane's eye, for all three lanes
        FOLLOW: begin
          count <= '0;
          if (above > below + 8'd1 && tap != 7'(TAPS - 1)) begin
            direction <= 1'b0;
            state <= FOLLOW_MOVE;
          end else if (below > above + 8'd1 && tap != 7'd0) begin
            direction <= 1'b1;
            state <= FOLLOW_MOVE;
          end else state <= LOCKED;
        end

        FOLLOW_MOVE: begin
          count <= '0;
          frame_move <= 1'b1;
          data_move <= 1'b1;
          tap <= direction ? tap - 1'b1 : tap + 1'b1;
          state <= FOLLOW_WAIT;
        end

        default: begin
          if (count == COUNT_BITS'(1)) begin
            state <= LOCKED;
            count <= '0;
          end
        end
      endcase
    end

endmodule
