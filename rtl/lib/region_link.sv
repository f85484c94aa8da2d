module region_link #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1,          // register stages on the way there (>= 1), the credit return has the same count
  parameter int DEPTH = 2*STAGES + 4 // receive FIFO entries besides the output register; from the credit round trip up, one transfer a cycle is sustained
) (
  input  logic             clock,
  input  logic             reset,            // asynchronous assert, released synchronously by the caller
  input  logic             source_valid,
  output logic             source_ready,     // a flip-flop output; low during reset and while no credit is left
  input  logic [WIDTH-1:0] source_data,
  output logic             destination_valid,
  input  logic             destination_ready,
  output logic [WIDTH-1:0] destination_data
);

  // credits, source_ready, forward[0] and credit[STAGES-1] belong to the source end; memory, the pointers,
  // count, the output register, forward[STAGES-1] and credit[0] to the destination end; the stages between
  // can spread along the way. With one stage forward[0] and credit[0] sit at opposite ends with logic on
  // the hop, so a link between regions needs at least two.

  localparam int POINTER_BITS = DEPTH > 1 ? $clog2(DEPTH) : 1;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  typedef logic [POINTER_BITS-1:0] pointer_t;
  typedef logic [COUNT_BITS-1:0] count_t;

  // round trip: a credit spent in cycle t is back in t + 2*STAGES + 2. A shallower fifo loses no word,
  // only throughput
  if (STAGES < 1 || DEPTH < 1) begin : size_check
    $error("region_link: STAGES and DEPTH must be at least 1");
  end

  logic take;
  logic pop;
  logic load;

  assign take = source_valid && source_ready;
  assign pop = destination_valid && destination_ready;

  // way there
  for (genvar k = 0; k < STAGES; k++) begin : forward
    logic             valid;
    logic [WIDTH-1:0] data;

    if (k == 0) begin : first
      always_ff @(posedge clock or posedge reset)
        if (reset) valid <= 1'b0;
        else valid <= take;

      always_ff @(posedge clock)
        data <= source_data;
    end else begin : later
      always_ff @(posedge clock or posedge reset)
        if (reset) valid <= 1'b0;
        else valid <= forward[k-1].valid;

      always_ff @(posedge clock)
        data <= forward[k-1].data;
    end
  end

  // way back
  for (genvar k = 0; k < STAGES; k++) begin : credit
    logic returned;

    if (k == 0) begin : first
      always_ff @(posedge clock or posedge reset)
        if (reset) returned <= 1'b0;
        else returned <= load;
    end else begin : later
      always_ff @(posedge clock or posedge reset)
        if (reset) returned <= 1'b0;
        else returned <= credit[k-1].returned;
    end
  end

  // source side
  count_t credits;
  count_t credits_next;

  assign credits_next = credits - count_t'(take) + count_t'(credit[STAGES-1].returned);

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      credits <= count_t'(DEPTH);
      source_ready <= 1'b0;
    end else begin
      credits <= credits_next;
      source_ready <= credits_next != '0;
    end

  // destination side: the word on offer sits in an output register, so the logic behind the link starts
  // from a flip-flop. A credit returns when its word moves into that register.
  logic [WIDTH-1:0] memory [DEPTH];
  pointer_t write_pointer;
  pointer_t read_pointer;
  count_t count;
  logic arrive;

  assign arrive = forward[STAGES-1].valid;
  assign load = count != '0 && (!destination_valid || destination_ready);

  function automatic pointer_t advance(input pointer_t pointer);
    return pointer == pointer_t'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  always_ff @(posedge clock or posedge reset)
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      destination_valid <= 1'b0;
      destination_data <= '0;
    end else begin
      if (arrive) write_pointer <= advance(write_pointer);
      if (load) read_pointer <= advance(read_pointer);
      count <= count + count_t'(arrive) - count_t'(load);
      if (load) destination_data <= memory[read_pointer];
      if (load) destination_valid <= 1'b1;
      else if (pop) destination_valid <= 1'b0;
    end

  always_ff @(posedge clock)
    if (arrive) memory[write_pointer] <= forward[STAGES-1].data;

endmodule
