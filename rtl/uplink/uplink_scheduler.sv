module uplink_scheduler #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440,
  localparam int ADDRESS_BITS = uplink_pkg::address_bits(ANTENNAS, SLOT_CYCLES)
) (
  input  logic                      clock,
  input  logic                      reset,

  input  logic                      slot_event,
  input  logic [14:0]               slot_event_number,
  input  logic [7:0]                slot_event_flags,
  input  logic [1:0]                slot_event_direction,
  input  logic [31:0]               slot_event_zero_slots,
  input  logic [15:0]               slot_event_default_slots,
  input  logic                      slot_event_power_whole,
  input  logic                      timeline_valid,
  input  logic [1:0]                link_up,
  input  logic [15:0]               uplink_guard,
  input  logic [31:0]               frame_drops,
  input  logic [15:0]               control_drops,

  input  logic                      complete_valid,
  input  logic [14:0]               complete_slot,

  input  logic [1:0]                framer_idle,
  input  logic [1:0]                framer_tick_done,
  output logic [1:0]                start,
  output logic [1:0]                start_tick,
  output logic [5:0]                start_fragment,
  output logic [2*ADDRESS_BITS-1:0] start_address,

  output logic [9:0]                iq_sfn,
  output logic [4:0]                iq_slot_index,
  output logic [9:0]                tick_sfn,
  output logic [4:0]                tick_slot_index,
  output logic [7:0]                tick_flags,
  output logic [31:0]               tick_zero_slots,
  output logic [31:0]               tick_frame_drops,
  output logic [15:0]               tick_control_drops,
  output logic [15:0]               tick_uplink_drops,
  output logic [15:0]               tick_default_slots,

  output logic [15:0]               uplink_drops
);

  localparam int SLOT_SYS_CYCLES = qru_pkg::slot_sys_cycles(SLOT_CYCLES);
  localparam int SAMPLES = uplink_pkg::buffer_samples(ANTENNAS, SLOT_CYCLES);
  localparam int FRAGMENT_SAMPLES = uplink_pkg::fragment_samples(ANTENNAS, SLOT_CYCLES);
  localparam int ELAPSED_BITS = 18;

  // event capture
  logic        event_seen;
  logic [14:0] event_number;
  logic [1:0]  event_links;
  logic        event_uplink;
  logic        slot_start;

  always_ff @(posedge clock or posedge reset)
    if (reset) event_seen <= 1'b0;
    else event_seen <= slot_event;

  always_ff @(posedge clock)
    if (slot_event) begin
      event_number <= slot_event_number;
      event_links <= link_up;
      event_uplink <= slot_event_direction[qru_pkg::DIRECTION_UPLINK];
      tick_flags <= {2'b00, slot_event_power_whole, slot_event_flags[qru_pkg::TICK_FLAG_FREE_RUN], link_up,
                     slot_event_flags[qru_pkg::TICK_FLAG_PPS_ALIGNED], slot_event_flags[qru_pkg::TICK_FLAG_RESUMED]};
      tick_zero_slots <= slot_event_zero_slots;
      tick_default_slots <= slot_event_default_slots;
      tick_frame_drops <= frame_drops;
      tick_control_drops <= control_drops;
      tick_uplink_drops <= uplink_drops;
    end

  // the event is acted on a cycle late, so a timeline_valid that rises with it is seen
  assign slot_start = event_seen && timeline_valid;

  // sfn and slot by restoring division by 20, one quotient bit per cycle from bit 9 down
  logic        divide_busy;
  logic        divide_done;
  logic [3:0]  divide_step;
  logic [14:0] remainder;
  logic [14:0] divisor;
  logic [15:0] difference;
  logic [9:0]  quotient;

  assign difference = {1'b0, remainder} - {1'b0, divisor};

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      divide_busy <= 1'b0;
      divide_done <= 1'b0;
      divide_step <= '0;
      remainder <= '0;
      divisor <= '0;
      quotient <= '0;
    end else begin
      divide_done <= 1'b0;
      if (!timeline_valid) divide_busy <= 1'b0;
      else if (slot_start) begin
        divide_busy <= 1'b1;
        divide_step <= 4'd9;
        remainder <= event_number;
        divisor <= 15'(20 << 9);
      end else if (divide_busy) begin
        if (!difference[15]) remainder <= difference[14:0];
        quotient <= {quotient[8:0], !difference[15]};
        divisor <= divisor >> 1;
        divide_step <= divide_step - 1'b1;
        if (divide_step == 0) begin
          divide_busy <= 1'b0;
          divide_done <= 1'b1;
        end
      end
    end

  // slot state
  logic        current_valid;
  logic        current_uplink;
  logic [14:0] current_number;
  logic [9:0]  current_sfn;
  logic [4:0]  current_slot_index;
  logic [14:0] job_slot;
  logic        job_started;
  logic [1:0][2:0] job_remaining;
  logic [1:0][1:0] job_next;
  logic        tick_settled;
  logic [1:0]  tick_pending;
  logic [1:0]  tick_started;
  logic [1:0]  tick_queued;
  logic        complete_held;
  logic [14:0] complete_held_slot;

  // guard
  logic [ELAPSED_BITS-1:0]   elapsed;
  logic signed [ELAPSED_BITS:0] limit;
  logic                      deadline_passed;

  // elapsed counts from the slot_event input (two cycles ahead of slot_start) and stops at its top bit
  // a fragment may start while elapsed is at most the slot length less the guard
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      elapsed <= '1;
      limit <= '0;
      deadline_passed <= 1'b1;
    end else begin
      if (slot_start) elapsed <= ELAPSED_BITS'(3);
      else if (!elapsed[ELAPSED_BITS-1]) elapsed <= elapsed + 1'b1;
      limit <= (ELAPSED_BITS+1)'(SLOT_SYS_CYCLES) - $signed({3'b000, uplink_guard});
      deadline_passed <= slot_start ? (limit < 3) : ($signed({1'b0, elapsed}) >= limit);
    end

  // per-port dispatch at a frame boundary
  logic [1:0] port_free;
  logic [1:0] dispatch_tick;
  logic [1:0] dispatch_fragment;
  logic [1:0] dispatch_drop;
  logic [3:0] retired;
  logic [3:0] drop_increment;

  assign retired = {1'b0, job_remaining[0]} + {1'b0, job_remaining[1]};

  // drops reach the counter one cycle late, which keeps the adder off the dispatch path
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      drop_increment <= '0;
      uplink_drops <= '0;
    end else begin
      drop_increment <= slot_start ? retired : 4'(dispatch_drop[0]) + 4'(dispatch_drop[1]);
      uplink_drops <= uplink_drops + 16'(drop_increment);
    end

  // a port that missed this slot's tick sits out the slot, so no fragment ever precedes its tick
  logic [1:0] port_up;

  assign port_up = link_up & event_links;

  always_comb
    for (int p = 0; p < 2; p++) begin
      port_free[p] = framer_idle[p] && !start[p] && timeline_valid && !slot_start;
      dispatch_tick[p] = port_free[p] && tick_pending[p];
      dispatch_drop[p] = port_free[p] && tick_settled && !tick_pending[p] && (job_remaining[p] != 0)
                         && (deadline_passed || (job_started && !port_up[p]));
      dispatch_fragment[p] = port_free[p] && tick_settled && !tick_pending[p] && (job_remaining[p] != 0)
                             && !deadline_passed && job_started && port_up[p];
    end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      current_valid <= 1'b0;
      current_uplink <= 1'b0;
      current_number <= '0;
      current_sfn <= '0;
      current_slot_index <= '0;
      job_slot <= '0;
      job_started <= 1'b0;
      job_remaining <= '0;
      job_next <= '0;
      tick_settled <= 1'b0;
      tick_pending <= '0;
      tick_started <= '0;
      tick_queued <= '0;
      complete_held <= 1'b0;
      complete_held_slot <= '0;
      iq_sfn <= '0;
      iq_slot_index <= '0;
      tick_sfn <= '0;
      tick_slot_index <= '0;
    end else if (!timeline_valid) begin
      // a stopped timeline drops the schedule without counting it
      current_valid <= 1'b0;
      job_started <= 1'b0;
      job_remaining <= '0;
      tick_settled <= 1'b0;
      tick_pending <= '0;
      tick_started <= '0;
      tick_queued <= '0;
      complete_held <= 1'b0;
    end else begin
      if (complete_valid) begin
        complete_held <= 1'b1;
        complete_held_slot <= complete_slot;
      end

      if (slot_start) begin
        // slot n+1 begins, so slot n-1 is retired and slot n taken on
        job_slot <= current_number;
        iq_sfn <= current_sfn;
        iq_slot_index <= current_slot_index;
        job_started <= 1'b0;
        job_next <= '0;
        for (int p = 0; p < 2; p++) job_remaining[p] <= (current_valid && current_uplink) ? 3'd4 : 3'd0;
        current_valid <= 1'b1;
        current_uplink <= event_uplink;
        current_number <= event_number;
        tick_settled <= 1'b0;
        tick_pending <= '0;
        tick_started <= '0;
        tick_queued <= '0;
      end else begin
        if (divide_done) begin
          current_sfn <= quotient;
          current_slot_index <= remainder[4:0];
          tick_sfn <= quotient;
          tick_slot_index <= remainder[4:0];
          tick_settled <= 1'b1;
          // a port that is down gets no tick and does not hold up the uplink
          tick_pending <= event_links;
          tick_queued <= ~event_links;
        end

        for (int p = 0; p < 2; p++) begin
          if (dispatch_tick[p]) begin
            tick_pending[p] <= 1'b0;
            tick_started[p] <= 1'b1;
          end
          if (framer_tick_done[p] && tick_started[p]) tick_queued[p] <= 1'b1;
          if (dispatch_drop[p] || dispatch_fragment[p]) begin
            job_remaining[p] <= job_remaining[p] - 1'b1;
            job_next[p] <= job_next[p] + 1'b1;
          end
        end

        if (complete_held && complete_held_slot == job_slot && &tick_queued) job_started <= 1'b1;
      end
    end

  // start commands, one cycle after the decision
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      start <= '0;
      start_tick <= '0;
    end else begin
      start <= dispatch_tick | dispatch_fragment;
      start_tick <= dispatch_tick;
    end

  // first sample of fragment k in half h is h x samples + k x fragment samples
  function automatic logic [16*ADDRESS_BITS-1:0] fragment_starts();
    for (int half = 0; half < 2; half++)
      for (int k = 0; k < qru_pkg::FRAGMENTS; k++)
        fragment_starts[ADDRESS_BITS*(8*half + k) +: ADDRESS_BITS] = ADDRESS_BITS'(half * SAMPLES + k * FRAGMENT_SAMPLES);
  endfunction

  localparam logic [16*ADDRESS_BITS-1:0] FRAGMENT_STARTS = fragment_starts();

  always_ff @(posedge clock)
    for (int p = 0; p < 2; p++) begin
      logic [3:0] entry;
      entry = {job_slot[0], job_next[p], 1'(p)};
      start_fragment[3*p +: 3] <= entry[2:0];
      start_address[ADDRESS_BITS*p +: ADDRESS_BITS] <= FRAGMENT_STARTS[ADDRESS_BITS*entry +: ADDRESS_BITS];
    end

endmodule
