module downlink_ring #(
  parameter int SLOT_CYCLES = 61440
) (
  input  logic clock,
  input  logic reset,

  // claims, port p in bit p
  input  logic [1:0] claim_request,
  input  logic [1:0] claim_control,
  input  logic [29:0] claim_slot,
  input  logic [5:0] claim_fragment,
  output logic [1:0] claim_accept,
  output logic [1:0] claim_reject,
  output logic [1:0] revoke,

  // commits
  input  logic [1:0] commit_request,
  input  logic [1:0] commit_good,
  input  logic [2*qru_pkg::SLOT_CONFIG_BITS-1:0] commit_config,
  output logic [1:0] commit_done,

  // timeline
  input  logic slot_event,
  input  logic [14:0] slot_event_number,
  input  logic timeline_valid,
  input  logic [1:0] link_up,
  input  logic [15:0] decision_lead,

  // look-ahead table
  output logic table_write,
  output logic [3:0] table_write_address,
  output logic [14:0] table_write_slot,
  output qru_pkg::slot_config_t table_write_config,
  output logic table_clear,

  // reader
  output logic decision_valid,
  output logic [14:0] decision_slot,
  output logic decision_play,
  output logic slot_start,
  output logic [14:0] upcoming_start_number,
  output logic reader_abort,

  // counter events
  output logic [1:0] claim_frame_drop,
  output logic [1:0] claim_control_drop,
  output logic [1:0] commit_drop,
  output logic incomplete_slot
);

  import qru_pkg::*;

  localparam int SLOT_SYS_CYCLES = slot_sys_cycles(SLOT_CYCLES);

  // timeline state
  logic live;
  logic [14:0] current_slot;
  logic [14:0] next_slot;
  logic next_decided;
  logic event_hold;
  logic [15:0] decision_countdown;
  logic [15:0] decision_target;

  // ring state: complete bits per entry, claims held by the receivers
  logic [127:0] complete;
  logic [1:0] owner_active;
  logic [1:0] owner_revoked;

  logic event_arrived;
  logic event_staged;
  logic event_follows;
  logic [14:0] event_number;
  logic event_now;
  logic timeline_start;
  logic [3:0] reused_entry;
  logic [15:0] reused_mask;
  logic age_far;
  logic age_near;
  logic age_match;
  logic decision_prepare;
  logic decision_prepared;
  logic decision_due;

  // a slot event is acted on in the cycle after it arrives
  assign event_arrived = slot_event && timeline_valid;
  assign event_now = event_staged && timeline_valid;
  assign timeline_start = event_now && !event_follows;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      event_staged <= 1'b0;
      event_follows <= 1'b0;
      event_number <= '0;
      reused_entry <= '0;
      reused_mask <= '0;
    end else begin
      reused_entry <= slot_event_number[3:0] - 4'd1;
      reused_mask <= 16'd1 << (slot_event_number[3:0] - 4'd1);
      event_staged <= event_arrived;
      event_follows <= live && slot_event_number == next_slot;
      event_number <= slot_event_number;
    end

  // the decision takes two cycles and reads the bitmap through two register stages. commits wait from two
  // cycles before, so it reads the bitmap in force when it is taken. claims go on, they set no complete bit.
  assign decision_prepare = live && timeline_valid && !next_decided && !event_now && age_match;
  assign decision_due = decision_prepared && timeline_valid && !event_now;

  // request stage. every request and its fields are registered from the receivers, so that no path runs from
  // one receiver through the ring into the other. a commit request stays up until the receiver has seen its
  // registered answer, so it is masked in the cycle it is served and in the cycle after.
  logic [1:0] claim_pending;
  logic [1:0] commit_pending;
  logic [1:0] request_control;
  logic [1:0] request_good;
  logic [1:0][14:0] request_slot;
  logic [1:0][2:0] request_fragment;
  logic [1:0] commit_now;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      claim_pending <= '0;
      commit_pending <= '0;
    end else begin
      claim_pending <= claim_request;
      commit_pending <= commit_request & ~commit_now & ~commit_done;
    end

  always_ff @(posedge clock)
    for (int p = 0; p < 2; p++) begin
      request_control[p] <= claim_control[p];
      request_good[p] <= commit_good[p];
      request_slot[p] <= claim_slot[15*p +: 15];
      request_fragment[p] <= claim_fragment[3*p +: 3];
    end

  // claim fields
  logic [1:0][3:0] claim_entry;
  logic [1:0][2:0] claim_index;
  logic same_fragment;

  for (genvar p = 0; p < 2; p++) begin : claim_port
    assign claim_entry[p] = request_slot[p][3:0];
    assign claim_index[p] = request_fragment[p];
  end

  assign same_fragment = claim_entry[0] == claim_entry[1] && claim_index[0] == claim_index[1];

  // claim checks are registered ahead of the claim, so a request is served in its fourth pending cycle at the
  // earliest. a claim request needs no mask like the commit's, because it falls two pending cycles after its
  // answer, before it is old enough to be served again. the bitmap is read over two cycles and a claim waits
  // while a commit or clear changed it in those cycles. the other port's claim is followed from its next
  // state, so it needs no wait.
  logic [1:0][127:0] claim_mask;
  logic [1:0][7:0] complete_partial;
  logic [1:0] complete_busy;
  logic [1:0] held_busy;
  logic [1:0] bitmap_changed;
  logic [1:0] window_iq;
  logic [1:0] window_next;
  logic [1:0] window_control;
  logic same_fragment_held;
  logic claims_blocked;
  logic [1:0] serve_claim;
  logic [1:0] grant;
  logic [1:0] accept_now;
  logic [1:0] reject_now;
  logic [1:0] commit_success;
  logic [1:0] finishing;
  logic [1:0] finishing_success;

  assign claims_blocked = event_arrived || event_staged || event_hold || bitmap_changed != 2'b00;

  for (genvar p = 0; p < 2; p++) begin : claim_check
    logic [14:0] distance;
    logic held;

    assign distance = slot_distance(current_slot, request_slot[p]);
    assign held = owner_active[1-p] && (!finishing[1-p] || finishing_success[1-p]) || accept_now[1-p];

    always_ff @(posedge clock) begin
      window_iq[p] <= distance[14:4] == '0 && distance[3:0] != 4'd0;
      window_next[p] <= distance == 15'd1;
      window_control[p] <= distance[14:4] == '0 && distance[3:0] >= 4'd2;

      claim_mask[p] <= 128'(1) << {claim_entry[p], claim_index[p]};
      for (int g = 0; g < 8; g++) complete_partial[p][g] <= |(complete[16*g +: 16] & claim_mask[p][16*g +: 16]);
      complete_busy[p] <= |complete_partial[p];
      held_busy[p] <= held && !request_control[1-p] && same_fragment;
    end
  end

  always_ff @(posedge clock) same_fragment_held <= same_fragment;

  always_ff @(posedge clock or posedge reset)
    if (reset) bitmap_changed <= '0;
    else bitmap_changed <= {bitmap_changed[0], !timeline_valid || event_now || |finishing_success};

  for (genvar p = 0; p < 2; p++) begin : claim_grant
    logic [1:0] request_age;

    always_ff @(posedge clock or posedge reset)
      if (reset) request_age <= '0;
      else if (!claim_pending[p] || serve_claim[p]) request_age <= '0;
      else if (request_age != 2'd3) request_age <= request_age + 1'b1;

    assign serve_claim[p] = claim_pending[p] && request_age == 2'd3 && (!claims_blocked || !timeline_valid);
  end

  assign grant[0] = live && timeline_valid
                    && (request_control[0] ? window_control[0]
                        : window_iq[0] && !(window_next[0] && next_decided) && !complete_busy[0] && !held_busy[0]);
  assign grant[1] = live && timeline_valid
                    && (request_control[1] ? window_control[1]
                        : window_iq[1] && !(window_next[1] && next_decided) && !complete_busy[1] && !held_busy[1]
                          && !(accept_now[0] && !request_control[0] && same_fragment_held));

  assign accept_now = serve_claim & grant;
  assign reject_now = serve_claim & ~grant;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      claim_accept <= '0;
      claim_reject <= '0;
      claim_frame_drop <= '0;
      claim_control_drop <= '0;
    end else begin
      claim_accept <= accept_now;
      claim_reject <= reject_now;
      claim_frame_drop <= reject_now & ~request_control;
      claim_control_drop <= reject_now & request_control;
    end

  assign revoke = owner_active & owner_revoked;

  // an IQ commit sets its complete bit and releases its claim together in the next cycle, so the fragment
  // is never seen free in between. a second control commit in one cycle waits for the single table port.
  logic commits_blocked;

  assign commits_blocked = event_arrived || event_staged || age_far || age_near || age_match || decision_prepared;
  assign commit_now[0] = commit_pending[0] && !commits_blocked;
  assign commit_now[1] = commit_pending[1] && !commits_blocked
                         && !(commit_now[0] && request_control[0] && request_control[1]);
  assign commit_success = commit_now & request_good & ~owner_revoked & {2{live && timeline_valid}};

  // a commit drop is registered like the claim drops, so that the drop count starts from flip-flops
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      commit_done <= '0;
      commit_drop <= '0;
    end else begin
      commit_done <= commit_now;
      commit_drop <= commit_now & ~commit_success;
    end

  // the table is written in the cycle after the commit. the configuration comes straight from the receiver,
  // where it stays unchanged until the payload of its next frame
  logic table_port;

  assign table_port = !(commit_pending[0] && request_control[0]);

  always_ff @(posedge clock or posedge reset)
    if (reset) table_write <= 1'b0;
    else table_write <= commit_success[0] && request_control[0] || commit_success[1] && request_control[1];

  always_ff @(posedge clock) begin
    table_write_address <= table_port ? request_slot[1][3:0] : request_slot[0][3:0];
    table_write_slot <= table_port ? request_slot[1] : request_slot[0];
    table_write_config <= table_port ? commit_config[2*SLOT_CONFIG_BITS-1:SLOT_CONFIG_BITS]
                                     : commit_config[SLOT_CONFIG_BITS-1:0];
  end

  // decision for the next slot. The direction is left to the timer's snapshot and the gates, so a
  // complete slot is streamed whatever its direction.
  logic all_complete;
  logic links_up;
  logic play;
  logic [15:0] entry_full;

  assign play = all_complete && links_up;

  always_ff @(posedge clock) begin
    for (int e = 0; e < 16; e++) entry_full[e] <= &complete[8*e +: 8];
    all_complete <= entry_full[next_slot[3:0]];
    links_up <= link_up == 2'b11;
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) decision_target <= 16'(SLOT_SYS_CYCLES);
    else if (decision_lead >= 16'(SLOT_SYS_CYCLES - 4)) decision_target <= 16'd4;
    else decision_target <= 16'(SLOT_SYS_CYCLES) - decision_lead;

  // the timeline is flushed while timeline_valid is low and at a slot number that does not follow on
  assign table_clear = !timeline_valid || timeline_start;
  assign reader_abort = !timeline_valid || timeline_start;

  // the slot that starts in the next cycle if slot_start is raised then, so the reader can compare it a
  // cycle ahead
  assign upcoming_start_number = event_number;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      live <= 1'b0;
      current_slot <= '0;
      next_slot <= '0;
      next_decided <= 1'b0;
      event_hold <= 1'b0;
      age_far <= 1'b0;
      age_near <= 1'b0;
      age_match <= 1'b0;
      finishing <= '0;
      finishing_success <= '0;
      decision_prepared <= 1'b0;
      decision_countdown <= '0;
      complete <= '0;
      owner_active <= '0;
      owner_revoked <= '0;
      decision_valid <= 1'b0;
      decision_slot <= '0;
      decision_play <= 1'b0;
      slot_start <= 1'b0;
      incomplete_slot <= 1'b0;
    end else begin
      event_hold <= event_now;
      age_far <= event_now ? decision_target == 16'd4 : decision_countdown == 16'd4;
      age_near <= event_now ? decision_target == 16'd3 : decision_countdown == 16'd3;
      age_match <= event_now ? decision_target == 16'd2 : decision_countdown == 16'd2;
      finishing <= commit_now & ~request_control;
      finishing_success <= commit_success & ~request_control;
      decision_prepared <= decision_prepare;
      decision_valid <= 1'b0;
      slot_start <= 1'b0;
      incomplete_slot <= 1'b0;
      if (decision_countdown != 16'd0) decision_countdown <= decision_countdown - 1'b1;

      // commit, then claim
      for (int p = 0; p < 2; p++) begin
        if (finishing_success[p]) complete[{claim_entry[p], claim_index[p]}] <= 1'b1;
        if (finishing[p] || commit_done[p] && request_control[p]) owner_active[p] <= 1'b0;
        if (accept_now[p]) begin
          owner_active[p] <= 1'b1;
          owner_revoked[p] <= 1'b0;
        end
      end

      if (decision_due) begin
        next_decided <= 1'b1;
        decision_valid <= 1'b1;
        decision_slot <= next_slot;
        decision_play <= play;
      end

      if (!timeline_valid) begin
        live <= 1'b0;
        next_decided <= 1'b0;
        complete <= '0;
        owner_revoked <= '1;
      end else if (event_now) begin
        live <= 1'b1;
        current_slot <= event_number;
        next_slot <= slot_next(event_number);
        next_decided <= 1'b0;
        decision_countdown <= decision_target - 1'b1;
        incomplete_slot <= timeline_start || !next_decided;
        if (timeline_start) begin
          complete <= '0;
          owner_revoked <= '1;
        end else begin
          for (int e = 0; e < 16; e++) if (reused_mask[e]) complete[8*e +: 8] <= '0;
          for (int p = 0; p < 2; p++)
            if (owner_active[p] && !request_control[p] && claim_entry[p] == reused_entry) owner_revoked[p] <= 1'b1;
          slot_start <= 1'b1;
        end
      end
    end

endmodule
