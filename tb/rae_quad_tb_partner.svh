  // partner die: the far end of the die link, with error injection and its own resets

  localparam logic [2:0] KIND_IDLE    = 3'd0;
  localparam logic [2:0] KIND_TOKEN   = 3'd1;
  localparam logic [2:0] KIND_NAK     = 3'd2;
  localparam logic [2:0] KIND_REQUEST = 3'd4;
  localparam logic [2:0] KIND_REPLY   = 3'd5;

  localparam int MIRROR_KNOWN   = 0;
  localparam int MIRROR_BLOCKED = 1;
  localparam int MIRROR_UNKNOWN = 2;

  function automatic logic [15:0] flit_crc(input logic [47:0] body);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hffff;
    /* verilator unroll_disable */
    for (int i = 47; i >= 0; i--) begin
      feedback = crc[15] ^ body[i];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  function automatic logic [63:0] make_flit(input logic [2:0] kind, input logic [7:0] seq, input logic [7:0] ack,
                                            input token_t token);
    logic [47:0] body;
    body = {kind, seq, ack, 5'b0, token.quad, token.stream, token.epoch};
    return {flit_crc(body), body};
  endfunction

  function automatic logic [63:0] flip_bits(input logic [63:0] flit);
    logic [63:0] result;
    int          first;
    int          second;
    first = $urandom_range(0, 63);
    second = $urandom_range(0, 63);
    result = flit;
    result[first] = ~result[first];
    if (second != first && $urandom_range(0, 1) == 1) result[second] = ~result[second];
    return result;
  endfunction

  function automatic bit seq_within(input logic [7:0] value, input logic [7:0] low, input logic [7:0] high);
    return 8'(value - low) <= 8'(high - low);
  endfunction

  bit          trace_link;

  // partner transmitter
  token_t      p_buffer [256];
  logic [7:0]  p_oldest;
  logic [7:0]  p_next;
  logic [7:0]  p_send;
  logic [7:0]  p_credit;
  bit          p_replaying;
  logic [7:0]  p_replay_from;
  int          p_timer;
  bit          p_nak_pending;
  logic [7:0]  p_nak_seq;
  bit          p_reply_pending;
  bit          p_waiting;
  int          p_request_timer;
  logic [7:0]  p_last_ack_sent;
  bit          p_in_reset;
  token_t      p_source [$];
  int          p_send_pct;
  int          p_drain_pct;
  int          p_drain_every;
  int          p_replays;
  int          p_timer_replays;

  // partner receiver
  logic [7:0]  p_expected;
  bit          p_dropping;
  bit          p_ack_resend;
  int          p_quiet;
  token_t      p_fifo [$];
  int          p_crc_errors;
  int          p_tokens_taken;

  // traffic made by the partner itself
  bit          p_auto;
  int          p_pct;
  logic [15:0] p_quads;
  logic [15:0] p_streams;

  // error injection: rates in 1/1000, and counts of flits of one kind still to corrupt
  int          inj_rx_permille;
  int          inj_rx_drop_permille;
  int          inj_tx_permille;
  int          inj_rx_kind_count [8];
  int          inj_tx_kind_count [8];
  int          inj_rx_done;
  int          inj_tx_done;
  logic [7:0]  inj_rx_seq;
  int          inj_rx_seq_count;
  logic [7:0]  inj_tx_seq;
  int          inj_tx_seq_count;

  // edges at which the partner sends a negative acknowledgement of its expected number with no gap behind it,
  // and at which its core side takes one token whatever the drain settings
  longint      inj_nak_dc [$];
  longint      p_take_dc [$];

  // mirror of the receiver on this side, and what the transmitter on this side may do
  int          m_state;
  logic [7:0]  m_expected;
  bit          m_dropping;
  bit          m_nak_owed;
  logic [7:0]  m_nak_seq;
  int          m_crc_count;
  bit          m_crc_exact;
  bit          dut_link_held;
  longint      dut_link_effect_dc;
  longint      dut_link_release_dc;
  bit          dut_session_new;
  bit          dut_checks_on;
  longint      dut_last_request_dc;
  bit          dut_request_seen;
  int          dut_requests_unanswered;
  int          dut_requests_maybe;
  logic [7:0]  win_base;
  longint      ack_advance_dc;
  longint      ack_advance_prev_dc;
  longint      nak_delivered_dc [256];
  longint      exchange_delivered_dc;
  logic [7:0]  dut_last_seq;
  bit          dut_last_seq_valid;
  logic [7:0]  dut_sent_high;
  bit          dut_sent_high_valid;
  longint      dut_first_send [256];
  int          dut_restarts;
  int          dut_replays_seen;
  int          dut_restart_index;
  longint      dut_restart_dc;
  logic [7:0]  dut_restart_seq;
  logic [7:0]  dut_restart_after;
  longint      dut_last_token_dc;
  logic [7:0]  dut_last_ack;
  bit          dut_last_ack_valid;
  bit          m_resend_owed;
  longint      m_copy_dc;
  longint      m_resend_due;
  longint      dut_last_flit_dc;
  int          dut_tokens_sent;
  longint      dut_token_dc [$];

  // first clk_dl edges that sample each reset high, for the timing of the first exchange request
  longint      dl_port_high_dc;
  longint      dl_core_high_dc;

  // what arrived from this side, per core reset
  token_t      link_seen [256];
  bit          link_seen_valid [256];
  logic [7:0]  link_high;
  int          link_fresh;
  bit          link_high_valid;
  bit          join_link_valid [16];
  logic [15:0] join_link_epoch [16];
  bit          fwd_expect_valid [16][16];
  logic [15:0] fwd_expect_epoch [16][16];
  longint      fwd_ignore_until;

  function automatic void partner_init();
    trace_link = $test$plusargs("trace_link");
    p_in_reset = 1'b0;
    p_source.delete();
    p_send_pct = 100;
    p_drain_pct = 100;
    p_drain_every = 0;
    p_replays = 0;
    p_timer_replays = 0;
    p_crc_errors = 0;
    p_tokens_taken = 0;
    p_auto = 1'b0;
    p_pct = 20;
    p_quads = 16'h0;
    p_streams = 16'hffff;
    inj_rx_permille = 0;
    inj_rx_drop_permille = 0;
    inj_tx_permille = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      inj_rx_kind_count[k] = 0;
      inj_tx_kind_count[k] = 0;
    end
    inj_rx_done = 0;
    inj_tx_done = 0;
    inj_rx_seq = 8'h0;
    inj_rx_seq_count = 0;
    inj_tx_seq = 8'h0;
    inj_tx_seq_count = 0;
    inj_nak_dc.delete();
    p_take_dc.delete();
    m_state = MIRROR_BLOCKED;
    m_expected = 8'h0;
    m_dropping = 1'b0;
    m_nak_owed = 1'b0;
    m_nak_seq = 8'h0;
    m_crc_count = 0;
    m_crc_exact = 1'b1;
    dut_link_held = 1'b1;
    dut_link_effect_dc = 0;
    dut_link_release_dc = 0;
    dut_checks_on = 1'b0;
    dut_requests_unanswered = 0;
    dut_requests_maybe = 0;
    exchange_delivered_dc = -1000;
    ack_advance_dc = 0;
    ack_advance_prev_dc = 0;
    dut_restarts = 0;
    dut_restart_dc = 0;
    dut_restart_seq = 8'h0;
    dut_restart_after = 8'h0;
    dut_replays_seen = 0;
    dut_last_token_dc = 0;
    dut_last_ack_valid = 1'b0;
    m_resend_owed = 1'b0;
    m_copy_dc = -1000;
    m_resend_due = 0;
    dut_last_flit_dc = 0;
    dut_request_seen = 1'b0;
    win_base = 8'h0;
    dut_tokens_sent = 0;
    dut_token_dc.delete();
    dl_port_high_dc = -1;
    dl_core_high_dc = -1;
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++) begin
      nak_delivered_dc[i] = -1000;
      dut_first_send[i] = 0;
    end
    /* verilator unroll_disable */
    for (int q = 0; q < 16; q++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < 16; s++) fwd_expect_valid[q][s] = 1'b0;
    end
    fwd_ignore_until = 0;
    link_fresh = 0;
    partner_link_reset(1'b1);
    dut_session_reset();
  endfunction

  // state of the partner's own link domain after its reset; a full reset also empties its replay buffer
  function automatic void partner_link_reset(input bit full);
    if (full) begin
      p_oldest = 8'h0;
      p_next = 8'h0;
      p_source.delete();
    end
    p_send = p_oldest;
    p_credit = p_oldest;
    p_replaying = 1'b0;
    p_replay_from = 8'h0;
    p_timer = 0;
    p_nak_pending = 1'b0;
    p_reply_pending = 1'b0;
    p_waiting = 1'b1;
    p_request_timer = 0;
    p_last_ack_sent = 8'h0;
    p_expected = 8'h0;
    p_dropping = 1'b0;
    p_ack_resend = 1'b0;
    p_quiet = 0;
    p_fifo.delete();
  endfunction

  // the numbering of this side's tokens starts again at a core reset
  function automatic void dut_session_reset();
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++) link_seen_valid[i] = 1'b0;
    link_high_valid = 1'b0;
    dut_session_new = 1'b1;
    dut_last_seq_valid = 1'b0;
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) join_link_valid[s] = 1'b0;
    dut_sent_high_valid = 1'b0;
  endfunction

  function automatic logic [7:0] partner_ack_value();
    return p_expected - 8'(p_fifo.size());
  endfunction

  // an acknowledgement from this side retires partner tokens
  function automatic void partner_take_ack(input logic [7:0] ack);
    if (8'(ack - p_next) != 0 && 8'(ack - p_next) < 8'd128) begin
      fail($sformatf("die link: acknowledgement %0d beyond the last partner token %0d", ack, 8'(p_next - 1)));
      return;
    end
    p_credit = ack;
    if (ack != p_oldest && seq_within(ack, p_oldest, p_next)) begin
      while (p_oldest != ack) begin
        if (cc >= fwd_ignore_until) begin
          if (!fwd_expect_valid[p_buffer[p_oldest].quad][p_buffer[p_oldest].stream]) begin
            fwd_expect_valid[p_buffer[p_oldest].quad][p_buffer[p_oldest].stream] = 1'b1;
            fwd_expect_epoch[p_buffer[p_oldest].quad][p_buffer[p_oldest].stream] = p_buffer[p_oldest].epoch;
          end else begin
            fwd_expect_epoch[p_buffer[p_oldest].quad][p_buffer[p_oldest].stream] =
              later(fwd_expect_epoch[p_buffer[p_oldest].quad][p_buffer[p_oldest].stream], p_buffer[p_oldest].epoch);
          end
        end
        p_oldest++;
      end
      p_timer = 0;
      if (!seq_within(p_send, p_oldest, p_next)) p_send = p_oldest;
    end
  endfunction

  // a token of this side arrives at the partner in order
  function automatic void dut_token_arrived(input logic [7:0] seq, input token_t token);
    bit fresh;
    if (dut_link_held) return;
    if (int'(token.quad) != int'(cfg_quad_id)) begin
      fail($sformatf("die link: token %0d carries quad %0d", seq, token.quad));
    end
    fresh = !link_high_valid || (8'(seq - link_high) != 0 && 8'(seq - link_high) < 8'd128);
    if (fresh) begin
      if (link_high_valid && seq != 8'(link_high + 1)) begin
        fail($sformatf("die link: token %0d follows %0d", seq, link_high));
      end
      if (!link_high_valid && dut_session_new && seq != 8'h0) begin
        fail($sformatf("die link: first token after a core reset numbered %0d", seq));
      end
      check_join_token(int'(token.stream), token.epoch, cc, "die link");
      if (join_link_valid[token.stream] && !(reached(token.epoch, join_link_epoch[token.stream])
                                             && token.epoch != join_link_epoch[token.stream])) begin
        fail($sformatf("die link: quad token stream %0d epoch %h after %h", token.stream, token.epoch,
                       join_link_epoch[token.stream]));
      end
      join_link_valid[token.stream] = 1'b1;
      join_link_epoch[token.stream] = token.epoch;
      link_seen[seq] = token;
      link_seen_valid[seq] = 1'b1;
      link_high = seq;
      link_high_valid = 1'b1;
      link_fresh++;
      dut_session_new = 1'b0;
    end else if (!link_seen_valid[seq] || link_seen[seq] != token) begin
      fail($sformatf("die link: token %0d sent again with other contents", seq));
    end
  endfunction

  // partner receiver
  function automatic void partner_receive(input logic [63:0] flit);
    logic [2:0] kind;
    logic [7:0] seq;
    logic [7:0] ack;
    token_t     token;
    kind = flit[47:45];
    seq = flit[44:37];
    ack = flit[36:29];
    token = flit[23:0];
    if (flit[63:48] != flit_crc(flit[47:0])) begin
      p_crc_errors++;
      if (!p_waiting && !p_dropping) begin
        p_nak_pending = 1'b1;
        p_nak_seq = p_expected;
        p_dropping = 1'b1;
      end
      return;
    end
    if (p_waiting && kind != KIND_REQUEST && kind != KIND_REPLY) return;
    case (kind)
      KIND_IDLE: partner_take_ack(ack);
      KIND_TOKEN: begin
        partner_take_ack(ack);
        if (seq == p_expected) begin
          if (p_fifo.size() >= 16) begin
            fail($sformatf("die link: token %0d arrived with all 16 receive entries full", seq));
          end else begin
            p_fifo.push_back(token);
          end
          dut_token_arrived(seq, token);
          p_expected++;
          p_dropping = 1'b0;
        end else if (8'(p_expected - seq) < 8'd128) begin
          p_ack_resend = 1'b1;
        end else if (!p_dropping) begin
          p_nak_pending = 1'b1;
          p_nak_seq = p_expected;
          p_dropping = 1'b1;
        end
      end
      KIND_NAK: begin
        partner_take_ack(ack);
        // one that names the next new number moves nothing
        if (!(p_replaying && p_replay_from == seq) && seq_within(seq, p_oldest, p_next) && seq != p_next) begin
          p_send = seq;
          p_replaying = 1'b1;
          p_replay_from = seq;
          p_replays++;
        end
      end
      KIND_REQUEST: begin
        p_expected = seq;
        p_dropping = 1'b0;
        p_credit = p_oldest;
        p_send = p_oldest;
        p_replaying = 1'b0;
        p_reply_pending = 1'b1;
        p_waiting = 1'b0;
        p_timer = 0;
      end
      KIND_REPLY: begin
        p_expected = seq;
        p_dropping = 1'b0;
        p_waiting = 1'b0;
        p_credit = p_oldest;
        partner_take_ack(ack);
        p_send = p_oldest;
        p_replaying = 1'b0;
        p_timer = 0;
      end
      default: ;
    endcase
  endfunction

  // partner transmitter: the flit for the next cycle
  function automatic bit partner_transmit(output logic [63:0] flit);
    logic [7:0] ack;
    token_t     none;
    none = '0;
    ack = partner_ack_value();
    flit = '0;
    if (p_in_reset) return 1'b0;
    if (p_waiting) begin
      if (p_request_timer > 0) begin
        p_request_timer--;
        return 1'b0;
      end
      p_request_timer = 255;
      flit = make_flit(KIND_REQUEST, p_oldest, ack, none);
      p_last_ack_sent = ack;
      return 1'b1;
    end
    if (p_reply_pending) begin
      p_reply_pending = 1'b0;
      flit = make_flit(KIND_REPLY, p_oldest, ack, none);
      p_last_ack_sent = ack;
      return 1'b1;
    end
    if (p_nak_pending) begin
      p_nak_pending = 1'b0;
      flit = make_flit(KIND_NAK, p_nak_seq, ack, none);
      p_last_ack_sent = ack;
      return 1'b1;
    end
    if (p_send == p_next && p_source.size() != 0 && 8'(p_next - p_oldest) < 8'd128
        && 8'(p_next - p_credit) < 8'd16 && $urandom_range(0, 99) < p_send_pct) begin
      p_buffer[p_next] = p_source.pop_front();
      p_next++;
    end
    if (p_send != p_next && 8'(p_send - p_credit) < 8'd16 && $urandom_range(0, 99) < p_send_pct) begin
      flit = make_flit(KIND_TOKEN, p_send, ack, p_buffer[p_send]);
      p_send++;
      if (p_send == p_next) p_replaying = 1'b0;
      p_last_ack_sent = ack;
      return 1'b1;
    end
    if (ack != p_last_ack_sent || p_ack_resend || p_quiet >= 255) begin
      flit = make_flit(KIND_IDLE, 8'h0, ack, none);
      p_last_ack_sent = ack;
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // the receiver on this side, as the flit it is about to sample predicts it
  function automatic void mirror_deliver(input logic [63:0] flit, input real sample_time);
    logic [2:0] kind;
    logic [7:0] seq;
    logic [7:0] ack;
    token_t     token;
    bit         good;
    bit         settled;
    kind = flit[47:45];
    seq = flit[44:37];
    ack = flit[36:29];
    token = flit[23:0];
    good = (flit[63:48] == flit_crc(flit[47:0]));
    settled = !dut_link_held && (dut_request_seen || dc > dut_link_release_dc + 8);

    if (good && (kind == KIND_REQUEST || kind == KIND_REPLY)) begin
      exchange_delivered_dc = dc;
      if (kind == KIND_REPLY) win_base = ack;
      if (settled) begin
        m_state = MIRROR_KNOWN;
        m_expected = seq;
        m_dropping = 1'b0;
        m_nak_owed = 1'b0;
        if (kind == KIND_REQUEST) dut_requests_unanswered++;
      end else if (!(m_state == MIRROR_BLOCKED && dut_link_held)) begin
        m_state = MIRROR_UNKNOWN;
        if (kind == KIND_REQUEST) dut_requests_maybe++;
      end
      return;
    end

    if (good && kind != KIND_REQUEST && kind != KIND_REPLY && m_state == MIRROR_KNOWN) begin
      if (8'(ack - win_base) < 8'd128) begin
        if (ack != win_base) begin
          ack_advance_prev_dc = ack_advance_dc;
          ack_advance_dc = dc;
        end
        win_base = ack;
      end
    end
    if (good && kind == KIND_NAK && m_state == MIRROR_KNOWN) nak_delivered_dc[seq] = dc;

    if (m_state == MIRROR_KNOWN) begin
      if (!good) begin
        m_crc_count++;
        if (!m_dropping) begin
          m_dropping = 1'b1;
          m_nak_owed = 1'b1;
          m_nak_seq = m_expected;
        end
      end else if (kind == KIND_TOKEN) begin
        if (seq == m_expected) begin
          m_expected++;
          m_dropping = 1'b0;
          vec_possible_token(int'(token.quad), int'(token.stream), token.epoch);
          fwd_possible[token.quad][token.stream][int'(token.epoch)] = 1'b1;
          dl_arrival_time.push_back(sample_time);
          dl_arrival_token.push_back(token);
        end else if (8'(m_expected - seq) < 8'd128) begin
          if (!m_resend_owed) m_resend_due = dc + 24;
          m_resend_owed = 1'b1;
          m_copy_dc = dc;
        end else if (!m_dropping) begin
          m_dropping = 1'b1;
          m_nak_owed = 1'b1;
          m_nak_seq = m_expected;
        end
      end
    end else if (m_state == MIRROR_UNKNOWN) begin
      m_crc_exact = 1'b0;
      if (good && kind == KIND_TOKEN) begin
        vec_possible_token(int'(token.quad), int'(token.stream), token.epoch);
        fwd_possible[token.quad][token.stream][int'(token.epoch)] = 1'b1;
      end
    end
  endfunction

  // the first exchange request after the link domain leaves reset, timed from whichever reset ended it
  function automatic void request_timing_check();
    automatic longint sent = dc - 1;
    if (dl_port_high_dc < 0 || dl_core_high_dc < 0) return;
    if (dl_port_high_dc >= dl_core_high_dc) begin
      if (sent - dl_port_high_dc < 8 || sent - dl_port_high_dc > 9) begin
        fail($sformatf("die link: first exchange request at the clk_dl edge %0d after rst_dl_n, expected 8 or 9",
                       sent - dl_port_high_dc));
      end
    end else if (dl_core_high_dc > dl_port_high_dc + 16) begin
      if (sent - dl_core_high_dc < 6 || sent - dl_core_high_dc > 8) begin
        fail($sformatf("die link: first exchange request at the clk_dl edge %0d after rst_core_n, expected 6 to 8",
                       sent - dl_core_high_dc));
      end
    end
  endfunction

  // checks of every flit from this side, before any injected error
  function automatic void dut_flit_check(input logic [63:0] flit);
    logic [2:0] kind;
    logic [7:0] seq;
    logic [7:0] ack;
    bit         waiting;
    kind = flit[47:45];
    seq = flit[44:37];
    ack = flit[36:29];
    if (flit[63:48] != flit_crc(flit[47:0])) begin
      fail($sformatf("die link: flit %h with a bad CRC", flit));
      return;
    end
    if (!(kind inside {KIND_IDLE, KIND_TOKEN, KIND_NAK, KIND_REQUEST, KIND_REPLY})) begin
      fail($sformatf("die link: flit %h of kind %0d", flit, kind));
      return;
    end
    if (flit[28:24] != 5'h0 || (kind != KIND_TOKEN && flit[23:0] != 24'h0)) begin
      fail($sformatf("die link: flit %h with non-zero unused fields", flit));
    end

    waiting = (m_state == MIRROR_BLOCKED) && !dut_link_held && dc > dut_link_release_dc + 8;
    if (waiting && kind != KIND_REQUEST) begin
      fail($sformatf("die link: flit of kind %0d before the exchange", kind));
    end

    case (kind)
      KIND_REQUEST: begin
        if (!dut_request_seen) request_timing_check();
        if (dut_request_seen && waiting && (dc - dut_last_request_dc < 254 || dc - dut_last_request_dc > 258)) begin
          fail($sformatf("die link: exchange requests %0d cycles apart", dc - dut_last_request_dc));
        end
        if (dut_session_new && seq != 8'h0) begin
          fail($sformatf("die link: exchange request after a core reset names %0d", seq));
        end
        if (link_high_valid && 8'(seq - 8'(link_high + 1)) != 0 && 8'(seq - 8'(link_high + 1)) < 8'd128) begin
          fail($sformatf("die link: exchange request names %0d beyond the tokens sent", seq));
        end
        dut_request_seen = 1'b1;
        dut_last_request_dc = dc;
      end
      KIND_IDLE: begin
        if (dut_last_ack_valid && ack == dut_last_ack && dc - m_copy_dc > 16 && dc - dut_last_flit_dc < 255) begin
          fail($sformatf("die link: idle flit with the acknowledgement %0d unchanged after %0d cycles", ack, dc - dut_last_flit_dc));
        end
      end
      KIND_REPLY: begin
        win_base = seq;
        if (dut_requests_unanswered > 0) dut_requests_unanswered--;
        else if (dut_requests_maybe > 0) dut_requests_maybe--;
        else fail("die link: exchange reply with no request");
      end
      KIND_NAK: begin
        if (m_state == MIRROR_KNOWN) begin
          if (!m_nak_owed) fail($sformatf("die link: negative acknowledgement of %0d without a new gap", seq));
          else if (seq != m_nak_seq) fail($sformatf("die link: negative acknowledgement names %0d, expected %0d", seq, m_nak_seq));
        end
        m_nak_owed = 1'b0;
      end
      KIND_TOKEN: begin
        dut_tokens_sent++;
        dut_token_dc.push_back(dc);
        if (m_state == MIRROR_KNOWN && 8'(seq - win_base) >= 8'd16 && 8'(seq - win_base) < 8'd128) begin
          fail($sformatf("die link: token %0d sent with the window at %0d", seq, win_base));
        end
        if (dut_last_seq_valid && seq != 8'(dut_last_seq + 1)) begin
          dut_restarts++;
          dut_restart_index = dut_token_dc.size() - 1;
          dut_restart_dc = dc;
          dut_restart_seq = seq;
          dut_restart_after = dut_last_seq;
          if (dut_last_token_dc - exchange_delivered_dc > 16) begin
            dut_replays_seen++;
            if (dut_last_token_dc - nak_delivered_dc[seq] > 16
                && (dc - (dc - ack_advance_dc < 8 ? ack_advance_prev_dc : ack_advance_dc) < 250
                    || dc - dut_first_send[seq] < 250)) begin
              fail($sformatf("die link: token %0d sent again after %0d with no negative acknowledgement and no timeout", seq,
                             dut_last_seq));
            end
          end
        end
        if (!dut_sent_high_valid || (8'(seq - dut_sent_high) != 0 && 8'(seq - dut_sent_high) < 8'd128)) begin
          dut_first_send[seq] = dc;
          dut_sent_high = seq;
          dut_sent_high_valid = 1'b1;
        end
        dut_last_seq = seq;
        dut_last_seq_valid = 1'b1;
        dut_last_token_dc = dc;
      end
      default: ;
    endcase

    if (m_state == MIRROR_KNOWN && kind != KIND_REQUEST && dc - exchange_delivered_dc > 8 && 8'(m_expected - ack) > 8'd24) begin
      fail($sformatf("die link: acknowledgement %0d with %0d tokens delivered", ack, m_expected));
    end
    dut_last_ack = ack;
    dut_last_ack_valid = (kind != KIND_REQUEST);
    dut_last_flit_dc = dc;
    if (kind != KIND_REQUEST && dc - m_copy_dc >= 2) m_resend_owed = 1'b0;
  endfunction

  always @(posedge clk_dl) begin
    if (rst_dl_n !== 1'b1) dl_port_high_dc = -1;
    else if (dl_port_high_dc < 0) dl_port_high_dc = dc;
    if (rst_core_n !== 1'b1) dl_core_high_dc = -1;
    else if (dl_core_high_dc < 0) dl_core_high_dc = dc;
  end

  // one clk_dl cycle of the partner
  always @(posedge clk_dl) begin
    automatic logic [63:0] flit;
    automatic logic [63:0] next_flit;
    automatic bit          next_valid;
    automatic bit          take;
    automatic token_t      token;
    automatic int          q;
    automatic int          s;

    if (trace_link && (dl_tx_valid || dl_rx_valid)) begin
      note($sformatf("link dc %0d: out %0d %h  in %0d %h  mirror %0d expected %0d partner wait %0d", dc, dl_tx_valid, dl_tx_flit,
                     dl_rx_valid, dl_rx_flit, m_state, m_expected, p_waiting));
    end
    if (m_state == MIRROR_UNKNOWN && dut_link_held && dc >= dut_link_effect_dc) m_state = MIRROR_BLOCKED;
    if (m_state == MIRROR_KNOWN && dut_checks_on && !dut_link_held) begin
      if (m_resend_owed && dc > m_resend_due) begin
        fail("die link: no acknowledgement sent again after a copy");
        m_resend_owed = 1'b0;
      end
      if (dc - dut_last_flit_dc > 264 && dc - exchange_delivered_dc > 264) begin
        fail($sformatf("die link: nothing sent for %0d cycles while up", dc - dut_last_flit_dc));
        dut_last_flit_dc = dc;
      end
    end
    if (dut_link_held && dut_checks_on && dc >= dut_link_effect_dc && dl_tx_valid) begin
      fail("die link: dl_tx_valid during reset");
    end else if (dl_tx_valid && dut_checks_on && !dut_link_held) begin
      flit = dl_tx_flit;
      dut_flit_check(flit);
      if (flit[47:45] == KIND_TOKEN && flit[44:37] == inj_tx_seq && inj_tx_seq_count > 0) begin
        inj_tx_seq_count--;
        flit = flip_bits(flit);
        inj_tx_done++;
      end else if (inj_tx_kind_count[flit[47:45]] > 0 || $urandom_range(0, 999) < inj_tx_permille) begin
        if (inj_tx_kind_count[flit[47:45]] > 0) inj_tx_kind_count[flit[47:45]]--;
        flit = flip_bits(flit);
        inj_tx_done++;
      end
      if (!p_in_reset) partner_receive(flit);
    end

    take = p_take_dc.size() != 0 && p_take_dc[0] <= dc;
    if (take) p_take_dc.pop_front();
    if (!p_in_reset && p_fifo.size() != 0
        && (take || (p_drain_every != 0 ? dc % p_drain_every == 0 : $urandom_range(0, 99) < p_drain_pct))) begin
      token = p_fifo.pop_front();
      p_tokens_taken++;
    end

    if (!p_in_reset && !p_waiting) begin
      if (p_oldest != p_next) p_timer++;
      else p_timer = 0;
      if (p_timer >= 256) begin
        p_send = p_oldest;
        p_replaying = 1'b1;
        p_replay_from = p_oldest;
        p_timer = 0;
        p_timer_replays++;
      end
    end

    if (p_auto && p_source.size() < 4 && $urandom_range(0, 99) < p_pct) begin
      q = pick_stream(p_quads);
      s = pick_stream(p_streams);
      p_source.push_back(partner_token(q, s));
    end

    if (inj_nak_dc.size() != 0 && inj_nak_dc[0] <= dc) begin
      inj_nak_dc.pop_front();
      if (!p_in_reset && !p_waiting) begin
        p_nak_pending = 1'b1;
        p_nak_seq = p_expected;
      end
    end

    next_valid = partner_transmit(next_flit);
    if (next_valid) begin
      p_ack_resend = 1'b0;
      p_quiet = 0;
    end else begin
      p_quiet++;
    end
    if (next_valid) begin
      if (next_flit[47:45] == KIND_TOKEN && next_flit[44:37] == inj_rx_seq && inj_rx_seq_count > 0) begin
        inj_rx_seq_count--;
        next_flit = flip_bits(next_flit);
        inj_rx_done++;
      end else if (inj_rx_kind_count[next_flit[47:45]] > 0 || $urandom_range(0, 999) < inj_rx_permille) begin
        if (inj_rx_kind_count[next_flit[47:45]] > 0) inj_rx_kind_count[next_flit[47:45]]--;
        next_flit = flip_bits(next_flit);
        inj_rx_done++;
      end
      if ($urandom_range(0, 999) < inj_rx_drop_permille) begin
        next_valid = 1'b0;
        inj_rx_done++;
      end
    end
    if (next_valid) mirror_deliver(next_flit, $realtime + 1.111);

    #0.1;
    dl_rx_valid = next_valid;
    dl_rx_flit = next_valid ? next_flit : 64'h0;
  end
