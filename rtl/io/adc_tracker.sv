module adc_tracker #(
  parameter int SETTLE_CYCLES = 8,
  parameter int OBSERVE_CYCLES = 64
) (
  input  logic clock,
  input  logic reset,
  input  logic strobe,
  input  logic tick,
  input  logic [11:0] frame_history,
  input  logic trained,
  input  logic [6:0] trained_tap,
  input  logic [6:0] half_window,
  input  logic [1:0] offset,
  input  logic late,
  output logic frame_move,
  output logic data_move,
  output logic direction,
  output logic [6:0] tap,
  output logic locked,
  output logic handback,
  output logic drift_alarm,
  output logic search_timeout
);

  localparam int COUNT_BITS = $clog2(SETTLE_CYCLES + OBSERVE_CYCLES + 4);
  localparam logic [7:0] FRAME = 8'b1111_0000;
  localparam int SEARCH_INSIDE = 6;
  localparam int CONFIRM_INSIDE = 3;
  localparam int LEAST_REACH = 12;
  localparam int WAIT_TICKS = 64;

  typedef enum logic [2:0] {IDLE, TRAVEL, SETTLE, OBSERVE, SCORE, DECIDE, CORRECT} tracker_state_t;

  tracker_state_t state;
  logic [COUNT_BITS-1:0] count;
  logic [6:0] position;
  logic [5:0] reach;
  logic high_side;
  logic first;
  logic checking;
  logic searching;
  logic grown;
  logic low_found;
  logic high_found;
  logic confirming;
  logic earlier_failed;
  logic latest_failed;

  logic [7:0] low_target;
  logic [7:0] high_target;
  logic beyond;
  logic low_end;
  logic high_end;
  logic at_end;
  logic near_end;
  logic settled;
  logic low_beyond;
  logic high_beyond;
  logic blocked;
  logic [6:0] target;
  logic [5:0] probe_reach;
  logic [5:0] inner_reach;
  logic [5:0] grown_reach;
  logic [6:0] lowered;
  logic [5:0] shrunk_reach;
  logic confirmable;
  logic below_top;
  logic below_full;
  logic tap_at_top;
  logic tap_at_bottom;
  logic position_at_top;
  logic position_at_bottom;
  logic ending;
  logic recording;
  logic closing;
  logic narrow;
  logic downward;
  logic good;
  logic good_registered;
  logic failed;
  logic probe_failed;
  logic low_failed;
  logic high_failed;
  logic [$clog2(WAIT_TICKS):0] waiting;
  logic expired;
  logic timed_out;

  // Probe positions, either end of the delay range counting as an edge. Where the eye reaches past an end, the
  // reach keeps growing whenever both probes pass, so that T follows the one real edge. The positions are
  // registered for timing, so TRAVEL waits one cycle on entry before it looks at them. A confirmation probes
  // CONFIRM_INSIDE taps inside the reach and leaves the reach itself as it was.
  assign probe_reach = confirming ? inner_reach : reach;
  assign low_target = {1'b0, tap} - {2'b0, probe_reach};
  assign high_target = {1'b0, tap} + {2'b0, probe_reach};

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      beyond <= 1'b0;
      low_end <= 1'b0;
      high_end <= 1'b0;
      low_beyond <= 1'b0;
      high_beyond <= 1'b0;
      target <= '0;
    end else begin
      beyond <= high_side ? high_target[7] : low_target[7];

      // held through a confirmation, so that the update is judged at its own reach
      if (!confirming) begin
        low_end <= low_target[7] || low_target <= 8'd3;
        high_end <= high_target >= 8'd124;
        low_beyond <= low_target[7];
        high_beyond <= high_target[7];
      end
      target <= checking ? tap : high_side ? (high_target[7] ? 7'd127 : high_target[6:0])
                                           : (low_target[7] ? 7'd0 : low_target[6:0]);
    end

  assign downward = target < position;

  // Every new reach and every test of the reach is registered from the reach itself. The reach and the search
  // flags hold through a probe and the check at T, so each is current when SCORE or DECIDE reads it. A search
  // moves its probes up to two taps at a time, so the last good reach can lie two taps inside the failure, and a
  // search ends with the reach three taps lower.
  assign ending = searching && (grown || locked);
  assign lowered = {1'b0, reach} - {5'b0, 1'b1, ending};

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      inner_reach <= '0;
      grown_reach <= '0;
      shrunk_reach <= '0;
      confirmable <= 1'b0;
      below_top <= 1'b0;
      below_full <= 1'b0;
      narrow <= 1'b0;
    end else begin
      inner_reach <= reach - 6'(CONFIRM_INSIDE);
      grown_reach <= reach + ((searching && !locked) ? 6'd2 : 6'd1);
      shrunk_reach <= lowered[6] ? '0 : lowered[5:0];
      confirmable <= reach > 6'(CONFIRM_INSIDE);
      below_top <= reach < 6'd62;
      below_full <= reach != 6'd63;
      narrow <= ending ? reach < 6'(LEAST_REACH + 3) : reach < 6'(LEAST_REACH + 2);
    end

  // Ends of the delay range, one cycle behind the tap and the position. CORRECT moves them at most every other
  // cycle, so the flags are current whenever it reads them.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      tap_at_top <= 1'b0;
      tap_at_bottom <= 1'b0;
      position_at_top <= 1'b0;
      position_at_bottom <= 1'b0;
    end else begin
      tap_at_top <= tap == 7'd127;
      tap_at_bottom <= tap == 7'd0;
      position_at_top <= position == 7'd127;
      position_at_bottom <= position == 7'd0;
    end

  // Probes and the check at T need the trained window, because a probe in the neighbouring eye sees the pattern
  // rotated and must fail.
  assign good = strobe == late || frame_history[4'(offset) +: 8] == FRAME;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      good_registered <= 1'b0;
      failed <= 1'b0;
    end else begin
      good_registered <= good;
      if (state == SETTLE) failed <= 1'b0;
      else if (state == OBSERVE && count != 0 && !good_registered) failed <= 1'b1;
    end

  assign probe_failed = failed || beyond;
  assign low_failed = high_side ? earlier_failed : latest_failed;
  assign high_failed = high_side ? latest_failed : earlier_failed;

  assign at_end = low_end || high_end;
  assign blocked = low_failed ? tap_at_top : tap_at_bottom;

  // sides found, and the end of a search
  assign recording = ending || (searching && earlier_failed != latest_failed);
  assign closing = recording && (low_failed || low_beyond || low_found) && (high_failed || high_beyond || high_found);

  // Ticks while the converter is not valid. After a drift alarm a valid converter only holds the count, so that one
  // made valid for a few updates between alarms still times out, and no hand-back clears it. An expiry waits for
  // the end of a probe while the tracker holds the converter, and is dropped if the search ends in the same cycle.
  assign expired = waiting[$clog2(WAIT_TICKS)];
  assign timed_out = expired && !locked && (state == SCORE || (state == IDLE && !(trained && !handback)));

  always_ff @(posedge clock or posedge reset)
    if (reset) waiting <= '0;
    else if (timed_out || (locked && (!drift_alarm || expired))) waiting <= '0;
    else if (tick && !locked && !expired) waiting <= waiting + 1'b1;

  // DIRECTION changes only while no move pulse is high, because the delay line takes it on the falling edge of
  // MOVE. Every path into TRAVEL passes a cycle without a pulse first.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= IDLE;
      count <= '0;
      tap <= '0;
      position <= '0;
      reach <= '0;
      high_side <= 1'b0;
      first <= 1'b1;
      checking <= 1'b0;
      searching <= 1'b0;
      grown <= 1'b0;
      low_found <= 1'b0;
      high_found <= 1'b0;
      near_end <= 1'b0;
      settled <= 1'b0;
      confirming <= 1'b0;
      earlier_failed <= 1'b0;
      latest_failed <= 1'b0;
      frame_move <= 1'b0;
      data_move <= 1'b0;
      direction <= 1'b0;
      locked <= 1'b0;
      handback <= 1'b0;
      drift_alarm <= 1'b0;
      search_timeout <= 1'b0;
    end else begin
      count <= count + 1'b1;
      frame_move <= 1'b0;
      data_move <= 1'b0;
      handback <= 1'b0;
      case (state)

        // take over from training, the frame lane still on the data lanes' tap
        IDLE: begin
          locked <= 1'b0;
          count <= '0;
          if (trained && !handback) begin
            tap <= trained_tap;
            position <= trained_tap;
            reach <= (half_window > 7'(SEARCH_INSIDE)) ? 6'(half_window - 7'(SEARCH_INSIDE)) : 6'd1;
            high_side <= 1'b0;
            first <= 1'b1;
            checking <= 1'b0;
            searching <= 1'b1;
            grown <= 1'b0;
            low_found <= 1'b0;
            high_found <= 1'b0;
            confirming <= 1'b0;
            state <= TRAVEL;
          end else if (timed_out) search_timeout <= 1'b1;
        end

        // frame lane alone, one tap every third cycle
        TRAVEL: begin
          if (count != 0 && position == target) begin
            state <= SETTLE;
            count <= '0;
          end else if (count != 0 && direction != downward) begin
            if (!frame_move && !data_move) direction <= downward;
            count <= '0;
          end else if (count == COUNT_BITS'(2)) begin
            frame_move <= 1'b1;
            position <= downward ? position - 1'b1 : position + 1'b1;
            count <= '0;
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

        // A time-out waits for the end of a probe, so that no move pulse is high when DIRECTION returns to
        // training.
        SCORE: begin
          count <= '0;
          if (timed_out) begin
            search_timeout <= 1'b1;
            handback <= 1'b1;
            locked <= 1'b0;
            state <= IDLE;
          end else if (checking) begin
            checking <= 1'b0;
            if (failed) begin
              handback <= 1'b1;
              locked <= 1'b0;
              state <= IDLE;

            // The reach shrinks when the eye slides past an end of the delay range, because T cannot follow it
            // there. The converter is handed back while T still lies LEAST_REACH taps inside the last good tap.
            end else if ((!searching || ending) && narrow) begin
              handback <= 1'b1;
              locked <= 1'b0;
              state <= IDLE;
            end else begin
              // A search that has not grown yet started wider than the eye, because a drift during the sweep can
              // stretch the sweep's window and a sweep over an eye without jitter finds no edge. It goes on with the
              // smaller reach and forgets the sides it has found.
              reach <= shrunk_reach;
              searching <= searching && !ending;
              low_found <= 1'b0;
              high_found <= 1'b0;
              locked <= locked || !searching || grown;
              first <= 1'b1;
              state <= TRAVEL;
            end
          end else if (confirming) begin
            confirming <= 1'b0;
            if (failed && !beyond) begin
              drift_alarm <= 1'b1;
              handback <= 1'b1;
              locked <= 1'b0;
              state <= IDLE;
            end else if (first) begin
              earlier_failed <= 1'b1;
              first <= 1'b0;
              high_side <= !high_side;
              state <= TRAVEL;
            end else begin
              latest_failed <= 1'b1;
              state <= DECIDE;
            end

          // A failed probe is judged again a few taps further inside, so that a drift too fast to follow raises
          // the alarm before the lag grows much past the probe. A search in place confirms only on a side whose
          // edge it has found, because its first failure there can lie up to three taps past the edge.
          end else if (failed && !beyond && locked && confirmable &&
                       (!searching || (high_side ? high_found : low_found))) begin
            confirming <= 1'b1;
            state <= TRAVEL;
          end else if (first) begin
            earlier_failed <= probe_failed;
            first <= 1'b0;
            high_side <= !high_side;
            state <= TRAVEL;
          end else begin
            latest_failed <= probe_failed;
            state <= DECIDE;
          end
        end

        // The search ends when each side has failed at least once, through the check at T and without a
        // correction, because on a steady eye T would otherwise step back and forth between two taps with one probe
        // failing each time. Before the reach has grown a side counts only when its probe fails alone, and the
        // first growth or a check at T clears it, so that a search that only shrinks ends on two updates in a row
        // failing on opposite sides one correction apart. Each failed probe then lies at most two taps past its
        // edge, as after growth. Under drift the trailing side fails first and the search goes on until the
        // leading edge is found too, so that T ends near the centre.
        DECIDE: begin
          count <= '0;
          first <= 1'b1;
          if (recording) begin
            low_found <= low_found || low_failed || low_beyond;
            high_found <= high_found || high_failed || high_beyond;
          end

          // Near an end T lies midway between the end and the one real edge, and it would follow an eye that moves
          // back into the range from one reach too close. A valid converter is therefore searched again in place
          // once a probe near the end fails for real or T has left the end.
          near_end <= at_end;
          settled <= !(low_failed && !low_beyond) && !(high_failed && !high_beyond);
          if (!searching && ((near_end && !at_end) || (low_end && low_failed && !low_beyond && !high_failed) ||
                             (high_end && high_failed && !high_beyond && !low_failed))) begin
            searching <= 1'b1;
            grown <= 1'b0;
            low_found <= 1'b0;
            high_found <= 1'b0;
          end

          if ((low_failed && high_failed) || ((low_failed || high_failed) && blocked) || closing) begin
            checking <= 1'b1;
            if (closing) grown <= 1'b1;
            state <= TRAVEL;
          end else if (low_failed || high_failed) begin
            direction <= !low_failed;
            if (searching && locked && below_full) reach <= grown_reach;
            state <= CORRECT;
          end else begin
            if (searching && below_top) begin
              reach <= grown_reach;
              grown <= 1'b1;
              if (!ending) begin
                low_found <= 1'b0;
                high_found <= 1'b0;
              end

            // Near an end the reach grows so that T stays midway between the end and the real edge. It waits for
            // a second update without a real failure, because a trailing probe pushed out at once can fail its
            // confirmation.
            end else if (at_end && settled && !searching && below_full) begin
              reach <= grown_reach;
            end else if (searching) begin
              searching <= 1'b0;
              locked <= 1'b1;
            end
            state <= TRAVEL;
          end
        end

        // All three lanes one tap away from the failed probe, two taps while searching, so that the probes move
        // well ahead of the drift and the leading edge is found within a few updates.
        CORRECT: begin
          if (!searching || count == COUNT_BITS'(2)) begin
            count <= '0;
            state <= TRAVEL;
          end
          if ((count == 0 || count == COUNT_BITS'(2)) && !(direction ? tap_at_bottom : tap_at_top)) begin
            data_move <= 1'b1;
            tap <= direction ? tap - 1'b1 : tap + 1'b1;
          end
          if ((count == 0 || count == COUNT_BITS'(2)) && !(direction ? position_at_bottom : position_at_top)) begin
            frame_move <= 1'b1;
            position <= direction ? position - 1'b1 : position + 1'b1;
          end
        end

        default: state <= IDLE;
      endcase
    end

endmodule
