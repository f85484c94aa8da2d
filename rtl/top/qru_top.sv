module qru_top
  import qru_pkg::*;
#(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = SLOT_CYCLES_FULL,
  parameter int SLOTS_PER_PPS = 2000,
  parameter logic [31:0] BUILD_ID = '0,
  parameter logic [15:0] RELEASE = '0
) (
  input  logic clock_25m,
  input  logic reset_n,
  input  logic pps,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,

  input  logic [7:0] adc_data,
  input  logic [3:0] adc_bit_clock,
  input  logic [3:0] adc_frame_clock,
  output logic [7:0] dac_data,
  output logic [3:0] dac_clock,

  output logic rgmii0_txc,
  output logic rgmii0_tx_ctl,
  output logic [3:0] rgmii0_txd,
  input  logic rgmii0_rxc,
  input  logic rgmii0_rx_ctl,
  input  logic [3:0] rgmii0_rxd,
  output logic rgmii1_txc,
  output logic rgmii1_tx_ctl,
  output logic [3:0] rgmii1_txd,
  input  logic rgmii1_rxc,
  input  logic rgmii1_rx_ctl,
  input  logic [3:0] rgmii1_rxd,
  output logic mdc,
  inout  wire  mdio,
  output logic phy_reset_n,

  output logic sram_clock,
  output logic sram_ce_n,
  output logic sram_we_n,
  output logic sram_adv_ld,
  output logic [3:0] sram_bw_n,
  output logic [17:0] sram_address,
  inout  wire  [35:0] sram_dq
);

  localparam int N = ANTENNAS;

  // clocks and resets
  logic conv_clock, conv_edge_clock, conv_reset;
  logic dac_clock_domain, dac_edge_clock, dac_reset;
  logic sys_clock, sys_reset;
  logic transmit_clock;
  logic ctl_clock, ctl_reset;
  logic conv_clock_present;

  board_clocks clocks (
    .clock_25m(clock_25m),
    .reset_n(reset_n),
    .adc_bit_clock(adc_bit_clock[0]),
    .conv_clock(conv_clock),
    .conv_edge_clock(conv_edge_clock),
    .conv_reset(conv_reset),
    .dac_clock(dac_clock_domain),
    .dac_edge_clock(dac_edge_clock),
    .dac_reset(dac_reset),
    .sys_clock(sys_clock),
    .sys_reset(sys_reset),
    .transmit_clock(transmit_clock),
    .ctl_clock(ctl_clock),
    .ctl_reset(ctl_reset),
    .conv_clock_present(conv_clock_present),
    .conv_clock_lost(),
    .conv_clock_lost_clear(1'b0)
  );

  // local copies of the domain resets, one per unit, to keep each reset net short
  logic adc_reset, timer_reset, uplink_conv_reset, uplink_sys_reset, downlink_sys_reset, downlink_conv_reset;
  logic memory_reset, port0_reset, port1_reset;

  reset_sync adc_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(adc_reset));
  reset_sync timer_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(timer_reset));
  reset_sync uplink_conv_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(uplink_conv_reset));
  reset_sync downlink_conv_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(downlink_conv_reset));
  reset_sync uplink_sys_reset_copy (.clock(sys_clock), .reset_in(sys_reset), .reset(uplink_sys_reset));
  reset_sync downlink_sys_reset_copy (.clock(sys_clock), .reset_in(sys_reset), .reset(downlink_sys_reset));
  reset_sync memory_reset_copy (.clock(sys_clock), .reset_in(sys_reset), .reset(memory_reset));
  reset_sync port0_reset_copy (.clock(sys_clock), .reset_in(sys_reset), .reset(port0_reset));
  reset_sync port1_reset_copy (.clock(sys_clock), .reset_in(sys_reset), .reset(port1_reset));

  // converter inputs
  logic strobe;
  // variant b leaves converters 2 and 3 unread
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] adc_samples;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0] lanes_trained;
  logic [75:0] lane_status;

  adc_receiver #(.ANTENNAS(N)) adc (
    .clock(conv_clock),
    .edge_clock(conv_edge_clock),
    .reset(adc_reset),
    .adc_data(adc_data),
    .adc_frame_clock(adc_frame_clock),
    .adc_bit_clock(adc_bit_clock),
    .strobe(strobe),
    .adc_samples(adc_samples),
    .trained(lanes_trained),
    .lane_status(lane_status),
    .bit_clock_active()
  );

  // configuration from ctl
  logic timer_enable_ctl, free_run_ctl, phy_reset_ctl, resume_ctl;
  logic [SLOT_BITS-1:0] start_slot_ctl, resume_slot_ctl;
  logic [9*N-1:0] rx_delay_ctl, tx_advance_ctl;
  slot_config_t default_config_ctl;
  logic [N-1:0] loopback_ctl;
  logic [47:0] local_mac_ctl, server_mac_ctl;
  logic [15:0] decision_lead_ctl, uplink_guard_ctl;

  localparam int CONV_CONFIG_BITS = 1 + 1 + SLOT_BITS + 1 + SLOT_BITS + 18 * N + SLOT_CONFIG_BITS + N;
  localparam int SYS_CONFIG_BITS = 48 + 48 + 16 + 16;

  logic timer_enable, free_run, resume;
  logic [SLOT_BITS-1:0] start_slot, resume_slot;
  logic [9*N-1:0] rx_delay, tx_advance;
  slot_config_t default_config_conv;
  logic [N-1:0] loopback_conv;
  logic conv_configuration_fresh;

  // the ctl sides of the crossings sit beside the ctl reset synchronizer, and every other side takes
  // its own copy of its domain reset
  logic conv_configuration_reset;

  reset_sync conv_configuration_conv_reset_copy (.clock(conv_clock), .reset_in(conv_reset),
                                                 .reset(conv_configuration_reset));

  snapshot_sync #(.WIDTH(CONV_CONFIG_BITS)) conv_configuration (
    .source_clock(ctl_clock), .source_reset(ctl_reset),
    .source_data({timer_enable_ctl, free_run_ctl, start_slot_ctl, resume_ctl, resume_slot_ctl,
                  rx_delay_ctl, tx_advance_ctl, default_config_ctl, loopback_ctl}),
    .destination_clock(conv_clock), .destination_reset(conv_configuration_reset),
    .destination_data({timer_enable, free_run, start_slot, resume, resume_slot,
                       rx_delay, tx_advance, default_config_conv, loopback_conv}),
    .destination_fresh(conv_configuration_fresh)
  );

  logic [47:0] local_mac, server_mac;
  logic [15:0] decision_lead, uplink_guard;
  logic sys_configuration_reset;

  reset_sync sys_configuration_sys_reset_copy (.clock(sys_clock), .reset_in(sys_reset),
                                               .reset(sys_configuration_reset));

  snapshot_sync #(.WIDTH(SYS_CONFIG_BITS)) sys_configuration (
    .source_clock(ctl_clock), .source_reset(ctl_reset),
    .source_data({local_mac_ctl, server_mac_ctl, decision_lead_ctl, uplink_guard_ctl}),
    .destination_clock(sys_clock), .destination_reset(sys_configuration_reset),
    .destination_data({local_mac, server_mac, decision_lead, uplink_guard}),
    .destination_fresh()
  );

  // slot timer
  logic [3:0] table_address_timer;
  logic [16+SLOT_CONFIG_BITS-1:0] table_entry, table_entry_read;
  logic [1:0] link_up;
  logic [N-1:0] rx_boundary, rx_enable, rx_steady, tx_boundary, tx_enable, tx_slot_zeroed, tx_slot_silent;
  logic [N-1:0] rx_loop, tx_loop;
  // per-sample error pulses and the direction bits of the chain buses have no register of their own
  /* verilator lint_off UNUSEDSIGNAL */
  logic [N-1:0] tx_sample_error;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOT_BITS-1:0] rx_slot, tx_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  slot_config_t rx_config, tx_config;
  /* verilator lint_on UNUSEDSIGNAL */
  logic tx_link_up;
  logic slot_event_conv;
  logic [SLOT_BITS-1:0] slot_event_number_conv;
  logic [7:0] slot_event_flags_conv;
  logic [1:0] slot_event_direction_conv;
  logic [31:0] zero_slots;
  logic [15:0] default_slots, incomplete_slots_conv;
  logic timer_running, pps_aligned, pps_taken;
  logic [SLOT_BITS-1:0] current_slot, next_pps_slot, pps_taken_slot;

  // the strobe toggles freely from the release of the adc reset copy, so a register copy held at one
  // by another copy of the same reset, inverted, matches it cycle for cycle; the timer takes such a copy
  // beside it instead of the strobe from the converter strip
  logic timer_strobe, dac_strobe, dac_strobe_reset;

  reset_sync dac_strobe_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(dac_strobe_reset));

  if (1) begin : timer_strobe_copy
    logic held;

    always_ff @(posedge conv_clock or posedge timer_reset)
      if (timer_reset) held <= 1'b1;
      else held <= strobe;
  end

  // The dac copy is two registers on, with the timer's copy in the middle of the die as its first stage,
  // because a single register crossed the whole die from the converter strip. As with the chains' tx
  // copies, a reset value of 0 keeps it equal to the strobe in the first cycle after the reset.
  if (1) begin : dac_strobe_copy
    logic held;

    always_ff @(posedge conv_clock or posedge dac_strobe_reset)
      if (dac_strobe_reset) held <= 1'b0;
      else held <= timer_strobe_copy.held;
  end

  assign timer_strobe = !timer_strobe_copy.held;
  assign dac_strobe = dac_strobe_copy.held;

