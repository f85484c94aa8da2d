module control_registers
  import qru_pkg::*;
#(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = SLOT_CYCLES_FULL,
  parameter int SLOTS_PER_PPS = 2000,
  parameter logic [31:0] BUILD_ID = '0,
  parameter logic [15:0] RELEASE = '0
) (
  input  logic clock,
  input  logic reset,

  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,
  input  logic pps,

  // configuration held in ctl
  output logic timer_enable,
  output logic free_run,
  output logic phy_reset,
  output logic [SLOT_BITS-1:0] start_slot,
  output logic resume,
  output logic [SLOT_BITS-1:0] resume_slot,
  output logic [9*ANTENNAS-1:0] rx_delay,
  output logic [9*ANTENNAS-1:0] tx_advance,
  output slot_config_t default_config,
  output logic [ANTENNAS-1:0] loopback,
  output logic [47:0] local_mac,
  output logic [47:0] server_mac,
  output logic [15:0] decision_lead,
  output logic [15:0] uplink_guard,

  // mdio
  output logic mdio_start,
  output logic [31:0] mdio_command,
  input  logic mdio_busy,
  input  logic [15:0] mdio_read_data,

  // status snapshots
  input  logic conv_clock_present,
  input  logic conv_running,
  input  logic pps_aligned,
  input  logic [SLOT_BITS-1:0] current_slot,
  input  logic [SLOT_BITS-1:0] next_pps_slot,

  // edges taken by the timer, straight from conv
  input  logic pps_taken,
  input  logic [SLOT_BITS-1:0] pps_taken_slot,

  // variant b ignores converters 2 and 3
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] lanes_trained,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [75:0] lane_status,
  input  logic dac_started,
  input  logic [1:0] link_up,
  input  logic [31:0] zero_slots,
  input  logic [31:0] frame_drops,
  input  logic [15:0] control_drops,
  input  logic [15:0] uplink_drops,
  input  logic [15:0] default_slots,
  input  logic [15:0] parity_errors,
  input  logic [31:0] fcs_errors,
  input  logic [15:0] foreign_frames,
  input  logic [15:0] incomplete_slots,
  input  logic [32*ANTENNAS-1:0] rx_power,
  input  logic [SLOT_BITS-1:0] rx_power_slot,
  input  logic rx_power_whole,
  input  logic [16*ANTENNAS-1:0] tx_saturations
);

  localparam int SYS_SLOT = SLOT_CYCLES / 3072 * 3125;
  localparam logic [15:0] LEAD_DEFAULT = 16'(SYS_SLOT * 16 / 125);

  logic write_strobe;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  // register map entries, decoded from the address into registered hits that writes and reads both use.
  // The address is complete from bit 23 of a frame until the frame ends, and a write strobe comes at its
  // end, so the hits are always those of the current address by then.
  localparam int ID = 0, VARIANT = 1, CONTROL = 2, START = 3, STATUS = 4, CURRENT_SLOT = 5, LOCAL_HIGH = 6,
                 LOCAL_LOW = 7, SERVER_HIGH = 8, SERVER_LOW = 9, LEAD = 10, GUARD = 11, DEFAULT_SLOT = 12,
                 DEFAULT_FREQUENCY = 13, DEFAULT_PHASE = 14, ZERO_SLOTS = 15, FRAME_DROPS = 16, CONTROL_DROPS = 17,
                 UPLINK_DROPS = 18, DEFAULT_SLOTS = 19, PARITY_ERRORS = 20, FCS_LOW = 21, FCS_HIGH = 22,
                 FOREIGN_FRAMES = 23, PPS_COUNT = 24, INCOMPLETE_SLOTS = 25, MDIO_COMMAND = 26, MDIO_STATUS = 27,
                 RX_DELAY = 28, TX_ADVANCE = RX_DELAY + ANTENNAS, LANE_STATUS = TX_ADVANCE + ANTENNAS,
                 DEFAULT_GAIN = LANE_STATUS + ANTENNAS, RX_POWER = DEFAULT_GAIN + ANTENNAS,
                 RX_POWER_SLOT = RX_POWER + ANTENNAS, TX_SATURATIONS = RX_POWER_SLOT + 1,
                 IMAGE = TX_SATURATIONS + ANTENNAS, RELEASE_NUMBER = IMAGE + 1, LOOPBACK = RELEASE_NUMBER + 1,
                 ENTRIES = LOOPBACK + 1;

  // an assignment in every item, because Verilator counts no case item that ends in a return
  function automatic logic [15:0] entry_address(input int k);
    logic [15:0] entry;
    case (k)
      ID: entry = 16'h0000;
      VARIANT: entry = 16'h0004;
      CONTROL: entry = 16'h0008;
      START: entry = 16'h000C;
      STATUS: entry = 16'h0010;
      CURRENT_SLOT: entry = 16'h0014;
      IMAGE: entry = 16'h0018;
      RELEASE_NUMBER: entry = 16'h001C;
      LOCAL_HIGH: entry = 16'h0020;
      LOCAL_LOW: entry = 16'h0024;
      SERVER_HIGH: entry = 16'h0028;
      SERVER_LOW: entry = 16'h002C;
      LEAD: entry = 16'h0030;
      GUARD: entry = 16'h0034;
      DEFAULT_SLOT: entry = 16'h0040;
      DEFAULT_FREQUENCY: entry = 16'h0044;
      DEFAULT_PHASE: entry = 16'h0048;
      LOOPBACK: entry = 16'h004C;
      ZERO_SLOTS: entry = 16'h0100;
      FRAME_DROPS: entry = 16'h0104;
      CONTROL_DROPS: entry = 16'h0108;
      UPLINK_DROPS: entry = 16'h010C;
      DEFAULT_SLOTS: entry = 16'h0110;
      PARITY_ERRORS: entry = 16'h0114;
      FCS_LOW: entry = 16'h0118;
      FCS_HIGH: entry = 16'h011C;
      FOREIGN_FRAMES: entry = 16'h0120;
      PPS_COUNT: entry = 16'h0124;
      INCOMPLETE_SLOTS: entry = 16'h0128;
      MDIO_COMMAND: entry = 16'h0200;
      MDIO_STATUS: entry = 16'h0204;
      default:
        if (k < TX_ADVANCE) entry = 16'(16'h0080 + 4 * (k - RX_DELAY));
        else if (k < LANE_STATUS) entry = 16'(16'h0090 + 4 * (k - TX_ADVANCE));
        else if (k < DEFAULT_GAIN) entry = 16'(16'h00C0 + 4 * (k - LANE_STATUS));
        else if (k < RX_POWER) entry = 16'(16'h00A0 + 4 * (k - DEFAULT_GAIN));
        else if (k < RX_POWER_SLOT) entry = 16'(16'h0140 + 4 * (k - RX_POWER));
        else if (k == RX_POWER_SLOT) entry = 16'h0150;
        else entry = 16'(16'h0160 + 4 * (k - TX_SATURATIONS));
    endcase
    return entry;
  endfunction

  // page and word of an entry
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [1:0] entry_page(input int k);
    logic [15:0] entry;
    entry = entry_address(k);
    return entry[9:8];
  endfunction

  function automatic logic [5:0] entry_word(input int k);
    logic [15:0] entry;
    entry = entry_address(k);
    return entry[7:2];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  logic [ENTRIES-1:0] hit;
  logic [31:0] entry_value [ENTRIES];

  // decoded in two steps, the page of 256 bytes first and then the word within it, which the hits of a
  // page share; the address stays put for the rest of the frame
  localparam int PAGES = 3;

  logic [PAGES-1:0] page_hit;
  logic [5:0] word;

  always_ff @(posedge clock) begin
    for (int p = 0; p < PAGES; p++) page_hit[p] <= address[15:8] == 8'(p) && address[1:0] == 2'b00;
    word <= address[7:2];
  end

  always_ff @(posedge clock)
    for (int k = 0; k < ENTRIES; k++) hit[k] <= page_hit[entry_page(k)] && word == entry_word(k);

