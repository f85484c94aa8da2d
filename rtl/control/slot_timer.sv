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

  // look-ahead table
  output logic [3:0] table_address,
  input  logic [16+SLOT_CONFIG_BITS-1:0] table_entry,

  input  logic [1:0] link_up_sys,

  // chain boundaries, one cycle ahead so that each chain can register them locally
  output logic [ANTENNAS-1:0] rx_boundary,
  output logic [ANTENNAS-1:0] rx_enable,
  output logic [SLOT_BITS-1:0] rx_slot,
  output slot_config_t rx_config,
  output logic [ANTENNAS-1:0] tx_boundary,
  output logic [ANTENNAS-1:0] tx_enable,
  output logic [SLOT_BITS-1:0] tx_slot,
  output slot_config_t tx_config,
  output logic tx_link_up,
  input  logic [ANTENNAS-1:0] tx_slot_zeroed,

  // slot event towards sys
  output logic slot_event,
  output logic [SLOT_BITS-1:0] slot_event_number,
  output logic [7:0] slot_event_flags,
  output logic [1:0] slot_event_direction,
  output logic [31:0] zero_slots,
  output logic [15:0] default_slots,

  // status
  output logic running,
  output logic pps_aligned,
  output logic [SLOT_BITS-1:0] current_slot,
  output logic [SLOT_BITS-1:0] next_pps_slot
);

  localparam int CYCLE_BITS = $clog2(SLOT_CYCLES);
  localparam int FETCH_LEAD = (SLOT_CYCLES / 2 < 1536) ? SLOT_CYCLES / 2 : 1536;
  localparam int FETCH_CYCLE = SLOT_CYCLES - FETCH_LEAD;
  localparam int PPS_BITS = $clog2(SLOTS_PER_PPS + 1);

  // pps edge
  logic pps_synced;
  logic pps_previous;
  logic pps_edge;
  logic pps_pending;

  sync_bit pps_sync (.clock(clock), .reset(reset), .data_in(pps), .data_out(pps_synced));

  always_ff @(posedge clock or posedge reset)
    if (reset) pps_previous <= 1'b0;
    else pps_previous <= pps_synced;

  assign pps_edge = pps_synced && !pps_previous;

  // link state for the tx gates
  logic [1:0] link_up_conv;

  sync_bit link0_sync (.clock(clock), .reset(reset), .data_in(link_up_sys[0]), .data_out(link_up_conv[0]));
  sync_bit link1_sync (.clock(clock), .reset(reset), .data_in(link_up_sys[1]), .data_out(link_up_conv[1]));

  assign tx_link_up = &link_up_conv;

  // slot counter
  logic [CYCLE_BITS-1:0] cycle;
  logic [SLOT_BITS-1:0] slot_number;
  logic [PPS_BITS-1:0] slots_since_pps;
  logic last_cycle;
  logic start_now;
  logic resumed_pending;
  logic started_free;
  logic [SLOT_BITS-1:0] start_number;

  assign last_cycle = (cycle == CYCLE_BITS'(SLOT_CYCLES - 1));
  assign current_slot = slot_number;
  assign start_number = resume ? resume_slot : start_slot;

  // the start is taken in the cycle before a strobe, so cycle 0 and every boundary fall on the converter
  // strobe phase; a pps edge in a strobe cycle waits for the next strobe
  assign start_now = !running && configuration_fresh && enable && !strobe &&
                     ((free_run && !resume) || pps_edge || pps_pending);

  always_ff @(posedge clock or posedge reset)
    if (reset) pps_pending <= 1'b0;
    else if (running || !enable) pps_pending <= 1'b0;
    else if (pps_edge && strobe) pps_pending <= 1'b1;

  // table fetch for the next slot, one stage to read and one to compare
  logic fetch_read;
  logic fetch_apply;
  logic entry_match;
  slot_config_t entry_config;
  logic next_default;
  logic [SLOT_BITS-1:0] slot_following;

  assign table_address = slot_following[3:0];

  // cycles one before each chain's boundary. receive points are latched with the settings two cycles before
  // the nominal boundary, transmit points at it
  logic [CYCLE_BITS-1:0] rx_point [ANTENNAS];
  logic [CYCLE_BITS-1:0] tx_point [ANTENNAS];
  logic [CYCLE_BITS-1:0] tx_point_next [ANTENNAS];
  logic handover;
  logic [SLOT_BITS-1:0] rx_slot_held;
  logic [SLOT_BITS-1:0] tx_slot_held;
  slot_config_t rx_config_held;
  slot_config_t tx_config_held;

  assign handover = running && cycle == CYCLE_BITS'(SLOT_CYCLES - 2);

  function automatic logic [CYCLE_BITS-1:0] early_point(input logic [CYCLE_BITS:0] point);
    return (point == '0) ? CYCLE_BITS'(SLOT_CYCLES - 1) : CYCLE_BITS'(point - 1'b1);
  endfunction

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      running <= 1'b0;
      cycle <= '0;
      slot_number <= '0;
      slots_since_pps <= '0;
      pps_aligned <= 1'b0;
      resumed_pending <= 1'b0;
      started_free <= 1'b0;
      fetch_read <= 1'b0;
      fetch_apply <= 1'b0;
      entry_match <= 1'b0;
      entry_config <= '0;
      slot_following <= '0;
      rx_slot_held <= '0;
      rx_config_held <= '0;
      tx_slot_held <= '0;
      tx_config_held <= '0;
      next_default <= 1'b1;
      for (int a = 0; a < ANTENNAS; a++) begin
        rx_point[a] <= '0;
        tx_point[a] <= '0;
        tx_point_next[a] <= '0;
      end
      default_slots <= '0;
      next_pps_slot <= '0;
    end else begin
      fetch_read <= running && (cycle == CYCLE_BITS'(FETCH_CYCLE));
      fetch_apply <= fetch_read;
      entry_match <= table_entry[16+SLOT_CONFIG_BITS-1] && table_entry[SLOT_CONFIG_BITS+:SLOT_BITS] == slot_following;
      entry_config <= table_entry[SLOT_CONFIG_BITS-1:0];

      if (start_now || handover)
        for (int a = 0; a < ANTENNAS; a++) begin
          rx_point[a] <= early_point((CYCLE_BITS+1)'({rx_delay[9*a+:9], 1'b0}));
          tx_point_next[a] <= early_point((tx_advance[9*a+:9] == '0) ? '0
                            : (CYCLE_BITS+1)'(SLOT_CYCLES) - (CYCLE_BITS+1)'({tx_advance[9*a+:9], 1'b0}));
        end

      // a transmit point at zero advance is the last cycle, still ahead at the handover, so new transmit
      // points wait for the nominal boundary. taken at the handover, a change of advance from zero lost that
      // boundary and a change to zero sent it twice.
      for (int a = 0; a < ANTENNAS; a++)
        if (start_now)
          tx_point[a] <= early_point((tx_advance[9*a+:9] == '0) ? '0
                       : (CYCLE_BITS+1)'(SLOT_CYCLES) - (CYCLE_BITS+1)'({tx_advance[9*a+:9], 1'b0}));
        else if (running && last_cycle)
          tx_point[a] <= tx_point_next[a];

      if (start_now) begin
        running <= 1'b1;
        cycle <= '0;
        slot_number <= start_number;
        slot_following <= slot_next(start_number);
        slots_since_pps <= '0;
        pps_aligned <= !(free_run && !resume);
        resumed_pending <= resume;
        started_free <= free_run && !resume;
        rx_slot_held <= start_number;
        rx_config_held <= default_config;
        tx_slot_held <= start_number;
        tx_config_held <= default_config;
        next_default <= 1'b1;
        default_slots <= default_slots + 1'b1;
        next_pps_slot <= slot_add(start_number, SLOTS_PER_PPS);
      end else if (running && !enable) begin
        running <= 1'b0;
      end else if (!running) begin
        rx_slot_held <= start_number;
        rx_config_held <= default_config;
        tx_slot_held <= start_number;
        tx_config_held <= default_config;
      end else begin
        cycle <= last_cycle ? '0 : cycle + 1'b1;

        if (fetch_apply) begin
          tx_slot_held <= slot_following;
          tx_config_held <= entry_match ? entry_config : default_config;
          next_default <= !entry_match;
        end

        // the receive bus moves on two cycles early, because a chain with no delay takes it one cycle early
        if (handover) begin
          rx_slot_held <= tx_slot_held;
          rx_config_held <= tx_config_held;
        end

        if (last_cycle) begin
          slot_number <= slot_following;
          slot_following <= slot_next(slot_following);
          if (next_default) default_slots <= default_slots + 1'b1;
          if (slots_since_pps == PPS_BITS'(SLOTS_PER_PPS - 1)) slots_since_pps <= '0;
          else slots_since_pps <= slots_since_pps + 1'b1;
        end

        // an aligned edge lands in the last four cycles of every SLOTS_PER_PPS-th slot
        if (pps_edge) begin
          if (!(cycle >= CYCLE_BITS'(SLOT_CYCLES - 4) && slots_since_pps == PPS_BITS'(SLOTS_PER_PPS - 1)))
            pps_aligned <= 1'b0;
          next_pps_slot <= slot_add(slot_next(slot_number), SLOTS_PER_PPS);
        end

        if (slot_event) resumed_pending <= 1'b0;
      end
    end

  // chain boundaries and their buses; while stopped the buses already hold the start slot
  logic [3:0] rx_mask;
  logic [3:0] tx_mask;
  logic rx_uplink;
  logic tx_downlink;

  assign rx_mask = rx_config_held.antenna_mask;
  assign tx_mask = tx_config_held.antenna_mask;
  assign rx_uplink = rx_config_held.direction[DIRECTION_UPLINK];
  assign tx_downlink = tx_config_held.direction[DIRECTION_DOWNLINK];

  always_comb begin
    rx_slot = rx_slot_held;
    rx_config = rx_config_held;
    tx_slot = tx_slot_held;
    tx_config = tx_config_held;
    for (int a = 0; a < ANTENNAS; a++) begin
      rx_boundary[a] = (running && enable && cycle == rx_point[a]) || (start_now && rx_delay[9*a+:9] == '0);
      tx_boundary[a] = (running && enable && cycle == tx_point[a]) || (start_now && tx_advance[9*a+:9] == '0);
      rx_enable[a] = rx_uplink && rx_mask[a];
      tx_enable[a] = tx_downlink && tx_mask[a];
    end
  end

  // zeroed downlink slots, counted once per slot after every gate has decided
  logic [ANTENNAS-1:0] tx_enable_held;
  logic zeroed_this_slot;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      tx_enable_held <= '0;
      zeroed_this_slot <= 1'b0;
      zero_slots <= '0;
    end else begin
      for (int a = 0; a < ANTENNAS; a++)
        if (tx_boundary[a]) tx_enable_held[a] <= tx_enable[a];
      if (|(tx_slot_zeroed & tx_enable_held)) zeroed_this_slot <= 1'b1;

      // a chain with an advance has no boundary for the first slot of a timeline and sends it as zeros
      // without a gate decision, so the slot is counted here
      for (int a = 0; a < ANTENNAS; a++)
        if (start_now && tx_enable[a] && tx_advance[9*a+:9] != '0) zeroed_this_slot <= 1'b1;
      if (running && cycle == CYCLE_BITS'(16)) begin
        if (zeroed_this_slot || |(tx_slot_zeroed & tx_enable_held)) zero_slots <= zero_slots + 1'b1;
        zeroed_this_slot <= 1'b0;
      end
    end

  // slot event at every nominal boundary
  assign slot_event = running && cycle == '0;
  assign slot_event_number = slot_number;
  assign slot_event_direction = rx_config_held.direction;

  always_comb begin
    slot_event_flags = '0;
    slot_event_flags[TICK_FLAG_RESUMED] = resumed_pending;
    slot_event_flags[TICK_FLAG_PPS_ALIGNED] = pps_aligned;
    slot_event_flags[TICK_FLAG_FREE_RUN] = started_free;
  end

endmodule
