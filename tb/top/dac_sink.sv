`timescale 1ps / 1ps

module dac_sink #(
  parameter int ANTENNAS = 4
) (
  input logic [7:0] dac_data,
  input logic [3:0] dac_clock
);

  localparam real NOMINAL_BIT = 1.0e12 / 491.52e6;

  longint sample_index = 0;
  int log_file = 0;
  int frame_errors = 0;
  int idle_errors = 0;
  bit tolerate_frame_errors = 0;
  logic [15:0] last_sample[4];

  // every change of a lane or frame clock is logged with its time, and each sample is decoded
  // at the next rising edge of dac_clock[0] from the value held in the middle of each bit. This
  // adds no event times of its own.
  realtime change_time[$];
  logic [11:0] change_value[$];

  always @(dac_data, dac_clock) begin
    change_time.push_back($realtime);
    change_value.push_back({dac_clock, dac_data});
  end

  function automatic logic [11:0] value_at(input realtime when);
    logic [11:0] value = change_value[0];
    foreach (change_time[n]) begin
      if (change_time[n] > when) break;
      value = change_value[n];
    end
    return value;
  endfunction

  initial begin
    realtime rise, previous_rise;
    real bit_time;
    logic [11:0] value;
    logic [7:0] lane_value[8];
    logic [7:0] frame_value[4];
    previous_rise = -1.0;
    forever begin
      @(posedge dac_clock[0]);
      rise = $realtime;
      if (previous_rise >= 0.0 && rise - previous_rise < 10.0 * NOMINAL_BIT && change_time.size() != 0) begin
        bit_time = (rise - previous_rise) / 8.0;
        for (int b = 0; b < 8; b++) begin
          value = value_at(previous_rise + (real'(b) + 0.5) * bit_time);
          for (int lane = 0; lane < 8; lane++) lane_value[lane][7 - b] = value[lane];
          for (int d = 0; d < 4; d++) frame_value[d][7 - b] = value[8 + d];
        end
        record(lane_value, frame_value);
      end
      previous_rise = rise;

      // keep the last value before this edge and anything at the edge
      while (change_time.size() > 1 && change_time[1] < rise) begin
        void'(change_time.pop_front());
        void'(change_value.pop_front());
      end
    end
  end

  task automatic record(input logic [7:0] lane_value[8], input logic [7:0] frame_value[4]);
    for (int d = 0; d < 4; d++) begin
      last_sample[d] = {lane_value[2*d], lane_value[2*d+1]};
      if (frame_value[d] != 8'hF0 && !tolerate_frame_errors) begin
        if (frame_errors < 5)
          $display("%t dac_sink: DAC %0d frame clock %b at sample %0d", $realtime, d,
                   frame_value[d], sample_index);
        frame_errors++;
      end
      if (d >= ANTENNAS && last_sample[d] != 0) begin
        if (idle_errors < 5)
          $display("%t dac_sink: unfitted DAC %0d drives %h at sample %0d", $realtime, d,
                   last_sample[d], sample_index);
        idle_errors++;
      end
    end
    if (log_file != 0)
      $fwrite(log_file, "%0d %h %h %h %h\n", sample_index, last_sample[0], last_sample[1],
              last_sample[2], last_sample[3]);
    sample_index++;
  endtask

endmodule
