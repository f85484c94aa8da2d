module adc_receiver #(
  parameter int ANTENNAS = 4,
  parameter int SETTLE_CYCLES = 8,
  parameter int OBSERVE_CYCLES = 64,
  parameter int MIN_WINDOW = 16
) (
  input  logic clock,
  input  logic edge_clock,
  input  logic reset,

  input  logic [7:0] adc_data,
  input  logic [3:0] adc_bit_clock,
  input  logic [3:0] adc_frame_clock,

  output logic strobe,
  output logic [63:0] adc_samples,
  output logic [3:0] trained,
  output logic [75:0] lane_status,
  output logic [3:0] bit_clock_active
);

  localparam int ACTIVITY_CYCLES = 64;

  // common strobe
  always_ff @(posedge clock or posedge reset)
    if (reset) strobe <= 1'b0;
    else strobe <= !strobe;

  // time-out tick of the trackers, one cycle in 1,024
  logic [9:0] tick_count;
  logic tick;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else begin
      tick_count <= tick_count + 1'b1;
      tick <= &tick_count;
    end

  // adc 0's bit clock is the source of this clock, so it needs no monitor of its own
  logic unused_bit_clock;
  assign unused_bit_clock = adc_bit_clock[0];
  assign bit_clock_active[0] = !reset;

  // one controller: the converters are swept together, then aligned in turn
  logic [12*ANTENNAS-1:0] frame_histories;
  logic [ANTENNAS-1:0] handbacks;
  logic [ANTENNAS-1:0] delay_reset;
  logic [ANTENNAS-1:0] frame_move;
  logic [ANTENNAS-1:0] data_move;
  logic direction;
  logic [ANTENNAS-1:0] trained_lanes;
  logic [7*ANTENNAS-1:0] taps;
  logic [2*ANTENNAS-1:0] offsets;
  logic [ANTENNAS-1:0] lates;
  logic [7*ANTENNAS-1:0] half_windows;

  adc_training #(
    .CONVERTERS(ANTENNAS), .SETTLE_CYCLES(SETTLE_CYCLES), .OBSERVE_CYCLES(OBSERVE_CYCLES), .MIN_WINDOW(MIN_WINDOW)
  ) training (
    .clock(clock), .reset(reset), .strobe(strobe), .frame_history(frame_histories), .handback(handbacks),
    .delay_reset(delay_reset), .frame_move(frame_move), .data_move(data_move), .direction(direction),
    .trained(trained_lanes), .tap(taps), .offset(offsets), .late(lates), .half_widest(half_windows)
  );

  for (genvar c = 0; c < 4; c++) begin : converter
    if (c < ANTENNAS) begin : fitted
      logic [3:0] frame_nibble;
      logic [3:0] high_nibble;
      logic [3:0] low_nibble;
      logic [11:0] frame_history;
      logic [10:0] high_history;
      logic [10:0] low_history;
      logic locked;
      logic tracked;
      logic drift_alarm;
      logic search_timeout;
      logic frame_tracker_move;
      logic data_tracker_move;
      logic tracker_direction;
      logic lane_direction;
      logic [6:0] tracker_tap;
      logic [6:0] tap;
      logic [6:0] status_tap;
      logic [1:0] offset;
      logic late;
      logic complete;
      logic [15:0] sample_now;
      logic [15:0] held;
      logic [15:0] sample;
      logic valid;

      // the tracker owns the delay lines while the converter is trained, and training does not move them then
      adc_tracker #(.SETTLE_CYCLES(SETTLE_CYCLES), .OBSERVE_CYCLES(OBSERVE_CYCLES)) tracker (
        .clock(clock), .reset(reset), .strobe(strobe), .tick(tick), .frame_history(frame_history),
        .trained(trained_lanes[c]),
        .trained_tap(taps[7*c +: 7]), .half_window(half_windows[7*c +: 7]), .offset(offset), .late(late),
        .frame_move(frame_tracker_move), .data_move(data_tracker_move), .direction(tracker_direction),
        .tap(tracker_tap), .locked(tracked), .handback(handbacks[c]), .drift_alarm(drift_alarm),
        .search_timeout(search_timeout)
      );

      assign lane_direction = trained_lanes[c] ? tracker_direction : direction;

      adc_lane frame_lane (
        .clock(clock), .edge_clock(edge_clock), .reset(reset), .serial(adc_frame_clock[c]),
        .delay_reset(delay_reset[c]), .delay_move(frame_move[c] || frame_tracker_move),
        .delay_direction(lane_direction), .nibble(frame_nibble)
      );

      adc_lane high_lane (
        .clock(clock), .edge_clock(edge_clock), .reset(reset), .serial(adc_data[2*c]),
        .delay_reset(delay_reset[c]), .delay_move(data_move[c] || data_tracker_move),
        .delay_direction(lane_direction), .nibble(high_nibble)
      );

      adc_lane low_lane (
        .clock(clock), .edge_clock(edge_clock), .reset(reset), .serial(adc_data[2*c+1]),
        .delay_reset(delay_reset[c]), .delay_move(data_move[c] || data_tracker_move),
        .delay_direction(lane_direction), .nibble(low_nibble)
      );

      always_ff @(posedge clock or posedge reset)
        if (reset) begin
          frame_history <= '0;
          high_history <= '0;
          low_history <= '0;
        end else begin
          frame_history <= {frame_history[7:0], frame_nibble};
          high_history <= {high_history[6:0], high_nibble};
          low_history <= {low_history[6:0], low_nibble};
        end

      assign frame_histories[12*c +: 12] = frame_history;
      assign locked = trained_lanes[c] && tracked;
      assign tap = trained_lanes[c] ? tracker_tap : taps[7*c +: 7];
      assign offset = offsets[2*c +: 2];
      assign late = lates[c];

      // re-timing to the strobe
      assign complete = strobe != late;
      assign sample_now = {high_history[4'(offset) +: 8], low_history[4'(offset) +: 8]};

      always_ff @(posedge clock or posedge reset)
        if (reset) begin
          held <= '0;
          sample <= '0;
          valid <= 1'b0;
        end else begin
          if (complete) held <= sample_now;
          if (!strobe) begin
            valid <= locked;
            sample <= !locked ? '0 : complete ? sample_now : held;
          end
        end

      assign adc_samples[16*c +: 16] = sample;
      assign trained[c] = valid;
      // the tap is chosen between training and tracker, so it is registered before it leaves the strip
      always_ff @(posedge clock or posedge reset)
        if (reset) status_tap <= '0;
        else status_tap <= tap;

      assign lane_status[19*c +: 19] = {late, offset, 1'b0, status_tap, 5'b0, search_timeout, drift_alarm, valid};

      // bit clock monitor
      if (c > 0) begin : monitor
        logic [3:0] word;
        logic [3:0] clock_nibble;
        logic [$clog2(ACTIVITY_CYCLES+1)-1:0] quiet;

        IDDRX2F gearing (
          .D(adc_bit_clock[c]), .SCLK(clock), .ECLK(edge_clock), .RST(reset), .ALIGNWD(1'b0),
          .Q0(word[3]), .Q1(word[2]), .Q2(word[1]), .Q3(word[0])
        );

        always_ff @(posedge clock or posedge reset)
          if (reset) begin
            clock_nibble <= '0;
            quiet <= ($clog2(ACTIVITY_CYCLES+1))'(ACTIVITY_CYCLES);
          end else begin
            clock_nibble <= word;
            if (clock_nibble != 4'b0000 && clock_nibble != 4'b1111) quiet <= '0;
            else if (quiet != ($clog2(ACTIVITY_CYCLES+1))'(ACTIVITY_CYCLES)) quiet <= quiet + 1'b1;
          end

        assign bit_clock_active[c] = quiet != ($clog2(ACTIVITY_CYCLES+1))'(ACTIVITY_CYCLES);
      end
    end else begin : unfitted
      logic unused_lanes;
      assign unused_lanes = ^{adc_data[2*c +: 2], adc_frame_clock[c], adc_bit_clock[c]};
      assign adc_samples[16*c +: 16] = '0;
      assign trained[c] = 1'b0;
      assign lane_status[19*c +: 19] = '0;
      assign bit_clock_active[c] = 1'b0;
    end
  end

endmodule
