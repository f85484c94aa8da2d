module slot_timer
  import qru_pkg::*;
#(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = SLOT_CYCLES_FULL,
  parameter int SLOTS_PER_PPS = 2000
) (
  input  logic clock,
  input  logic reset,
  input  logic strobe,
  input  logic pps,

  // configuration, quasi-static from ctl
  input  logic configuration_fresh,
  input  logic enable,
  input  logic free_run,
  input  logic [SLOT_BITS-1:0] start_slot,
  input  logic resume,
  input  logic [SLOT_BITS-1:0] resume_slot,
  input  logic [9*ANTENNAS-1:0] rx_delay,
  input  logic [9*ANTENNAS-1:0] tx_advance,
  input  slot_config_t default_config,
  input  logic [ANTENNAS-1:0] loopback,

  // look-ahead table
  output logic [3:0] table_address,
  input  logic [16+SLOT_CONFIG_BITS-1:0] table_entry,

  input  logic [1:0] link_up_sys,

  // chain boundaries and settings, registered one cycle ahead of each chain's own copy
  output logic [ANTENNAS-1:0] rx_boundary,
  output logic [ANTENNAS-1:0] rx_enable,
  output logic [ANTENNAS-1:0] rx_steady,
  output logic [ANTENNAS-1:0] rx_loop,
  output logic [SLOT_BITS-1:0] rx_slot,
  output slot_config_t rx_config,
  output logic [ANTENNAS-1:0] tx_boundary,
  output logic [ANTENNAS-1:0] tx_enable,
  output logic [ANTENNAS-1:0] tx_loop,
  output logic [SLOT_BITS-1:0] tx_slot,
  output slot_config_t tx_config,
  output logic tx_link_up,
  input  logic [ANTENNAS-1:0] tx_slot_zeroed,
  input  logic [ANTENNAS-1:0] tx_slot_silent,

  // slot event towards sys
  output logic slot_event,
  output logic [SLOT_BITS-1:0] slot_event_number,
  output logic [7:0] slot_event_flags,
  output logic [1:0] slot_event_direction,
  output logic [31:0] zero_slots,
  output logic [15:0] incomplete_slots,
  output logic [15:0] default_slots,

  // status
  output logic running,
  output logic pps_aligned,
  output logic [SLOT_BITS-1:0] current_slot,
  output logic [SLOT_BITS-1:0] next_pps_slot,

  // edges taken, towards ctl
  output logic pps_taken,
  output logic [SLOT_BITS-1:0] pps_taken_slot
);

  localparam int CYCLE_BITS = $clog2(SLOT_CYCLES);
  localparam int FETCH_LEAD = (SLOT_CYCLES / 2 < 1536) ? SLOT_CYCLES / 2 : 1536;
  localparam int FETCH_CYCLE = SLOT_CYCLES - FETCH_LEAD;
  localparam int PPS_BITS = $clog2(SLOTS_PER_PPS + 1);

  // pps edge
  logic pps_synced;
  logic pps_previous;
  logic pps_edge_ahead;
  logic pps_edge;
  logic pps_pending;

  sync_bit pps_sync (.clock(clock), .reset(reset), .data_in(pps), .data_out(pps_synced));

  // the start is decided a cycle before it is taken, and the synchronizer's first stage must not feed
  // logic, so the edge is used two cycles late. two cycles move every start by exactly one converter
  // sample and keep the strobe phase in which each edge arrives.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      pps_previous <= 1'b0;
      pps_edge_ahead <= 1'b0;
      pps_edge <= 1'b0;
    end else begin
      pps_previous <= pps_synced;
      pps_edge_ahead <= pps_synced && !pps_previous;
      pps_edge <= pps_edge_ahead;
    end

  // link state for the tx gates
  logic [1:0] link_up_conv;

  sync_bit link0_sync (.clock(clock), .reset(reset), .data_in(link_up_sys[0]), .data_out(link_up_conv[0]));
  sync_bit link1_sync (.clock(clock), .reset(reset), .data_in(link_up_sys[1]), .data_out(link_up_conv[1]));

  always_ff @(posedge clock or posedge reset)
    if (reset) tx_link_up <= 1'b0;
    else tx_link_up <= &link_up_conv;

  // start controls, copied so that the start cycle sees what the decision a cycle ahead read
  logic enable_held;
  logic free_run_held;
  logic resume_held;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      enable_held <= 1'b0;
      free_run_held <= 1'b0;
      resume_held <= 1'b0;
    end else begin
      enable_held <= enable;
      free_run_held <= free_run;
      resume_held <= resume;
    end

  // inputs from other regions
  logic [15:0] entry_tag;
  logic [ANTENNAS-1:0] tx_slot_zeroed_held;
  logic [ANTENNAS-1:0] tx_slot_silent_held;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      entry_tag <= '0;
      tx_slot_zeroed_held <= '0;
      tx_slot_silent_held <= '0;
    end else begin
      entry_tag <= table_entry[SLOT_CONFIG_BITS+:16];
      tx_slot_zeroed_held <= tx_slot_zeroed;
      tx_slot_silent_held <= tx_slot_silent;
    end

  // slot counter
  logic [CYCLE_BITS-1:0] cycle;
  logic [SLOT_BITS-1:0] slot_number;
  logic [PPS_BITS-1:0] slots_since_pps;
  logic last_cycle;
  logic start_ahead;
  logic start_now;
  logic resumed_pending;
  logic started_free;
  logic [SLOT_BITS-1:0] start_number;
  logic continuing;

  assign current_slot = slot_number;
  assign start_number = resume ? resume_slot : start_slot;
  assign continuing = running && enable_held;

  // the start is taken in the cycle before a strobe, so cycle 0 and every boundary fall on the converter
  // strobe phase; a pps edge in a strobe cycle waits for the next strobe. it is decided one cycle ahead
  // from the configuration inputs, which the copy presents in the start cycle.
  logic pps_pending_next;

  assign pps_pending_next = continuing || !enable_held ? 1'b0 : pps_pending || (pps_edge && strobe);
  assign start_ahead = !continuing && !start_now && configuration_fresh && enable && strobe &&
                       ((free_run && !resume) || pps_edge_ahead || pps_pending_next);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      pps_pending <= 1'b0;
      start_now <= 1'b0;
    end else begin
      pps_pending <= pps_pending_next;
      start_now <= start_ahead;
    end

  // table fetch for the next slot, one stage to read and one to compare
  logic fetch_ahead;
  logic fetch_read;
  logic fetch_apply;
  logic entry_match;
  slot_config_t entry_config;
  logic next_default;
  logic [SLOT_BITS-1:0] slot_following;

  assign table_address = slot_following[3:0];
  assign fetch_ahead = running && cycle == CYCLE_BITS'(FETCH_CYCLE);

  // the settings of the entry are taken straight from the table port, in the cycle whose tag the compare
  // stage sees next, so that the match and the settings always come from one read
  always_ff @(posedge clock or posedge reset)
    if (reset) entry_config <= '0;
    else if (fetch_ahead) entry_config <= table_entry[SLOT_CONFIG_BITS-1:0];

  localparam int GAIN_DELAY = gain_delay(ANTENNAS);
  localparam int APPLY_CYCLE = FETCH_CYCLE + 2;

  // the apply cycle must follow the last receive decision of its slot and precede the first transmit
  // decision, at a delay and an advance of 511
  if (APPLY_CYCLE < 1020 || APPLY_CYCLE >= SLOT_CYCLES - GAIN_DELAY - 1024) begin : slot_too_short
    $error("slot_timer: no apply cycle between the boundaries of a %0d-cycle slot", SLOT_CYCLES);
  end

  // each chain's boundary is decided two cycles before the chain sees it. Every transmit boundary lies
  // GAIN_DELAY cycles ahead of the advanced one, which the gain stage takes back.
  logic [CYCLE_BITS-1:0] rx_point [ANTENNAS];
  logic [CYCLE_BITS-1:0] tx_point [ANTENNAS];
  logic handover;
  logic [SLOT_BITS-1:0] rx_slot_held;
  logic [SLOT_BITS-1:0] tx_slot_held;
  slot_config_t rx_config_held;
  slot_config_t tx_config_held;
  slot_config_t fetched_config;

  assign fetched_config = entry_match ? entry_config : default_config;

  function automatic logic [CYCLE_BITS-1:0] decision_point(input logic [CYCLE_BITS:0] boundary);
    return (boundary == '0) ? CYCLE_BITS'(SLOT_CYCLES - 2) : CYCLE_BITS'(boundary - 2'd2);
  endfunction

  function automatic logic [CYCLE_BITS:0] transmit_boundary(input logic [8:0] advance);
    return (CYCLE_BITS+1)'(SLOT_CYCLES - GAIN_DELAY) - (CYCLE_BITS+1)'({advance, 1'b0});
  endfunction

  // chain enables of each setting the buses can take, registered with the buses
  logic [ANTENNAS-1:0] default_rx_enable;
  logic [ANTENNAS-1:0] start_tx_enable;
  logic [ANTENNAS-1:0] fetched_tx_enable;
  logic [ANTENNAS-1:0] handover_rx_enable;

  assign default_rx_enable = default_config.direction[DIRECTION_UPLINK] ? default_config.antenna_mask[ANTENNAS-1:0]
                                                                        : '0;
  assign start_tx_enable = tx_config_held.direction[DIRECTION_DOWNLINK] ? tx_config_held.antenna_mask[ANTENNAS-1:0]
                                                                        : '0;
  assign fetched_tx_enable = fetched_config.direction[DIRECTION_DOWNLINK] ? fetched_config.antenna_mask[ANTENNAS-1:0]
                                                                          : '0;
  assign handover_rx_enable = tx_config_held.direction[DIRECTION_UPLINK] ? tx_config_held.antenna_mask[ANTENNAS-1:0]
                                                                         : '0;

  // loop bits, taken with the configuration they belong to
  logic [ANTENNAS-1:0] default_loop;
  logic [ANTENNAS-1:0] fetched_loop;

  assign default_loop = &default_config.direction ? default_config.antenna_mask[ANTENNAS-1:0] & loopback : '0;
  assign fetched_loop = &fetched_config.direction ? fetched_config.antenna_mask[ANTENNAS-1:0] & loopback : '0;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      running <= 1'b0;
      cycle <= '0;
      last_cycle <= 1'b0;
      handover <= 1'b0;
      slot_number <= '0;
      slots_since_pps <= '0;
      pps_aligned <= 1'b0;
      resumed_pending <= 1'b0;
      started_free <= 1'b0;
      fetch_read <= 1'b0;
      fetch_apply <= 1'b0;
      entry_match <= 1'b0;
      slot_following <= '0;
      rx_slot_held <= '0;
      rx_config_held <= '0;
      rx_enable <= '0;
      rx_loop <= '0;
      tx_slot_held <= '0;
      tx_config_held <= '0;
      tx_enable <= '0;
      tx_loop <= '0;
      next_default <= 1'b1;
      for (int a = 0; a < ANTENNAS; a++) begin
        rx_point[a] <= '0;
        tx_point[a] <= '0;
      end
      default_slots <= '0;
      next_pps_slot <= '0;
      pps_taken <= 1'b0;
      pps_taken_slot <= '0;
    end else begin
      // cycle flags one cycle ahead, as the counter will stand
      last_cycle <= start_now ? 1'b0 : continuing ? handover : last_cycle;
      handover <= continuing && cycle == CYCLE_BITS'(SLOT_CYCLES - 3);

      fetch_read <= fetch_ahead;
      fetch_apply <= fetch_read;
      entry_match <= entry_tag[15] && entry_tag[SLOT_BITS-1:0] == slot_following;

      // the next slot's points are taken from the snapshot in its apply cycle, which lies after every
      // receive boundary of this slot and before every transmit boundary, so none is lost or doubled
      if (start_ahead || fetch_apply)
        for (int a = 0; a < ANTENNAS; a++) begin
          rx_point[a] <= decision_point((CYCLE_BITS+1)'({rx_delay[9*a+:9], 1'b0}));
          tx_point[a] <= decision_point(transmit_boundary(tx_advance[9*a+:9]));
        end

      // the buses keep at the start what they took in the cycle before it, with the other start settings
      if (start_now) begin
        running <= 1'b1;
        cycle <= '0;
        slot_number <= rx_slot_held;
        slot_following <= slot_next(rx_slot_held);
        slots_since_pps <= '0;
        pps_aligned <= !(free_run_held && !resume_held);
        resumed_pending <= resume_held;
        started_free <= free_run_held && !resume_held;
        next_default <= 1'b1;
        default_slots <= default_slots + 1'b1;
        next_pps_slot <= slot_add(rx_slot_held, SLOTS_PER_PPS);
        // A start on pps takes its edge, so it is marked like any other. The slot number of a mark changes
        // only with the toggle, so ctl reads it once the toggle has crossed, even after the clock has stopped.
        if (!(free_run_held && !resume_held)) begin
          pps_taken <= !pps_taken;
          pps_taken_slot <= slot_add(rx_slot_held, SLOTS_PER_PPS);
        end
      end else if (!continuing) begin
        running <= 1'b0;
        rx_slot_held <= start_number;
        rx_config_held <= default_config;
        rx_enable <= default_rx_enable;
        rx_loop <= default_loop;
        tx_slot_held <= start_number;
        tx_config_held <= default_config;
        tx_enable <= '0;
        tx_loop <= default_loop;
      end else begin
        cycle <= last_cycle ? '0 : cycle + 1'b1;

        if (fetch_apply) begin
          tx_slot_held <= slot_following;
          tx_config_held <= fetched_config;
          tx_enable <= fetched_tx_enable;
          tx_loop <= fetched_loop;
          next_default <= !entry_match;
        end

        // the receive bus moves on two cycles early, because a chain with no delay takes it one cycle early
        if (handover) begin
          rx_slot_held <= tx_slot_held;
          rx_config_held <= tx_config_held;
          rx_enable <= handover_rx_enable;
          rx_loop <= tx_loop;
        end

        if (last_cycle) begin
          slot_number <= slot_following;
          slot_following <= slot_next(slot_following);
          if (next_default) default_slots <= default_slots + 1'b1;
          if (slots_since_pps == PPS_BITS'(SLOTS_PER_PPS - 1)) slots_since_pps <= '0;
          else slots_since_pps <= slots_since_pps + 1'b1;
        end

        // an aligned edge lands between the last four cycles of every SLOTS_PER_PPS-th slot and the second
        // cycle of the next. The edge that starts a timeline is seen two or three cycles before cycle 0,
        // so an aligned edge falls on S - 1 or S - 2 depending on the strobe phase, and the window leaves
        // at least two cycles each way.
        if (pps_edge) begin
          if (!(cycle >= CYCLE_BITS'(SLOT_CYCLES - 4) && slots_since_pps == PPS_BITS'(SLOTS_PER_PPS - 1))
              && !(cycle <= CYCLE_BITS'(1) && slots_since_pps == '0))
            pps_aligned <= 1'b0;
          // slot_following equals slot_next(slot_number) while running, and keeps slot_next off this path
          if (cycle <= CYCLE_BITS'(1)) begin
            next_pps_slot <= slot_add(slot_number, SLOTS_PER_PPS);
            pps_taken_slot <= slot_add(slot_number, SLOTS_PER_PPS);
          end else begin
            next_pps_slot <= slot_add(slot_following, SLOTS_PER_PPS);
            pps_taken_slot <= slot_add(slot_following, SLOTS_PER_PPS);
          end
          pps_taken <= !pps_taken;
        end

        if (slot_event) resumed_pending <= 1'b0;
      end
    end

  // a receive boundary is steady when the timeline ran through the previous nominal boundary and the
  // chain's delay is the one of its last boundary, so that it comes exactly a slot after that one.
  // The delays are compared rather than the points, which follow them one to one.
  logic [9*ANTENNAS-1:0] rx_point_delay;

  always_ff @(posedge clock or posedge reset)
    if (reset) rx_point_delay <= '0;
    else if (start_ahead || fetch_apply) rx_point_delay <= rx_delay;

  always_ff @(posedge clock or posedge reset)
    if (reset) rx_steady <= '0;
    else if (!continuing) rx_steady <= '0;
    else if (fetch_apply)
      for (int a = 0; a < ANTENNAS; a++)
        rx_steady[a] <= rx_point_delay[9*a+:9] == rx_delay[9*a+:9];

  // chain boundaries, registered from a decision one cycle earlier. Every tx chain gets a boundary at the
  // start, sent with its enable clear.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      rx_boundary <= '0;
      tx_boundary <= '0;
    end else
      for (int a = 0; a < ANTENNAS; a++) begin
        rx_boundary[a] <= (continuing && enable && cycle == rx_point[a]) || (start_ahead && rx_delay[9*a+:9] == '0);
        tx_boundary[a] <= (continuing && enable && cycle == tx_point[a]) || start_ahead;
      end

  // chain buses; while stopped they already hold the start slot. Only the tx chains of fitted antennas
  // take a gain.
  localparam logic [63:0] FITTED_GAINS = {64{1'b1}} >> (64 - 16 * ANTENNAS);

  always_comb begin
    rx_slot = rx_slot_held;
    rx_config = rx_config_held;
    rx_config.gain = '0;
    tx_slot = tx_slot_held;
    tx_config = tx_config_held;
    tx_config.gain = tx_config_held.gain & FITTED_GAINS;
  end

  // zeroed and incomplete downlink slots, counted once per slot after every gate has decided
  logic [ANTENNAS-1:0] tx_enable_held;
  logic zeroed_this_slot;
  logic silent_this_slot;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      tx_enable_held <= '0;
      zeroed_this_slot <= 1'b0;
      silent_this_slot <= 1'b0;
      zero_slots <= '0;
      incomplete_slots <= '0;
    end else begin
      for (int a = 0; a < ANTENNAS; a++)
        if (tx_boundary[a]) tx_enable_held[a] <= tx_enable[a];
      if (|(tx_slot_zeroed_held & tx_enable_held)) zeroed_this_slot <= 1'b1;
      if (|(tx_slot_silent_held & tx_enable_held)) silent_this_slot <= 1'b1;

      // every tx chain takes the first slot of a timeline at the start with its enable clear, because no
      // boundary can lie ahead of it, so the slot is counted here when its configuration enables a chain.
      // It has no marker either, and sys counts it as incomplete.
      if (start_now && |start_tx_enable) zeroed_this_slot <= 1'b1;
      if (running && cycle == CYCLE_BITS'(16)) begin
        if (zeroed_this_slot || |(tx_slot_zeroed_held & tx_enable_held)) zero_slots <= zero_slots + 1'b1;
        if (silent_this_slot || |(tx_slot_silent_held & tx_enable_held)) incomplete_slots <= incomplete_slots + 1'b1;
        zeroed_this_slot <= 1'b0;
        silent_this_slot <= 1'b0;
      end
    end

  // slot event at every nominal boundary, decided in the cycle before
  always_ff @(posedge clock or posedge reset)
    if (reset) slot_event <= 1'b0;
    else slot_event <= start_now || (continuing && last_cycle);

  assign slot_event_number = slot_number;
  assign slot_event_direction = rx_config_held.direction;

  always_comb begin
    slot_event_flags = '0;
    slot_event_flags[TICK_FLAG_RESUMED] = resumed_pending;
    slot_event_flags[TICK_FLAG_PPS_ALIGNED] = pps_aligned;
    slot_event_flags[TICK_FLAG_FREE_RUN] = started_free;
  end

endmodule
