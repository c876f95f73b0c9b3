  // token network, acquire requester and grant taker

  typedef struct packed {
    logic [3:0]  quad;
    logic [3:0]  stream;
    logic [15:0] epoch;
  } token_t;

  typedef struct packed {
    logic [3:0]  stream;
    logic [15:0] epoch;
    logic [7:0]  id;
  } acquire_request_t;

  token_t           tin_queue [$];
  acquire_request_t acq_queue [$];
  int               tin_gap_pct;
  int               acq_gap_pct;
  int               gnt_ready_pct;
  int               out_ready_pct;
  longint           tin_first_edge;
  longint           tin_last_edge;
  int               tin_accepted;
  longint           acq_last_edge;
  int               acq_accepted;
  longint           out_last_edge;
  bit               acq_id_queued [256];
  int               acq_next_id;

  // epochs the token network has reached, per quad and stream
  logic [15:0]      net_epoch [16][16];

  // traffic made by the models themselves
  bit               tin_auto;
  int               tin_pct;
  logic [15:0]      tin_quads;
  logic [15:0]      tin_streams;
  bit               acq_auto;
  int               acq_pct;
  logic [15:0]      acq_streams;

  // die-link tokens on their way from dl_rx_ to the core: sample time and token
  real              dl_arrival_time [$];
  token_t           dl_arrival_token [$];
  longint           dl_arrival_edge;

  bit               trace_tokens;
  bit               trace_ready;
  bit               gnt_was_stalled;
  longint           gnt_offer_edge;
  logic [8:0]       gnt_stalled_payload;
  bit               out_was_stalled;
  logic [23:0]      out_stalled_payload;

  function automatic void tokens_init();
    trace_tokens = $test$plusargs("trace_tokens");
    trace_ready = $test$plusargs("trace_ready");
    tin_queue.delete();
    acq_queue.delete();
    tin_gap_pct = 0;
    acq_gap_pct = 0;
    gnt_ready_pct = 100;
    out_ready_pct = 100;
    tin_first_edge = -1;
    tin_last_edge = -1;
    tin_accepted = 0;
    acq_last_edge = -1;
    acq_accepted = 0;
    out_last_edge = -1;
    acq_next_id = 0;
    /* verilator unroll_disable */
    for (int id = 0; id < 256; id++) acq_id_queued[id] = 1'b0;
    /* verilator unroll_disable */
    for (int q = 0; q < 16; q++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < 16; s++) net_epoch[q][s] = 16'(s * 16'h0111 + q);
      net_epoch[q][15] = 16'hfff0 + 16'(q);
    end
    tin_auto = 1'b0;
    tin_pct = 20;
    tin_quads = 16'hffff;
    tin_streams = 16'hffff;
    acq_auto = 1'b0;
    acq_pct = 5;
    acq_streams = 16'hffff;
    dl_arrival_time.delete();
    dl_arrival_token.delete();
    dl_arrival_edge = -1;
    gnt_was_stalled = 1'b0;
    gnt_offer_edge = -1;
    out_was_stalled = 1'b0;
  endfunction

  function automatic int new_acquire_id();
    int id;
    /* verilator unroll_disable */
    for (int tries = 0; tries < 256; tries++) begin
      id = acq_next_id;
      acq_next_id = (acq_next_id + 1) % 256;
      if (!acq_table[id].live && !acq_id_queued[id] && acq_lost_until[id] <= cc) return id;
    end
    fail("bench: no free acquire id");
    return 0;
  endfunction

  function automatic void send_token(input int q, input int s, input logic [15:0] e);
    net_epoch[q][s] = later(net_epoch[q][s], e);
    tin_queue.push_back({4'(q), 4'(s), e});
  endfunction

  // tokens of the partner's quads only move forward
  function automatic token_t partner_token(input int q, input int s);
    net_epoch[q][s] = net_epoch[q][s] + 16'($urandom_range(1, 2));
    return {4'(q), 4'(s), net_epoch[q][s]};
  endfunction

  function automatic int send_acquire(input int s, input logic [15:0] e);
    int id;
    id = new_acquire_id();
    acq_id_queued[id] = 1'b1;
    acq_queue.push_back({4'(s), e, 8'(id)});
    return id;
  endfunction

  // the next epoch of a quad on the token network, now and then an older one again
  function automatic logic [15:0] network_epoch(input int q, input int s);
    if ($urandom_range(0, 7) == 0) return net_epoch[q][s] - 16'($urandom_range(0, 3));
    net_epoch[q][s] = net_epoch[q][s] + 16'($urandom_range(0, 2));
    return net_epoch[q][s];
  endfunction

  // an acquire close to what the vector holds, so that both outcomes are tested
  function automatic logic [15:0] probe_epoch(input int s);
    logic [15:0] low;
    bit          first;
    first = 1'b1;
    low = 16'h0;
    /* verilator unroll_disable */
    for (int q = 0; q < 16; q++) begin
      if (vec_certain_valid[s][q]) begin
        if (first || !reached(vec_certain_epoch[s][q], low)) low = vec_certain_epoch[s][q];
        first = 1'b0;
      end else begin
        return net_epoch[(q + 1) % 16][s];
      end
    end
    return low + 16'($urandom_range(0, 3)) - 16'd1;
  endfunction

  // core-side monitor: every handshake into the reference model
  always @(posedge clk_core) begin
    automatic longint tick = cc;

    if (core_judged(tick) && gnt_was_stalled && (!tkn_gnt_valid || {tkn_gnt_id, tkn_gnt_timeout} != gnt_stalled_payload)) begin
      fail("tkn_gnt: grant withdrawn or changed while tkn_gnt_ready was low");
    end
    if (!gnt_was_stalled) gnt_offer_edge = tick;
    gnt_was_stalled = tkn_gnt_valid && !tkn_gnt_ready;
    gnt_stalled_payload = {tkn_gnt_id, tkn_gnt_timeout};
    if (gnt_was_stalled) contention++;
    if (trace_ready) note($sformatf("in %0d/%0d acq %0d/%0d gnt %0d/%0d out %0d/%0d", tkn_in_valid, tkn_in_ready, tkn_acq_valid,
                                   tkn_acq_ready, tkn_gnt_valid, tkn_gnt_ready, tkn_out_valid, tkn_out_ready));
    if (trace_tokens && tkn_gnt_valid && tkn_gnt_ready) note($sformatf("grant id %0d timeout %0d", tkn_gnt_id, tkn_gnt_timeout));
    if (trace_tokens && tkn_acq_valid && tkn_acq_ready) note($sformatf("acquire id %0d stream %0d epoch %h", tkn_acq_id, tkn_acq_stream, tkn_acq_epoch));
    if (trace_tokens && tkn_in_valid && tkn_in_ready) note($sformatf("tkn_in quad %0d stream %0d epoch %h", tkn_in_quad, tkn_in_stream, tkn_in_epoch));
    if (trace_tokens && tkn_out_valid && tkn_out_ready) note($sformatf("tkn_out quad %0d stream %0d epoch %h", tkn_out_quad, tkn_out_stream, tkn_out_epoch));
    if (tkn_gnt_valid && tkn_gnt_ready && core_judged(tick)) begin
      model_grant(int'(tkn_gnt_id), tkn_gnt_timeout, gnt_offer_edge, tick);
      contention++;
    end

    if (tkn_in_valid && tkn_in_ready) begin
      vec_certain_token(int'(tkn_in_quad), int'(tkn_in_stream), tkn_in_epoch);
      if (tin_first_edge < 0) tin_first_edge = tick;
      tin_last_edge = tick;
      tin_accepted++;
      contention++;
    end

    while (dl_arrival_time.size() != 0 && dl_arrival_time[0] < $realtime - 0.0005) begin
      vec_certain_token(int'(dl_arrival_token[0].quad), int'(dl_arrival_token[0].stream), dl_arrival_token[0].epoch);
      dl_arrival_edge = tick;
      void'(dl_arrival_time.pop_front());
      void'(dl_arrival_token.pop_front());
      contention++;
    end

    if (core_judged(tick) && out_was_stalled && (!tkn_out_valid || {tkn_out_quad, tkn_out_stream, tkn_out_epoch} != out_stalled_payload)) begin
      fail("tkn_out: token withdrawn or changed while tkn_out_ready was low");
    end
    out_was_stalled = tkn_out_valid && !tkn_out_ready;
    out_stalled_payload = {tkn_out_quad, tkn_out_stream, tkn_out_epoch};
    if (out_was_stalled) contention++;
    if (tkn_out_valid && tkn_out_ready && core_judged(tick)) begin
      model_token_out(int'(tkn_out_quad), int'(tkn_out_stream), tkn_out_epoch, tick);
      out_last_edge = tick;
      contention++;
    end

    if (port_backlog > 0) port_backlog--;
    if (tkn_acq_valid && tkn_acq_ready) begin
      model_acquire(int'(tkn_acq_id), int'(tkn_acq_stream), tkn_acq_epoch, tick);
      acq_id_queued[tkn_acq_id] = 1'b0;
      acq_last_edge = tick;
      acq_accepted++;
      contention += 4;
      port_backlog += 4;
    end

    model_acquire_edge(tick);
    core_reset_checks(tick);
  end

  // drivers
  always @(posedge clk_core) begin
    automatic int q;
    automatic int s;
    automatic bit tin_hold = tkn_in_valid && !tkn_in_ready;
    automatic bit acq_hold = tkn_acq_valid && !tkn_acq_ready;
    if (tkn_in_valid && tkn_in_ready) void'(tin_queue.pop_front());
    if (tkn_acq_valid && tkn_acq_ready) void'(acq_queue.pop_front());

    if (tin_auto && tin_queue.size() < 2 && $urandom_range(0, 99) < tin_pct) begin
      q = pick_stream(tin_quads);
      s = pick_stream(tin_streams);
      send_token(q, s, network_epoch(q, s));
    end
    if (acq_auto && acq_queue.size() < 1 && $urandom_range(0, 99) < acq_pct) begin
      s = pick_stream(acq_streams);
      void'(send_acquire(s, probe_epoch(s)));
    end

    #0.1;
    tkn_gnt_ready = ($urandom_range(0, 99) < gnt_ready_pct);
    tkn_out_ready = ($urandom_range(0, 99) < out_ready_pct);
    if (tin_hold && tin_queue.size() != 0) begin
      tkn_in_valid = 1'b1;
    end else begin
      tkn_in_valid = (tin_queue.size() != 0) && ($urandom_range(0, 99) >= tin_gap_pct);
    end
    if (tin_queue.size() != 0) begin
      {tkn_in_quad, tkn_in_stream, tkn_in_epoch} = tin_queue[0];
    end
    if (acq_hold && acq_queue.size() != 0) begin
      tkn_acq_valid = 1'b1;
    end else begin
      tkn_acq_valid = (acq_queue.size() != 0) && ($urandom_range(0, 99) >= acq_gap_pct);
    end
    if (acq_queue.size() != 0) begin
      {tkn_acq_stream, tkn_acq_epoch, tkn_acq_id} = acq_queue[0];
    end
  end
