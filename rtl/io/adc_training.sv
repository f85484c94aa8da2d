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
  output logic delay_move,
  output logic trained,
  output logic [6:0] tap,
  output logic [1:0] offset,
  output logic late
);

  localparam int TAPS = 128;
  localparam int COUNT_LIMIT = (OBSERVE_CYCLES > SETTLE_CYCLES + 4) ? OBSERVE_CYCLES : SETTLE_CYCLES + 4;
  localparam int COUNT_BITS = $clog2(COUNT_LIMIT + 1);
  localparam logic [7:0] FRAME = 8'b1111_0000;

  typedef enum logic [3:0] {
    LOAD, SETTLE, OBSERVE, SCORE, RECORD, STEP, CENTRE_LOAD, CENTRE_STEP, CENTRE_WAIT, ALIGN, VERIFY, LOCKED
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

  // both checks are registered, so every decision below acts one cycle after its word
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      stable_registered <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      stable_registered <= stable;
      frame_error <= complete && frame_history[4'(offset) +: 8] != FRAME;
    end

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
      delay_move <= 1'b0;
      trained <= 1'b0;
    end else begin
      count <= count + 1'b1;
      delay_move <= 1'b0;
      case (state)

        // delay sweep
        LOAD: begin
          delay_reset <= 1'b1;
          tap <= '0;
          run_length <= '0;
          best_length <= '0;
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
          delay_move <= 1'b1;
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
            delay_move <= 1'b1;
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
            trained <= 1'b1;
          end
        end

        // trained, any frame error starts again
        default: begin
          count <= '0;
          if (frame_error) begin
            state <= LOAD;
            trained <= 1'b0;
          end
        end
      endcase
    end

endmodule
