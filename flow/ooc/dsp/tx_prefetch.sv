module tx_prefetch #(
  parameter int ANTENNAS = 4
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        strobe,
  input  logic        boundary,
  input  logic [14:0] boundary_slot,
  input  logic        boundary_enable,
  input  logic        boundary_link_up,
  input  logic [31:0] boundary_frequency,
  input  logic [15:0] boundary_phase,
  input  logic [15:0] boundary_gain,
  output logic [15:0] dac_sample,
  output logic        slot_zeroed,
  output logic        sample_error,
  output logic [15:0] saturations,

  input  logic        write_clock,
  input  logic        write_reset,
  input  logic        write_enable,
  input  logic [35:0] write_data,
  output logic        write_full,
  output logic [9:0]  write_count
);

  // boundary registered beside the chain, as in the top level, so that the gate's
  // compares start from flip-flops and are timed
  logic        boundary_local;
  logic [14:0] slot_local;
  logic        enable_local;
  logic        link_up_local;
  logic [31:0] frequency_local;
  logic [15:0] phase_local;
  logic [15:0] gain_local;
  logic        strobe_local;

  always_ff @(posedge clock) begin
    boundary_local <= boundary && !reset;
    slot_local <= boundary_slot;
    enable_local <= boundary_enable;
    link_up_local <= boundary_link_up;
    frequency_local <= boundary_frequency;
    phase_local <= boundary_phase;
    gain_local <= boundary_gain;
    strobe_local <= !reset && !strobe;
  end

  logic [35:0] fifo_data;
  logic        fifo_empty;
  logic        fifo_read;

  async_fifo #(.WIDTH(36), .ADDRESS_BITS(9)) prefetch (
    .write_clock  (write_clock),
    .write_reset  (write_reset),
    .write_enable (write_enable),
    .write_data   (write_data),
    .write_full   (write_full),
    .write_count  (write_count),
    .read_clock   (clock),
    .read_reset   (reset),
    .read_enable  (fifo_read),
    .read_data    (fifo_data),
    .read_empty   (fifo_empty)
  );

  tx_chain #(.ANTENNAS(ANTENNAS)) chain (
    .clock              (clock),
    .reset              (reset),
    .strobe             (strobe_local),
    .boundary           (boundary_local),
    .boundary_slot      (slot_local),
    .boundary_enable    (enable_local),
    .boundary_link_up   (link_up_local),
    .boundary_frequency (frequency_local),
    .boundary_phase     (phase_local),
    .boundary_gain      (gain_local),
    .prefetch_data      (fifo_data),
    .prefetch_empty     (fifo_empty),
    .prefetch_read      (fifo_read),
    .dac_sample         (dac_sample),
    .slot_zeroed        (slot_zeroed),
    .sample_error       (sample_error),
    .saturations        (saturations)
  );

endmodule
