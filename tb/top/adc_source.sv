`timescale 1ps / 1ps

module adc_source #(
  parameter int ANTENNAS = 4
) (
  output logic [7:0] adc_data,
  output logic [3:0] adc_bit_clock,
  output logic [3:0] adc_frame_clock
);

  localparam real SAMPLE_RATE = 61.44e6;
  localparam real PI = 3.14159265358979323846;

  real ppm = 0.0;
  bit running = 1;
  longint sample_index = 0;
  int log_file = 0;

  real tone_frequency[4];
  real tone_amplitude[4];
  real tone_phase[4];
  int noise_amplitude[4];
  logic [31:0] noise_state[4];

  // skews in ps against the bit boundary, which training has to absorb. They come from a small
  // set because every distinct edge time costs the simulator a full evaluation.
  localparam int SKEWS = 3;
  int skew_value[SKEWS] = '{90, 170, 250};
  int lane_group[8] = '{0, 2, 1, 0, 2, 1, 1, 2};
  int frame_group[4] = '{1, 0, 2, 1};

  logic [15:0] sample_value[4];
  int bit_number = 0;

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  task automatic load_tones(input string path);
    int file, converter, count;
    real frequency, amplitude, phase;
    int noise;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "adc_source: cannot open %s", path);
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      count = $sscanf(line, "%d %f %f %f %d", converter, frequency, amplitude, phase, noise);
      if (count != 5 || converter < 0 || converter > 3) $fatal(1, "adc_source: bad line in %s: %s", path, line);
      tone_frequency[converter] = frequency;
      tone_amplitude[converter] = amplitude;
      tone_phase[converter] = phase * PI / 180.0;
      noise_amplitude[converter] = noise;
    end
    $fclose(file);
  endtask

  function automatic logic [15:0] next_sample(input int converter);
    real angle, value;
    int noise, rounded;
    noise_state[converter] = xorshift(noise_state[converter]);
    if (converter >= ANTENNAS) return noise_state[converter][15:0];
    angle = 2.0 * PI * tone_frequency[converter] / SAMPLE_RATE * real'(sample_index) + tone_phase[converter];
    value = tone_amplitude[converter] * $sin(angle);
    noise = int'(noise_state[converter] % (2 * noise_amplitude[converter] + 1)) - noise_amplitude[converter];
    rounded = $rtoi(value + (value < 0.0 ? -0.5 : 0.5)) + noise;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return rounded[15:0];
  endfunction

  initial begin
    string path;
    for (int c = 0; c < 4; c++) begin
      tone_frequency[c] = 0.0;
      tone_amplitude[c] = 0.0;
      tone_phase[c] = 0.0;
      noise_amplitude[c] = 0;
      noise_state[c] = 32'h1234_5678 + 32'(c) * 32'h0101_0101;
    end
    if ($value$plusargs("adc_tones=%s", path)) load_tones(path);
  end

  // one boundary per bit time; the bit clocks toggle on the boundary and the lanes follow
  initial begin
    realtime edge_time;
    logic [7:0] lane_bits;
    logic [3:0] frame_bits;
    adc_data = 0;
    adc_bit_clock = 0;
    adc_frame_clock = 0;
    edge_time = 2000.0;
    forever begin
      if (bit_number == 0 && !running) begin
        wait (running);
        edge_time = $realtime + 1000.0;
      end
      #(edge_time - $realtime);
      if (bit_number == 0) begin
        for (int c = 0; c < 4; c++) sample_value[c] = next_sample(c);
        if (log_file != 0)
          $fwrite(log_file, "%0d %h %h %h %h\n", sample_index, sample_value[0], sample_value[1],
                  sample_value[2], sample_value[3]);
        sample_index++;
      end
      for (int c = 0; c < 4; c++) begin
        lane_bits[2*c] = sample_value[c][15 - bit_number];
        lane_bits[2*c+1] = sample_value[c][7 - bit_number];
        frame_bits[c] = bit_number < 4;
      end
      adc_bit_clock = {4{bit_number[0] == 1'b0}};
`ifdef ZERO_DELAY_CELLS
      // without input delays the bits change half a bit after the clock edge, so every edge samples the
      // middle of a bit, and one event time serves all lanes
      #(0.5e12 / (2.0 * 245.76e6 * (1.0 + ppm * 1.0e-6)));
      adc_data = lane_bits;
      adc_frame_clock = frame_bits;
`else
      for (int group = 0; group < SKEWS; group++) begin
        #(skew_value[group] - (group == 0 ? 0 : skew_value[group-1]));
        for (int lane = 0; lane < 8; lane++)
          if (lane_group[lane] == group) adc_data[lane] = lane_bits[lane];
        for (int c = 0; c < 4; c++)
          if (frame_group[c] == group) adc_frame_clock[c] = frame_bits[c];
      end
`endif
      bit_number = (bit_number + 1) % 8;
      edge_time = edge_time + 1.0e12 / (2.0 * 245.76e6 * (1.0 + ppm * 1.0e-6));
    end
  end

endmodule
