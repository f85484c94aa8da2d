package ethernet_pkg;

  localparam logic [7:0] PREAMBLE_BYTE = 8'h55;
  localparam logic [7:0] SFD_BYTE = 8'hD5;
  localparam int PREAMBLE_BYTES = 7;
  localparam int FCS_BYTES = 4;
  localparam int GAP_BYTES = 12;

  // register value after a frame and its own FCS have passed through crc_next
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // receive fifo entry: last flag, frame status on the last byte, data byte
  localparam int ENTRY_BITS = 11;
  localparam logic [1:0] STATUS_GOOD = 2'd0;
  localparam logic [1:0] STATUS_FCS_ERROR = 2'd1;
  localparam logic [1:0] STATUS_RECEIVE_ERROR = 2'd2;
  localparam logic [1:0] STATUS_OVERFLOW = 2'd3;

  // crc-32 (ieee 802.3), reflected, one byte least significant bit first
  function automatic logic [31:0] crc_next(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

endpackage
