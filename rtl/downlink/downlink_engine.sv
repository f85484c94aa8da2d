module downlink_engine #(
  parameter int ANTENNAS = 4,
  parameter int SLOT_CYCLES = 61440
) (
  input  logic sys_clock,
  input  logic sys_reset,

  input  logic [7:0] rx0_data,
  input  logic rx0_valid,
  input  logic rx0_last,
  input  logic rx0_good,
  input  logic [7:0] rx1_data,
  input  logic rx1_valid,
  input  logic rx1_last,
  input  logic rx1_good,

  input  logic slot_event,
  input  logic [14:0] slot_event_number,
  input  logic timeline_valid,
  input  logic [1:0] link_up,
  input  logic [47:0] local_mac,
  input  logic [15:0] decision_lead,

  // sram
  output logic [1:0] write_valid,
  input  logic [1:0] write_ready,
  output logic [35:0] write_address,
  output logic [63:0] write_data,
  output logic read_valid,
  input  logic read_ready,
  output logic [17:0] read_address,
  input  logic read_data_valid,
  input  logic [31:0] read_data,
  input  logic read_parity_error,

  // prefetch fifos
  output logic [35:0] prefetch_data,
  output logic [ANTENNAS-1:0] prefetch_write,
  input  logic [ANTENNAS-1:0] prefetch_full,
  input  logic [10*ANTENNAS-1:0] prefetch_count,

  // look-ahead table read port
  input  logic conv_clock,
  input  logic conv_reset,
  input  logic [3:0] table_address,
  output logic [16+qru_pkg::SLOT_CONFIG_BITS-1:0] table_entry,

  // counters
  output logic [31:0] frame_drops,
  output logic [15:0] control_drops,
  output logic [15:0] foreign_frames,
  output logic [15:0] incomplete_slots,
  output logic [15:0] fcs_errors
);

  import qru_pkg::*;

  logic [1:0][7:0] rx_data;
  logic [1:0] rx_valid;
  logic [1:0] rx_last;
  logic [1:0] rx_good;

  assign rx_data = {rx1_data, rx0_data};
  assign rx_valid = {rx1_valid, rx0_valid};
  assign rx_last = {rx1_last, rx0_last};
  assign rx_good = {rx1_good, rx0_good};

  logic [1:0] claim_request;
  logic [1:0] claim_control;
  logic [29:0] claim_slot;
  logic [5:0] claim_fragment;
  logic [1:0] claim_accept;
  logic [1:0] claim_reject;
  logic [1:0] revoke;
  logic [1:0] commit_request;
  logic [1:0] commit_good;
  logic [2*SLOT_CONFIG_BITS-1:0] commit_config;
  logic [1:0] commit_done;
  logic [1:0] foreign_frame;
  logic [1:0] header_frame_drop;
  logic [1:0] header_control_drop;
  logic [1:0] fcs_error;
  logic [1:0] receiver_write_valid;
  logic [1:0] receiver_write_ready;
  logic [1:0][17:0] receiver_write_address;
  logic [1:0][31:0] receiver_write_data;
  logic [1:0] write_queued;

  // reset copies by sub-region. Each is one flip-flop set with sys_reset and released one cycle after the
  // copy that sets it, the ring and the region links first and the receivers a cycle later, so that no
  // receiver can send a claim or a write before the ring and its link take it.
  logic engine_reset;

  (* keep *)
  always_ff @(posedge sys_clock or posedge sys_reset)
    if (sys_reset) engine_reset <= 1'b1;
    else engine_reset <= 1'b0;

  // receivers
  for (genvar p = 0; p < 2; p++) begin : port
    logic reset_copy;

    (* keep *)
    always_ff @(posedge sys_clock or posedge engine_reset)
      if (engine_reset) reset_copy <= 1'b1;
      else reset_copy <= 1'b0;

    frame_receiver #(.SLOT_CYCLES(SLOT_CYCLES)) receiver (
      .clock(sys_clock),
      .reset(reset_copy),
      .rx_data(rx_data[p]),
      .rx_valid(rx_valid[p]),
      .rx_last(rx_last[p]),
      .rx_good(rx_good[p]),
      .local_mac(local_mac),
      .claim_request(claim_request[p]),
      .frame_control(claim_control[p]),
      .frame_slot(claim_slot[15*p +: 15]),
      .frame_fragment(claim_fragment[3*p +: 3]),
      .claim_accept(claim_accept[p]),
      .claim_reject(claim_reject[p]),
      .revoke(revoke[p]),
      .commit_request(commit_request[p]),
      .commit_good(commit_good[p]),
      .commit_config(commit_config[SLOT_CONFIG_BITS*p +: SLOT_CONFIG_BITS]),
      .commit_done(commit_done[p]),
      .write_valid(receiver_write_valid[p]),
      .write_ready(receiver_write_ready[p]),
      .write_address(receiver_write_address[p]),
      .write_data(receiver_write_data[p]),
      .write_queued(write_queued[p]),
      .foreign_frame(foreign_frame[p]),
      .frame_drop(header_frame_drop[p]),
      .control_drop(header_control_drop[p]),
      .fcs_error(fcs_error[p])
    );
  end

  // claims, commits and decisions
  logic table_write;
  logic [3:0] table_write_address;
  logic [14:0] table_write_slot;
  slot_config_t table_write_config;
  logic table_clear;
  logic decision_valid;
  logic [14:0] decision_slot;
  logic decision_play;
  logic slot_start;
  logic [14:0] upcoming_start_number;
  logic reader_abort;
  logic [1:0] claim_frame_drop;
  logic [1:0] claim_control_drop;
  logic [1:0] commit_drop;
  logic incomplete_slot;

  downlink_ring #(.SLOT_CYCLES(SLOT_CYCLES)) ring (
    .clock(sys_clock),
    .reset(engine_reset),
    .claim_request(claim_request),
    .claim_control(claim_control),
    .claim_slot(claim_slot),
    .claim_fragment(claim_fragment),
    .claim_accept(claim_accept),
    .claim_reject(claim_reject),
    .revoke(revoke),
    .commit_request(commit_request),
    .commit_good(commit_good),
    .commit_config(commit_config),
    .commit_done(commit_done),
    .slot_event(slot_event),
    .slot_event_number(slot_event_number),
    .timeline_valid(timeline_valid),
    .link_up(link_up),
    .decision_lead(decision_lead),
    .table_write(table_write),
    .table_write_address(table_write_address),
    .table_write_slot(table_write_slot),
    .table_write_config(table_write_config),
    .table_clear(table_clear),
    .decision_valid(decision_valid),
    .decision_slot(decision_slot),
    .decision_play(decision_play),
    .slot_start(slot_start),
    .upcoming_start_number(upcoming_start_number),
    .reader_abort(reader_abort),
    .claim_frame_drop(claim_frame_drop),
    .claim_control_drop(claim_control_drop),
    .commit_drop(commit_drop),
    .incomplete_slot(incomplete_slot)
  );

  lookahead_table #(.ANTENNAS(ANTENNAS)) table_memory (
    .sys_clock(sys_clock),
    .sys_reset(engine_reset),
    .write_enable(table_write),
    .write_address(table_write_address),
    .write_slot(table_write_slot),
    .write_config(table_write_config),
    .clear(table_clear),
    .conv_clock(conv_clock),
    .conv_reset(conv_reset),
    .table_address(table_address),
    .table_entry(table_entry)
  );

  // sram ports. The receivers and the reader can sit far from the controller, so every port crosses on a
  // region link and the read data comes back through as many register stages.
  localparam int LINK_STAGES = 3;

  for (genvar p = 0; p < 2; p++) begin : write_path
    logic [LINK_STAGES-1:0] queued;
    logic reset_copy;

    (* keep *)
    always_ff @(posedge sys_clock or posedge sys_reset)
      if (sys_reset) reset_copy <= 1'b1;
      else reset_copy <= 1'b0;

    region_link #(.WIDTH(50), .STAGES(LINK_STAGES)) link (
      .clock(sys_clock),
      .reset(reset_copy),
      .source_valid(receiver_write_valid[p]),
      .source_ready(receiver_write_ready[p]),
      .source_data({receiver_write_address[p], receiver_write_data[p]}),
      .destination_valid(write_valid[p]),
      .destination_ready(write_ready[p]),
      .destination_data({write_address[18*p +: 18], write_data[32*p +: 32]})
    );

    // each word the controller takes is reported back to its receiver for the commit
    always_ff @(posedge sys_clock or posedge reset_copy)
      if (reset_copy) queued <= '0;
      else queued <= LINK_STAGES'({queued, write_valid[p] && write_ready[p]});

    assign write_queued[p] = queued[LINK_STAGES-1];
  end

  logic reader_read_valid;
  logic reader_read_ready;
  logic [17:0] reader_read_address;

  region_link #(.WIDTH(18), .STAGES(LINK_STAGES)) read_link (
    .clock(sys_clock),
    .reset(engine_reset),
    .source_valid(reader_read_valid),
    .source_ready(reader_read_ready),
    .source_data(reader_read_address),
    .destination_valid(read_valid),
    .destination_ready(read_ready),
    .destination_data(read_address)
  );

  // the controller registers its read data, so the first stage here sits between the two ends
  logic [LINK_STAGES-2:0] return_valid;
  logic [LINK_STAGES-2:0][32:0] return_word;

  always_ff @(posedge sys_clock or posedge engine_reset)
    if (engine_reset) return_valid <= '0;
    else return_valid <= (LINK_STAGES-1)'({return_valid, read_data_valid});

  always_ff @(posedge sys_clock)
    return_word <= (33*(LINK_STAGES-1))'({return_word, read_parity_error, read_data});

  // playout
  tx_reader #(.ANTENNAS(ANTENNAS), .SLOT_CYCLES(SLOT_CYCLES)) reader (
    .clock(sys_clock),
    .reset(engine_reset),
    .decision_valid(decision_valid),
    .decision_slot(decision_slot),
    .decision_play(decision_play),
    .slot_start(slot_start),
    .upcoming_start_number(upcoming_start_number),
    .abort(reader_abort),
    .read_valid(reader_read_valid),
    .read_ready(reader_read_ready),
    .read_address(reader_read_address),
    .read_data_valid(return_valid[LINK_STAGES-2]),
    .read_data(return_word[LINK_STAGES-2][31:0]),
    .read_parity_error(return_word[LINK_STAGES-2][32]),
    .prefetch_data(prefetch_data),
    .prefetch_write(prefetch_write),
    .prefetch_full(prefetch_full),
    .prefetch_count(prefetch_count)
  );

  // counters
  logic [2:0] frame_drop_events;
  logic [1:0] control_drop_events;
  logic [1:0] foreign_events;
  logic [1:0] fcs_events;

  function automatic logic [2:0] count_ones(input logic [5:0] events);
    count_ones = '0;
    for (int i = 0; i < 6; i++) count_ones = count_ones + 3'(events[i]);
  endfunction

  // drops are counted from registers, the receivers' here and the ring's in the ring, so that no path runs
  // from the ring's commit logic into the count
  logic [1:0] header_frame_drop_seen;

  always_ff @(posedge sys_clock or posedge engine_reset)
    if (engine_reset) header_frame_drop_seen <= '0;
    else header_frame_drop_seen <= header_frame_drop;

  always_ff @(posedge sys_clock or posedge engine_reset)
    if (engine_reset) begin
      frame_drop_events <= '0;
      control_drop_events <= '0;
      foreign_events <= '0;
      fcs_events <= '0;
    end else begin
      frame_drop_events <= count_ones({header_frame_drop_seen, claim_frame_drop, commit_drop});
      control_drop_events <= 2'(count_ones({2'b00, header_control_drop, claim_control_drop}));
      foreign_events <= 2'(count_ones({4'b0000, foreign_frame}));
      fcs_events <= 2'(count_ones({4'b0000, fcs_error}));
    end

  always_ff @(posedge sys_clock or posedge engine_reset)
    if (engine_reset) begin
      frame_drops <= '0;
      control_drops <= '0;
      foreign_frames <= '0;
      incomplete_slots <= '0;
      fcs_errors <= '0;
    end else begin
      frame_drops <= frame_drops + 32'(frame_drop_events);
      control_drops <= control_drops + 16'(control_drop_events);
      foreign_frames <= foreign_frames + 16'(foreign_events);
      incomplete_slots <= incomplete_slots + 16'(incomplete_slot);
      fcs_errors <= fcs_errors + 16'(fcs_events);
    end

endmodule
