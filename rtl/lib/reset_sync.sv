module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clock,
  input  logic reset_in,
  output logic reset
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // kept, so that local copies of one reset are not merged back into a single high-fanout net
  (* keep *)
  always_ff @(posedge clock or posedge reset_in)
    if (reset_in) chain <= '1;
    else chain <= {chain[STAGES-2:0], 1'b0};

  assign reset = chain[STAGES-1];

endmodule
