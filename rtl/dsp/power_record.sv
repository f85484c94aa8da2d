module power_record (
  input  logic        conv_clock,
  input  logic        conv_reset,
  input  logic        record_valid,
  input  logic [31:0] record_power,
  input  logic [14:0] record_slot,
  input  logic        record_whole,

  input  logic        sys_clock,
  input  logic        sys_reset,
  input  logic        restart,
  input  logic [14:0] target,
  output logic [31:0] power,
  output logic        match,
  output logic        whole_match
);

  // the holding register changes only when the chain latches a record, once a slot
  logic        arrived;
  logic [47:0] arrived_data;

  handshake_sync #(.WIDTH(48)) crossing (
    .source_clock(conv_clock), .source_reset(conv_reset),
    .source_valid(record_valid), .source_data({record_whole, record_slot, record_power}), .source_ready(),
    .destination_clock(sys_clock), .destination_reset(sys_reset),
    .destination_valid(arrived), .destination_data(arrived_data)
  );

  // latest record and its match with the slot that the next tick reports. restart holds the record empty
  // while the timer is stopped; it and the target are registered here first, because the tick sits in
  // another region
  logic        present;
  logic        whole;
  logic [14:0] slot;
  logic        restart_held;
  logic [14:0] target_held;
  logic        same_slot;

  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) begin
      present <= 1'b0;
      whole <= 1'b0;
      slot <= '0;
      power <= '0;
      restart_held <= 1'b0;
      target_held <= '0;
      same_slot <= 1'b0;
      match <= 1'b0;
      whole_match <= 1'b0;
    end else begin
      restart_held <= restart;
      target_held <= target;
      if (restart_held) present <= 1'b0;
      else if (arrived) present <= 1'b1;
      if (arrived) {whole, slot, power} <= arrived_data;
      same_slot <= slot == target_held;
      match <= present && same_slot;
      whole_match <= present && whole && same_slot;
    end

endmodule
