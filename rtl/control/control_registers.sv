module control_registers
  import qru_pkg::*;
#(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = SLOT_CYCLES_FULL,
  parameter int SLOTS_PER_PPS = 2000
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
  input  logic [15:0] incomplete_slots
);

  localparam int SYS_SLOT = SLOT_CYCLES / 3072 * 3125;
  localparam logic [15:0] LEAD_DEFAULT = 16'(SYS_SLOT * 16 / 125);

  logic write_strobe;
  logic [15:0] address;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] read_selected;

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

  assign timer_enable = control[0];
  assign free_run = control[1];
  assign phy_reset = control[2];
  // sfn x 20 as two shifts, so no multiplier is used for a constant
  assign start_slot = 15'({start_register[9:0], 4'b0}) + 15'({start_register[9:0], 2'b0}) + 15'(start_register[20:16]);
  assign default_config = {default_slot[1:0], default_slot[7:4], default_frequency, default_phase};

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
      mdio_start <= 1'b0;
      mdio_command <= '0;
    end else begin
      mdio_start <= 1'b0;
      if (write_strobe) begin
        case (address)
          16'h0008: control <= write_data[2:0];
          16'h000C: start_register <= {write_data[20:16], 6'b0, write_data[9:0]};
          16'h0020: local_mac[47:32] <= write_data[15:0];
          16'h0024: local_mac[31:0] <= write_data;
          16'h0028: server_mac[47:32] <= write_data[15:0];
          16'h002C: server_mac[31:0] <= write_data;
          16'h0030: decision_lead <= write_data[15:0];
          16'h0034: uplink_guard <= write_data[15:0];
          16'h0040: default_slot <= {write_data[7:4], 2'b0, write_data[1:0]};
          16'h0044: default_frequency <= write_data;
          16'h0048: default_phase <= write_data[15:0];
          16'h0200: if (!mdio_busy) begin
            mdio_command <= write_data;
            mdio_start <= 1'b1;
          end
          default: ;
        endcase
        for (int a = 0; a < ANTENNAS; a++) begin
          if (address == 16'(16'h0080 + 4 * a)) rx_delay[9*a+:9] <= write_data[8:0];
          if (address == 16'(16'h0090 + 4 * a)) tx_advance[9*a+:9] <= write_data[8:0];
        end
      end
    end

  // pps edges and the slot number that the next edge starts, kept through a converter clock loss
  logic pps_synced;
  logic pps_previous;
  logic [31:0] pps_count;
  logic timeline_started;

  sync_bit pps_sync (.clock(clock), .reset(reset), .data_in(pps), .data_out(pps_synced));

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      pps_previous <= 1'b0;
      pps_count <= '0;
      timeline_started <= 1'b0;
      resume_slot <= '0;
    end else begin
      pps_previous <= pps_synced;
      if (pps_synced && !pps_previous) pps_count <= pps_count + 1'b1;

      if (!timer_enable) timeline_started <= 1'b0;
      else if (conv_running) timeline_started <= 1'b1;

      if (conv_running) resume_slot <= next_pps_slot;
      else if (timeline_started && pps_synced && !pps_previous) resume_slot <= slot_add(resume_slot, SLOTS_PER_PPS);
    end

  assign resume = timeline_started;

  // read mux
  logic [31:0] status;
  assign status = {24'b0, !conv_clock_present, dac_started, link_up, pps_aligned, conv_running,
                   &lanes_trained[ANTENNAS-1:0], conv_clock_present};

  always_comb begin
    read_selected = '0;
    case (address)
      16'h0000: read_selected = 32'h5152_0001;
      16'h0004: read_selected = 32'(ANTENNAS);
      16'h0008: read_selected = {29'b0, control};
      16'h000C: read_selected = {11'b0, start_register};
      16'h0010: read_selected = status;
      16'h0014: read_selected = {17'b0, current_slot};
      16'h0020: read_selected = {16'b0, local_mac[47:32]};
      16'h0024: read_selected = local_mac[31:0];
      16'h0028: read_selected = {16'b0, server_mac[47:32]};
      16'h002C: read_selected = server_mac[31:0];
      16'h0030: read_selected = {16'b0, decision_lead};
      16'h0034: read_selected = {16'b0, uplink_guard};
      16'h0040: read_selected = {24'b0, default_slot};
      16'h0044: read_selected = default_frequency;
      16'h0048: read_selected = {16'b0, default_phase};
      16'h0100: read_selected = zero_slots;
      16'h0104: read_selected = frame_drops;
      16'h0108: read_selected = {16'b0, control_drops};
      16'h010C: read_selected = {16'b0, uplink_drops};
      16'h0110: read_selected = {16'b0, default_slots};
      16'h0114: read_selected = {16'b0, parity_errors};
      16'h0118: read_selected = {16'b0, fcs_errors[15:0]};
      16'h011C: read_selected = {16'b0, fcs_errors[31:16]};
      16'h0120: read_selected = {16'b0, foreign_frames};
      16'h0124: read_selected = pps_count;
      16'h0128: read_selected = {16'b0, incomplete_slots};
      16'h0200: read_selected = mdio_command;
      16'h0204: read_selected = {mdio_busy, 15'b0, mdio_read_data};
      default: ;
    endcase
    for (int a = 0; a < ANTENNAS; a++) begin
      if (address == 16'(16'h0080 + 4 * a)) read_selected = {23'b0, rx_delay[9*a+:9]};
      if (address == 16'(16'h0090 + 4 * a)) read_selected = {23'b0, tx_advance[9*a+:9]};
    end
    for (int c = 0; c < 4; c++)
      if (address == 16'(16'h00C0 + 4 * c) && c < ANTENNAS) read_selected = {13'b0, lane_status[19*c+:19]};
  end

  // the word is shifted out 5 SPI bits after the address is complete, at least 50 ctl cycles, so the mux
  // is registered
  always_ff @(posedge clock)
    read_data <= read_selected;

endmodule
