module rae_quad_acquire_queue (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              outputs_enabled,

  input  logic              tkn_acq_valid,
  output logic              tkn_acq_ready,
  input  logic [3:0]        tkn_acq_stream,
  input  logic [15:0]       tkn_acq_epoch,
  input  logic [7:0]        tkn_acq_id,

  output logic              tkn_gnt_valid,
  input  logic              tkn_gnt_ready,
  output logic [7:0]        tkn_gnt_id,
  output logic              tkn_gnt_timeout,

  output logic              read_valid,
  output logic [5:0]        read_row,
  output logic [15:0]       read_epoch,
  output logic [3:0]        read_index,
  output logic              read_last,
  input  logic              read_taken,

  input  logic              compare_acquire,
  input  logic [5:0]        compare_row,
  input  logic [1:0]        compare_field,
  input  logic [15:0]       compare_epoch,
  input  logic [3:0]        compare_index,
  input  logic              compare_last,
  input  logic              token_later,
  input  logic [3:0]        acquire_reached,

  input  logic [15:0]       stream_enable,
  input  logic [15:0][15:0] stream_timeout,
  input  logic              timeout_write,
  input  logic [3:0]        timeout_write_stream,
  input  logic [15:0]       timeout_write_value,
  output logic              timeout_granted
);

  function automatic logic reached(input logic [15:0] epoch, input logic [15:0] target);
    logic [15:0] distance;
    distance = epoch - target;
    return ~distance[15];
  endfunction

  function automatic logic [15:0] lowest(input logic [15:0] request);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int i = 1; i < 16; i++) begin
      below[i] = below[i-1] | request[i-1];
    end
    return request & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      if (onehot[i]) begin
        index = index | 4'(i);
      end
    end
    return index;
  endfunction

  logic [15:0]       valid;
  logic [15:0]       valid_next;
  logic [15:0]       free_pick;
  logic [15:0]       allocate;
  logic [15:0]       release_entry;

  logic [15:0][3:0]  entry_stream;
  logic [15:0][15:0] entry_epoch;
  logic [15:0][7:0]  entry_id;
  logic [15:0]       reads_pending;
  logic [15:0]       reads_done;
  logic [15:0]       ready_reached;
  logic [15:0]       ready_timeout;

  logic [3:0]        prescale;
  logic [3:0]        compare_quad;
  logic [15:0]       token_match;
  logic [15:0]       token_hit;
  logic [3:0]        token_hit_quad;
  logic              acquire_hit;
  logic [3:0]        acquire_hit_index;
  logic [1:0]        acquire_hit_row;
  logic [3:0]        acquire_hit_fields;
  logic              acquire_hit_last;

  logic              sequence_busy;
  logic [3:0]        sequence_index;
  logic [3:0]        sequence_stream;
  logic [15:0]       sequence_epoch;
  logic [1:0]        sequence_row;
  logic              sequence_start;
  logic [15:0]       start_after;
  logic [15:0]       pending_after;
  logic [15:0]       start_pick;
  logic [15:0]       started;
  logic [3:0]        start_stream;
  logic [15:0]       start_epoch;
  logic [15:0]       arriving_limit;

  logic [15:0]       grantable;
  logic [15:0]       grant_pick;
  logic              grant_load;
  logic              grant_take;
  logic [7:0]        grant_id;

  // allocation at the port, closed until the slices are cleared so that no acquire waits through the clear;
  // an entry granted before its reads are done is reused only after they are
  assign free_pick = lowest(~valid & reads_done);
  assign allocate = (tkn_acq_valid & tkn_acq_ready) ? free_pick : 16'd0;
  assign valid_next = (valid & ~release_entry) | allocate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      tkn_acq_ready <= 1'b0;
    end else begin
      valid <= valid_next;
      tkn_acq_ready <= outputs_enabled & (|(~valid_next & reads_done & ~allocate));
    end
  end

  // free-running phase of the 16-cycle timeout unit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prescale <= '0;
    end else begin
      prescale <= prescale + 4'd1;
    end
  end

  // compare stage results, registered before they reach the 16 entries
  assign compare_quad = {compare_row[1:0], compare_field};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_hit <= '0;
      acquire_hit <= 1'b0;
    end else begin
      token_hit <= token_match;
      acquire_hit <= compare_acquire;
    end
  end

  always_ff @(posedge clk) begin
    token_hit_quad <= compare_quad;
    acquire_hit_index <= compare_index;
    acquire_hit_row <= compare_row[1:0];
    acquire_hit_fields <= acquire_reached;
    acquire_hit_last <= compare_last;
  end
  // timeout of the arriving acquire's stream, or the value written to it at the same edge
  assign arriving_limit = (timeout_write & (timeout_write_stream == tkn_acq_stream)) ? timeout_write_value : stream_timeout[tkn_acq_stream];

  // queue entries
  for (genvar i = 0; i < 16; i++) begin : g_entry
    logic        entry_clock;
    logic        ticks_clock;
    logic        limit_clock;
    logic        tick;
    logic        limit_from_write;
    logic        limit_load;
    logic        match;
    logic        own_read;
    logic [15:0] token_quads;
    logic [15:0] read_quads;
    logic [15:0] pending_quads;
    logic        reads_finished;
    logic        complete;
    logic        enabled;
    logic        timed_out;
    logic [3:0]  stream;
    logic [15:0] epoch;
    logic [7:0]  id;
    logic [3:0]  phase;
    logic [15:0] ticks;
    logic [15:0] limit;
    logic [15:0] reached_quads;
    logic        reached_ready;
    logic        timeout_ready;

    rae_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stream <= tkn_acq_stream;
      epoch <= tkn_acq_epoch;
      id <= tkn_acq_id;
      phase <= prescale;
    end

    // waiting time in units of 16 cycles, counted from the acquire's own acceptance edge
    assign tick = valid[i] & (prescale == phase) & (ticks != 16'hFFFF);

    rae_clock_gate u_ticks_gate (
      .clk         (clk),
      .enable      (allocate[i] | tick),
      .test_enable (scan_en),
      .gclk        (ticks_clock)
    );

    always_ff @(posedge ticks_clock) begin
      ticks <= allocate[i] ? 16'd0 : ticks + 16'd1;
    end

    // own copy of the stream's timeout, loaded on acceptance and on every write to it
    assign limit_from_write = timeout_write & valid[i] & (stream == timeout_write_stream);
    assign limit_load = limit_from_write | allocate[i];

    rae_clock_gate u_limit_gate (
      .clk         (clk),
      .enable      (limit_load),
      .test_enable (scan_en),
      .gclk        (limit_clock)
    );

    always_ff @(posedge limit_clock) begin
      limit <= limit_from_write ? timeout_write_value : arriving_limit;
    end

    // token hits of the compare stage, applied one edge later
    assign match = valid[i] & (stream == compare_row[5:2]) & reached(compare_epoch, epoch);
    assign token_match[i] = token_later & match;

    assign own_read = acquire_hit & (acquire_hit_index == 4'(i));
    assign token_quads = token_hit[i] ? (16'd1 << token_hit_quad) : 16'd0;
    assign read_quads = own_read ? (16'(acquire_hit_fields) << {acquire_hit_row, 2'b00}) : 16'd0;
    assign pending_quads = token_quads | read_quads;
    assign reads_finished = reads_done[i] | (own_read & acquire_hit_last);

    always_ff @(posedge clk) begin
      if (allocate[i]) begin
        reached_quads <= '0;
      end else begin
        reached_quads <= reached_quads | pending_quads;
      end
    end

    // grant conditions
    assign complete = &(reached_quads | pending_quads);
    assign enabled = stream_enable[stream];
    assign timed_out = (limit != 16'd0) & (ticks >= limit);

    // a timeout waits for the entry's reads, because before them a complete acquire would be granted with the timeout status
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reached_ready <= 1'b0;
        timeout_ready <= 1'b0;
      end else begin
        reached_ready <= valid[i] & ~release_entry[i] & ((reads_finished & complete) | ~enabled);
        timeout_ready <= valid[i] & ~release_entry[i] & reads_finished & timed_out;
      end
    end

    assign entry_stream[i] = stream;
    assign entry_epoch[i] = epoch;
    assign entry_id[i] = id;
    assign ready_reached[i] = reached_ready;
    assign ready_timeout[i] = timeout_ready;
  end

  // read sequencer: the four rows of one acquire's stream, one acquire at a time
  // entries are taken in turn from the one after the last read, so that a high entry is not starved by low entries that refill
  assign sequence_start = ~sequence_busy & (|reads_pending);

  for (genvar i = 0; i < 16; i++) begin : g_after
    assign start_after[i] = (4'(i) > sequence_index);
  end

  assign pending_after = reads_pending & start_after;
  assign start_pick = (|pending_after) ? lowest(pending_after) : lowest(reads_pending);
  assign started = sequence_start ? start_pick : 16'd0;

  always_comb begin
    start_stream = '0;
    start_epoch = '0;
    for (int i = 0; i < 16; i++) begin
      if (start_pick[i]) begin
        start_stream = start_stream | entry_stream[i];
        start_epoch = start_epoch | entry_epoch[i];
      end
    end
  end

  // a granted entry drops the reads it has not started, because they would only hold up tokens at the read port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_pending <= '0;
      reads_done <= '1;
      sequence_busy <= 1'b0;
      sequence_index <= '0;
    end else begin
      reads_pending <= (reads_pending & ~started & ~release_entry) | allocate;
      reads_done <= (reads_done & ~allocate) | (reads_pending & ~started & release_entry) | ((acquire_hit & acquire_hit_last) ? (16'd1 << acquire_hit_index) : 16'd0);
      if (sequence_start) begin
        sequence_busy <= 1'b1;
        sequence_index <= encode(start_pick);
      end else if (read_taken & (sequence_row == 2'd3)) begin
        sequence_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sequence_start) begin
      sequence_stream <= start_stream;
      sequence_epoch <= start_epoch;
      sequence_row <= '0;
    end else if (read_taken) begin
      sequence_row <= sequence_row + 2'd1;
    end
  end

  assign read_valid = sequence_busy;
  assign read_row = {sequence_stream, sequence_row};
  assign read_epoch = sequence_epoch;
  assign read_index = sequence_index;
  assign read_last = (sequence_row == 2'd3);

  // grant selection and output register, no grant before the slices are cleared
  assign grantable = ready_reached | ready_timeout;
  assign grant_pick = lowest(grantable);
  assign grant_load = (~tkn_gnt_valid | tkn_gnt_ready) & outputs_enabled;
  assign grant_take = grant_load & (|grantable);
  assign release_entry = grant_take ? grant_pick : 16'd0;

  always_comb begin
    grant_id = '0;
    for (int i = 0; i < 16; i++) begin
      if (grant_pick[i]) begin
        grant_id = grant_id | entry_id[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tkn_gnt_valid <= 1'b0;
    end else if (grant_load) begin
      tkn_gnt_valid <= |grantable;
    end
  end

  // the reached condition wins over a timeout that falls due in the same cycle
  always_ff @(posedge clk) begin
    if (grant_take) begin
      tkn_gnt_id <= grant_id;
      tkn_gnt_timeout <= ~|(grant_pick & ready_reached);
    end
  end

  assign timeout_granted = tkn_gnt_valid & tkn_gnt_ready & tkn_gnt_timeout;

endmodule
