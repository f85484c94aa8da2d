module ethernet_mac
  import ethernet_pkg::*;
(
  input  logic       sys_clock,
  input  logic       sys_reset,
  input  logic       transmit_clock,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,

  input  logic [7:0] tx_data,
  input  logic       tx_valid,
  input  logic       tx_last,
  output logic       tx_ready,
  output logic       tx_underrun,

  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_last,
  output logic       rx_good,
  output logic       rx_fcs_error,
  output logic       rx_overflow,

  output logic       link_up
);

  // transmit
  logic [7:0] tx_line_data;
  logic       tx_line_enable;
  logic       tx_line_control;

  mac_transmit transmit (
    .clock(sys_clock), .reset(sys_reset),
    .tx_data(tx_data), .tx_valid(tx_valid), .tx_last(tx_last), .tx_ready(tx_ready), .tx_underrun(tx_underrun),
    .line_data(tx_line_data), .line_enable(tx_line_enable), .line_control(tx_line_control)
  );

  rgmii_output transmit_pins (
    .clock(sys_clock), .transmit_clock(transmit_clock),
    .line_data(tx_line_data), .line_enable(tx_line_enable), .line_control(tx_line_control),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd)
  );

  // receive clock monitor and rx domain reset
  logic rx_clock_present;
  logic rx_reset_request;
  logic rx_clock_lost;
  logic rx_reset;

  rx_clock_monitor monitor (
    .clock(sys_clock), .reset(sys_reset), .rx_clock(rgmii_rxc), .present(rx_clock_present)
  );

  // two copies: one only drives the asynchronous reset, the other is used by sys logic
  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) begin
      rx_reset_request <= 1'b1;
      rx_clock_lost <= 1'b1;
    end else begin
      rx_reset_request <= !rx_clock_present;
      rx_clock_lost <= !rx_clock_present;
    end

  reset_sync rx_reset_sync (
    .clock(rgmii_rxc), .reset_in(rx_reset_request), .reset(rx_reset)
  );

  // receive, rx domain
  logic [7:0]            rx_line_data;
  logic                  rx_line_valid;
  logic                  rx_line_error;
  logic                  fifo_write;
  logic [ENTRY_BITS-1:0] fifo_write_entry;
  logic                  fifo_full;
  logic                  rx_link_status;

  rgmii_input receive_pins (
    .clock(rgmii_rxc), .rgmii_rx_ctl(rgmii_rx_ctl), .rgmii_rxd(rgmii_rxd),
    .line_data(rx_line_data), .line_valid(rx_line_valid), .line_error(rx_line_error)
  );

  mac_receive receive (
    .clock(rgmii_rxc), .reset(rx_reset),
    .line_data(rx_line_data), .line_valid(rx_line_valid), .line_error(rx_line_error),
    .fifo_write(fifo_write), .fifo_entry(fifo_write_entry), .fifo_full(fifo_full),
    .link_status(rx_link_status)
  );

  // rx to sys crossing
  logic [ENTRY_BITS-1:0] fifo_entry;
  logic                  fifo_valid;

  receive_fifo #(.WIDTH(ENTRY_BITS), .ADDRESS_BITS(9)) crossing (
    .write_clock(rgmii_rxc), .write_reset(rx_reset),
    .write_enable(fifo_write), .write_data(fifo_write_entry), .write_full(fifo_full),
    .read_clock(sys_clock), .read_reset(sys_reset),
    .read_valid(fifo_valid), .read_data(fifo_entry)
  );

  // receive, sys domain. The fifo output comes straight from block ram, so it is registered before any logic.
  logic [ENTRY_BITS-1:0] entry;
  logic                  entry_valid;
  logic                  entry_last;
  logic [1:0]            entry_status;
  logic                  frame_open;

  assign entry_last = entry[10];
  assign entry_status = entry[9:8];

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) begin
      entry <= '0;
      entry_valid <= 1'b0;
    end else begin
      if (fifo_valid) entry <= fifo_entry;
      entry_valid <= fifo_valid;
    end

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) begin
      rx_data <= '0;
      rx_valid <= 1'b0;
      rx_last <= 1'b0;
      rx_good <= 1'b0;
      rx_fcs_error <= 1'b0;
      rx_overflow <= 1'b0;
      frame_open <= 1'b0;
    end else if (entry_valid || !rx_clock_lost) begin
      rx_data <= entry[7:0];
      rx_valid <= entry_valid;
      rx_last <= entry_valid && entry_last;
      rx_good <= entry_valid && entry_last && entry_status == STATUS_GOOD;
      rx_fcs_error <= entry_valid && entry_last && entry_status == STATUS_FCS_ERROR;
      rx_overflow <= entry_valid && entry_last && entry_status == STATUS_OVERFLOW;
      if (entry_valid) frame_open <= !entry_last;
    end else begin
      // the rx domain is held in reset and the fifo is empty, so a frame already started is closed here as bad
      rx_data <= '0;
      rx_valid <= frame_open;
      rx_last <= frame_open;
      rx_good <= 1'b0;
      rx_fcs_error <= 1'b0;
      rx_overflow <= 1'b0;
      frame_open <= 1'b0;
    end

  // link status
  logic link_status;

  sync_bit link_sync (
    .clock(sys_clock), .reset(sys_reset), .data_in(rx_link_status), .data_out(link_status)
  );

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) link_up <= 1'b0;
    else link_up <= rx_clock_present && link_status;

endmodule