`ifndef SYNTHESIS
  logic [15:0] address_before;

  always_ff @(posedge clock) begin
    address_before <= address;
    if (write_strobe && address != address_before) $error("control_registers: write strobe in the cycle the address changed");
  end
`endif

  spi_target spi (
    .clock(clock), .reset(reset),
    .spi_sck(spi_sck), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso),
    .write_strobe(write_strobe), .address(address), .write_data(write_data), .read_data(read_data)
  );

  // configuration registers
  logic [2:0] control;
  logic [20:0] start_register;
  logic [7:0] default_slot;
  logic [31:0] default_frequency;
  logic [15:0] default_phase;
  logic [16*ANTENNAS-1:0] default_gain;

  assign timer_enable = control[0];
  assign free_run = control[1];
  assign phy_reset = control[2];
  // sfn x 20 as two shifts, so no multiplier is used for a constant
  assign start_slot = 15'({start_register[9:0], 4'b0}) + 15'({start_register[9:0], 2'b0}) + 15'(start_register[20:16]);
  always_comb begin
    default_config = '0;
    default_config.direction = default_slot[1:0];
    default_config.antenna_mask = default_slot[7:4];
    default_config.nco_frequency = default_frequency;
    default_config.nco_phase = default_phase;
    default_config.gain = 64'(default_gain);
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      control <= '0;
      start_register <= '0;
      local_mac <= 48'h0200_0000_0001;
      server_mac <= 48'hFFFF_FFFF_FFFF;
      decision_lead <= LEAD_DEFAULT;
      uplink_guard <= LEAD_DEFAULT;
      default_slot <= 8'hF3;
      default_frequency <= '0;
      default_phase <= '0;
      rx_delay <= '0;
      tx_advance <= '0;
      default_gain <= '0;
      loopback <= '0;
      mdio_start <= 1'b0;
      mdio_command <= '0;
    end else begin
      mdio_start <= 1'b0;
      if (write_strobe) begin
        if (hit[CONTROL]) control <= write_data[2:0];
        if (hit[START]) start_register <= {write_data[20:16], 6'b0, write_data[9:0]};
        if (hit[LOCAL_HIGH]) local_mac[47:32] <= write_data[15:0];
        if (hit[LOCAL_LOW]) local_mac[31:0] <= write_data;
        if (hit[SERVER_HIGH]) server_mac[47:32] <= write_data[15:0];
        if (hit[SERVER_LOW]) server_mac[31:0] <= write_data;
        if (hit[LEAD]) decision_lead <= write_data[15:0];
        if (hit[GUARD]) uplink_guard <= write_data[15:0];
        if (hit[DEFAULT_SLOT]) default_slot <= {write_data[7:4], 2'b0, write_data[1:0]};
        if (hit[DEFAULT_FREQUENCY]) default_frequency <= write_data;
        if (hit[DEFAULT_PHASE]) default_phase <= write_data[15:0];
        if (hit[LOOPBACK]) loopback <= write_data[ANTENNAS-1:0];
        if (hit[MDIO_COMMAND] && !mdio_busy) begin
          mdio_command <= {4'b0, write_data[27:0]};
          mdio_start <= 1'b1;
        end
        for (int a = 0; a < ANTENNAS; a++) begin
          if (hit[RX_DELAY + a]) rx_delay[9*a+:9] <= write_data[8:0];
          if (hit[TX_ADVANCE + a]) tx_advance[9*a+:9] <= write_data[8:0];
          if (hit[DEFAULT_GAIN + a]) default_gain[16*a+:16] <= write_data[15:0];
        end
      end
    end

  // pps edges and the slot number that the next edge starts, kept through a converter clock loss
  logic pps_synced;
  logic pps_previous;
  logic pps_edge;
  logic [31:0] pps_count;
  logic timeline_started;

  sync_bit pps_sync (.clock(clock), .reset(reset), .data_in(pps), .data_out(pps_synced));

  assign pps_edge = pps_synced && !pps_previous;

  // The timer toggles pps_taken at every edge that it takes and holds the slot number that the edge gives
  // in pps_taken_slot, so a mark crosses without another conv clock edge. ctl takes conv's value with each
  // mark and adds 2,000 for every edge of its own that no mark matches, such as one after the converter
  // clock stopped. An edge and a mark match within PAIRING_CYCLES (1.28 us) in either order, far more than
  // their longest lag and far less than a PPS period, so each edge is counted once.
  localparam int PAIRING_CYCLES = 64;

  logic taken_synced;
  logic taken_seen;
  logic [SLOT_BITS-1:0] taken_slot;
  logic running_previous;
  logic marked;
  logic edge_unmarked;
  logic mark_unmatched;
  logic [$clog2(PAIRING_CYCLES+1)-1:0] pairing_left;

  sync_bit taken_sync (.clock(clock), .reset(reset), .data_in(pps_taken), .data_out(taken_synced));

  // A conv reset clears the toggle, and ctl holds conv in reset exactly while conv_clock_present is clear, so
  // changes are followed without a mark until the hold ends. A mark still in the synchronizer when the hold
  // begins is dropped, because the reset may already have cleared its slot number. The slot number is loaded
  // a cycle after the change leaves the synchronizer, and has been stable since the change left conv.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      taken_seen <= 1'b0;
      taken_slot <= '0;
      marked <= 1'b0;
    end else begin
      taken_seen <= taken_synced;
      marked <= conv_clock_present && taken_synced != taken_seen;
      if (taken_synced != taken_seen) taken_slot <= pps_taken_slot;
    end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      pps_previous <= 1'b0;
      pps_count <= '0;
      timeline_started <= 1'b0;
      resume_slot <= '0;
      running_previous <= 1'b0;
      edge_unmarked <= 1'b0;
      mark_unmatched <= 1'b0;
      pairing_left <= '0;
    end else begin
      pps_previous <= pps_synced;
      if (pps_edge) pps_count <= pps_count + 1'b1;

      if (!timer_enable) timeline_started <= 1'b0;
      else if (conv_running) timeline_started <= 1'b1;

      // edges and marks
      running_previous <= conv_running;
      if (pairing_left != '0) pairing_left <= pairing_left - 1'b1;
      if (pairing_left == 1) begin
        edge_unmarked <= 1'b0;
        mark_unmatched <= 1'b0;
      end
      if (pps_edge && !marked) begin
        if (mark_unmatched) mark_unmatched <= 1'b0;
        else begin
          edge_unmarked <= 1'b1;
          pairing_left <= $bits(pairing_left)'(PAIRING_CYCLES);
        end
      end
      if (marked && !pps_edge) begin
        if (edge_unmarked) edge_unmarked <= 1'b0;
        else begin
          mark_unmatched <= 1'b1;
          pairing_left <= $bits(pairing_left)'(PAIRING_CYCLES);
        end
      end

      // a free-running start has no edge, so its value is taken as the timer starts
      if (marked) resume_slot <= taken_slot;
      else if (conv_running && !running_previous) resume_slot <= next_pps_slot;
      else if (timeline_started && pps_edge && !mark_unmatched) resume_slot <= slot_add(resume_slot, SLOTS_PER_PPS);
    end

  assign resume = timeline_started;

  // read mux
  logic [31:0] status;
  assign status = {24'b0, !conv_clock_present, dac_started, link_up, pps_aligned, conv_running,
                   &lanes_trained[ANTENNAS-1:0], conv_clock_present};

  always_comb begin
    for (int k = 0; k < ENTRIES; k++) entry_value[k] = '0;
    entry_value[ID] = 32'h5152_0001;
    entry_value[VARIANT] = 32'(ANTENNAS);
    entry_value[CONTROL] = {29'b0, control};
    entry_value[START] = {11'b0, start_register};
    entry_value[STATUS] = status;
    entry_value[CURRENT_SLOT] = {17'b0, current_slot};
    entry_value[LOCAL_HIGH] = {16'b0, local_mac[47:32]};
    entry_value[LOCAL_LOW] = local_mac[31:0];
    entry_value[SERVER_HIGH] = {16'b0, server_mac[47:32]};
    entry_value[SERVER_LOW] = server_mac[31:0];
    entry_value[LEAD] = {16'b0, decision_lead};
    entry_value[GUARD] = {16'b0, uplink_guard};
    entry_value[DEFAULT_SLOT] = {24'b0, default_slot};
    entry_value[DEFAULT_FREQUENCY] = default_frequency;
    entry_value[DEFAULT_PHASE] = {16'b0, default_phase};
    entry_value[IMAGE] = BUILD_ID;
    entry_value[RELEASE_NUMBER] = {16'b0, RELEASE};
    entry_value[LOOPBACK] = 32'(loopback);
    entry_value[ZERO_SLOTS] = zero_slots;
    entry_value[FRAME_DROPS] = frame_drops;
    entry_value[CONTROL_DROPS] = {16'b0, control_drops};
    entry_value[UPLINK_DROPS] = {16'b0, uplink_drops};
    entry_value[DEFAULT_SLOTS] = {16'b0, default_slots};
    entry_value[PARITY_ERRORS] = {16'b0, parity_errors};
    entry_value[FCS_LOW] = {16'b0, fcs_errors[15:0]};
    entry_value[FCS_HIGH] = {16'b0, fcs_errors[31:16]};
    entry_value[FOREIGN_FRAMES] = {16'b0, foreign_frames};
    entry_value[PPS_COUNT] = pps_count;
    entry_value[INCOMPLETE_SLOTS] = {16'b0, incomplete_slots};
    entry_value[MDIO_COMMAND] = mdio_command;
    entry_value[MDIO_STATUS] = {mdio_busy, 15'b0, mdio_read_data};
    for (int a = 0; a < ANTENNAS; a++) begin
      entry_value[RX_DELAY + a] = {23'b0, rx_delay[9*a+:9]};
      entry_value[TX_ADVANCE + a] = {23'b0, tx_advance[9*a+:9]};
      entry_value[LANE_STATUS + a] = {13'b0, lane_status[19*a+:19]};
      entry_value[DEFAULT_GAIN + a] = {16'b0, default_gain[16*a+:16]};
      entry_value[RX_POWER + a] = rx_power[32*a+:32];
      entry_value[TX_SATURATIONS + a] = {16'b0, tx_saturations[16*a+:16]};
    end
    entry_value[RX_POWER_SLOT] = {15'b0, rx_power_whole, 1'b0, rx_power_slot};
  end

  // read mux. The word is taken 5 SPI bits after the address is complete, at least 10 ctl cycles later, so
  // after the two decode steps it is registered after an OR over groups of 8 entries and again after the
  // last OR. Without these stages
  // the whole mux was one cone of about 900 LUTs, which the placer packed into a few tiles of the control
  // region where the router could not finish one seed of variant A (runs/congestion-bb8a5d2.md).
  localparam int GROUP = 8;
  localparam int GROUPS = (ENTRIES + GROUP - 1) / GROUP;

  logic [31:0] group_value [GROUPS];
  logic [31:0] partial [GROUPS];
  logic [31:0] combined;

  // an AND-OR rather than a select, so that synthesis finds no clear in the group registers: a clear would
  // take each group's hits as its own LSR net, and those small control sets crowd the control region
  always_comb
    for (int g = 0; g < GROUPS; g++) begin
      group_value[g] = '0;
      for (int k = GROUP * g; k < GROUP * g + GROUP && k < ENTRIES; k++)
        group_value[g] = group_value[g] | (entry_value[k] & {32{hit[k]}});
    end

  always_comb begin
    combined = '0;
    for (int g = 0; g < GROUPS; g++) combined = combined | partial[g];
  end

  always_ff @(posedge clock) begin
    for (int g = 0; g < GROUPS; g++) partial[g] <= group_value[g];
    read_data <= combined;
  end

endmodule
