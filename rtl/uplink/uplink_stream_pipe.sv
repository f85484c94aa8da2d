module uplink_stream_pipe #(
  parameter int STAGES = 4
) (
  // without stages the pipe is wires and leaves clock and reset unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       clock,
  input  logic       reset,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic       source_valid,
  input  logic       source_last,
  input  logic [7:0] source_data,
  output logic       source_credit,

  output logic       sink_valid,
  output logic       sink_last,
  output logic [7:0] sink_data,
  input  logic       sink_credit
);

  if (STAGES == 0) begin : direct
    assign sink_valid = source_valid;
    assign sink_last = source_last;
    assign sink_data = source_data;
    assign source_credit = sink_credit;
  end else begin : staged
    logic [STAGES-1:0] valid;
    logic [STAGES-1:0] last;
    logic [7:0]        data [STAGES];
    logic [STAGES-1:0] credit;

    // one register per stage each way, kept free of back-pressure by the credit loop
    always_ff @(posedge clock or posedge reset)
      if (reset) begin
        valid <= '0;
        credit <= '0;
      end else begin
        valid[0] <= source_valid;
        credit[0] <= sink_credit;
        for (int stage = 1; stage < STAGES; stage++) begin
          valid[stage] <= valid[stage-1];
          credit[stage] <= credit[stage-1];
        end
      end

    always_ff @(posedge clock) begin
      last[0] <= source_last;
      data[0] <= source_data;
      for (int stage = 1; stage < STAGES; stage++) begin
        last[stage] <= last[stage-1];
        data[stage] <= data[stage-1];
      end
    end

    assign sink_valid = valid[STAGES-1];
    assign sink_last = last[STAGES-1];
    assign sink_data = data[STAGES-1];
    assign source_credit = credit[STAGES-1];
  end

endmodule
