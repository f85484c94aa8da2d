module rx_clock_monitor #(
  parameter int TIMEOUT_CYCLES = 125,
  parameter int PRESENT_EDGES = 8
) (
  input  logic clock,
  input  logic reset,
  input  logic rx_clock,
  output logic present
);

  localparam int SILENCE_BITS = $clog2(TIMEOUT_CYCLES);
  localparam int EDGE_BITS = $clog2(PRESENT_EDGES + 1);

  // divided receive clock. It has no reset because it must keep running while the rx domain is held in reset,
  // and its initial value only keeps four-state simulation defined.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] divider = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge rx_clock)
    divider <= divider + 1'b1;

  logic                    toggle;
  logic                    toggle_previous;
  logic [SILENCE_BITS-1:0] silence;
  logic [EDGE_BITS-1:0]    edges;

  sync_bit toggle_sync (
    .clock(clock), .reset(reset), .data_in(divider[2]), .data_out(toggle)
  );

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      toggle_previous <= 1'b0;
      silence <= '0;
      edges <= '0;
      present <= 1'b0;
    end else begin
      toggle_previous <= toggle;
      if (toggle != toggle_previous) begin
        silence <= '0;
        if (edges != EDGE_BITS'(PRESENT_EDGES)) edges <= edges + 1'b1;
      end else if (silence == SILENCE_BITS'(TIMEOUT_CYCLES - 1)) begin
        edges <= '0;
      end else begin
        silence <= silence + 1'b1;
      end
      present <= (edges == EDGE_BITS'(PRESENT_EDGES));
    end

endmodule
