module mdio_master #(
  parameter int DIVIDER = 20
) (
  input  logic        clock,
  input  logic        reset,

  input  logic        start,
  input  logic [1:0]  op,
  input  logic [4:0]  phy,
  input  logic [4:0]  register_address,
  input  logic [15:0] write_data,
  output logic        busy,
  output logic [15:0] read_data,

  output logic        mdc,
  inout  wire         mdio
);

  localparam int HALF = DIVIDER / 2;
  localparam int PHASE_BITS = $clog2(DIVIDER);
  localparam logic [1:0] OP_READ = 2'b10;

  logic [63:0]           frame;
  logic [5:0]            bit_index;
  logic [PHASE_BITS-1:0] phase;
  logic                  reading;
  logic                  mdio_out;
  logic                  mdio_release;
  logic                  mdio_pad;
  logic                  mdio_in;
  logic [15:0]           captured;

  BB pad (
    .I(mdio_out), .T(mdio_release), .O(mdio_pad), .B(mdio)
  );

  sync_bit input_sync (
    .clock(clock), .reset(reset), .data_in(mdio_pad), .data_out(mdio_in)
  );

  // clause 22 frame: preamble, start, op, phy, register, turnaround, data. MDIO changes while MDC is low and the
  // phy samples it on the rising edge; read data is taken just before the rising edge that ends each bit.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      busy <= 1'b0;
      read_data <= '0;
      mdc <= 1'b0;
      frame <= '0;
      bit_index <= '0;
      phase <= '0;
      reading <= 1'b0;
      mdio_out <= 1'b1;
      mdio_release <= 1'b1;
      captured <= '0;
    end else if (!busy) begin
      mdc <= 1'b0;
      mdio_release <= 1'b1;
      if (start) begin
        busy <= 1'b1;
        reading <= (op == OP_READ);
        frame <= {32'hFFFFFFFF, 2'b01, op, phy, register_address, 2'b10, write_data};
        bit_index <= '0;
        phase <= '0;
      end
    end else begin
      phase <= (phase == PHASE_BITS'(DIVIDER - 1)) ? '0 : phase + 1'b1;

      if (phase == 0) begin
        mdc <= 1'b0;
        mdio_out <= frame[63];
        mdio_release <= reading && bit_index >= 46;
      end

      if (phase == PHASE_BITS'(HALF - 1) && reading && bit_index >= 48)
        captured <= {captured[14:0], mdio_in};

      if (phase == PHASE_BITS'(HALF))
        mdc <= 1'b1;

      if (phase == PHASE_BITS'(DIVIDER - 1)) begin
        frame <= frame << 1;
        bit_index <= bit_index + 1'b1;
        if (bit_index == 6'd63) begin
          busy <= 1'b0;
          mdio_release <= 1'b1;
          if (reading) read_data <= captured;
        end
      end
    end

endmodule
