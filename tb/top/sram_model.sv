`timescale 1ps / 1ps

module sram_model #(
  parameter int RING_WORDS = 16 * 15360
) (
  input logic clock,
  input logic ce_n,
  input logic we_n,
  input logic adv_ld,
  input logic [3:0] bw_n,
  input logic [17:0] address,
  inout wire [35:0] dq
);

  localparam int DEPTH = 1 << 18;

  // valid-from and hold after the part's clock edge, with the FPGA output delay and the board round trip
  // folded in, because the I/O cell models have no delay (the SRAM chapter's budget gives 4 to 10 ns and
  // 2 to 4 ns); the bus carries noise in between
  localparam realtime HOLD = 3000.0;
  localparam realtime CLOCK_TO_OUTPUT = 6000.0;

  typedef struct packed {
    logic valid;
    logic write;
    logic [17:0] address;
    logic [3:0] bw_n;
  } operation_t;

  logic [35:0] memory[DEPTH];
  operation_t stage1 = '0;
  operation_t stage2 = '0;
  operation_t last_operation = '0;
  logic drive = 0;
  logic [35:0] drive_data = '0;
  bit parity_flip[int];

  int violations = 0;
  int parity_written_bad = 0;
  int writes = 0;
  int reads = 0;
  int contention = 0;

  assign dq = drive ? drive_data : 'z;

  task automatic violation(input string message);
    violations++;
    if (violations <= 20) $display("%t sram_model: %s", $realtime, message);
  endtask

  // the next read of this word returns byte 0 with its parity bit inverted
  task automatic inject_parity_error(input int word);
    parity_flip[word] = 1;
  endtask

  function automatic logic [35:0] with_parity(input logic [31:0] data);
    return {qru_pkg::byte_parity(data), data};
  endfunction

  initial begin
    logic [31:0] state = 32'h9E37_79B9;
    for (int n = 0; n < DEPTH; n++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      memory[n] = with_parity(state);
    end
  end

  // inputs are taken as they were just before the edge, like the device pins
  clocking pins @(posedge clock);
    input #1step ce_n, we_n, adv_ld, bw_n, address, dq;
  endclocking

  always @(pins) begin
    operation_t command;
    logic [35:0] word;
    logic [35:0] value;

    // write data two edges after its address
    if (stage2.valid && stage2.write) begin
      value = pins.dq;
      word = memory[stage2.address];
      for (int b = 0; b < 4; b++) begin
        if (!stage2.bw_n[b]) begin
          if (value[32+b] != ^value[8*b +: 8]) parity_written_bad++;
          word[8*b +: 8] = value[8*b +: 8];
          word[32+b] = value[32+b];
        end
      end
      memory[stage2.address] = word;
      writes++;
    end

    // read data driven from one edge after its address until the hold time after the next
    if (stage1.valid && !stage1.write) begin
      value = memory[stage1.address];
      if (parity_flip.exists(int'(stage1.address))) begin
        value[32] = ~value[32];
        parity_flip.delete(int'(stage1.address));
      end
      reads++;
      fork
        automatic logic [35:0] data = value;
        begin
          #(HOLD);
          drive = 1;
          drive_data = {data[3:0], ~data[35:4]};
          #(CLOCK_TO_OUTPUT - HOLD);
          drive_data = data;
        end
      join_none
    end else if (drive) begin
      fork
        begin
          #(HOLD);
          drive = 0;
        end
      join_none
    end
    if (drive && pins.dq !== drive_data) contention++;

    // command decode
    command = '0;
    if (!pins.adv_ld) begin
      if (!pins.ce_n) begin
        command.valid = 1;
        command.write = !pins.we_n;
        command.address = pins.address;
        command.bw_n = pins.bw_n;
        if (int'(pins.address) >= RING_WORDS)
          violation($sformatf("%0s of word %0d outside the ring of %0d words",
                              command.write ? "write" : "read", pins.address, RING_WORDS));
      end
    end else begin
      if (!last_operation.valid) violation("burst continue without a preceding load");
      command = last_operation;
      command.address[1:0] = last_operation.address[1:0] + 2'd1;
    end
    last_operation = command;
    stage2 = stage1;
    stage1 = command;
  end

endmodule
