module sram_controller
  import qru_pkg::byte_parity;
#(
  // read data is sampled this many cycles after the edge that launches its address, on the falling edge if set
  parameter int CAPTURE_CYCLES = 3,
  parameter bit CAPTURE_FALLING = 1'b0,
  parameter int INPUT_DELAY_TAPS = 80
) (
  input  logic        clock,
  input  logic        reset,

  input  logic [1:0]  write_valid,
  output logic [1:0]  write_ready,
  input  logic [35:0] write_address,
  input  logic [63:0] write_data,

  input  logic        read_valid,
  output logic        read_ready,
  input  logic [17:0] read_address,
  output logic        read_data_valid,
  output logic [31:0] read_data,
  output logic        read_parity_error,

  output logic        sram_clock,
  output logic        sram_ce_n,
  output logic        sram_we_n,
  output logic        sram_adv_ld,
  output logic [3:0]  sram_bw_n,
  output logic [17:0] sram_address,
  inout  wire  [35:0] sram_dq
);

  localparam int READ_LATENCY = CAPTURE_CYCLES + 4;

  typedef enum logic [1:0] {GRANT_WRITE0, GRANT_WRITE1, GRANT_READ} grant_t;

  logic active;

  always_ff @(posedge clock or posedge reset)
    if (reset) active <= 1'b0;
    else active <= 1'b1;

  // write buffers, two entries per port so that ready depends on nothing but their own state
  logic [1:0]       write_occupied;
  logic [1:0]       write_occupied_next;
  logic [1:0]       write_full;
  logic [1:0]       write_grant;
  logic [1:0][49:0] write_head;

  for (genvar p = 0; p < 2; p++) begin : write_ports
    assign write_ready[p] = active && !write_full[p];

    sram_write_buffer #(.WIDTH(50)) buffer (
      .clock(clock), .reset(reset),
      .push(write_valid[p] && write_ready[p]),
      .push_entry({write_address[18*p +: 18], write_data[32*p +: 32]}),
      .pop(write_grant[p]),
      .head(write_head[p]), .occupied(write_occupied[p]), .occupied_next(write_occupied_next[p]),
      .full(write_full[p])
    );
  end

  // round robin in the order write 0, write 1, read; the read is offered the slot unless a write is ahead of it.
  // read_ready is registered from the next state, so read_valid meets only one gate before the command mux.
  grant_t last_grant;
  grant_t last_grant_next;
  logic   occupied0;
  logic   occupied1;
  logic   occupied0_next;
  logic   occupied1_next;
  logic   read_slot_next;
  logic   read_grant;

  assign occupied0 = write_occupied[0];
  assign occupied1 = write_occupied[1];
  assign occupied0_next = write_occupied_next[0];
  assign occupied1_next = write_occupied_next[1];
  assign read_grant = read_valid && read_ready;

  always_comb
    if (read_grant) last_grant_next = GRANT_READ;
    else if (write_grant == 2'b01) last_grant_next = GRANT_WRITE0;
    else if (write_grant == 2'b10) last_grant_next = GRANT_WRITE1;
    else last_grant_next = last_grant;

  always_comb
    case (last_grant_next)
      GRANT_READ:   read_slot_next = !occupied0_next && !occupied1_next;
      GRANT_WRITE0: read_slot_next = !occupied1_next;
      default:      read_slot_next = 1'b1;
    endcase

  // the write that goes if the read does not take the slot depends on registers only, which keeps read_valid
  // two gates from the command registers
  logic [1:0]  write_candidate;
  logic [49:0] candidate_entry;

  always_comb
    if (!active) write_candidate = 2'b00;
    else if (last_grant == GRANT_WRITE0) write_candidate = occupied1 ? 2'b10 : {1'b0, occupied0};
    else write_candidate = occupied0 ? 2'b01 : {occupied1, 1'b0};

  assign candidate_entry = write_candidate[1] ? write_head[1] : write_candidate[0] ? write_head[0] : '0;
  assign write_grant = read_grant ? 2'b00 : write_candidate;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      last_grant <= GRANT_READ;
      read_ready <= 1'b0;
    end else begin
      last_grant <= last_grant_next;
      read_ready <= read_slot_next;
    end

  // command, then write data two cycles behind it
  logic [17:0]      command_address;
  logic             command_select_n;
  logic             command_write_n;
  logic [1:0][31:0] data_stage;
  logic [1:0]       write_stage;
  logic [35:0]      data_out;
  logic             data_tristate;
  logic [READ_LATENCY-2:0] read_stage;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      command_address <= '0;
      command_select_n <= 1'b1;
      command_write_n <= 1'b1;
      data_stage <= '0;
      write_stage <= '0;
      data_out <= '0;
      data_tristate <= 1'b1;
      read_stage <= '0;
    end else begin
      command_select_n <= !(read_grant || write_candidate != 2'b00);
      command_write_n <= read_grant || write_candidate == 2'b00;
      command_address <= read_grant ? read_address : candidate_entry[49:32];

      data_stage <= {data_stage[0], candidate_entry[31:0]};
      write_stage <= {write_stage[0], !read_grant && write_candidate != 2'b00};
      data_out <= {byte_parity(data_stage[1]), data_stage[1]};
      data_tristate <= !write_stage[1];

      read_stage <= {read_stage[READ_LATENCY-3:0], read_grant};
    end

  // pins
  logic [35:0] read_rising;
  logic [35:0] read_falling;

  sram_io #(.INPUT_DELAY_TAPS(INPUT_DELAY_TAPS)) pins (
    .clock(clock), .reset(reset),
    .address(command_address), .select_n(command_select_n), .write_n(command_write_n),
    .write_data(data_out), .tristate(data_tristate),
    .read_rising(read_rising), .read_falling(read_falling),
    .sram_clock(sram_clock), .sram_ce_n(sram_ce_n), .sram_we_n(sram_we_n), .sram_adv_ld(sram_adv_ld),
    .sram_bw_n(sram_bw_n), .sram_address(sram_address), .sram_dq(sram_dq)
  );

  // read data, in order, with the byte parity checked
  logic [35:0] captured;
  logic        captured_valid;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      captured <= '0;
      captured_valid <= 1'b0;
      read_data <= '0;
      read_data_valid <= 1'b0;
      read_parity_error <= 1'b0;
    end else begin
      captured <= CAPTURE_FALLING ? read_falling : read_rising;
      captured_valid <= read_stage[READ_LATENCY-2];
      if (captured_valid) read_data <= captured[31:0];
      read_data_valid <= captured_valid;
      read_parity_error <= captured_valid && (byte_parity(captured[31:0]) != captured[35:32]);
    end

endmodule
