`timescale 1ps / 1ps

module rgmii_phy #(
  parameter int PORT = 0,
  parameter real START = 3000.0
) (
  output logic rxc,
  output logic rx_ctl,
  output logic [3:0] rxd,
  input logic txc,
  input logic tx_ctl,
  input logic [3:0] txd,
  input logic phy_reset_n,
  input logic receive_reset
);

  import qru_tb_pkg::*;

  localparam int MINIMUM_GAP = 12;

  real ppm = 0.0;
  real drift = 0.0;
  bit clock_enable = 1;
  bit link_status = 1;

  ethernet_frame send_queue[$];
  received_frame receive_queue[$];
  event frame_received;
  int frames_sent = 0;
  int frames_received = 0;
  int errors = 0;
  bit idle = 1;
  bit clock_stopped = 0;

  function automatic real half_period();
    return 4000.0 / (1.0 + ppm * 1.0e-6);
  endfunction

  // a frame cut by a board reset is expected, so errors are only counted while this is set
  bit tolerate_errors = 0;
  int tolerated = 0;

  task automatic error(input string message);
    if (tolerate_errors) begin
      tolerated++;
      return;
    end
    errors++;
    if (errors <= 20) $display("%t rgmii_phy %0d: %s", $realtime, PORT, message);
  endtask

  // receive path, host to engine. Data changes at each half-cycle boundary and RXC moves a
  // quarter period later, which is the delay the PHY adds.
  byte unsigned wire_bytes[$];
  bit wire_errors[$];
  ethernet_frame current;
  int gap = MINIMUM_GAP;
  int frame_byte = 0;

  task automatic load_next_frame();
    byte unsigned body[$];
    logic [31:0] fcs;
    current = send_queue.pop_front();
    body = current.data;
    fcs = crc32(body);
    if (current.corrupt_fcs) fcs = fcs ^ 32'h0000_0001;
    wire_bytes = {};
    wire_errors = {};
    repeat (7) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (body[n]) wire_bytes.push_back(body[n]);
    for (int n = 0; n < 4; n++) wire_bytes.push_back(fcs[8*n +: 8]);
    foreach (wire_bytes[n]) wire_errors.push_back(current.error_byte >= 0 && n == current.error_byte + 8);
    current.start_time = $realtime;
    frame_byte = 0;
  endtask

  function automatic bit ready_to_follow(input ethernet_frame frame, input realtime when);
    if (frame.follows == null) return 1;
    if (frame.follows.start_time == 0.0) return 0;
    return when >= frame.follows.start_time + frame.follow_delay;
  endfunction

  // frames queued while the link was down are lost, as in the host's own interface
  ethernet_frame flushed[$];
  bit reset_seen = 0;
  realtime release_start = 0.0;

  // a frame waiting for the end of the rx reset is kept
  task automatic flush();
    ethernet_frame kept[$];
    while (send_queue.size() != 0) begin
      if (send_queue[0].at_release) kept.push_back(send_queue.pop_front());
      else flushed.push_back(send_queue.pop_front());
    end
    send_queue = kept;
  endtask

  initial begin
    realtime edge_time;
    byte unsigned value;
    bit valid, fault, released;
    rxc = 0;
    rx_ctl = 0;
    rxd = 4'b1101;
    edge_time = START;
    forever begin
      // clock stopped by the case or by the PHY reset
      if (!clock_enable || !phy_reset_n) begin
        rxc = 0;
        clock_stopped = 1;
        wait (clock_enable && phy_reset_n);
        clock_stopped = 0;
        wire_bytes = {};
        wire_errors = {};
        flush();
        gap = 0;
        edge_time = $realtime + half_period();
      end

      // a frame marked at_release starts with the first byte time that begins after the engine's rx
      // domain has left reset, which it can see only after the rising edge that releases it
      released = reset_seen && !receive_reset;
      reset_seen = receive_reset;

      // nested tests, because Verilator may evaluate both sides of && and a handle may be null
      if (wire_bytes.size() == 0 && send_queue.size() != 0) begin
        if (send_queue[0].at_release) begin
          if (released) begin
            load_next_frame();
            release_start = current.start_time;
          end
        end else if (gap >= send_queue[0].gap && send_queue[0].not_before <= edge_time
            && ready_to_follow(send_queue[0], edge_time)) begin
          if (send_queue[0].data.size() == 0) begin
            // an empty frame stands for a pause of the receive clock between frames
            current = send_queue.pop_front();
            rxc = 0;
            clock_stopped = 1;
            #(current.stop_duration);
            clock_stopped = 0;
            gap = 0;
            edge_time = $realtime + half_period();
          end else begin
            load_next_frame();
          end
        end
      end

      if (wire_bytes.size() != 0) begin
        if (current.stop_byte >= 0 && frame_byte == current.stop_byte + 8) begin
          rxc = 0;
          clock_stopped = 1;
          #(current.stop_duration);
          clock_stopped = 0;
          wire_bytes = {};
          wire_errors = {};
          flush();
          gap = 0;
          edge_time = $realtime + half_period();
        end
      end

      if (wire_bytes.size() != 0) begin
        value = wire_bytes.pop_front();
        fault = wire_errors.pop_front();
        valid = 1;
        frame_byte++;
        idle = 0;
        if (wire_bytes.size() == 0) begin
          frames_sent++;
          gap = 0;
          current.end_time = edge_time + 2.0 * half_period();
        end
      end else begin
        value = {2{1'b1, 2'b10, link_status}};
        valid = 0;
        fault = 0;
        idle = send_queue.size() == 0;
        if (gap < MINIMUM_GAP) gap++;
      end

      #(edge_time - $realtime);
      rxd = value[3:0];
      rx_ctl = valid;
      #(half_period() / 2.0);
      rxc = 1;
      edge_time = edge_time + half_period();

      #(edge_time - $realtime);
      rxd = value[7:4];
      rx_ctl = valid ^ fault;
      #(half_period() / 2.0);
      rxc = 0;
      ppm = ppm + drift * 2.0 * half_period() * 1.0e-6;
      if (ppm > 100.0 || ppm < -100.0) drift = -drift;
      edge_time = edge_time + half_period();
    end
  end

  // transmit path, engine to host. TXC comes a quarter period after the data, so the PHY, with its TX
  // delay off, takes each nibble on a TXC edge. Every edge must leave the 1.2 ns of setup and hold
  // that RGMII 2.0 asks of a transmitter with the clock delay built in.
  clocking at_rise @(posedge txc);
    input #1step txd, tx_ctl;
  endclocking

  clocking at_fall @(negedge txc);
    input #1step txd, tx_ctl;
  endclocking

  realtime data_changed = 0.0;
  realtime clock_changed = 0.0;

  always @(txd or tx_ctl)
    if ($realtime > 0.0) begin
      if ($realtime - clock_changed < 1200.0) error("TX data changes less than 1.2 ns after a TXC edge");
      data_changed = $realtime;
    end

  always @(txc)
    if ($realtime > 0.0) begin
      if ($realtime - data_changed < 1200.0) error("TXC edge less than 1.2 ns after a TX data change");
      clock_changed = $realtime;
    end

  initial begin
    byte unsigned frame_bytes[$];
    bit in_frame, had_error;
    int idle_count;
    logic [3:0] low, high;
    logic enable, fault;
    realtime sfd_time;
    in_frame = 0;
    had_error = 0;
    idle_count = MINIMUM_GAP;
    forever begin
      @(at_rise);
      low = at_rise.txd;
      enable = at_rise.tx_ctl;
      @(at_fall);
      high = at_fall.txd;
      fault = at_fall.tx_ctl ^ enable;

      if (enable) begin
        if (!in_frame) begin
          if (idle_count < MINIMUM_GAP)
            error($sformatf("gap of %0d byte times before a frame", idle_count));
          in_frame = 1;
          had_error = 0;
          frame_bytes = {};
        end
        frame_bytes.push_back({high, low});
        if (frame_bytes.size() == 8) sfd_time = $realtime;
        if (fault) had_error = 1;
      end else begin
        if (fault) error("TX_ER without TX_EN");
        if (in_frame) begin
          received_frame frame;
          bit preamble_good;
          frame = new;
          preamble_good = frame_bytes.size() >= 8;
          in_frame = 0;
          idle_count = 1;
          for (int n = 0; n < 7 && preamble_good; n++) preamble_good = frame_bytes[n] == 8'h55;
          if (preamble_good) preamble_good = frame_bytes[7] == 8'hD5;
          frame.port = PORT;
          frame.preamble_good = preamble_good;
          frame.transmit_error = had_error;
          frame.sfd_time = sfd_time;
          frame.fcs_good = 0;
          if (frame_bytes.size() >= 12) begin
            logic [31:0] fcs;
            for (int n = 8; n < frame_bytes.size() - 4; n++) frame.data.push_back(frame_bytes[n]);
            for (int n = 0; n < 4; n++) fcs[8*n +: 8] = frame_bytes[frame_bytes.size() - 4 + n];
            frame.fcs_good = fcs == crc32(frame.data);
          end
          if (!preamble_good) error("bad preamble or SFD");
          if (!frame.fcs_good) error("bad FCS on a transmitted frame");
          if (had_error) error("TX_ER during a frame");
          frames_received++;
          receive_queue.push_back(frame);
          -> frame_received;
        end else if (idle_count < 1000000) begin
          idle_count++;
        end
      end
    end
  end

endmodule
