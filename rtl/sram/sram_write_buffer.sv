module sram_write_buffer #(
  parameter int DEPTH = 8,
  parameter int TAG_BITS = 5
) (
  input  logic                clock,
  input  logic                reset,

  input  logic                push,
  input  logic [17:0]         push_address,
  input  logic [31:0]         push_data,
  input  logic [TAG_BITS-1:0] push_tag,
  input  logic                pop,

  output logic [$clog2(DEPTH+1)-1:0] count,
  output logic                room_next,
  output logic [17:0]         head_address,
  output logic [31:0]         head_data,

  input  logic [17:0]         lookup_address,
  output logic                lookup_hit,
  output logic [31:0]         lookup_data,
  output logic [TAG_BITS-1:0] lookup_tag
);

  localparam int SLOT_BITS = $clog2(DEPTH);

  typedef logic [SLOT_BITS-1:0] slot_t;
  typedef logic [$clog2(DEPTH+1)-1:0] count_t;

  slot_t            head;
  slot_t            tail;
  logic [DEPTH-1:0] occupied;

  // pointers wrap at DEPTH, which must be a power of two
  count_t count_next;

  assign count_next = count + count_t'(push) - count_t'(pop);
  assign room_next = count_next != count_t'(DEPTH);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      occupied <= '0;
    end else begin
      head <= head + slot_t'(pop);
      tail <= tail + slot_t'(push);
      count <= count_next;
      if (pop) occupied[head] <= 1'b0;
      if (push) occupied[tail] <= 1'b1;
    end

  // storage: the addresses in flip-flops for the lookup, and two lut ram copies of the rest, one read at
  // the head and one by the lookup
  logic [17:0]               address [DEPTH];
  logic [49:0]               entry [DEPTH];
  logic [TAG_BITS+31:0]      copy [DEPTH];

  always_ff @(posedge clock)
    if (push) begin
      address[tail] <= push_address;
      entry[tail] <= {push_address, push_data};
      copy[tail] <= {push_tag, push_data};
    end

  assign {head_address, head_data} = entry[head];

  // lookup: the slots holding lookup_address, a write pushed in the same cycle included, then the newest of
  // them, then its data. Slots cannot be overwritten during the lookup, because a read is followed by at
  // least one cycle without a pop and a push never lands on an occupied slot.
  logic [DEPTH-1:0] match;
  logic [DEPTH-1:0] below_tail;
  logic [DEPTH-1:0] newer_match;
  logic [DEPTH-1:0] older_match;
  logic             newest_found;
  slot_t            newest;
  slot_t            found_slot;

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      match <= '0;
      below_tail <= '0;
    end else
      for (int i = 0; i < DEPTH; i++) begin
        match[i] <= occupied[i] && address[i] == lookup_address
                    || push && tail == slot_t'(i) && push_address == lookup_address;
        below_tail[i] <= tail + slot_t'(push) > slot_t'(i);
      end

  // the writes in the slots below the tail are the newest, and within either range a higher slot holds a
  // newer write
  assign newer_match = match & below_tail;
  assign older_match = match & ~below_tail;

  always_comb begin
    newest_found = |match;
    newest = '0;
    for (int i = 0; i < DEPTH; i++)
      if (newer_match == '0 ? older_match[i] : newer_match[i]) newest = slot_t'(i);
  end

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      lookup_hit <= 1'b0;
      found_slot <= '0;
    end else begin
      lookup_hit <= newest_found;
      found_slot <= newest;
    end

  assign {lookup_tag, lookup_data} = copy[found_slot];

endmodule
