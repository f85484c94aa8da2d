module gain_checker #(
  parameter string NAME = "gain"
) (
  input logic               clock,
  input logic               reset,
  input int                 delay,
  input logic               boundary,
  input logic [15:0]        boundary_gain,
  input logic               gate_valid,
  input logic               gate_first,
  input logic signed [15:0] gate_i,
  input logic signed [15:0] gate_q,
  input logic               gained_valid,
  input logic               gained_first,
  input logic signed [15:0] gained_i,
  input logic signed [15:0] gained_q
);

  // a plusarg bends the expected term, so that a run can show the checker failing
  bit bent = 1'b0;

  typedef struct {
    longint             due;
    longint             cycle;
    int                 index;
    logic               first;
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [15:0] gain;
    logic signed [15:0] y_i;
    logic signed [15:0] y_q;
  } sample_t;

  sample_t expected[$];
  longint cycle = 0;
  logic signed [15:0] captured_gain = '0;
  logic signed [15:0] slot_gain = '0;

  int checked = 0;
  int failures = 0;
  int nonzero = 0;
  int sample_index = 0;
  string message = "";

  initial bent = $test$plusargs("gain_checker_bent");

  function automatic logic signed [15:0] gained(input logic signed [15:0] x, input logic signed [15:0] g);
    longint value;
    value = longint'(x) + ((longint'(x) * longint'(g) + 64'sd16384) >>> 15);
    if (bent) value = value + 1;
    if (value > 32767) return 16'sh7FFF;
    if (value < -32768) return 16'sh8000;
    return 16'(value);
  endfunction

  task automatic report(input string text);
    failures++;
    message = $sformatf("%s: %s", NAME, text);
    if (failures <= 4) $display("%t GAIN %s", $realtime, message);
  endtask

  always @(posedge clock) begin
    if (reset) begin
      expected.delete();
      captured_gain = '0;
      slot_gain = '0;
    end else begin
      if (expected.size() != 0 && expected[0].due == cycle) begin
        sample_t s;
        s = expected.pop_front();
        checked++;
        if (gained_valid !== 1'b1)
          report($sformatf("no output for gate sample %0d of its slot (cycle %0d, x %0d %0d, g %0d), due %0d cycles later",
                           s.index, s.cycle, s.x_i, s.x_q, s.gain, delay));
        else if (gained_i !== s.y_i || gained_q !== s.y_q || gained_first !== s.first)
          report($sformatf("gate sample %0d of its slot in cycle %0d (x %0d %0d, g %0d): expected %0d %0d first %0d in cycle %0d, got %0d %0d first %0d",
                           s.index, s.cycle, s.x_i, s.x_q, s.gain, s.y_i, s.y_q, s.first, cycle, gained_i, gained_q,
                           gained_first));
      end else if (gained_valid === 1'b1) begin
        report($sformatf("output in cycle %0d without its gate sample", cycle));
      end else if (gained_valid !== 1'b0) begin
        report($sformatf("output valid unknown in cycle %0d", cycle));
      end

      if (gate_valid === 1'b1) begin
        sample_t s;
        if (gate_first === 1'b1) begin
          slot_gain = captured_gain;
          sample_index = 0;
        end
        s.due = cycle + longint'(delay);
        s.cycle = cycle;
        s.index = sample_index;
        s.first = gate_first;
        s.x_i = gate_i;
        s.x_q = gate_q;
        s.gain = slot_gain;
        s.y_i = gained(gate_i, slot_gain);
        s.y_q = gained(gate_q, slot_gain);
        expected.push_back(s);
        sample_index++;
        if (gate_i != 0 || gate_q != 0) nonzero++;
      end
      if (boundary === 1'b1) captured_gain = boundary_gain;
    end
    cycle++;
  end

endmodule
