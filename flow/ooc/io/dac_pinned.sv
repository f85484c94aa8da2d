// the transmitter on its own pins with the board clocks, fed by a counting source in conv
module dac_pinned (
  input  logic       clock_25m,
  input  logic       reset_n,
  input  logic       adc_bit_clock,
  output logic [7:0] dac_data,
  output logic [3:0] dac_clock,
  output logic       observe
);

  logic conv_clock, conv_edge_clock, conv_reset;
  logic dac_domain_clock, dac_edge_clock, dac_reset;
  logic ctl_clock, ctl_reset;
  logic strobe;
  logic [63:0] dac_samples;
  logic started, underflow;
  logic started_ctl, underflow_ctl;

  board_clocks clocks (
    .clock_25m(clock_25m), .reset_n(reset_n), .adc_bit_clock(adc_bit_clock),
    .conv_clock(conv_clock), .conv_edge_clock(conv_edge_clock), .conv_reset(conv_reset),
    .dac_clock(dac_domain_clock), .dac_edge_clock(dac_edge_clock), .dac_reset(dac_reset),
    .sys_clock(), .sys_reset(), .ctl_clock(ctl_clock), .ctl_reset(ctl_reset),
    .conv_clock_present(), .conv_clock_lost(), .conv_clock_lost_clear(1'b0)
  );

  always_ff @(posedge conv_clock or posedge conv_reset)
    if (conv_reset) begin
      strobe <= 1'b0;
      dac_samples <= '0;
    end else begin
      strobe <= !strobe;
      if (strobe) dac_samples <= {dac_samples[62:0], dac_samples[63] ^ dac_samples[62] ^ dac_samples[60] ^
                                  dac_samples[59] ^ 1'b1};
    end

  dac_transmitter transmitter (
    .conv_clock(conv_clock), .conv_reset(conv_reset), .strobe(strobe), .dac_samples(dac_samples),
    .dac_clock(dac_domain_clock), .dac_edge_clock(dac_edge_clock), .dac_reset(dac_reset),
    .dac_data(dac_data), .dac_frame_clock(dac_clock), .started(started), .underflow(underflow)
  );

  sync_bit started_sync (.clock(ctl_clock), .reset(ctl_reset), .data_in(started), .data_out(started_ctl));
  sync_bit underflow_sync (.clock(ctl_clock), .reset(ctl_reset), .data_in(underflow), .data_out(underflow_ctl));

  always_ff @(posedge ctl_clock) observe <= started_ctl ^ underflow_ctl;

endmodule
