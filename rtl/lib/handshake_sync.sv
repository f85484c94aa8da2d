module handshake_sync #(
  parameter int WIDTH = 1
) (
  input  logic             source_clock,
  input  logic             source_reset,
  input  logic             source_valid,
  input  logic [WIDTH-1:0] source_data,
  output logic             source_ready,

  input  logic             destination_clock,
  input  logic             destination_reset,
  output logic             destination_valid,
  output logic [WIDTH-1:0] destination_data
);

  // both toggles are cleared while either side is in reset, so a reset can neither invent nor replay an event
  logic source_local_reset;
  logic destination_local_reset;
  logic source_peer_reset;
  logic destination_peer_reset;

  reset_sync source_peer (.clock(source_clock), .reset_in(destination_reset), .reset(source_peer_reset));
  reset_sync destination_peer (.clock(destination_clock), .reset_in(source_reset), .reset(destination_peer_reset));

  assign source_local_reset = source_reset | source_peer_reset;
  assign destination_local_reset = destination_reset | destination_peer_reset;

  logic request;
  logic acknowledge;
  logic request_synced;
  logic acknowledge_synced;
  logic [WIDTH-1:0] held;

  // source side

  sync_bit acknowledge_sync (
    .clock(source_clock), .reset(source_local_reset),
    .data_in(acknowledge), .data_out(acknowledge_synced)
  );

  // ready is a register, so that the enable of a wide held word starts from a flip-flop; it drops in the
  // cycle after a transfer starts and returns once the acknowledge has come back
  always_ff @(posedge source_clock or posedge source_local_reset)
    if (source_local_reset) begin
      request <= 1'b0;
      held <= '0;
      source_ready <= 1'b0;
    end else if (source_valid && source_ready) begin
      request <= !request;
      held <= source_data;
      source_ready <= 1'b0;
    end else begin
      source_ready <= (request == acknowledge_synced);
    end

  // destination side
  sync_bit request_sync (
    .clock(destination_clock), .reset(destination_local_reset),
    .data_in(request), .data_out(request_synced)
  );

  always_ff @(posedge destination_clock or posedge destination_local_reset)
    if (destination_local_reset) begin
      acknowledge <= 1'b0;
      destination_valid <= 1'b0;
      destination_data <= '0;
    end else begin
      destination_valid <= 1'b0;
      if (request_synced != acknowledge) begin
        acknowledge <= request_synced;
        destination_valid <= 1'b1;
        destination_data <= held;
      end
    end

endmodule
