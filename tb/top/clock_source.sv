`timescale 1ps / 1ps

module clock_source #(
  parameter real FREQUENCY = 25.0e6,
  parameter real START = 1000.0
) (
  output logic clock
);

  real ppm = 0.0;
  real drift = 0.0;
  real ppm_limit = 100.0;
  bit running = 1;
  realtime edge_time;

  function automatic real half_period();
    return 0.5e12 / (FREQUENCY * (1.0 + ppm * 1.0e-6));
  endfunction

  // drift is in ppm per microsecond and turns back at the limit
  initial begin
    clock = 0;
    edge_time = START;
    forever begin
      if (!running) begin
        wait (running);
        edge_time = $realtime + half_period();
      end
      #(edge_time - $realtime);
      clock = ~clock;
      ppm = ppm + drift * half_period() * 1.0e-6;
      if (ppm > ppm_limit || ppm < -ppm_limit) drift = -drift;
      edge_time = edge_time + half_period();
    end
  end

endmodule
