// the receiver on its own pins with the board clocks, every output folded into one pin
module adc_pinned (
  input  logic       clock_25m,
  input  logic       reset_n,
  input  logic [7:0] adc_data,
  input  logic [3:0] adc_bit_clock,
  input  logic [3:0] adc_frame_clock,
  output logic       observe
);

  logic conv_clock, conv_edge_clock, conv_reset;
  logic ctl_clock, ctl_reset, conv_clock_present, conv_clock_lost;
  logic strobe;
  logic [63:0] adc_samples;
  logic [3:0] trained;
  logic [75:0] lane_status;
  logic [3:0] bit_clock_active;
  logic [143:0] outputs;
  logic [15:0] fold;
  logic conv_observe;
  logic conv_observe_ctl;

  board_clocks clocks (
    .clock_25m(clock_25m), .reset_n(reset_n), .adc_bit_clock(adc_bit_clock[0]),
    .conv_clock(conv_clock), .conv_edge_clock(conv_edge_clock), .conv_reset(conv_reset),
    .dac_clock(), .dac_edge_clock(), .dac_reset(),
    .sys_clock(), .sys_reset(), .ctl_clock(ctl_clock), .ctl_reset(ctl_reset),
    .conv_clock_present(conv_clock_present), .conv_clock_lost(conv_clock_lost), .conv_clock_lost_clear(1'b0)
  );

  adc_receiver receiver (
    .clock(conv_clock), .edge_clock(conv_edge_clock), .reset(conv_reset),
    .adc_data(adc_data), .adc_bit_clock(adc_bit_clock), .adc_frame_clock(adc_frame_clock),
    .strobe(strobe), .adc_samples(adc_samples), .trained(trained), .lane_status(lane_status),
    .bit_clock_active(bit_clock_active)
  );

  // two register levels of folding, so the fold never sets the critical path
  assign outputs = {4'b0, lane_status, adc_samples};

  always_ff @(posedge conv_clock) begin
    for (int i = 0; i < 16; i++) fold[i] <= ^outputs[9*i +: 9];
    conv_observe <= ^{fold, trained, bit_clock_active, strobe};
  end

  sync_bit observe_sync (.clock(ctl_clock), .reset(ctl_reset), .data_in(conv_observe), .data_out(conv_observe_ctl));

  always_ff @(posedge ctl_clock) observe <= conv_observe_ctl ^ conv_clock_present ^ conv_clock_lost;

endmodule
