module loop_buffer (
  input  logic        clock,
  input  logic        reset,

  // gained words of the tx chain, from its output registers
  input  logic        write_valid,
  input  logic        write_first,
  input  logic [1:0]  write_slot,
  input  logic [31:0] write_word,

  // rx gate
  input  logic        read_first,
  input  logic        read_next,
  input  logic        read_loop,
  input  logic [1:0]  read_slot,
  output logic        take_first,
  output logic        take_next,
  output logic [31:0] word
);

  // middle stage between the two stripes, without reset because it only ever copies. The word is held
  // from its valid on, because the gain stage of B can change its outputs two cycles after.
  if (1) begin : middle
    logic        valid;
    logic [34:0] data;

    always_ff @(posedge clock) begin
      valid <= write_valid;
      if (write_valid) data <= {write_slot, write_first, write_word};
    end
  end

  // write side. The count moves two cycles after each write, so the head compare below only ever sees a
  // word once a read has followed its write, and never a read that met the write on the same edge.
  logic       write_strobe;
  logic       written;
  logic       counted;
  logic [8:0] write_count;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      write_strobe <= 1'b0;
      written <= 1'b0;
      counted <= 1'b0;
      write_count <= '0;
    end else begin
      write_strobe <= middle.valid;
      written <= write_strobe;
      counted <= written;
      if (counted) write_count <= write_count + 1'b1;
    end

  // read side
  logic [8:0]  read_pointer;
  // bit 35 is spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        aligned;
  logic        head_start;
  logic        head_next;

  slot_buffer_bank memory (
    .write_clock   (clock),
    .write_enable  (write_strobe),
    .write_address (write_count),
    .write_data    ({1'b0, middle.data}),
    .read_clock    (clock),
    .read_address  (read_pointer),
    .read_data     (head)
  );

  // head flags from the word on the output register. After a pointer move they are stale for three cycles,
  // which the gate never sees, because its words come at least eight cycles apart.
  logic available;

  assign available = read_pointer != write_count;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      head_start <= 1'b0;
      head_next <= 1'b0;
    end else begin
      head_start <= available && head[32] && head[34:33] == read_slot;
      head_next <= available && !head[32];
    end

  // a looped slot that finds its own first word at the head takes the words in order. Any other slot
  // empties the buffer at its first word and then drops every unflagged word up to the first word of a later
  // slot.
  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      read_pointer <= '0;
      aligned <= 1'b0;
    end else if (read_first) begin
      aligned <= read_loop && head_start;
      read_pointer <= (read_loop && head_start) ? read_pointer + 1'b1 : write_count;
    end else if (read_next && head_next) begin
      read_pointer <= read_pointer + 1'b1;
    end

  assign take_first = read_loop && head_start;
  assign take_next = aligned && head_next;
  assign word = head[31:0];

endmodule
