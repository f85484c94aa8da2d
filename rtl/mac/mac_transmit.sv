module mac_transmit
  import ethernet_pkg::*;
(
  input  logic       clock,
  input  logic       reset,

  input  logic [7:0] tx_data,
  input  logic       tx_valid,
  input  logic       tx_last,
  output logic       tx_ready,
  output logic       tx_underrun,

  output logic [7:0] line_data,
  output logic       line_enable,
  output logic       line_control
);

  typedef enum logic [1:0] {IDLE, PREAMBLE, DATA, FCS} state_t;

  state_t      state;
  logic [2:0]  count;
  logic [3:0]  gap;
  logic [31:0] crc;
  logic [31:0] fcs;

  assign tx_ready = (state == DATA);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      state <= IDLE;
      count <= '0;
      gap <= '0;
      crc <= '1;
      fcs <= '0;
      line_data <= '0;
      line_enable <= 1'b0;
      line_control <= 1'b0;
      tx_underrun <= 1'b0;
    end else begin
      tx_underrun <= 1'b0;

      case (state)
        IDLE: begin
          line_enable <= 1'b0;
          line_control <= 1'b0;
          line_data <= '0;
          if (gap != 0) gap <= gap - 1'b1;
          // this cycle is the last idle byte time when gap is 1, so the preamble follows at once
          if (tx_valid && gap <= 1) begin
            state <= PREAMBLE;
            count <= '0;
          end
        end

        PREAMBLE: begin
          line_enable <= 1'b1;
          line_control <= 1'b1;
          line_data <= (count == 3'(PREAMBLE_BYTES)) ? SFD_BYTE : PREAMBLE_BYTE;
          count <= count + 1'b1;
          if (count == 3'(PREAMBLE_BYTES)) begin
            state <= DATA;
            crc <= '1;
          end
        end

        DATA: begin
          line_enable <= 1'b1;
          line_control <= 1'b1;
          if (tx_valid) begin
            line_data <= tx_data;
            crc <= crc_next(crc, tx_data);
            if (tx_last) begin
              state <= FCS;
              count <= '0;
              fcs <= ~crc_next(crc, tx_data);
            end
          end else begin
            // missing byte: send an error symbol, then the complement of the correct FCS
            line_data <= '0;
            line_control <= 1'b0;
            tx_underrun <= 1'b1;
            state <= FCS;
            count <= '0;
            fcs <= crc_next(crc, 8'h00);
          end
        end

        FCS: begin
          line_enable <= 1'b1;
          line_control <= 1'b1;
          line_data <= fcs[7:0];
          fcs <= fcs >> 8;
          count <= count + 1'b1;
          if (count == 3'(FCS_BYTES - 1)) begin
            state <= IDLE;
            gap <= 4'(GAP_BYTES);
          end
        end

        default: state <= IDLE;
      endcase
    end

endmodule
