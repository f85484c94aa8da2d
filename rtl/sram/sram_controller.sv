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

  // queue length and burst thresholds
  localparam int QUEUE_DEPTH = 8;
  localparam int BURST_LEVEL = 8;
  localparam int BURST_PORT_LEVEL = QUEUE_DEPTH - 2;
  localparam int BURST_WAIT = 14;

  typedef enum logic [1:0] {READ, TURN_TO_WRITE, WRITE, TURN_TO_READ} phase_t;

  typedef logic [$clog2(QUEUE_DEPTH+1)-1:0] count_t;

  // write queues, one per port. Writes leave in the order they were taken, port 0 first within a cycle,
  // which order keeps as one bit per queued write, oldest in bit 0. The lookup compares the tags that
  // count the writes taken, and live tags differ by less than half their range.
  phase_t           phase;
  logic             writing;
  logic [4:0]       write_count;
  logic [1:0]       write_push;
  logic [1:0]       write_pop;
  logic [1:0][4:0]  push_tag;
  count_t [1:0]     queue_count;
  logic [1:0]       queue_room_next;
  logic [1:0][17:0] head_address;
  logic [1:0][31:0] head_data;
  logic [1:0]       lookup_hit;
  logic [1:0][31:0] lookup_data;
  logic [1:0][4:0]  lookup_tag;
  logic [2*QUEUE_DEPTH-1:0] order;

  assign writing = phase == WRITE;
  assign push_tag[0] = write_count;
  assign push_tag[1] = write_count + 5'(write_push[0]);

  for (genvar p = 0; p < 2; p++) begin : write_ports
    // ready is a register, low in the first cycle after a reset
    always_ff @(posedge clock or posedge reset)
      if (reset) write_ready[p] <= 1'b0;
      else write_ready[p] <= queue_room_next[p];

    assign write_push[p] = write_valid[p] && write_ready[p];
    assign write_pop[p] = writing && order[0] == 1'(p);

    sram_write_buffer #(.DEPTH(QUEUE_DEPTH)) queue (
      .clock(clock), .reset(reset),
      .push(write_push[p]), .push_address(write_address[18*p +: 18]), .push_data(write_data[32*p +: 32]),
      .push_tag(push_tag[p]), .pop(write_pop[p]),
      .count(queue_count[p]), .room_next(queue_room_next[p]),
      .head_address(head_address[p]), .head_data(head_data[p]),
      .lookup_address(read_address), .lookup_hit(lookup_hit[p]), .lookup_data(lookup_data[p]),
      .lookup_tag(lookup_tag[p])
    );
  end

  // filled marks the bits of order in use, from bit 0 up
  logic [2*QUEUE_DEPTH-1:0] filled;
  logic [2*QUEUE_DEPTH-1:0] filled_kept;
  logic [2*QUEUE_DEPTH-1:0] first_free;
  logic [2*QUEUE_DEPTH-1:0] second_free;
  logic [2*QUEUE_DEPTH-1:0] order_next;
  logic [2*QUEUE_DEPTH-1:0] filled_next;

  assign filled_kept = writing ? filled >> 1 : filled;
  assign first_free = ~filled_kept & {filled_kept[2*QUEUE_DEPTH-2:0], 1'b1};
  assign second_free = write_push[0] ? first_free << 1 : first_free;

  always_comb begin
    order_next = writing ? order >> 1 : order;
    filled_next = filled_kept;
    if (write_push[0]) begin
      order_next = order_next & ~first_free;
      filled_next = filled_next | first_free;
    end
    if (write_push[1]) begin
      order_next = order_next | second_free;
      filled_next = filled_next | second_free;
    end
  end

  // phases. Reads go in READ and writes in WRITE, and a deselect cycle separates a read from a write in
  // either order, so that the part and the controller never drive DQ in neighbouring cycles. A burst
  // becomes due from registers alone, starts in the next cycle and runs until both queues are empty.
  logic [4:0] age;
  logic       due;
  phase_t     phase_next;
  logic       read_grant;

  assign read_grant = read_valid && read_ready;
  assign due = filled[0]
               && (filled[BURST_LEVEL-1] || age >= 5'(BURST_WAIT)
                   || queue_count[0] >= count_t'(BURST_PORT_LEVEL)
                   || queue_count[1] >= count_t'(BURST_PORT_LEVEL));

  // if statements rather than conditional operators, which Icarus refuses to assign to an enum
  always_comb
    case (phase)
      READ:
        if (!due) phase_next = READ;
        else if (read_grant) phase_next = TURN_TO_WRITE;
        else phase_next = WRITE;
      TURN_TO_WRITE: phase_next = WRITE;
      WRITE:
        if (filled_next[0]) phase_next = WRITE;
        else phase_next = TURN_TO_READ;
      default:
        if (due) phase_next = WRITE;
        else phase_next = READ;
    endcase

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      phase <= READ;
      read_ready <= 1'b0;
      write_count <= '0;
      order <= '0;
      filled <= '0;
      age <= '0;
    end else begin
      phase <= phase_next;
      read_ready <= phase_next == READ;
      order <= order_next;
      filled <= filled_next;
      write_count <= write_count + {3'd0, write_push[0] && write_push[1], write_push[0] != write_push[1]};
      age <= (writing || !filled[0]) ? 5'd0 : age + 5'd1;
    end

  logic [49:0] write_entry;

  assign write_entry = order[0] ? {head_address[1], head_data[1]} : {head_address[0], head_data[0]};

  // a read returns the newest write to its address that is still queued, taken in the same cycle
  // included. The queues look it up over two cycles and the result waits here for the read data.
  logic        lookup_port;
  logic [READ_LATENCY-3:0]       forward_hit;
  logic [READ_LATENCY-3:0][31:0] forward_data;

  assign lookup_port = lookup_hit[1] && (!lookup_hit[0] || lookup_tag[1] - lookup_tag[0] < 5'd16);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      forward_hit <= '0;
      forward_data <= '0;
    end else begin
      forward_hit <= {forward_hit[READ_LATENCY-4:0], |lookup_hit};
      forward_data <= {forward_data[READ_LATENCY-4:0], lookup_data[lookup_port]};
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
      command_select_n <= !(writing || read_grant);
      command_write_n <= !writing;
      command_address <= writing ? write_entry[49:32] : read_address;

      data_stage <= {data_stage[0], write_entry[31:0]};
      write_stage <= {write_stage[0], writing};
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

  // read data, in order, with the byte parity checked unless the word came from a queue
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
      if (captured_valid)
        read_data <= forward_hit[READ_LATENCY-3] ? forward_data[READ_LATENCY-3] : captured[31:0];
      read_data_valid <= captured_valid;
      read_parity_error <= captured_valid && !forward_hit[READ_LATENCY-3]
                           && byte_parity(captured[31:0]) != captured[35:32];
    end

endmodule
