  // epoch arithmetic
  function automatic bit reached(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] difference;
    difference = a - b;
    return difference < 16'h8000;
  endfunction

  function automatic logic [15:0] later(input logic [15:0] a, input logic [15:0] b);
    return reached(a, b) ? a : b;
  endfunction

  // register model
  // a write between its acceptance and its response leaves two possible values, and the
  // old value stays possible for a few cycles after the response, because a grant leaves
  // the queue some cycles after it was decided
  logic [15:0] reg_enable;
  logic [15:0] reg_enable_alt;
  logic [15:0] reg_enable_prev;
  bit          reg_enable_open;
  longint      reg_enable_changed;
  logic [15:0] reg_timeout         [16];
  logic [15:0] reg_timeout_alt     [16];
  logic [15:0] reg_timeout_prev    [16];
  bit          reg_timeout_open    [16];
  longint      reg_timeout_changed [16];
  int          reg_acquire_timeouts;
  bit          reg_hit_by_reset;

  localparam int REGISTER_SETTLE = 12;
  localparam int GRANT_LATENCY = 8;

  function automatic void reg_model_reset();
    reg_enable = 16'hffff;
    reg_enable_prev = 16'hffff;
    reg_enable_changed = -100;
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) begin
      reg_timeout[s] = 16'h0;
      reg_timeout_prev[s] = 16'h0;
      reg_timeout_changed[s] = -100;
    end
    reg_acquire_timeouts = 0;
  endfunction

  function automatic bit enable_maybe_off(input int s);
    bit off;
    off = !reg_enable[s];
    if (reg_enable_open && !reg_enable_alt[s]) off = 1'b1;
    if (cc - reg_enable_changed <= REGISTER_SETTLE && !reg_enable_prev[s]) off = 1'b1;
    return off;
  endfunction

  function automatic bit enable_surely_off(input int s);
    if (reg_enable[s]) return 1'b0;
    if (reg_enable_open && reg_enable_alt[s]) return 1'b0;
    if (cc - reg_enable_changed <= REGISTER_SETTLE && reg_enable_prev[s]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit timeout_allowed(input int s, input longint waited);
    bit allowed;
    allowed = 1'b0;
    if (reg_timeout[s] != 0 && waited >= 16 * longint'(reg_timeout[s])) allowed = 1'b1;
    if (reg_timeout_open[s] && reg_timeout_alt[s] != 0 && waited >= 16 * longint'(reg_timeout_alt[s])) allowed = 1'b1;
    if (cc - reg_timeout_changed[s] <= REGISTER_SETTLE && reg_timeout_prev[s] != 0
        && waited >= 16 * longint'(reg_timeout_prev[s])) allowed = 1'b1;
    return allowed;
  endfunction

  // cycles after acceptance by which a timeout grant is due, 0 while unknown or none
  function automatic longint timeout_due(input int s);
    if (reg_timeout_open[s] || reg_timeout[s] == 0) return 0;
    if (cc - reg_timeout_changed[s] <= REGISTER_SETTLE) return 0;
    return 16 * longint'(reg_timeout[s]);
  endfunction

  // token vector, [stream][quad]
  // possible contents hold every token that may have been applied, certain contents only
  // those that surely reached a port, with the edge of their arrival
  bit          vec_possible_valid [16][16];
  logic [15:0] vec_possible_epoch [16][16];
  bit          vec_certain_valid  [16][16];
  logic [15:0] vec_certain_epoch  [16][16];

  function automatic void vec_possible_token(input int q, input int s, input logic [15:0] e);
    if (!vec_possible_valid[s][q]) begin
      vec_possible_valid[s][q] = 1'b1;
      vec_possible_epoch[s][q] = e;
    end else begin
      vec_possible_epoch[s][q] = later(vec_possible_epoch[s][q], e);
    end
  endfunction

  function automatic void vec_certain_token(input int q, input int s, input logic [15:0] e);
    vec_possible_token(q, s, e);
    if (!vec_certain_valid[s][q]) begin
      vec_certain_valid[s][q] = 1'b1;
      vec_certain_epoch[s][q] = e;
    end else begin
      vec_certain_epoch[s][q] = later(vec_certain_epoch[s][q], e);
    end
  endfunction

  // slice releases since the last core reset, and the writeback scoreboard
  class release_record;
    logic [15:0] epoch;
    longint      accepted;
    longint      snapshot [int];
    bit          checked;
  endclass

  release_record rel_log [4][16][$];

  // keys are {line, sector}
  longint l2_uncovered [4][16][int];
  longint l2_acked     [4][16][int];
  int     l2_set_count [4][16][int];
  int     l2_wb_count  [4][16][int];

  // serial minimum of the slices' latest accepted releases: the most the join can have sent
  function automatic bit own_release_min(input int s, output logic [15:0] e);
    logic [15:0] latest;
    e = 16'h0;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      if (rel_log[n][s].size() == 0) return 1'b0;
      latest = rel_log[n][s][$].epoch;
      if (n == 0 || !reached(latest, e)) e = latest;
    end
    return 1'b1;
  endfunction

  function automatic bit acquire_possible(input int s, input logic [15:0] e);
    bit          valid;
    logic [15:0] value;
    logic [15:0] join_max;
    /* verilator unroll_disable */
    for (int q = 0; q < 16; q++) begin
      valid = vec_possible_valid[s][q];
      value = vec_possible_epoch[s][q];
      if (q == int'(cfg_quad_id) && own_release_min(s, join_max)) begin
        value = valid ? later(value, join_max) : join_max;
        valid = 1'b1;
      end
      if (!valid || !reached(value, e)) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit acquire_certain(input int s, input logic [15:0] e);
    /* verilator unroll_disable */
    for (int q = 0; q < 16; q++) begin
      if (!vec_certain_valid[s][q] || !reached(vec_certain_epoch[s][q], e)) return 1'b0;
    end
    return 1'b1;
  endfunction

  // acquires waiting, by id
  typedef struct {
    bit          live;
    logic [3:0]  stream;
    logic [15:0] epoch;
    longint      accepted;
    longint      met_since;
    longint      disabled_since;
    bit          maybe_disabled;
    longint      busy_base;
    bit          late_reported;
  } acquire_t;

  acquire_t acq_table [256];
  int       acq_ids [$];
  longint   acq_lost_until [256];
  longint   contention;
  longint   port_backlog;
  int       grant_bound;
  int       timeout_slack;
  longint   grant_edge    [256];
  bit       grant_timeout [256];
  int       grant_total;
  int       grant_timeouts;

  function automatic void model_acquire(input int id, input int s, input logic [15:0] e, input longint tick);
    if (acq_table[id].live) begin
      fail($sformatf("bench: acquire id %0d reused while waiting", id));
      return;
    end
    acq_table[id].live = 1'b1;
    acq_table[id].stream = 4'(s);
    acq_table[id].epoch = e;
    acq_table[id].accepted = tick;
    acq_table[id].met_since = acquire_certain(s, e) ? tick : -1;
    acq_table[id].maybe_disabled = enable_maybe_off(s);
    acq_table[id].disabled_since = enable_surely_off(s) ? tick : -1;
    acq_table[id].busy_base = contention - port_backlog;
    acq_table[id].late_reported = 1'b0;
    acq_ids.push_back(id);
    grant_edge[id] = -1;
  endfunction

  function automatic void model_grant(input int id, input bit timeout, input longint offer, input longint tick);
    acquire_t entry;
    longint   waited;
    if (!acq_table[id].live) begin
      fail($sformatf("grant of id %0d, which no acquire is waiting for", id));
      return;
    end
    entry = acq_table[id];
    waited = tick - entry.accepted;
    if (!timeout) begin
      if (!entry.maybe_disabled && !acquire_possible(entry.stream, entry.epoch)) begin
        fail($sformatf("grant of id %0d (stream %0d epoch %h) before every quad reached it", id, entry.stream, entry.epoch));
      end
    end else begin
      if (!timeout_allowed(entry.stream, waited)) begin
        fail($sformatf("timeout grant of id %0d (stream %0d) after %0d cycles, timeout %0d", id, entry.stream, waited, reg_timeout[entry.stream]));
      end
      if (entry.met_since >= 0 && offer - entry.met_since > GRANT_LATENCY) begin
        fail($sformatf("timeout grant of id %0d offered %0d cycles after every quad reached it", id, offer - entry.met_since));
      end
      // ACQUIRE_TIMEOUTS holds at 0xFFFF
      if (reg_acquire_timeouts < 16'hffff) reg_acquire_timeouts++;
      grant_timeouts++;
    end
    grant_edge[id] = tick;
    grant_timeout[id] = timeout;
    grant_total++;
    acq_table[id].live = 1'b0;
    /* verilator unroll_disable */
    foreach (acq_ids[i]) begin
      if (acq_ids[i] == id) begin
        acq_ids.delete(i);
        break;
      end
    end
  endfunction

  // per edge: what became reached or disabled, and what is overdue
  function automatic void model_acquire_edge(input longint tick);
    longint due;
    longint limit;
    int     id;
    /* verilator unroll_disable */
    foreach (acq_ids[i]) begin
      id = acq_ids[i];
      if (acq_table[id].met_since < 0 && acquire_certain(acq_table[id].stream, acq_table[id].epoch)) begin
        acq_table[id].met_since = tick;
      end
      if (enable_maybe_off(acq_table[id].stream)) acq_table[id].maybe_disabled = 1'b1;
      if (acq_table[id].disabled_since < 0 && enable_surely_off(acq_table[id].stream)) begin
        acq_table[id].disabled_since = tick;
      end
      due = 64'h3fff_ffff_ffff_ffff;
      if (acq_table[id].met_since >= 0) begin
        due = acq_table[id].met_since + grant_bound;
      end
      if (acq_table[id].disabled_since >= 0 && acq_table[id].disabled_since + grant_bound < due) begin
        due = acq_table[id].disabled_since + grant_bound;
      end
      limit = timeout_due(acq_table[id].stream);
      if (limit != 0 && !enable_maybe_off(acq_table[id].stream)
          && acq_table[id].accepted + limit + timeout_slack < due) begin
        due = acq_table[id].accepted + limit + timeout_slack;
      end
      due += contention - acq_table[id].busy_base;
      if (tick > due && !acq_table[id].late_reported) begin
        acq_table[id].late_reported = 1'b1;
        fail($sformatf("acquire id %0d (stream %0d epoch %h, accepted at %0d, reached at %0d) not granted by %0d", id,
                       acq_table[id].stream, acq_table[id].epoch, acq_table[id].accepted, acq_table[id].met_since, due));
        if (trace_tokens) begin
          /* verilator unroll_disable */
          for (int q = 0; q < 16; q++) begin
            note($sformatf("  quad %0d: certain %0d %h possible %0d %h", q, vec_certain_valid[acq_table[id].stream][q],
                           vec_certain_epoch[acq_table[id].stream][q], vec_possible_valid[acq_table[id].stream][q],
                           vec_possible_epoch[acq_table[id].stream][q]));
          end
        end
      end
    end
  endfunction

  // quad tokens from the join, checked against the releases that must have completed
  function automatic void check_join_token(input int s, input logic [15:0] e, input longint tick, input string where);
    release_record found;
    bit            exact;
    exact = 1'b0;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      found = null;
      /* verilator unroll_disable */
      foreach (rel_log[n][s][i]) begin
        if (found == null && reached(rel_log[n][s][i].epoch, e)) found = rel_log[n][s][i];
      end
      if (found == null) begin
        fail($sformatf("%s: quad token stream %0d epoch %h, but slice %0d has no release that reached it", where, s, e, n));
        return;
      end
      if (found.epoch == e) exact = 1'b1;
      if (tick - found.accepted < 256) begin
        fail($sformatf("%s: quad token stream %0d epoch %h %0d cycles after slice %0d accepted its release", where, s, e,
                       tick - found.accepted, n));
      end
      if (!found.checked) begin
        /* verilator unroll_disable */
        foreach (found.snapshot[key]) begin
          if (!l2_acked[n][s].exists(key) || l2_acked[n][s][key] <= found.snapshot[key]) begin
            fail($sformatf("%s: quad token stream %0d epoch %h before slice %0d line %h sector %0d was written back", where, s, e,
                           n, key >> 2, key & 3));
            return;
          end
        end
        found.checked = 1'b1;
      end
    end
    if (!exact) begin
      fail($sformatf("%s: quad token stream %0d epoch %h is no slice's release epoch", where, s, e));
    end
  endfunction

  // tkn_out: join tokens carry this quad's number, the others come from the die link
  bit          join_out_valid  [16];
  logic [15:0] join_out_epoch  [16];
  bit          fwd_possible    [16][16][int];
  bit          fwd_last_valid  [16][16];
  logic [15:0] fwd_last_epoch  [16][16];
  int          tokens_out_join;
  int          tokens_out_forward;

  function automatic void model_token_out(input int q, input int s, input logic [15:0] e, input longint tick);
    if (q == int'(cfg_quad_id)) begin
      tokens_out_join++;
      check_join_token(s, e, tick, "tkn_out");
      if (join_out_valid[s] && (e == join_out_epoch[s] || !reached(e, join_out_epoch[s]))) begin
        fail($sformatf("tkn_out: quad token stream %0d epoch %h after %h", s, e, join_out_epoch[s]));
      end
      join_out_valid[s] = 1'b1;
      join_out_epoch[s] = e;
      vec_certain_token(q, s, e);
    end else begin
      tokens_out_forward++;
      if (!fwd_possible[q][s].exists(int'(e))) begin
        fail($sformatf("tkn_out: token quad %0d stream %0d epoch %h never came over the die link", q, s, e));
      end
      if (q != int'(cfg_quad_id ^ 4'h8)) begin
        fail($sformatf("tkn_out: token of quad %0d, which is neither this quad nor its partner", q));
      end
      if (fwd_last_valid[q][s] && (e == fwd_last_epoch[q][s] || !reached(e, fwd_last_epoch[q][s]))) begin
        fail($sformatf("tkn_out: die-link token quad %0d stream %0d %h after %h, which it did not change", q, s, e,
                       fwd_last_epoch[q][s]));
      end
      fwd_last_valid[q][s] = 1'b1;
      fwd_last_epoch[q][s] = e;
    end
  endfunction

  // core reset as it takes effect
  function automatic void model_core_reset();
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) begin
      join_out_valid[s] = 1'b0;
      /* verilator unroll_disable */
      for (int q = 0; q < 16; q++) begin
        vec_possible_valid[s][q] = 1'b0;
        vec_certain_valid[s][q] = 1'b0;
        fwd_possible[q][s].delete();
        fwd_last_valid[q][s] = 1'b0;
      end
      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++) begin
        rel_log[n][s].delete();
        l2_uncovered[n][s].delete();
        l2_acked[n][s].delete();
        l2_set_count[n][s].delete();
        l2_wb_count[n][s].delete();
      end
    end
    /* verilator unroll_disable */
    foreach (acq_ids[i]) begin
      acq_table[acq_ids[i]].live = 1'b0;
      acq_lost_until[acq_ids[i]] = cc + 4000;
    end
    acq_ids.delete();
    if (reg_enable_open) reg_hit_by_reset = 1'b1;
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) begin
      if (reg_timeout_open[s]) reg_hit_by_reset = 1'b1;
    end
    reg_model_reset();
  endfunction

  function automatic void model_init();
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) begin
      reg_timeout_open[s] = 1'b0;
      reg_timeout_alt[s] = 16'h0;
    end
    reg_enable_open = 1'b0;
    reg_enable_alt = 16'hffff;
    reg_hit_by_reset = 1'b0;
    /* verilator unroll_disable */
    for (int id = 0; id < 256; id++) begin
      acq_table[id].live = 1'b0;
      acq_lost_until[id] = 0;
      grant_edge[id] = -1;
      grant_timeout[id] = 1'b0;
    end
    contention = 0;
    port_backlog = 0;
    grant_bound = 48;
    timeout_slack = 32;
    grant_total = 0;
    grant_timeouts = 0;
    tokens_out_join = 0;
    tokens_out_forward = 0;
    model_core_reset();
  endfunction
