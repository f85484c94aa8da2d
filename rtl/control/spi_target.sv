module spi_target (
  input  logic clock,
  input  logic reset,
  input  logic spi_sck,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  output logic spi_miso,

  output logic        write_strobe,
  output logic [15:0] address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  localparam logic [7:0] COMMAND_WRITE = 8'h01;
  localparam logic [7:0] COMMAND_READ = 8'h02;

  logic sck;
  logic cs_n;
  logic mosi;
  logic sck_previous;

  sync_bit sck_sync (.clock(clock), .reset(reset), .data_in(spi_sck), .data_out(sck));
  sync_bit #(.RESET_VALUE(1'b1)) cs_sync (.clock(clock), .reset(reset), .data_in(spi_cs_n), .data_out(cs_n));
  sync_bit mosi_sync (.clock(clock), .reset(reset), .data_in(spi_mosi), .data_out(mosi));

  logic rising;
  logic falling;
  assign rising = sck && !sck_previous;
  assign falling = !sck && sck_previous;

  logic [6:0] bit_count;
  logic [7:0] command;
  logic [31:0] shift_in;
  logic [31:0] shift_out;

  // the write word is the shift register itself, which still holds it in the strobe cycle because two
  // synchronized SCK rising edges are at least two ctl cycles apart
  assign write_data = shift_in;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      sck_previous <= 1'b0;
      bit_count <= '0;
      command <= '0;
      shift_in <= '0;
      shift_out <= '0;
      address <= '0;
      write_strobe <= 1'b0;
      spi_miso <= 1'b0;
    end else begin
      sck_previous <= sck;
      write_strobe <= 1'b0;

      if (cs_n) begin
        bit_count <= '0;
        spi_miso <= 1'b0;
      end else begin
        if (rising && bit_count != 7'd64) begin
          shift_in <= {shift_in[30:0], mosi};
          bit_count <= bit_count + 1'b1;

          // frame fields complete on the bit that fills them
          if (bit_count == 7'd7) command <= {shift_in[6:0], mosi};
          if (bit_count == 7'd23) address <= {shift_in[14:0], mosi};
          if (bit_count == 7'd55 && command == COMMAND_WRITE) write_strobe <= 1'b1;
        end

        // read data is taken during the dummy byte and shifted out from the fifth byte
        if (bit_count == 7'd28 && command == COMMAND_READ) shift_out <= read_data;
        if (falling && bit_count >= 7'd32 && bit_count < 7'd64) begin
          spi_miso <= shift_out[31];
          shift_out <= {shift_out[30:0], 1'b0};
        end
        if (falling && bit_count == 7'd64) spi_miso <= 1'b0;
      end
    end

endmodule
