  // slice L2 models: notices, releases, writebacks taken and acknowledged after a delay

  typedef struct packed {
    logic [12:0] line;
    logic [3:0]  sectors;
    logic [3:0]  stream;
  } notice_t;

  typedef struct packed {
    logic [3:0]  stream;
    logic [15:0] epoch;
  } release_t;

  typedef struct {
    bit          live;
    logic [12:0] line;
    logic [3:0]  sectors;
    logic [3:0]  stream;
    longint      issued;
  } writeback_t;

  typedef struct {
    int     id;
    longint due;
  } pending_ack_t;

  notice_t      wn_queue     [4][$];
  release_t     rel_queue    [4][$];
  writeback_t   wb_out       [4][128];
  pending_ack_t ack_pending  [4][$];
  int           wb_next_id   [4];
  bit           ack_presenting [4];
  int           ack_current    [4];
  int           wb_ready_pct [4];
  bit           ack_hold     [4];
  int           ack_delay_min;
  int           ack_delay_max;
  longint       last_ack_edge [4];
  int           l2_writebacks [4];
  int           l2_releases   [4];
  int           l2_notices    [4];
  bit           wb_was_stalled [4];
  logic [27:0]  wb_stalled_payload [4];

  // traffic made by the models themselves
  bit           l2_auto;
  int           l2_notice_pct;
  int           l2_release_pct;
  int           l2_rows;
  logic [15:0]  l2_streams;
  logic [15:0]  rel_round [16];
  logic [15:0]  rel_done  [4][16];
  bit           rel_done_valid [4][16];

  function automatic void l2_init();
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      wn_queue[n].delete();
      rel_queue[n].delete();
      wb_ready_pct[n] = 100;
      ack_hold[n] = 1'b0;
      last_ack_edge[n] = -1;
      l2_writebacks[n] = 0;
      l2_releases[n] = 0;
      l2_notices[n] = 0;
      /* verilator unroll_disable */
      for (int s = 0; s < 16; s++) begin
        rel_done_valid[n][s] = 1'b0;
        rel_done[n][s] = 16'h0;
      end
    end
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) rel_round[s] = 16'(s * 16'h0111);
    rel_round[15] = 16'hfff0;
    ack_delay_min = 1;
    ack_delay_max = 40;
    l2_auto = 1'b0;
    l2_notice_pct = 30;
    l2_release_pct = 5;
    l2_rows = 256;
    l2_streams = 16'hffff;
    l2_core_reset();
  endfunction

  // at the assertion of a core reset the L2 cancels every acknowledgement it still owes
  function automatic void l2_drop_acks();
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      ack_pending[n].delete();
      ack_presenting[n] = 1'b0;
      ack_current[n] = 0;
    end
  endfunction

  function automatic void l2_core_reset();
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      wb_next_id[n] = 0;
      /* verilator unroll_disable */
      for (int id = 0; id < 128; id++) wb_out[n][id].live = 1'b0;
      wb_was_stalled[n] = 1'b0;
    end
    l2_drop_acks();
  endfunction

  // every slice, every stream: one more release of the stream's current epoch
  function automatic release_t next_release(input int n, input int s);
    release_t value;
    bit       all_done;
    value.stream = 4'(s);
    value.epoch = rel_round[s];
    rel_done[n][s] = rel_round[s];
    rel_done_valid[n][s] = 1'b1;
    all_done = 1'b1;
    /* verilator unroll_disable */
    for (int m = 0; m < 4; m++) begin
      if (!rel_done_valid[m][s] || rel_done[m][s] != rel_round[s]) all_done = 1'b0;
    end
    if (all_done) rel_round[s] = rel_round[s] + 16'(1 + $urandom_range(0, 1));
    return value;
  endfunction

  function automatic int pick_stream(input logic [15:0] allowed);
    int s;
    if (allowed == 16'h0) return 0;
    do s = $urandom_range(0, 15); while (!allowed[s]);
    return s;
  endfunction

  function automatic notice_t random_notice(input int n);
    notice_t value;
    int      row;
    row = (l2_rows >= 256) ? $urandom_range(0, 255) : ((n * 37 + $urandom_range(0, l2_rows - 1) * 11) % 256);
    value.line = {8'(row), 5'($urandom_range(0, 31))};
    value.sectors = ($urandom_range(0, 15) == 0) ? 4'h0 : 4'($urandom_range(1, 15));
    value.stream = 4'(pick_stream(l2_streams));
    return value;
  endfunction

  // scoreboard of one edge of slice n
  function automatic void l2_monitor(input int n, input longint tick);
    release_record record;
    int            key;
    int            s;
    int            id;

    if (sl_wn_valid[n] && sl_wn_ready[n]) begin
      l2_notices[n]++;
      s = int'(sl_wn_stream[n]);
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        if (sl_wn_sectors[n][k]) begin
          key = {int'(sl_wn_line[n]), 2'(k)};
          l2_uncovered[n][s][key] = tick;
          if (l2_set_count[n][s].exists(key)) l2_set_count[n][s][key]++;
          else l2_set_count[n][s][key] = 1;
        end
      end
    end

    if (sl_rel_valid[n] && sl_rel_ready[n]) begin
      l2_releases[n]++;
      s = int'(sl_rel_stream[n]);
      record = new;
      record.epoch = sl_rel_epoch[n];
      record.accepted = tick;
      record.snapshot = l2_uncovered[n][s];
      record.checked = 1'b0;
      rel_log[n][s].push_back(record);
    end

    if (wb_was_stalled[n]) begin
      if (!sl_wb_valid[n] || {sl_wb_line[n], sl_wb_sectors[n], sl_wb_stream[n], sl_wb_id[n]} != wb_stalled_payload[n]) begin
        fail($sformatf("slice %0d: writeback %h withdrawn or changed to %0d %h while wb_ready was low", n, wb_stalled_payload[n],
                       sl_wb_valid[n], {sl_wb_line[n], sl_wb_sectors[n], sl_wb_stream[n], sl_wb_id[n]}));
      end
    end
    wb_was_stalled[n] = sl_wb_valid[n] && !sl_wb_ready[n];
    wb_stalled_payload[n] = {sl_wb_line[n], sl_wb_sectors[n], sl_wb_stream[n], sl_wb_id[n]};

    if (sl_wb_valid[n] && sl_wb_ready[n]) begin
      l2_writebacks[n]++;
      s = int'(sl_wb_stream[n]);
      id = int'(sl_wb_id[n]);
      if (id != wb_next_id[n]) begin
        fail($sformatf("slice %0d: writeback number %0d, expected %0d", n, id, wb_next_id[n]));
      end
      if (wb_out[n][id].live) begin
        fail($sformatf("slice %0d: writeback number %0d issued again before its acknowledgement", n, id));
      end
      if (sl_wb_sectors[n] == 4'h0) begin
        fail($sformatf("slice %0d: writeback of line %h with no sector", n, sl_wb_line[n]));
      end
      /* verilator unroll_disable */
      for (int k = 0; k < 4; k++) begin
        if (sl_wb_sectors[n][k]) begin
          key = {int'(sl_wb_line[n]), 2'(k)};
          if (l2_wb_count[n][s].exists(key)) l2_wb_count[n][s][key]++;
          else l2_wb_count[n][s][key] = 1;
          if (!l2_set_count[n][s].exists(key) || l2_wb_count[n][s][key] > l2_set_count[n][s][key]) begin
            fail($sformatf("slice %0d: line %h sector %0d written back for stream %0d more often than it was set", n,
                           sl_wb_line[n], k, s));
          end
          if (l2_uncovered[n][s].exists(key) && l2_uncovered[n][s][key] < tick) l2_uncovered[n][s].delete(key);
        end
      end
      wb_out[n][id].live = 1'b1;
      wb_out[n][id].line = sl_wb_line[n];
      wb_out[n][id].sectors = sl_wb_sectors[n];
      wb_out[n][id].stream = sl_wb_stream[n];
      wb_out[n][id].issued = tick;
      wb_next_id[n] = (wb_next_id[n] + 1) % 128;
      ack_pending[n].push_back('{id: id, due: tick + longint'($urandom_range(ack_delay_min, ack_delay_max))});
    end

    if (sl_wbk_valid[n] && sl_wbk_ready[n]) begin
      id = int'(sl_wbk_id[n]);
      last_ack_edge[n] = tick;
      if (wb_out[n][id].live) begin
        s = int'(wb_out[n][id].stream);
        /* verilator unroll_disable */
        for (int k = 0; k < 4; k++) begin
          if (wb_out[n][id].sectors[k]) begin
            key = {int'(wb_out[n][id].line), 2'(k)};
            if (!l2_acked[n][s].exists(key) || l2_acked[n][s][key] < wb_out[n][id].issued) begin
              l2_acked[n][s][key] = wb_out[n][id].issued;
            end
          end
        end
        wb_out[n][id].live = 1'b0;
      end
      ack_presenting[n] = 1'b0;
    end
  endfunction

  // drivers, each a little after the edge
  for (genvar n = 0; n < 4; n++) begin : l2_port
    always @(posedge clk_core) begin
      automatic longint tick = cc;
      automatic int     pick;
      if (core_judged(tick)) l2_monitor(n, tick);
      if (sl_wn_valid[n] && sl_wn_ready[n]) void'(wn_queue[n].pop_front());
      if (sl_rel_valid[n] && sl_rel_ready[n]) void'(rel_queue[n].pop_front());

      if (l2_auto) begin
        if (wn_queue[n].size() < 2 && $urandom_range(0, 99) < l2_notice_pct) wn_queue[n].push_back(random_notice(n));
        if (rel_queue[n].size() < 1 && $urandom_range(0, 99) < l2_release_pct) begin
          rel_queue[n].push_back(next_release(n, pick_stream(l2_streams)));
        end
      end

      // choose the acknowledgement to present
      if (!ack_presenting[n] && !ack_hold[n]) begin
        pick = -1;
        /* verilator unroll_disable */
        foreach (ack_pending[n][i]) begin
          if (ack_pending[n][i].due <= tick && (pick < 0 || $urandom_range(0, 2) == 0)) pick = i;
        end
        if (pick >= 0) begin
          ack_current[n] = ack_pending[n][pick].id;
          ack_pending[n].delete(pick);
          ack_presenting[n] = 1'b1;
        end
      end

      #0.1;
      sl_wbk_valid[n] = ack_presenting[n];
      sl_wbk_id[n] = 7'(ack_current[n]);
      sl_wb_ready[n] = ($urandom_range(0, 99) < wb_ready_pct[n]);
      sl_wn_valid[n] = (wn_queue[n].size() != 0);
      if (wn_queue[n].size() != 0) begin
        sl_wn_line[n] = wn_queue[n][0].line;
        sl_wn_sectors[n] = wn_queue[n][0].sectors;
        sl_wn_stream[n] = wn_queue[n][0].stream;
      end
      sl_rel_valid[n] = (rel_queue[n].size() != 0);
      if (rel_queue[n].size() != 0) begin
        sl_rel_stream[n] = rel_queue[n][0].stream;
        sl_rel_epoch[n] = rel_queue[n][0].epoch;
      end
    end
  end