`ifndef SYNTHESIS
  always @(posedge conv_clock)
    if (!timer_reset && !dac_strobe_reset && dac_strobe != strobe)
      $error("qru_top: dac strobe copy out of step with the converter strobe");
`endif

  slot_timer #(.ANTENNAS(N), .SLOT_CYCLES(SLOT_CYCLES), .SLOTS_PER_PPS(SLOTS_PER_PPS)) timer (
    .clock(conv_clock), .reset(timer_reset), .strobe(timer_strobe), .pps(pps),
    .configuration_fresh(conv_configuration_fresh), .enable(timer_enable), .free_run(free_run),
    .start_slot(start_slot), .resume(resume), .resume_slot(resume_slot),
    .rx_delay(rx_delay), .tx_advance(tx_advance), .default_config(default_config_conv),
    .loopback(loopback_conv),
    .table_address(table_address_timer), .table_entry(table_entry),
    .link_up_sys(link_up),
    .rx_boundary(rx_boundary), .rx_enable(rx_enable), .rx_steady(rx_steady), .rx_loop(rx_loop), .rx_slot(rx_slot),
    .rx_config(rx_config),
    .tx_boundary(tx_boundary), .tx_enable(tx_enable), .tx_loop(tx_loop), .tx_slot(tx_slot), .tx_config(tx_config),
    .tx_link_up(tx_link_up), .tx_slot_zeroed(tx_slot_zeroed), .tx_slot_silent(tx_slot_silent),
    .slot_event(slot_event_conv), .slot_event_number(slot_event_number_conv),
    .slot_event_flags(slot_event_flags_conv), .slot_event_direction(slot_event_direction_conv),
    .zero_slots(zero_slots), .incomplete_slots(incomplete_slots_conv), .default_slots(default_slots),
    .running(timer_running), .pps_aligned(pps_aligned), .current_slot(current_slot),
    .next_pps_slot(next_pps_slot), .pps_taken(pps_taken), .pps_taken_slot(pps_taken_slot)
  );

  // the look-ahead table sits with the downlink engine, so its read address is registered beside it; the
  // entry leaves a register in the table and is registered again here, beside the table as well, and the
  // timer takes it from there. The timer holds the address for the whole slot and samples the entry long
  // after.
  if (1) begin : table_port
    logic [3:0] address;

    always_ff @(posedge conv_clock) begin
      address <= table_address_timer;
      table_entry <= table_entry_read;
    end
  end

  // slot event into sys
  logic slot_event;
  logic [SLOT_BITS-1:0] slot_event_number;
  logic [7:0] slot_event_flags;
  logic [1:0] slot_event_direction;
  logic timer_running_sys;
  logic timeline_valid;
  logic slot_event_source_reset, slot_event_destination_reset;

  reset_sync slot_event_crossing_conv_reset_copy (.clock(conv_clock), .reset_in(conv_reset),
                                                  .reset(slot_event_source_reset));
  reset_sync slot_event_crossing_sys_reset_copy (.clock(sys_clock), .reset_in(sys_reset),
                                                 .reset(slot_event_destination_reset));

  handshake_sync #(.WIDTH(SLOT_BITS + 8 + 2)) slot_event_crossing (
    .source_clock(conv_clock), .source_reset(slot_event_source_reset),
    .source_valid(slot_event_conv),
    .source_data({slot_event_number_conv, slot_event_flags_conv, slot_event_direction_conv}),
    .source_ready(),
    .destination_clock(sys_clock), .destination_reset(slot_event_destination_reset),
    .destination_valid(slot_event),
    .destination_data({slot_event_number, slot_event_flags, slot_event_direction})
  );

  sync_bit running_sync (.clock(sys_clock), .reset(slot_event_destination_reset), .data_in(timer_running),
                        .data_out(timer_running_sys));

  always_ff @(posedge sys_clock or posedge slot_event_destination_reset)
    if (slot_event_destination_reset) timeline_valid <= 1'b0;
    else if (!timer_running_sys) timeline_valid <= 1'b0;
    else if (slot_event) timeline_valid <= 1'b1;

  // one register stage at each consumer, because the packet engines sit far from the crossing
  localparam int EVENT_BITS = 1 + SLOT_BITS + 8 + 2 + 32 + 16 + 2;

  logic [EVENT_BITS-1:0] event_bundle, uplink_event, downlink_event;
  logic uplink_slot_event, downlink_slot_event, uplink_timeline_valid, downlink_timeline_valid;
  logic [SLOT_BITS-1:0] uplink_slot_number, downlink_slot_number;
  logic [7:0] uplink_slot_flags;
  logic [1:0] uplink_slot_direction;
  logic [31:0] uplink_zero_slots;
  logic [15:0] uplink_default_slots;
  logic uplink_timeline, uplink_running, downlink_timeline, downlink_running;

  // the conv counters restart from zero with the conv domain, so sys keeps running totals that are never
  // cleared; a count below the last one means the conv side restarted
  logic [63:0] conv_counts;
  logic [31:0] zero_slots_total;
  logic [15:0] default_slots_total, incomplete_slots_total;
  logic conv_counters_source_reset, conv_counters_destination_reset;

  reset_sync conv_counters_conv_reset_copy (.clock(conv_clock), .reset_in(conv_reset),
                                            .reset(conv_counters_source_reset));
  reset_sync conv_counters_sys_reset_copy (.clock(sys_clock), .reset_in(sys_reset),
                                           .reset(conv_counters_destination_reset));

  snapshot_sync #(.WIDTH(64)) conv_counters (
    .source_clock(conv_clock), .source_reset(conv_counters_source_reset),
    .source_data({zero_slots, default_slots, incomplete_slots_conv}),
    .destination_clock(sys_clock), .destination_reset(conv_counters_destination_reset),
    .destination_data(conv_counts), .destination_fresh()
  );

  // Every total is worked in two halves over four stages, so that no carry chain is longer than half a
  // count (A seed 3 of the release run of 3dd0fe9 had 17 levels and 0.67 ns of slack here). The
  // difference is taken one bit wider and its borrow says whether the count went down. All three totals
  // take the same four cycles, so the tick always sees them from one snapshot.
  for (genvar c = 0; c < 3; c++) begin : count_total
    localparam int WIDTH = c == 0 ? 32 : 16;
    localparam int HALF = WIDTH / 2;
    localparam int OFFSET = c == 0 ? 32 : c == 1 ? 16 : 0;

    logic [WIDTH-1:0] count, seen, added;
    logic [HALF:0] low_difference, high_difference, high_result;
    logic [HALF-1:0] low_total, low_shown, high_added, high_total;
    logic low_carry;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [HALF:0] high_sum;
    /* verilator lint_on UNUSEDSIGNAL */

    assign count = conv_counts[OFFSET +: WIDTH];

    // in the second stage seen still holds the count that the differences were taken from
    assign high_result = high_difference - (HALF+1)'(low_difference[HALF]);

    // the low carry enters through a set bit below the high half, which keeps the sum one carry chain
    assign high_sum = {high_total, 1'b1} + {high_added, low_carry};

    always_ff @(posedge sys_clock or posedge conv_counters_destination_reset)
      if (conv_counters_destination_reset) begin
        seen <= '0;
        low_difference <= '0;
        high_difference <= '0;
        added <= '0;
        low_total <= '0;
        low_carry <= 1'b0;
        high_added <= '0;
        high_total <= '0;
        low_shown <= '0;
      end else begin
        seen <= count;
        low_difference <= {1'b0, count[HALF-1:0]} - {1'b0, seen[HALF-1:0]};
        high_difference <= {1'b0, count[WIDTH-1:HALF]} - {1'b0, seen[WIDTH-1:HALF]};

        added <= high_result[HALF] ? seen : {high_result[HALF-1:0], low_difference[HALF-1:0]};

        {low_carry, low_total} <= {1'b0, low_total} + {1'b0, added[HALF-1:0]};
        high_added <= added[WIDTH-1:HALF];

        high_total <= high_sum[HALF:1];
        low_shown <= low_total;
      end
  end

  assign zero_slots_total = {count_total[0].high_total, count_total[0].low_shown};
  assign default_slots_total = {count_total[1].high_total, count_total[1].low_shown};
  assign incomplete_slots_total = {count_total[2].high_total, count_total[2].low_shown};

  assign event_bundle = {slot_event, slot_event_number, slot_event_flags, slot_event_direction,
                         zero_slots_total, default_slots_total, timeline_valid, timer_running_sys};

  (* keep *)
  always_ff @(posedge sys_clock) begin
    uplink_event <= event_bundle;
    downlink_event <= event_bundle;
  end

  assign {uplink_slot_event, uplink_slot_number, uplink_slot_flags, uplink_slot_direction, uplink_zero_slots,
          uplink_default_slots, uplink_timeline, uplink_running} = uplink_event;
  assign downlink_slot_event = downlink_event[EVENT_BITS-1];
  assign downlink_slot_number = downlink_event[EVENT_BITS-2 -: SLOT_BITS];
  assign {downlink_timeline, downlink_running} = downlink_event[1:0];

  // the first slot event of a timeline already counts as part of it. This is decided after each copy,
  // so that the bundle leaves registers only.
  assign uplink_timeline_valid = uplink_running && (uplink_timeline || uplink_slot_event);
  assign downlink_timeline_valid = downlink_running && (downlink_timeline || downlink_slot_event);

  // received powers of the tick. The tick of slot n sends each antenna's latest record if it belongs to
  // slot n - 2, and flag 5 when every fitted antenna's does and is whole. The records are emptied while
  // the timer is not running as sys sees it. The match of each record with n - 2 is made beside it and
  // registered here a few cycles before the event.
  logic [32*N-1:0] uplink_event_powers;
  logic uplink_event_power_whole;
  logic [SLOT_BITS-1:0] uplink_event_power_slot, uplink_event_power_target;
  logic [N-1:0] uplink_event_power_match, uplink_event_power_whole_match;
  logic uplink_event_power_restart;
  logic [32*N-1:0] record_value;
  logic [N-1:0] record_match, record_whole;
  logic power_restart;
  logic [SLOT_BITS-1:0] power_target;

  // one or two slots back is a decrement, and below slot 0 the 15-bit result is 2^15 - SLOT_COUNT too high.
  // Those are bits 13 and 12, which the two wrapped values both have set, so they are cleared instead.
  localparam logic [SLOT_BITS-1:0] SLOT_WRAP = SLOT_BITS'((1 << SLOT_BITS) - SLOT_COUNT);

  function automatic logic [SLOT_BITS-1:0] slot_back(input logic [SLOT_BITS-1:0] slot, input logic [1:0] step);
    logic [SLOT_BITS:0] difference;
    difference = {1'b0, slot} - (SLOT_BITS+1)'(step);
    return difference[SLOT_BITS-1:0] & ~(difference[SLOT_BITS] ? SLOT_WRAP : '0);
  endfunction

  always_ff @(posedge sys_clock) begin
    uplink_event_power_match <= record_match;
    uplink_event_power_whole_match <= record_whole;
  end

  always_ff @(posedge sys_clock)
    for (int a = 0; a < N; a++)
      if (uplink_sys_reset || uplink_slot_event && !uplink_event_power_match[a])
        uplink_event_powers[32*a+:32] <= '0;
      else if (uplink_slot_event) uplink_event_powers[32*a+:32] <= record_value[32*a+:32];

  always_ff @(posedge sys_clock or posedge uplink_sys_reset)
    if (uplink_sys_reset) begin
      uplink_event_power_whole <= 1'b0;
      uplink_event_power_slot <= '0;
      uplink_event_power_restart <= 1'b0;
      uplink_event_power_target <= '0;
    end else begin
      if (uplink_slot_event) begin
        uplink_event_power_whole <= &uplink_event_power_whole_match;
        uplink_event_power_slot <= slot_back(uplink_slot_number, 2'd2);
        uplink_event_power_target <= slot_back(uplink_slot_number, 2'd1);
      end
      uplink_event_power_restart <= !uplink_running;
    end

  assign power_restart = uplink_event_power_restart;
  assign power_target = uplink_event_power_target;

  // dsp region
  logic [32*N-1:0] uplink_iq;
  logic [N-1:0] uplink_valid, uplink_first;
  logic [15*N-1:0] uplink_slot;
  logic [63:0] dac_samples;
  logic [35:0] prefetch_data, prefetch_data_sent;
  logic [N-1:0] prefetch_write, prefetch_full, prefetch_write_sent, prefetch_full_sent;
  logic [10*N-1:0] prefetch_count, prefetch_count_sent;

  logic [15:0] dac_lane_sample [N];
  logic [16*N-1:0] tx_saturations;

  always_comb begin
    dac_samples = '0;
    for (int a = 0; a < N; a++) dac_samples[16*a+:16] = dac_lane_sample[a];
  end

  for (genvar a = 0; a < N; a++) begin : chain
    logic [35:0] fifo_data;
    logic fifo_empty, fifo_read;
    logic rx_reset, tx_reset, fifo_write_reset;

    reset_sync rx_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(rx_reset));
    reset_sync tx_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(tx_reset));
    reset_sync fifo_write_reset_copy (.clock(sys_clock), .reset_in(sys_reset), .reset(fifo_write_reset));

    // the fifo's read side and the tx boundary copy take a conv reset copy of their own, released in the
    // same cycle as the chain's
    logic fifo_read_reset;

    reset_sync fifo_read_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(fifo_read_reset));

    // boundary and its settings registered beside the chain; the timer sends them one cycle ahead from
    // registers of its own, and nothing lies between those and these copies. The rx slot number and nco
    // frequency have no copy, because the gate and the nco load them straight into registers of their own
    // at the boundary, and the timer's bus holds them from the cycle before it to the next handover.
    logic rx_boundary_local, rx_enable_local, rx_steady_local, rx_loop_local;
    logic tx_boundary_local, tx_enable_local, tx_loop_local, tx_link_up_local;
    logic [SLOT_BITS-1:0] tx_slot_local;
    logic [31:0] tx_frequency_local;
    logic [15:0] rx_phase_local, tx_phase_local, tx_gain_local;

    // the converter strobe toggles freely from reset, so an inverted register copy matches it cycle for
    // cycle, and so does a copy two registers on. The tx copy takes the rx copy, which lies between the
    // converter strip and the tx stripe, as its middle stage. Its reset value of 0 keeps it equal to the
    // strobe in the first cycle after the reset, because every conv reset copy releases in the same cycle.
    logic rx_strobe_local, tx_strobe_local;
    logic rx_strobe_held, tx_strobe_held;

    // kept, because the copies of every chain have equal inputs and would otherwise be merged into one
    (* keep *)
    always_ff @(posedge conv_clock or posedge rx_reset)
      if (rx_reset) rx_strobe_held <= 1'b1;
      else rx_strobe_held <= strobe;

    (* keep *)
    always_ff @(posedge conv_clock or posedge tx_reset)
      if (tx_reset) tx_strobe_held <= 1'b0;
      else tx_strobe_held <= rx_strobe_held;

    assign rx_strobe_local = !rx_strobe_held;
    assign tx_strobe_local = tx_strobe_held;

    (* keep *)
    always_ff @(posedge conv_clock or posedge rx_reset)
      if (rx_reset) rx_boundary_local <= 1'b0;
      else rx_boundary_local <= rx_boundary[a];

    (* keep *)
    always_ff @(posedge conv_clock or posedge fifo_read_reset)
      if (fifo_read_reset) tx_boundary_local <= 1'b0;
      else tx_boundary_local <= tx_boundary[a];

    (* keep *)
    always_ff @(posedge conv_clock) begin
      rx_enable_local <= rx_enable[a];
      rx_steady_local <= rx_steady[a];
      rx_loop_local <= rx_loop[a];
      rx_phase_local <= rx_config.nco_phase;
      tx_enable_local <= tx_enable[a];
      tx_loop_local <= tx_loop[a];
      tx_link_up_local <= tx_link_up;
      tx_slot_local <= tx_slot;
      tx_frequency_local <= tx_config.nco_frequency;
      tx_phase_local <= tx_config.nco_phase;
      tx_gain_local <= tx_config.gain[a];
    end

    logic power_valid, power_whole;
    logic [31:0] power;
    logic [SLOT_BITS-1:0] power_slot;

    logic loop_valid, loop_first, loop_read_first, loop_read_next, loop_read_loop, loop_take_first, loop_take_next;
    logic [1:0] loop_slot, loop_read_slot;
    logic [31:0] loop_word, loop_read_word;

    rx_chain #(.ANTENNAS(N), .SLOT_CYCLES(SLOT_CYCLES)) rx (
      .clock(conv_clock), .reset(rx_reset), .strobe(rx_strobe_local),
      .adc_sample(adc_samples[16*a+:16]),
      .boundary(rx_boundary_local), .boundary_slot(rx_slot), .boundary_enable(rx_enable_local),
      .boundary_steady(rx_steady_local),
      .boundary_frequency(rx_config.nco_frequency), .boundary_phase(rx_phase_local),
      .boundary_loop(rx_loop_local),
      .iq(uplink_iq[32*a+:32]), .iq_valid(uplink_valid[a]), .iq_first(uplink_first[a]),
      .iq_slot(uplink_slot[15*a+:15]),
      .power_valid(power_valid), .power(power), .power_slot(power_slot), .power_whole(power_whole),
      .loop_first(loop_read_first), .loop_next(loop_read_next), .loop_slot_looped(loop_read_loop),
      .loop_slot(loop_read_slot), .loop_take_first(loop_take_first), .loop_take_next(loop_take_next),
      .loop_word(loop_read_word)
    );

    // IQ loop from the tx gain stage to the rx gate. The buffer and its read side sit in the rx stripe and
    // its middle stage in the slot band, and the buffer takes the rx side's reset.
    loop_buffer loop_buffer (
      .clock(conv_clock), .reset(rx_reset),
      .write_valid(loop_valid), .write_first(loop_first), .write_slot(loop_slot), .write_word(loop_word),
      .read_first(loop_read_first), .read_next(loop_read_next), .read_loop(loop_read_loop),
      .read_slot(loop_read_slot), .take_first(loop_take_first), .take_next(loop_take_next),
      .word(loop_read_word)
    );

    // received power into sys. Both sides of the crossing and the record stay beside the rx chain, and
    // the tick takes registered copies of the record and of its match with slot n - 2.
    logic rx_power_sys_reset;

    reset_sync rx_power_sys_reset_copy (.clock(sys_clock), .reset_in(sys_reset), .reset(rx_power_sys_reset));

    power_record rx_power (
      .conv_clock(conv_clock), .conv_reset(rx_reset),
      .record_valid(power_valid), .record_power(power), .record_slot(power_slot), .record_whole(power_whole),
      .sys_clock(sys_clock), .sys_reset(rx_power_sys_reset),
      .restart(power_restart), .target(power_target),
      .power(record_value[32*a+:32]), .match(record_match[a]), .whole_match(record_whole[a])
    );

    // the reader sits in the bottom band, so its writes and the fifo level are registered at both ends
    if (1) begin : prefetch_input
      logic write;
      logic [35:0] data;

      (* keep *)
      always_ff @(posedge sys_clock or posedge fifo_write_reset)
        if (fifo_write_reset) write <= 1'b0;
        else write <= prefetch_write_sent[a];

      (* keep *)
      always_ff @(posedge sys_clock)
        data <= prefetch_data_sent;
    end

    logic fifo_full;
    logic [9:0] fifo_count;

    if (1) begin : prefetch_level
      logic full;
      logic [9:0] count;

      (* keep *)
      always_ff @(posedge sys_clock or posedge fifo_write_reset)
        if (fifo_write_reset) begin
          full <= 1'b1;
          count <= '0;
        end else begin
          full <= fifo_full;
          count <= fifo_count;
        end

      assign prefetch_full_sent[a] = full;
      assign prefetch_count_sent[10*a+:10] = count;
    end

    async_fifo #(.WIDTH(PREFETCH_BITS), .ADDRESS_BITS(9)) prefetch (
      .write_clock(sys_clock), .write_reset(fifo_write_reset),
      .write_enable(prefetch_input.write), .write_data(prefetch_input.data),
      .write_full(fifo_full), .write_count(fifo_count),
      .read_clock(conv_clock), .read_reset(fifo_read_reset),
      .read_enable(fifo_read), .read_data(fifo_data), .read_empty(fifo_empty)
    );

    tx_chain #(.ANTENNAS(N), .SLOT_CYCLES(SLOT_CYCLES)) tx (
      .clock(conv_clock), .reset(tx_reset), .strobe(tx_strobe_local),
      .boundary(tx_boundary_local), .boundary_slot(tx_slot_local), .boundary_enable(tx_enable_local),
      .boundary_link_up(tx_link_up_local),
      .boundary_frequency(tx_frequency_local), .boundary_phase(tx_phase_local),
      .boundary_gain(tx_gain_local), .boundary_loop(tx_loop_local),
      .prefetch_data(fifo_data), .prefetch_empty(fifo_empty), .prefetch_read(fifo_read),
      .dac_sample(dac_lane_sample[a]), .slot_zeroed(tx_slot_zeroed[a]), .slot_silent(tx_slot_silent[a]),
      .sample_error(tx_sample_error[a]),
      .saturations(tx_saturations[16*a+:16]),
      .loop_valid(loop_valid), .loop_first(loop_first), .loop_slot(loop_slot), .loop_word(loop_word)
    );
  end

  // converter outputs
  logic dac_started;
  logic dac_conv_reset;

  reset_sync dac_conv_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(dac_conv_reset));

  dac_transmitter #(.ANTENNAS(N)) dac (
    .conv_clock(conv_clock), .conv_reset(dac_conv_reset),
    .strobe(dac_strobe), .dac_samples(dac_samples),
    .dac_clock(dac_clock_domain), .dac_edge_clock(dac_edge_clock), .dac_reset(dac_reset),
    .dac_data(dac_data), .dac_frame_clock(dac_clock),
    .started(dac_started),
    .underflow()
  );

  // ethernet ports
  logic [7:0] tx0_data, tx1_data, rx0_data, rx1_data;
  logic tx0_valid, tx0_last, tx0_ready, tx1_valid, tx1_last, tx1_ready;
  logic rx0_valid, rx0_last, rx0_good, rx1_valid, rx1_last, rx1_good;
  logic [1:0] fcs_error;
  // underrun and overflow end their frames with an error; they have no counter of their own
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] tx_underrun, rx_overflow;
  /* verilator lint_on UNUSEDSIGNAL */

  ethernet_mac port0 (
    .sys_clock(sys_clock), .sys_reset(port0_reset), .transmit_clock(transmit_clock),
    .rgmii_txc(rgmii0_txc), .rgmii_tx_ctl(rgmii0_tx_ctl), .rgmii_txd(rgmii0_txd),
    .rgmii_rxc(rgmii0_rxc), .rgmii_rx_ctl(rgmii0_rx_ctl), .rgmii_rxd(rgmii0_rxd),
    .tx_data(tx0_data), .tx_valid(tx0_valid), .tx_last(tx0_last), .tx_ready(tx0_ready),
    .tx_underrun(tx_underrun[0]),
    .rx_data(rx0_data), .rx_valid(rx0_valid), .rx_last(rx0_last), .rx_good(rx0_good),
    .rx_fcs_error(fcs_error[0]), .rx_overflow(rx_overflow[0]),
    .link_up(link_up[0])
  );

  ethernet_mac port1 (
    .sys_clock(sys_clock), .sys_reset(port1_reset), .transmit_clock(transmit_clock),
    .rgmii_txc(rgmii1_txc), .rgmii_tx_ctl(rgmii1_tx_ctl), .rgmii_txd(rgmii1_txd),
    .rgmii_rxc(rgmii1_rxc), .rgmii_rx_ctl(rgmii1_rx_ctl), .rgmii_rxd(rgmii1_rxd),
    .tx_data(tx1_data), .tx_valid(tx1_valid), .tx_last(tx1_last), .tx_ready(tx1_ready),
    .tx_underrun(tx_underrun[1]),
    .rx_data(rx1_data), .rx_valid(rx1_valid), .rx_last(rx1_last), .rx_good(rx1_good),
    .rx_fcs_error(fcs_error[1]), .rx_overflow(rx_overflow[1]),
    .link_up(link_up[1])
  );

  // the status counters of qru_top share the reset of the status crossing's sys side
  logic sys_status_reset;

  reset_sync sys_status_sys_reset_copy (.clock(sys_clock), .reset_in(sys_reset), .reset(sys_status_reset));

  logic [15:0] fcs_errors [2];

  always_ff @(posedge sys_clock or posedge sys_status_reset)
    if (sys_status_reset) begin
      fcs_errors[0] <= '0;
      fcs_errors[1] <= '0;
    end else begin
      if (fcs_error[0]) fcs_errors[0] <= fcs_errors[0] + 1'b1;
      if (fcs_error[1]) fcs_errors[1] <= fcs_errors[1] + 1'b1;
    end

  // uplink
  logic [31:0] frame_drops;
  logic [15:0] control_drops, foreign_frames, undecided_slots, uplink_drops, parity_errors;

  if (1) begin : uplink_configuration
    logic [47:0] local_address, server_address;
    logic [15:0] guard;

    (* keep *)
    always_ff @(posedge sys_clock) begin
      local_address <= local_mac;
      server_address <= server_mac;
      guard <= uplink_guard;
    end
  end

  uplink_engine #(.ANTENNAS(N), .SLOT_CYCLES(SLOT_CYCLES)) uplink (
    .conv_clock(conv_clock), .conv_reset(uplink_conv_reset),
    .iq(uplink_iq), .iq_valid(uplink_valid), .iq_first(uplink_first), .iq_slot(uplink_slot),
    .sys_clock(sys_clock), .sys_reset(uplink_sys_reset),
    .slot_event(uplink_slot_event), .slot_event_number(uplink_slot_number), .slot_event_flags(uplink_slot_flags),
    .slot_event_direction(uplink_slot_direction), .slot_event_zero_slots(uplink_zero_slots),
    .slot_event_default_slots(uplink_default_slots),
    .slot_event_powers(uplink_event_powers), .slot_event_power_whole(uplink_event_power_whole),
    .timeline_valid(uplink_timeline_valid), .link_up(link_up),
    .local_mac(uplink_configuration.local_address), .server_mac(uplink_configuration.server_address),
    .uplink_guard(uplink_configuration.guard),
    .frame_drops(frame_drops), .control_drops(control_drops),
    .tx0_data(tx0_data), .tx0_valid(tx0_valid), .tx0_last(tx0_last), .tx0_ready(tx0_ready),
    .tx1_data(tx1_data), .tx1_valid(tx1_valid), .tx1_last(tx1_last), .tx1_ready(tx1_ready),
    .uplink_drops(uplink_drops), .parity_errors(parity_errors)
  );

  // downlink
  logic [1:0] write_valid, write_ready;
  logic [35:0] write_address;
  logic [63:0] write_data;
  logic read_valid, read_ready, read_data_valid, read_parity_error;
  logic [17:0] read_address;
  logic [31:0] read_data;

  // two register stages on each receive stream, which cannot be stalled, so that the receivers can sit
  // beside the ring and the SRAM controller instead of being pulled towards the MACs
  logic [10:0] rx0_stream [2];
  logic [10:0] rx1_stream [2];

  (* keep *)
  always_ff @(posedge sys_clock) begin
    rx0_stream[0] <= {rx0_data, rx0_valid, rx0_last, rx0_good};
    rx1_stream[0] <= {rx1_data, rx1_valid, rx1_last, rx1_good};
    rx0_stream[1] <= rx0_stream[0];
    rx1_stream[1] <= rx1_stream[0];
  end

  // the downlink's copy feeds only the one-flip-flop copies of the bottom band's sub-regions, this one
  // among them, each released a cycle after it (Clocks and resets, Downlink reset copies)
  logic downlink_prefetch_reset;

  (* keep *)
  always_ff @(posedge sys_clock or posedge downlink_sys_reset)
    if (downlink_sys_reset) downlink_prefetch_reset <= 1'b1;
    else downlink_prefetch_reset <= 1'b0;

  // reader side of the prefetch interface, as instances so that the registers carry their own names
  register_stage #(.WIDTH(N + 36)) downlink_prefetch_output (
    .clock(sys_clock), .reset(downlink_prefetch_reset),
    .data_in({prefetch_write, prefetch_data}), .data_out({prefetch_write_sent, prefetch_data_sent})
  );

  register_stage #(.WIDTH(11 * N), .RESET_VALUE({{N{1'b1}}, {(10 * N){1'b0}}})) downlink_prefetch_level (
    .clock(sys_clock), .reset(downlink_prefetch_reset),
    .data_in({prefetch_full_sent, prefetch_count_sent}), .data_out({prefetch_full, prefetch_count})
  );

  // configuration copies beside the engines that use them
  if (1) begin : downlink_configuration
    logic [47:0] local_address;
    logic [15:0] lead;
    logic [1:0] link;

    // kept, because the uplink's copy of the local address has the same input and would absorb this one
    (* keep *)
    always_ff @(posedge sys_clock) begin
      link <= link_up;
      local_address <= local_mac;
      lead <= decision_lead;
    end
  end

  downlink_engine #(.ANTENNAS(N), .SLOT_CYCLES(SLOT_CYCLES)) downlink (
    .sys_clock(sys_clock), .sys_reset(downlink_sys_reset),
    .rx0_data(rx0_stream[1][10:3]), .rx0_valid(rx0_stream[1][2]), .rx0_last(rx0_stream[1][1]),
    .rx0_good(rx0_stream[1][0]),
    .rx1_data(rx1_stream[1][10:3]), .rx1_valid(rx1_stream[1][2]), .rx1_last(rx1_stream[1][1]),
    .rx1_good(rx1_stream[1][0]),
    .slot_event(downlink_slot_event), .slot_event_number(downlink_slot_number),
    .timeline_valid(downlink_timeline_valid),
    .link_up(downlink_configuration.link), .local_mac(downlink_configuration.local_address),
    .decision_lead(downlink_configuration.lead),
    .write_valid(write_valid), .write_ready(write_ready), .write_address(write_address), .write_data(write_data),
    .read_valid(read_valid), .read_ready(read_ready), .read_address(read_address),
    .read_data_valid(read_data_valid), .read_data(read_data), .read_parity_error(read_parity_error),
    .prefetch_data(prefetch_data), .prefetch_write(prefetch_write),
    .prefetch_full(prefetch_full), .prefetch_count(prefetch_count),
    .conv_clock(conv_clock), .conv_reset(downlink_conv_reset), .table_address(table_port.address),
    .table_entry(table_entry_read),
    .frame_drops(frame_drops), .control_drops(control_drops), .foreign_frames(foreign_frames),
    .incomplete_slots(undecided_slots), .fcs_errors()
  );

  sram_controller memory (
    .clock(sys_clock), .reset(memory_reset),
    .write_valid(write_valid), .write_ready(write_ready), .write_address(write_address), .write_data(write_data),
    .read_valid(read_valid), .read_ready(read_ready), .read_address(read_address),
    .read_data_valid(read_data_valid), .read_data(read_data), .read_parity_error(read_parity_error),
    .sram_clock(sram_clock), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld(sram_adv_ld),
    .sram_bw_n(sram_bw_n), .sram_address(sram_address), .sram_dq(sram_dq)
  );

  // sram parity errors join the slot buffer's for the register, which are registered first because the
  // slot buffer lies in the other band
  logic [15:0] uplink_parity_errors;
  logic [15:0] memory_parity_errors;
  logic [15:0] parity_errors_total;

  always_ff @(posedge sys_clock)
    uplink_parity_errors <= parity_errors;

  always_ff @(posedge sys_clock or posedge sys_status_reset)
    if (sys_status_reset) memory_parity_errors <= '0;
    else if (read_data_valid && read_parity_error) memory_parity_errors <= memory_parity_errors + 1'b1;

  assign parity_errors_total = uplink_parity_errors + memory_parity_errors;

  // incomplete slots, the conv total of silent markers and the downlink's count of undecided slots
  logic [15:0] incomplete_slots;

  always_ff @(posedge sys_clock or posedge sys_status_reset)
    if (sys_status_reset) incomplete_slots <= '0;
    else incomplete_slots <= incomplete_slots_total + undecided_slots;

  // status into ctl
  localparam int CONV_STATUS_BITS = 2 + 2 * SLOT_BITS + 4 + 76 + 16 * N;
  localparam int SYS_STATUS_BITS = 2 + 32 + 16 * 4 + 32 + 16 + 32 + 16;
  localparam int POWER_STATUS_BITS = 32 * N + SLOT_BITS + 1;

  logic conv_running_ctl, pps_aligned_ctl, dac_started_ctl;
  logic [SLOT_BITS-1:0] current_slot_ctl, next_pps_slot_ctl;
  logic [3:0] lanes_trained_ctl;
  logic [75:0] lane_status_ctl;
  logic [31:0] zero_slots_ctl;
  logic [15:0] default_slots_ctl;
  logic [1:0] link_up_ctl;
  logic [31:0] frame_drops_ctl, fcs_errors_ctl;
  logic [15:0] control_drops_ctl, uplink_drops_ctl, parity_errors_ctl, foreign_frames_ctl, incomplete_slots_ctl;
  logic [16*N-1:0] tx_saturations_ctl;
  logic [32*N-1:0] rx_power_ctl;
  logic [SLOT_BITS-1:0] rx_power_slot_ctl;
  logic rx_power_whole_ctl;
  logic conv_running_raw;
  logic conv_running_live;

  logic conv_status_reset;

  reset_sync conv_status_conv_reset_copy (.clock(conv_clock), .reset_in(conv_reset), .reset(conv_status_reset));

  snapshot_sync #(.WIDTH(CONV_STATUS_BITS)) conv_status (
    .source_clock(conv_clock), .source_reset(conv_status_reset),
    .source_data({timer_running, pps_aligned, current_slot, next_pps_slot, lanes_trained, lane_status,
                  tx_saturations}),
    .destination_clock(ctl_clock), .destination_reset(ctl_reset),
    .destination_data({conv_running_raw, pps_aligned_ctl, current_slot_ctl, next_pps_slot_ctl, lanes_trained_ctl,
                       lane_status_ctl, tx_saturations_ctl}),
    .destination_fresh()
  );

  // the running flag must drop as soon as conv is held in reset, not stay at its last snapshot

  sync_bit conv_running_sync (.clock(ctl_clock), .reset(ctl_reset), .data_in(timer_running),
                              .data_out(conv_running_live));
  assign conv_running_ctl = conv_running_raw && conv_running_live;

  sync_bit dac_started_sync (.clock(ctl_clock), .reset(ctl_reset), .data_in(dac_started),
                             .data_out(dac_started_ctl));

  snapshot_sync #(.WIDTH(SYS_STATUS_BITS)) sys_status (
    .source_clock(sys_clock), .source_reset(sys_status_reset),
    .source_data({link_up, frame_drops, control_drops, uplink_drops, parity_errors_total, foreign_frames,
                  fcs_errors[1], fcs_errors[0], incomplete_slots, zero_slots_total, default_slots_total}),
    .destination_clock(ctl_clock), .destination_reset(ctl_reset),
    .destination_data({link_up_ctl, frame_drops_ctl, control_drops_ctl, uplink_drops_ctl, parity_errors_ctl,
                       foreign_frames_ctl, fcs_errors_ctl, incomplete_slots_ctl, zero_slots_ctl, default_slots_ctl}),
    .destination_fresh()
  );

  // the powers of the latest tick have a snapshot of their own, whose sys side stays beside the tick in the
  // top band, so that the other status keeps its place
  logic power_status_reset;

  reset_sync power_status_sys_reset_copy (.clock(sys_clock), .reset_in(sys_reset), .reset(power_status_reset));

  snapshot_sync #(.WIDTH(POWER_STATUS_BITS)) power_status (
    .source_clock(sys_clock), .source_reset(power_status_reset),
    .source_data({uplink_event_powers, uplink_event_power_slot, uplink_event_power_whole}),
    .destination_clock(ctl_clock), .destination_reset(ctl_reset),
    .destination_data({rx_power_ctl, rx_power_slot_ctl, rx_power_whole_ctl}),
    .destination_fresh()
  );

  // control
  logic mdio_start, mdio_busy;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] mdio_command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] mdio_read_data;

  logic spi_miso_data;

  control_registers #(.ANTENNAS(N), .SLOT_CYCLES(SLOT_CYCLES), .SLOTS_PER_PPS(SLOTS_PER_PPS), .BUILD_ID(BUILD_ID),
                      .RELEASE(RELEASE)) registers (
    .clock(ctl_clock), .reset(ctl_reset),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso_data), .pps(pps),
    .timer_enable(timer_enable_ctl), .free_run(free_run_ctl), .phy_reset(phy_reset_ctl),
    .start_slot(start_slot_ctl), .resume(resume_ctl), .resume_slot(resume_slot_ctl),
    .rx_delay(rx_delay_ctl), .tx_advance(tx_advance_ctl), .default_config(default_config_ctl),
    .loopback(loopback_ctl),
    .local_mac(local_mac_ctl), .server_mac(server_mac_ctl),
    .decision_lead(decision_lead_ctl), .uplink_guard(uplink_guard_ctl),
    .mdio_start(mdio_start), .mdio_command(mdio_command), .mdio_busy(mdio_busy), .mdio_read_data(mdio_read_data),
    .conv_clock_present(conv_clock_present), .conv_running(conv_running_ctl), .pps_aligned(pps_aligned_ctl),
    .current_slot(current_slot_ctl), .next_pps_slot(next_pps_slot_ctl),
    .pps_taken(pps_taken), .pps_taken_slot(pps_taken_slot),
    .lanes_trained(lanes_trained_ctl), .lane_status(lane_status_ctl), .dac_started(dac_started_ctl),
    .link_up(link_up_ctl), .zero_slots(zero_slots_ctl), .frame_drops(frame_drops_ctl),
    .control_drops(control_drops_ctl), .uplink_drops(uplink_drops_ctl), .default_slots(default_slots_ctl),
    .parity_errors(parity_errors_ctl), .fcs_errors(fcs_errors_ctl), .foreign_frames(foreign_frames_ctl),
    .incomplete_slots(incomplete_slots_ctl),
    .rx_power(rx_power_ctl), .rx_power_slot(rx_power_slot_ctl), .rx_power_whole(rx_power_whole_ctl),
    .tx_saturations(tx_saturations_ctl)
  );

  // chip select drives the pad's tristate control directly, so MISO is released as soon as it rises
  OBZ spi_miso_pad (.I(spi_miso_data), .T(spi_cs_n), .O(spi_miso));

  mdio_master management (
    .clock(ctl_clock), .reset(ctl_reset),
    .start(mdio_start), .op(mdio_command[27:26]), .phy(mdio_command[25:21]),
    .register_address(mdio_command[20:16]), .write_data(mdio_command[15:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(mdc), .mdio(mdio)
  );

  assign phy_reset_n = !(ctl_reset || phy_reset_ctl);

endmodule
