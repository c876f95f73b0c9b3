`timescale 1ns/1ps

module rae_quad_tb;

  // clocks and resets
  logic        clk_core;
  logic        clk_axi;
  logic        clk_dl;
  logic        rst_core_n;
  logic        rst_axi_n;
  logic        rst_dl_n;

  // slice L2 ports, indexed by slice
  logic        sl_wn_valid   [4];
  logic        sl_wn_ready   [4];
  logic [12:0] sl_wn_line    [4];
  logic [3:0]  sl_wn_sectors [4];
  logic [3:0]  sl_wn_stream  [4];
  logic        sl_rel_valid  [4];
  logic        sl_rel_ready  [4];
  logic [3:0]  sl_rel_stream [4];
  logic [15:0] sl_rel_epoch  [4];
  logic        sl_wb_valid   [4];
  logic        sl_wb_ready   [4];
  logic [12:0] sl_wb_line    [4];
  logic [3:0]  sl_wb_sectors [4];
  logic [3:0]  sl_wb_stream  [4];
  logic [6:0]  sl_wb_id      [4];
  logic        sl_wbk_valid  [4];
  logic        sl_wbk_ready  [4];
  logic [6:0]  sl_wbk_id     [4];

  // token network, acquires and grants
  logic        tkn_in_valid;
  logic        tkn_in_ready;
  logic [3:0]  tkn_in_quad;
  logic [3:0]  tkn_in_stream;
  logic [15:0] tkn_in_epoch;
  logic        tkn_out_valid;
  logic        tkn_out_ready;
  logic [3:0]  tkn_out_quad;
  logic [3:0]  tkn_out_stream;
  logic [15:0] tkn_out_epoch;
  logic        tkn_acq_valid;
  logic        tkn_acq_ready;
  logic [3:0]  tkn_acq_stream;
  logic [15:0] tkn_acq_epoch;
  logic [7:0]  tkn_acq_id;
  logic        tkn_gnt_valid;
  logic        tkn_gnt_ready;
  logic [7:0]  tkn_gnt_id;
  logic        tkn_gnt_timeout;

  // die link
  logic        dl_tx_valid;
  logic [63:0] dl_tx_flit;
  logic        dl_rx_valid;
  logic [63:0] dl_rx_flit;

  // register port
  logic        axi_awvalid;
  logic        axi_awready;
  logic [7:0]  axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [7:0]  axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // static inputs
  logic [3:0]  cfg_quad_id;
  logic        scan_en;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  rae_quad dut (
    .clk_core        (clk_core),
    .clk_axi         (clk_axi),
    .clk_dl          (clk_dl),
    .rst_core_n      (rst_core_n),
    .rst_axi_n       (rst_axi_n),
    .rst_dl_n        (rst_dl_n),
    .sl0_wn_valid    (sl_wn_valid[0]),
    .sl0_wn_ready    (sl_wn_ready[0]),
    .sl0_wn_line     (sl_wn_line[0]),
    .sl0_wn_sectors  (sl_wn_sectors[0]),
    .sl0_wn_stream   (sl_wn_stream[0]),
    .sl0_rel_valid   (sl_rel_valid[0]),
    .sl0_rel_ready   (sl_rel_ready[0]),
    .sl0_rel_stream  (sl_rel_stream[0]),
    .sl0_rel_epoch   (sl_rel_epoch[0]),
    .sl0_wb_valid    (sl_wb_valid[0]),
    .sl0_wb_ready    (sl_wb_ready[0]),
    .sl0_wb_line     (sl_wb_line[0]),
    .sl0_wb_sectors  (sl_wb_sectors[0]),
    .sl0_wb_stream   (sl_wb_stream[0]),
    .sl0_wb_id       (sl_wb_id[0]),
    .sl0_wbk_valid   (sl_wbk_valid[0]),
    .sl0_wbk_ready   (sl_wbk_ready[0]),
    .sl0_wbk_id      (sl_wbk_id[0]),
    .sl1_wn_valid    (sl_wn_valid[1]),
    .sl1_wn_ready    (sl_wn_ready[1]),
    .sl1_wn_line     (sl_wn_line[1]),
    .sl1_wn_sectors  (sl_wn_sectors[1]),
    .sl1_wn_stream   (sl_wn_stream[1]),
    .sl1_rel_valid   (sl_rel_valid[1]),
    .sl1_rel_ready   (sl_rel_ready[1]),
    .sl1_rel_stream  (sl_rel_stream[1]),
    .sl1_rel_epoch   (sl_rel_epoch[1]),
    .sl1_wb_valid    (sl_wb_valid[1]),
    .sl1_wb_ready    (sl_wb_ready[1]),
    .sl1_wb_line     (sl_wb_line[1]),
    .sl1_wb_sectors  (sl_wb_sectors[1]),
    .sl1_wb_stream   (sl_wb_stream[1]),
    .sl1_wb_id       (sl_wb_id[1]),
    .sl1_wbk_valid   (sl_wbk_valid[1]),
    .sl1_wbk_ready   (sl_wbk_ready[1]),
    .sl1_wbk_id      (sl_wbk_id[1]),
    .sl2_wn_valid    (sl_wn_valid[2]),
    .sl2_wn_ready    (sl_wn_ready[2]),
    .sl2_wn_line     (sl_wn_line[2]),
    .sl2_wn_sectors  (sl_wn_sectors[2]),
    .sl2_wn_stream   (sl_wn_stream[2]),
    .sl2_rel_valid   (sl_rel_valid[2]),
    .sl2_rel_ready   (sl_rel_ready[2]),
    .sl2_rel_stream  (sl_rel_stream[2]),
    .sl2_rel_epoch   (sl_rel_epoch[2]),
    .sl2_wb_valid    (sl_wb_valid[2]),
    .sl2_wb_ready    (sl_wb_ready[2]),
    .sl2_wb_line     (sl_wb_line[2]),
    .sl2_wb_sectors  (sl_wb_sectors[2]),
    .sl2_wb_stream   (sl_wb_stream[2]),
    .sl2_wb_id       (sl_wb_id[2]),
    .sl2_wbk_valid   (sl_wbk_valid[2]),
    .sl2_wbk_ready   (sl_wbk_ready[2]),
    .sl2_wbk_id      (sl_wbk_id[2]),
    .sl3_wn_valid    (sl_wn_valid[3]),
    .sl3_wn_ready    (sl_wn_ready[3]),
    .sl3_wn_line     (sl_wn_line[3]),
    .sl3_wn_sectors  (sl_wn_sectors[3]),
    .sl3_wn_stream   (sl_wn_stream[3]),
    .sl3_rel_valid   (sl_rel_valid[3]),
    .sl3_rel_ready   (sl_rel_ready[3]),
    .sl3_rel_stream  (sl_rel_stream[3]),
    .sl3_rel_epoch   (sl_rel_epoch[3]),
    .sl3_wb_valid    (sl_wb_valid[3]),
    .sl3_wb_ready    (sl_wb_ready[3]),
    .sl3_wb_line     (sl_wb_line[3]),
    .sl3_wb_sectors  (sl_wb_sectors[3]),
    .sl3_wb_stream   (sl_wb_stream[3]),
    .sl3_wb_id       (sl_wb_id[3]),
    .sl3_wbk_valid   (sl_wbk_valid[3]),
    .sl3_wbk_ready   (sl_wbk_ready[3]),
    .sl3_wbk_id      (sl_wbk_id[3]),
    .tkn_in_valid    (tkn_in_valid),
    .tkn_in_ready    (tkn_in_ready),
    .tkn_in_quad     (tkn_in_quad),
    .tkn_in_stream   (tkn_in_stream),
    .tkn_in_epoch    (tkn_in_epoch),
    .tkn_out_valid   (tkn_out_valid),
    .tkn_out_ready   (tkn_out_ready),
    .tkn_out_quad    (tkn_out_quad),
    .tkn_out_stream  (tkn_out_stream),
    .tkn_out_epoch   (tkn_out_epoch),
    .tkn_acq_valid   (tkn_acq_valid),
    .tkn_acq_ready   (tkn_acq_ready),
    .tkn_acq_stream  (tkn_acq_stream),
    .tkn_acq_epoch   (tkn_acq_epoch),
    .tkn_acq_id      (tkn_acq_id),
    .tkn_gnt_valid   (tkn_gnt_valid),
    .tkn_gnt_ready   (tkn_gnt_ready),
    .tkn_gnt_id      (tkn_gnt_id),
    .tkn_gnt_timeout (tkn_gnt_timeout),
    .dl_tx_valid     (dl_tx_valid),
    .dl_tx_flit      (dl_tx_flit),
    .dl_rx_valid     (dl_rx_valid),
    .dl_rx_flit      (dl_rx_flit),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .cfg_quad_id     (cfg_quad_id),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // run control
  string       test_name;
  int unsigned seed;
  real         period_ns;
  int          dl_phase_ps;
  int          errors;
  longint      watchdog_ns;

  // edge counters, read at an edge they give that edge's number
  longint      cc;
  longint      ac;
  longint      dc;

  always @(posedge clk_core) cc <= cc + 1;
  always @(posedge clk_axi) ac <= ac + 1;
  always @(posedge clk_dl) dc <= dc + 1;

  function automatic void fail(input string text);
    errors++;
    $display("ERROR %0.3f ns core %0d: %s", $realtime, cc, text);
    if (errors >= 20) begin
      $display("BENCH FAIL after %0d errors", errors);
      $fatal(1, "run %s failed", test_name);
    end
  endfunction

  function automatic void note(input string text);
    $display("%0.3f ns core %0d: %s", $realtime, cc, text);
  endfunction

  // clk_axi is clk_core divided by 2, rising with every other clk_core rise
  initial begin
    clk_core = 1'b0;
    clk_axi = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.25;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // clk_dl at 1.111 ns, its phase to clk_core set per run
  initial begin
    clk_dl = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("dl_phase_ps=%d", dl_phase_ps)) begin
      dl_phase_ps = (seed * 379 + 211) % 1111;
    end
    #(dl_phase_ps * 0.001);
    forever begin
      #0.556;
      clk_dl = 1'b1;
      #0.555;
      clk_dl = 1'b0;
    end
  end

  `include "rae_quad_tb_model.svh"
  `include "rae_quad_tb_l2.svh"
  `include "rae_quad_tb_tokens.svh"
  `include "rae_quad_tb_partner.svh"
  `include "rae_quad_tb_axi.svh"
  `include "rae_quad_tb_trace.svh"

  // resets as the checks see them
  bit          core_checks_on;
  bit          core_powered;
  bit          core_model_reset_due;
  longint      core_effect_edge;
  longint      core_release_edge;
  longint      slice_clear_deadline;
  bit          slice_clearing [4];
  longint      slice_ready_edge [4];
  bit          dut_session_reset_due;
  bit          axi_checks_on;
  longint      axi_effect_edge;
  longint      axi_release_edge;
  int          resets_done;

  // the slices' outputs start from any state, so nothing of theirs is judged before the power-up reset acts
  function automatic bit core_judged(input longint tick);
    if (core_checks_on && tick >= core_effect_edge) core_powered = 1'b1;
    return core_powered;
  endfunction

  function automatic bit core_in_reset(input longint tick);
    return tick >= core_effect_edge && (!rst_core_n || tick <= core_release_edge);
  endfunction

  function automatic bit axi_in_reset(input longint tick);
    return tick >= axi_effect_edge && (!rst_axi_n || tick <= axi_release_edge);
  endfunction

  // link domain: reset by rst_dl_n and by rst_core_n
  function automatic void link_assert();
    dut_link_held = 1'b1;
    dut_link_effect_dc = dc + 10;
    m_state = MIRROR_UNKNOWN;
    fwd_ignore_until = cc + 40;
    dut_request_seen = 1'b0;
    m_crc_count = 0;
    m_crc_exact = 1'b1;
    dut_replays_seen = 0;
  endfunction

  function automatic void link_release();
    if (rst_dl_n && rst_core_n) begin
      dut_link_held = 1'b0;
      dut_link_release_dc = dc + 4;
    end
  endfunction

  // asserted at the current time, which lies between edges
  function automatic void core_reset_assert();
    rst_core_n = 1'b0;
    l2_drop_acks();
    core_effect_edge = cc + 3;
    core_model_reset_due = 1'b1;
    dut_session_reset_due = 1'b1;
    link_assert();
    resets_done++;
  endfunction

  function automatic void core_reset_release();
    rst_core_n = 1'b1;
    core_release_edge = cc + 1;
    slice_clear_deadline = cc + 1 + 300;
    link_release();
  endfunction

  function automatic void dl_reset_assert();
    rst_dl_n = 1'b0;
    link_assert();
    resets_done++;
  endfunction

  function automatic void dl_reset_release();
    rst_dl_n = 1'b1;
    link_release();
  endfunction

  function automatic void axi_reset_assert();
    rst_axi_n = 1'b0;
    axi_abort = 1'b1;
    axi_effect_edge = ac + 3;
    axi_write_owed = 1'b0;
    axi_read_owed = 1'b0;
    b_was_stalled = 1'b0;
    r_was_stalled = 1'b0;
    resets_done++;
  endfunction

  function automatic void axi_reset_release();
    rst_axi_n = 1'b1;
    axi_release_edge = ac + 1;
    axi_abort = 1'b0;
  endfunction

  // per core edge: what a core reset and the clear after it allow
  function automatic void core_reset_checks(input longint tick);
    bit in_reset;
    bit clearing;
    if (!core_judged(tick)) return;
    if (core_model_reset_due && tick >= core_effect_edge) begin
      core_model_reset_due = 1'b0;
      model_core_reset();
      l2_core_reset();
      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++) slice_clearing[n] = 1'b1;
    end
    in_reset = core_in_reset(tick);
    if (in_reset && (tkn_in_ready || tkn_acq_ready)) fail("tkn_in_ready or tkn_acq_ready during core reset");
    clearing = 1'b0;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      if (in_reset && (sl_wn_ready[n] || sl_rel_ready[n] || sl_wbk_ready[n])) begin
        fail($sformatf("slice %0d: a ready is 1 during core reset", n));
      end
      if (slice_clearing[n] && !in_reset && slice_ready_edge[n] <= core_release_edge
          && (sl_wn_ready[n] || sl_rel_ready[n] || sl_wbk_ready[n])) begin
        slice_ready_edge[n] = tick;
        if (tick < core_release_edge + 250) begin
          fail($sformatf("slice %0d: ready %b (wn, rel, wbk) %0d cycles after core reset, before its arrays can be cleared", n,
                         {sl_wn_ready[n], sl_rel_ready[n], sl_wbk_ready[n]}, tick - core_release_edge));
        end
      end
      if (slice_clearing[n] && !in_reset && sl_wn_ready[n] && sl_rel_ready[n] && sl_wbk_ready[n]) slice_clearing[n] = 1'b0;
      if (slice_clearing[n] && rst_core_n && !in_reset && tick > slice_clear_deadline) begin
        fail($sformatf("slice %0d not ready 300 cycles after core reset", n));
        slice_clearing[n] = 1'b0;
      end
      if ((in_reset || slice_clearing[n]) && sl_wb_valid[n]) begin
        fail($sformatf("slice %0d: wb_valid during core reset or clear", n));
      end
      if (rst_core_n && !in_reset && !slice_clearing[n] && !sl_wbk_ready[n]) begin
        fail($sformatf("slice %0d: wbk_ready low out of reset and clear", n));
      end
      clearing |= slice_clearing[n];
    end
    if (in_reset || clearing) contention++;
    if ((in_reset || clearing) && tkn_out_valid) fail("tkn_out_valid during core reset or clear");
    if ((in_reset || clearing) && tkn_gnt_valid) fail("tkn_gnt_valid during core reset or clear");
  endfunction

  // per clk_axi edge
  function automatic void axi_reset_checks(input longint tick);
    if (!axi_checks_on) return;
    if (axi_in_reset(tick) && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
      fail("axi: a ready or a response during AXI reset");
    end
  endfunction

  // a partner core reset is seen on this side as a new numbering
  always @(posedge clk_dl) begin
    if (dut_session_reset_due && dc >= dut_link_effect_dc) begin
      dut_session_reset_due = 1'b0;
      dut_session_reset();
    end
    if (!dut_checks_on && core_checks_on && dc >= dut_link_effect_dc) dut_checks_on = 1'b1;
  end

  // run helpers
  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.2;
  endtask

  task automatic wait_dl(input int cycles);
    repeat (cycles) @(posedge clk_dl);
    #0.2;
  endtask

  // a reset input changes at a random point inside a cycle
  task automatic off_edge();
    @(posedge clk_core);
    #(0.05 + 0.001 * $urandom_range(0, int'(period_ns * 1000.0) - 100));
  endtask

  task automatic pulse_core_reset(input real length_ns);
    core_reset_assert();
    #(length_ns);
    core_reset_release();
  endtask

  task automatic pulse_dl_reset(input real length_ns);
    dl_reset_assert();
    #(length_ns);
    dl_reset_release();
  endtask

  task automatic pulse_axi_reset(input real length_ns);
    axi_reset_assert();
    #(length_ns);
    axi_reset_release();
  endtask

  // the partner's own resets: link domain alone, or everything with its numbering
  task automatic partner_reset(input bit full, input int cycles);
    @(posedge clk_dl);
    #0.3;
    p_in_reset = 1'b1;
    partner_link_reset(full);
    repeat (cycles) @(posedge clk_dl);
    #0.3;
    partner_link_reset(full);
    p_in_reset = 1'b0;
  endtask

  task automatic wait_link_up(input int cycles);
    /* verilator unroll_disable */
    for (int i = 0; i < cycles; i++) begin
      if (m_state == MIRROR_KNOWN && !p_waiting && !p_in_reset && dc > exchange_delivered_dc + 16) return;
      @(posedge clk_dl);
    end
    fail("die link not up");
  endtask

  function automatic void traffic_off();
    l2_auto = 1'b0;
    tin_auto = 1'b0;
    acq_auto = 1'b0;
    p_auto = 1'b0;
  endfunction

  // no source busy, every destination taking, no error injected
  task automatic settle(input int cycles);
    traffic_off();
    inj_rx_permille = 0;
    inj_rx_drop_permille = 0;
    inj_tx_permille = 0;
    gnt_ready_pct = 100;
    out_ready_pct = 100;
    p_drain_pct = 100;
    p_drain_every = 0;
    p_send_pct = 100;
    axi_ready_pct = 100;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      wb_ready_pct[n] = 100;
      ack_hold[n] = 1'b0;
    end
    wait_core(cycles);
  endtask

  // after settle: every token has reached every destination
  function automatic void check_settled(input bit link_expected);
    logic [15:0] epoch;
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) begin
      if (own_release_min(s, epoch)) begin
        if (!join_out_valid[s] || join_out_epoch[s] != epoch) begin
          fail($sformatf("settled: last quad token of stream %0d on tkn_out is %h (%0d), expected %h", s, join_out_epoch[s],
                         join_out_valid[s], epoch));
        end
        if (link_expected && (!join_link_valid[s] || join_link_epoch[s] != epoch)) begin
          fail($sformatf("settled: last quad token of stream %0d over the die link is %h (%0d), expected %h", s,
                         join_link_epoch[s], join_link_valid[s], epoch));
        end
      end
      /* verilator unroll_disable */
      for (int q = 0; q < 16; q++) begin
        if (fwd_expect_valid[q][s] && (!fwd_last_valid[q][s] || !reached(fwd_last_epoch[q][s], fwd_expect_epoch[q][s]))) begin
          fail($sformatf("settled: die-link token quad %0d stream %0d reached tkn_out as %h (%0d), expected %h", q, s,
                         fwd_last_epoch[q][s], fwd_last_valid[q][s], fwd_expect_epoch[q][s]));
        end
      end
    end
    if (link_expected && (p_oldest != p_next || p_source.size() != 0)) begin
      fail($sformatf("settled: partner tokens %0d to %0d not acknowledged", p_oldest, p_next));
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      if (ack_pending[n].size() != 0 || ack_presenting[n]) fail($sformatf("settled: slice %0d writebacks not acknowledged", n));
      if (wn_queue[n].size() != 0 || rel_queue[n].size() != 0) fail($sformatf("settled: slice %0d requests not taken", n));
    end
    if (tin_queue.size() != 0 || acq_queue.size() != 0) fail("settled: tokens or acquires not taken");
  endfunction

  function automatic void bench_init();
    cc = 0;
    ac = 0;
    dc = 0;
    errors = 0;
    model_init();
    l2_init();
    tokens_init();
    partner_init();
    axi_init();
    core_checks_on = 1'b0;
    core_powered = 1'b0;
    axi_checks_on = 1'b0;
    core_model_reset_due = 1'b0;
    dut_session_reset_due = 1'b0;
    core_effect_edge = 0;
    core_release_edge = 0;
    axi_effect_edge = 0;
    axi_release_edge = 0;
    resets_done = 0;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      slice_clearing[n] = 1'b1;
      slice_ready_edge[n] = -1;
      sl_wn_valid[n] = 1'b0;
      sl_rel_valid[n] = 1'b0;
      sl_wbk_valid[n] = 1'b0;
      sl_wb_ready[n] = 1'b0;
      sl_wn_line[n] = 13'h0;
      sl_wn_sectors[n] = 4'h0;
      sl_wn_stream[n] = 4'h0;
      sl_rel_stream[n] = 4'h0;
      sl_rel_epoch[n] = 16'h0;
      sl_wbk_id[n] = 7'h0;
    end
    tkn_in_valid = 1'b0;
    tkn_in_quad = 4'h0;
    tkn_in_stream = 4'h0;
    tkn_in_epoch = 16'h0;
    tkn_out_ready = 1'b0;
    tkn_acq_valid = 1'b0;
    tkn_acq_stream = 4'h0;
    tkn_acq_epoch = 16'h0;
    tkn_acq_id = 8'h0;
    tkn_gnt_ready = 1'b0;
    dl_rx_valid = 1'b0;
    dl_rx_flit = 64'h0;
    axi_awvalid = 1'b0;
    axi_awaddr = 8'h0;
    axi_wvalid = 1'b0;
    axi_wdata = 32'h0;
    axi_wstrb = 4'h0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = 8'h0;
    axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = 10'h0;
  endfunction

  // power-up: every reset from time 0, checks from the edge at which they act
  task automatic power_up();
    core_reset_assert();
    dl_reset_assert();
    axi_reset_assert();
    core_checks_on = 1'b1;
    axi_checks_on = 1'b1;
    #50;
    core_reset_release();
    dl_reset_release();
    axi_reset_release();
  endtask

  // grant latency measurements, each without contention
  int          latency_worst;
  int          latency_count;
  string       latency_where;

  function automatic void latency_record(input int latency, input string where);
    latency_count++;
    if (latency > latency_worst) begin
      latency_worst = latency;
      latency_where = where;
    end
    if (latency > GRANT_LATENCY) fail($sformatf("grant %0d cycles after the arrival of a token from %s", latency, where));
  endfunction

  task automatic wait_tokens_taken();
    /* verilator unroll_disable */
    for (int i = 0; i < 2000 && (tin_queue.size() != 0 || acq_queue.size() != 0); i++) @(posedge clk_core);
    #0.2;
    if (tin_queue.size() != 0 || acq_queue.size() != 0) fail("tokens or acquires not taken");
  endtask

  // only the die link writes the partner quad's entries
  function automatic void send_any(input int q, input int s, input logic [15:0] e);
    if (q == partner_quad()) begin
      net_epoch[q][s] = later(net_epoch[q][s], e);
      p_source.push_back({4'(q), 4'(s), e});
    end else begin
      send_token(q, s, e);
    end
  endfunction

  // every quad of the stream at the epoch, but those in skip
  task automatic fill_stream(input int s, input logic [15:0] e, input logic [15:0] skip);
    /* verilator unroll_disable */
    for (int q = 0; q < 16; q++) begin
      if (!skip[q]) send_any(q, s, e);
    end
    wait_tokens_taken();
    /* verilator unroll_disable */
    for (int i = 0; i < 400 && (p_oldest != p_next || p_source.size() != 0); i++) @(posedge clk_core);
    wait_core(4);
  endtask

  task automatic wait_grant(input int id, input int cycles);
    /* verilator unroll_disable */
    for (int i = 0; i < cycles && grant_edge[id] < 0; i++) @(posedge clk_core);
    #0.2;
  endtask

  task automatic queue_waiting_acquire(input int s, input logic [15:0] e, output int id);
    id = send_acquire(s, e);
    wait_tokens_taken();
    wait_core(12);
    if (grant_edge[id] >= 0) fail($sformatf("acquire stream %0d epoch %h granted before its last token", s, e));
  endtask

  task automatic measure_token_in(input int s, input logic [15:0] e, input int q);
    int     id;
    longint arrival;
    fill_stream(s, e, 16'(1 << q));
    queue_waiting_acquire(s, e, id);
    send_token(q, s, e);
    wait_tokens_taken();
    arrival = tin_last_edge;
    wait_grant(id, 40);
    if (grant_edge[id] < 0) fail($sformatf("no grant after the last token from tkn_in (quad %0d)", q));
    else latency_record(int'(grant_edge[id] - arrival), $sformatf("tkn_in quad %0d", q));
  endtask

  task automatic measure_die_link(input int s, input logic [15:0] e, input int q);
    int     id;
    fill_stream(s, e, 16'(1 << q));
    queue_waiting_acquire(s, e, id);
    wait_dl($urandom_range(0, 9));
    dl_arrival_edge = -1;
    net_epoch[q][s] = later(net_epoch[q][s], e);
    p_source.push_back({4'(q), 4'(s), e});
    /* verilator unroll_disable */
    for (int i = 0; i < 60 && grant_edge[id] < 0; i++) @(posedge clk_core);
    #0.2;
    if (dl_arrival_edge < 0) fail("die-link token not accepted");
    else if (grant_edge[id] < 0) fail("no grant after the last token from the die link");
    else latency_record(int'(grant_edge[id] - dl_arrival_edge), "the die link");
  endtask

  // slice n completes last: its only writeback is acknowledged when every other part is there
  task automatic measure_slices(input logic [15:0] e);
    int          id [4];
    logic [15:0] stream_epoch [4];
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      stream_epoch[n] = e + 16'(n * 16'h20);
      fill_stream(8 + n, stream_epoch[n], 16'(1 << int'(cfg_quad_id)));
    end

    // the other three slices complete first, with nothing to write back
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      /* verilator unroll_disable */
      for (int m = 0; m < 4; m++) begin
        if (m != n) rel_queue[m].push_back({4'(8 + n), stream_epoch[n]});
      end
    end
    wait_core(320);

    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      ack_hold[n] = 1'b1;
      wn_queue[n].push_back({{8'(40 + n), 5'(3 * n)}, 4'b0101, 4'(8 + n)});
    end
    wait_core(8);
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) rel_queue[n].push_back({4'(8 + n), stream_epoch[n]});
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) queue_waiting_acquire(8 + n, stream_epoch[n], id[n]);
    wait_core(360);

    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      if (grant_edge[id[n]] >= 0) fail($sformatf("slice %0d: grant before its writeback was acknowledged", n));
      if (ack_pending[n].size() != 1) fail($sformatf("slice %0d: %0d writebacks waiting, expected 1", n, ack_pending[n].size()));
      last_ack_edge[n] = -1;
      ack_hold[n] = 1'b0;
      /* verilator unroll_disable */
      for (int i = 0; i < 60 && grant_edge[id[n]] < 0; i++) @(posedge clk_core);
      #0.2;
      if (last_ack_edge[n] < 0 || grant_edge[id[n]] < 0) fail($sformatf("slice %0d: no grant after the acknowledgement", n));
      else latency_record(int'(grant_edge[id[n]] - last_ack_edge[n]) - 4, $sformatf("slice %0d", n));
      wait_core(8);
    end
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) begin
      rel_round[8 + n] = stream_epoch[n] + 16'd1;
      /* verilator unroll_disable */
      for (int m = 0; m < 4; m++) rel_done_valid[m][8 + n] = 1'b0;
    end
  endtask

  // pairs of rows that differ in one address bit, with one line in each half of the row and the two rows
  // under different streams, so that an array row answering for the other shows as a wrong writeback
  task automatic array_row_pairs(input int first, input int second);
    logic [7:0] row;
    logic [7:0] other;
    /* verilator unroll_disable */
    for (int b = 0; b < 8; b++) begin
      row = 8'ha5 & ~8'(1 << b);
      other = 8'ha5 | 8'(1 << b);
      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++) begin
        wn_queue[n].push_back({{row, 5'(b)}, 4'b0011, 4'(first)});
        wn_queue[n].push_back({{other, 5'(b)}, 4'b0110, 4'(second)});
        wn_queue[n].push_back({{row, 5'(16 + b)}, 4'b1001, 4'(first)});
        wn_queue[n].push_back({{other, 5'(16 + b)}, 4'b1100, 4'(second)});
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 400 && wn_queue[0].size() + wn_queue[1].size() + wn_queue[2].size() + wn_queue[3].size() != 0; i++) begin
      @(posedge clk_core);
    end
    release_rounds(16'(1 << first) | 16'(1 << second), 1);
    wait_core(450);
  endtask

  // 256 tokens to one vector row, back to back
  real token_rate;

  task automatic measure_token_rate(input int s, input int row, input logic [15:0] base);
    logic [15:0] final_epoch [4];
    bit          seen [4];
    logic [15:0] epoch;
    int          field;
    int          order [4];
    int          low [2];
    fill_stream(s, base + 16'h200, 16'hf << (4 * row));

    // random fields, so that one field is hit again one, two and three cycles later
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) seen[k] = 1'b0;
    /* verilator unroll_disable */
    for (int i = 0; i < 256; i++) begin
      field = (i < 4) ? i : $urandom_range(0, 3);
      epoch = base + 16'(i / 4) + 16'($urandom_range(0, 2));
      if (i % 7 == 3) epoch = epoch - 16'd5;
      final_epoch[field] = seen[field] ? later(final_epoch[field], epoch) : epoch;
      seen[field] = 1'b1;
      send_token(4 * row + field, s, epoch);
    end
    tin_first_edge = -1;
    tin_accepted = 0;
    wait_tokens_taken();
    token_rate = real'(tin_last_edge - tin_first_edge + 1) / 256.0;
    if (tin_accepted != 256) fail($sformatf("token rate: %0d tokens counted", tin_accepted));
    if (token_rate > 1.0) fail($sformatf("token rate: %0.3f cycles a token", token_rate));
    wait_core(6);

    // then each field a later epoch and, one to three cycles behind it, an older one that must not win
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) begin
      send_token(4 * row + k, s, final_epoch[k] + 16'd3);
      /* verilator unroll_disable */
      for (int gap = 0; gap < k % 3; gap++) send_token(4 * row + (k + 1) % 4, s, final_epoch[(k + 1) % 4] - 16'd9);
      send_token(4 * row + k, s, final_epoch[k] + 16'd2);
      final_epoch[k] = final_epoch[k] + 16'd3;
    end
    wait_tokens_taken();
    wait_core(6);

    // every field in turn, lowest first: reached at its value, not one past it, then moved out of the way
    /* verilator unroll_disable */
    for (int k = 0; k < 4; k++) order[k] = k;
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      /* verilator unroll_disable */
      for (int j = i + 1; j < 4; j++) begin
        if (!reached(final_epoch[order[j]], final_epoch[order[i]])) begin
          field = order[i];
          order[i] = order[j];
          order[j] = field;
        end
      end
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      field = order[i];
      low[0] = send_acquire(s, final_epoch[field]);
      low[1] = send_acquire(s, final_epoch[field] + 16'd1);
      wait_tokens_taken();
      wait_core(60);
      if (grant_edge[low[0]] < 0 || grant_timeout[low[0]]) begin
        fail($sformatf("token rate: quad %0d did not reach %h", 4 * row + field, final_epoch[field]));
      end
      if (grant_edge[low[1]] < 0 || !grant_timeout[low[1]]) begin
        fail($sformatf("token rate: quad %0d reached %h", 4 * row + field, final_epoch[field] + 16'd1));
      end
      send_token(4 * row + field, s, base + 16'h200);
      wait_tokens_taken();
      wait_core(4);
    end
  endtask

  task automatic start_watchdog(input longint ns);
    fork
      begin
        #(ns * 1.0);
        $display("BENCH FAIL watchdog: run %s did not finish in %0d ns", test_name, ns);
        $fatal(1, "run %s failed", test_name);
      end
    join_none
  endtask

  task automatic finish_run();
    note($sformatf("run %s: %0d core cycles, %0d grants (%0d by timeout), %0d join and %0d die-link tokens on tkn_out",
                   test_name, cc, grant_total, grant_timeouts, tokens_out_join, tokens_out_forward));
    note($sformatf("slices: %0d/%0d/%0d/%0d releases, %0d/%0d/%0d/%0d writebacks; die link: %0d tokens sent, %0d restarts, %0d partner replays, %0d flits corrupted",
                   l2_releases[0], l2_releases[1], l2_releases[2], l2_releases[3], l2_writebacks[0], l2_writebacks[1],
                   l2_writebacks[2], l2_writebacks[3], dut_tokens_sent, dut_restarts, p_replays + p_timer_replays,
                   inj_rx_done + inj_tx_done));
    // $finish exits 0 whatever the verdict, so a failed run ends in $fatal for a non-zero exit status
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL with %0d errors", errors);
      $fatal(1, "run %s failed", test_name);
    end
  endtask

  function automatic int partner_quad();
    return int'(cfg_quad_id ^ 4'h8);
  endfunction

  // every source at once, with a background of register traffic
  task automatic traffic_on();
    p_quads = 16'(1 << partner_quad());
    tin_quads = ~(p_quads | 16'(1 << int'(cfg_quad_id)));
    l2_auto = 1'b1;
    tin_auto = 1'b1;
    acq_auto = 1'b1;
    p_auto = 1'b1;
  endtask

  task automatic register_traffic(input int cycles);
    int          s;
    int          action;
    logic [15:0] disabled;
    disabled = 16'h0;
    /* verilator unroll_disable */
    for (int t = 0; t < cycles; t += 150) begin
      wait_core($urandom_range(50, 250));
      action = $urandom_range(0, 9);
      s = $urandom_range(0, 15);
      if (action < 4) begin
        axi_check(8'($urandom_range(0, 31) * 4));
      end else if (action < 6) begin
        disabled = disabled ^ 16'(1 << s);
        axi_set(8'h00, {16'h0, ~disabled}, 4'b0011);
      end else if (action < 8) begin
        axi_set(8'h40 + 8'(4 * s), 32'($urandom_range(3, 12)), 4'b0001);
      end else begin
        gnt_ready_pct = $urandom_range(0, 1) ? 100 : 60;
        out_ready_pct = $urandom_range(0, 1) ? 100 : 50;
      end
    end
    axi_set(8'h00, 32'hffff, 4'b0011);
  endtask

  task automatic set_all_timeouts(input int low, input int high);
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) axi_set(8'h40 + 8'(4 * s), 32'($urandom_range(low, high)), 4'b0011);
  endtask

  task automatic run_workload();
    start_watchdog(100000);
    wait_link_up(3000);
    chk_link_status = 1;
    chk_crc_exact = 1'b1;
    chk_replays_exact = 1'b1;

    grant_bound = 16;
    axi_set(8'h40 + 8'(4 * 5), 32'd2, 4'b0001);
    measure_token_rate(5, (partner_quad() / 4 + $urandom_range(1, 3)) % 4, 16'h3000);
    /* verilator unroll_disable */
    for (int q = 0; q < 16; q++) begin
      if (q != partner_quad()) measure_token_in(6, 16'h4000 + 16'(q), q);
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 48; i++) measure_die_link(7, 16'h5000 + 16'(i), partner_quad());
    measure_slices(16'h6000);
    note($sformatf("grant latency: worst %0d cycles from %s over %0d arrivals", latency_worst, latency_where, latency_count));

    grant_bound = 48;
    set_all_timeouts(6, 12);
    axi_check(8'h00);
    axi_check(8'h04);
    axi_check(8'h08);
    l2_rows = 16;
    l2_notice_pct = 40;
    l2_release_pct = 8;
    ack_delay_max = 60;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) wb_ready_pct[n] = 80;
    tin_pct = 30;
    p_pct = 30;
    acq_pct = 10;
    traffic_on();
    register_traffic(14000);
    settle(2000);
    check_settled(1'b1);
    /* verilator unroll_disable */
    for (int a = 0; a < 8; a++) axi_check(8'(a * 4));

    // after the random traffic, so that its sequence is not moved
    array_row_pairs(12, 13);
    settle(200);
    check_settled(1'b1);

    $display("FIGURE grant_latency_cycles %0d", latency_worst);
    $display("FIGURE token_cycles_per_update %0.3f", token_rate);
  endtask

  function automatic void release_rounds(input logic [15:0] streams, input int rounds);
    /* verilator unroll_disable */
    for (int r = 0; r < rounds; r++) begin
      /* verilator unroll_disable */
      for (int s = 0; s < 16; s++) begin
        if (streams[s]) begin
          /* verilator unroll_disable */
          for (int n = 0; n < 4; n++) rel_queue[n].push_back(next_release(n, s));
        end
      end
    end
  endfunction

  function automatic void partner_burst(input int count);
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) p_source.push_back(partner_token(partner_quad(), $urandom_range(0, 15)));
  endfunction

  task automatic wait_partner_acked(input int cycles);
    /* verilator unroll_disable */
    for (int i = 0; i < cycles && (p_oldest != p_next || p_source.size() != 0); i++) @(posedge clk_dl);
    #0.2;
    if (p_oldest != p_next || p_source.size() != 0) fail($sformatf("partner tokens %0d to %0d not acknowledged", p_oldest, p_next));
  endtask

  task automatic wait_partner_sent(input int count);
    automatic logic [7:0] start = p_next;
    /* verilator unroll_disable */
    for (int i = 0; i < 4000 && 8'(p_next - start) < 8'(count); i++) @(posedge clk_dl);
    #0.2;
  endtask

  // quad tokens of this side pile up while the partner takes few, yet often enough that no timer runs out
  task automatic make_backlog(input logic [15:0] streams, input int rounds, input int wanted);
    automatic int joined = tokens_out_join;
    automatic int fresh = link_fresh;
    p_drain_every = 128;
    release_rounds(streams, rounds);
    /* verilator unroll_disable */
    for (int i = 0; i < 8000 && (tokens_out_join - joined) - (link_fresh - fresh) < wanted; i++) @(posedge clk_core);
    if ((tokens_out_join - joined) - (link_fresh - fresh) < wanted) fail("bench: no backlog of die-link tokens");
    #0.2;
    p_drain_every = 0;
    p_drain_pct = 0;
  endtask

  task automatic traffic_moderate();
    l2_rows = 32;
    l2_notice_pct = 25;
    l2_release_pct = 4;
    tin_pct = 15;
    p_pct = 20;
    acq_pct = 5;
    traffic_on();
  endtask

  task automatic run_dl_errors();
    int   first;
    int   count;
    real  rate;
    start_watchdog(80000);
    wait_link_up(3000);
    chk_link_status = 1;
    chk_crc_exact = 1'b1;
    chk_replays_exact = 1'b1;
    p_quads = 16'(1 << partner_quad());
    set_all_timeouts(10, 14);

    // one bad partner token in a backlog: one negative acknowledgement, one replay, nothing lost
    partner_burst(120);
    wait_partner_sent(30);
    inj_rx_seq = p_next + 8'd3;
    inj_rx_seq_count = 1;
    wait_partner_acked(3000);
    axi_check(8'h0c);
    if (m_crc_count != 1) fail($sformatf("%0d bad CRCs delivered, expected 1", m_crc_count));

    // one bad token of this side in a backlog: the link returns to one flit a cycle
    make_backlog(16'hffff, 4, 40);
    dut_token_dc.delete();
    dut_restart_index = -1;
    inj_tx_seq = link_high + 8'd8;
    inj_tx_seq_count = 1;
    p_drain_pct = 100;
    wait_core(600);
    if (dut_restart_index < 0) begin
      fail("no replay after a bad token of this side");
    end else begin
      first = dut_restart_index;
      count = dut_token_dc.size() - first;
      rate = real'(count - 1) / real'(dut_token_dc[$] - dut_token_dc[first]);
      note($sformatf("replay after a bad token: %0d tokens in %0d clk_dl cycles", count, dut_token_dc[$] - dut_token_dc[first] + 1));
      if (count < 20) fail($sformatf("replay after a bad token: only %0d tokens left to measure", count));
      if (rate < 0.9) fail($sformatf("replay after a bad token: %0.2f flits a cycle", rate));
    end
    axi_check(8'h10);
    if (dut_replays_seen != 1) fail($sformatf("%0d replays seen, expected 1", dut_replays_seen));

    // a lost negative acknowledgement: the partner's timer recovers
    first = p_timer_replays;
    partner_burst(60);
    wait_partner_sent(20);
    inj_rx_seq = p_next + 8'd2;
    inj_rx_seq_count = 1;
    inj_tx_kind_count[KIND_NAK] = 1;
    wait_partner_acked(3000);
    if (p_timer_replays == first) fail("lost negative acknowledgement: no replay by the partner's timer");
    if (inj_tx_kind_count[KIND_NAK] != 0) fail("lost negative acknowledgement: none was sent");
    axi_check(8'h0c);

    // a corrupted replay, both ways: the timers recover
    first = p_timer_replays;
    partner_burst(60);
    wait_partner_sent(20);
    inj_rx_seq = p_next + 8'd2;
    inj_rx_seq_count = 2;
    wait_partner_acked(3000);
    if (p_timer_replays == first) fail("corrupted partner replay: no replay by the partner's timer");
    count = dut_replays_seen;
    make_backlog(16'hffff, 3, 12);
    inj_tx_seq = link_high + 8'd4;
    inj_tx_seq_count = 2;
    p_drain_pct = 100;
    wait_core(1000);
    if (dut_replays_seen != count + 2) fail($sformatf("corrupted replay: %0d replays, expected 2", dut_replays_seen - count));
    axi_check(8'h10);
    axi_check(8'h0c);

    // random errors and lost flits both ways under traffic
    chk_replays_exact = 1'b0;
    traffic_moderate();
    inj_rx_permille = 20;
    inj_tx_permille = 20;
    inj_rx_drop_permille = 5;
    wait_core(3000);
    settle(2500);
    check_settled(1'b1);
    axi_check(8'h0c);
    axi_check(8'h10);
  endtask

  task automatic wait_dut_restart(input int cycles, output bit seen);
    automatic int count = dut_restarts;
    /* verilator unroll_disable */
    for (int i = 0; i < cycles && dut_restarts == count; i++) @(posedge clk_dl);
    #0.2;
    seen = dut_restarts != count;
  endtask

  // negative acknowledgements that name the next new number, which move nothing: against the first sending of
  // a token, against the replay timer's expiry, and inside a timer replay. Then ones that name the number a
  // running replay started from, which move nothing either.
  task automatic run_dl_nak_next_new();
    bit          seen;
    longint      previous;
    longint      gap;
    int          offset;
    int          replays;
    int          periods;
    int          restarts;
    int          corrupted;
    logic [7:0]  oldest;
    start_watchdog(60000);
    wait_link_up(3000);
    chk_link_status = 1;
    chk_crc_exact = 1'b1;
    chk_replays_exact = 1'b1;
    set_all_timeouts(10, 14);

    // the partner's receive entries full and its core side taking nothing, so the window is shut
    make_backlog(16'hffff, 4, 40);
    wait_dl(40);

    // the window opened by one number, with a negative acknowledgement of the partner's expected number from
    // zero to seven cycles behind the acknowledgement, so that one meets the first sending of that number and
    // later ones name it once it has left
    replays = dut_replays_seen;
    /* verilator unroll_disable */
    for (int k = 0; k < 24; k++) begin
      p_take_dc.push_back(dc + 2);
      inj_nak_dc.push_back(dc + 2 + k % 8);
      wait_dl(40);
      if (k % 8 == 7) axi_check(8'h10);
    end
    replays = dut_replays_seen - replays;

    // timer replays with the window shut, one period for each offset of a negative acknowledgement of the next
    // new number. Every fourth period also has one early, inside the replay.
    wait_dut_restart(600, seen);
    if (!seen) fail("no timer replay with the window shut");
    previous = dut_restart_dc;
    periods = 0;
    /* verilator unroll_disable */
    for (int k = 0; k < 29; k++) begin
      offset = 236 + k;
      if (k % 4 == 1) inj_nak_dc.push_back(previous + 3 + k / 4);
      inj_nak_dc.push_back(previous + offset);
      wait_dut_restart(600, seen);
      if (!seen) begin
        fail($sformatf("no timer replay in 600 cycles, negative acknowledgement of the next new number %0d cycles after the last one",
                       offset));
        break;
      end
      gap = dut_restart_dc - previous;
      if (gap < 254 || gap > 258) begin
        fail($sformatf("timer replay %0d cycles after the previous one, negative acknowledgement of the next new number %0d cycles after it",
                       gap, offset));
      end
      if (dut_restart_after != dut_sent_high) begin
        fail($sformatf("timer replay ended at %0d, short of the highest number sent %0d", dut_restart_after, dut_sent_high));
      end
      if (dut_restart_seq != partner_ack_value()) begin
        fail($sformatf("timer replay from %0d, oldest unacknowledged %0d", dut_restart_seq, partner_ack_value()));
      end
      previous = dut_restart_dc;
      periods++;
    end
    note($sformatf("negative acknowledgements of the next new number: %0d replays in 24 openings, %0d timer periods",
                   replays, periods));

    // the partner's link domain reset after a timer replay, and the first token sent again after the exchange
    // corrupted. Its negative acknowledgement names the oldest number, which the quad is already sending again
    // from, so only the timer replays it.
    wait_dl(40);
    oldest = partner_ack_value();
    restarts = dut_restarts;
    replays = dut_replays_seen;
    inj_tx_seq = oldest;
    inj_tx_seq_count = 1;
    partner_reset(1'b0, 40);
    wait_dl(150);
    if (inj_tx_seq_count != 0) fail("bench: no token sent again after the exchange");
    if (dut_restarts != restarts + 1) begin
      fail($sformatf("%0d restarts after an exchange and a negative acknowledgement of the oldest number %0d, expected 1",
                     dut_restarts - restarts, oldest));
    end
    wait_dut_restart(300, seen);
    if (!seen || dut_restart_seq != oldest) fail($sformatf("no timer replay from %0d after the exchange", oldest));
    if (dut_replays_seen != replays + 1) fail($sformatf("%0d replays after the exchange, expected 1", dut_replays_seen - replays));
    axi_check(8'h10);

    // a bad token with the window open, and a second negative acknowledgement of its number one cycle after
    // the first, while the replay from it runs
    wait_dl(40);
    if (tokens_out_join - link_fresh < 12) fail("bench: too few tokens of this side left to send");
    restarts = dut_restarts;
    replays = dut_replays_seen;
    corrupted = inj_tx_done;
    inj_tx_seq = dut_sent_high + 8'd4;
    inj_tx_seq_count = 1;
    p_drain_pct = 100;
    /* verilator unroll_disable */
    for (int i = 0; i < 400 && inj_tx_done == corrupted; i++) wait_dl(1);
    if (inj_tx_done == corrupted) fail("bench: bad token not sent");
    inj_nak_dc.push_back(dc);
    wait_dl(100);
    if (dut_restarts != restarts + 1 || dut_replays_seen != replays + 1) begin
      fail($sformatf("%0d restarts and %0d replays for two negative acknowledgements of %0d, expected 1",
                     dut_restarts - restarts, dut_replays_seen - replays, inj_tx_seq));
    end

    wait_dl(40);
    axi_check(8'h10);
    settle(1500);
    check_settled(1'b1);
    axi_check(8'h0c);
    axi_check(8'h10);
  endtask

  task automatic run_dl_reset();
    start_watchdog(80000);
    wait_link_up(3000);
    chk_link_status = 2;
    chk_crc_exact = 1'b1;
    chk_replays_exact = 1'b1;
    set_all_timeouts(8, 12);
    traffic_moderate();

    // this side's link domain alone, in mid-traffic
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      wait_core($urandom_range(400, 900));
      off_edge();
      pulse_dl_reset(40.0 + 0.5 * $urandom_range(0, 80));
      axi_check(8'h08);
      wait_link_up(2000);
      axi_check(8'h0c);
      axi_check(8'h10);
    end

    // the partner's link domain alone
    /* verilator unroll_disable */
    for (int i = 0; i < 2; i++) begin
      wait_core($urandom_range(400, 800));
      partner_reset(1'b0, $urandom_range(40, 90));
      wait_link_up(2000);
    end

    // the whole partner, numbering from 0, while this side holds unacknowledged tokens
    traffic_off();
    make_backlog(16'hffff, 2, 8);
    if (link_high_valid && 8'(link_high - p_expected) < 8'd128 && link_high != 8'(p_expected - 1)) begin
      fail("bench: backlog not built");
    end
    partner_reset(1'b1, 50);
    p_drain_pct = 100;
    wait_link_up(2000);
    traffic_moderate();
    wait_core(800);

    // tkn_out held off: the receive entries fill and the window stops the partner
    acq_auto = 1'b0;
    l2_auto = 1'b0;
    tin_auto = 1'b0;
    wait_core(300);
    out_ready_pct = 0;
    p_pct = 100;
    wait_core(400);
    out_ready_pct = 100;
    wait_core(200);
    settle(2500);
    check_settled(1'b1);
    chk_link_status = 1;
    axi_check(8'h08);
  endtask

  task automatic wait_axi(input int cycles);
    repeat (cycles) @(posedge clk_axi);
    #0.2;
  endtask

  function automatic logic [15:0] unreachable(input int s);
    return net_epoch[(int'(cfg_quad_id) + 1) % 16][s] + 16'h1000;
  endfunction

  task automatic expect_no_grant(input int id, input string what);
    if (grant_edge[id] >= 0) fail($sformatf("%s: acquire granted", what));
  endtask

  task automatic run_core_reset();
    int          id;
    int          lost [3];
    int          quad_x;
    start_watchdog(80000);
    wait_link_up(3000);
    set_all_timeouts(8, 12);
    rel_round[2] = 16'h8ff0;
    /* verilator unroll_disable */
    for (int q = 0; q < 16; q++) net_epoch[q][2] = 16'h9000 + 16'(q);
    traffic_moderate();
    wait_core(1500);
    tin_streams = 16'hfffb;
    p_streams = 16'hfffb;
    acq_streams = 16'hfffb;
    l2_streams = 16'hfffb;
    wait_core(20);

    // core reset alone in mid-traffic; the requests still presented are taken after it
    fork
      begin
        wait_core(10);
        axi_check(8'h40 + 8'd8);
      end
    join_none
    off_edge();
    pulse_core_reset(40.0 + 0.5 * $urandom_range(0, 80));
    wait_core(330);
    wait_link_up(2000);
    chk_timeouts_exact = 1'b1;
    axi_check(8'h14);
    axi_check(8'h00);
    axi_check(8'h40 + 8'd8);
    chk_timeouts_exact = 1'b0;

    // stale vector and join contents count for nothing after the reset
    traffic_off();
    set_all_timeouts(2, 2);
    wait_core(200);
    axi_set(8'h40 + 8'd8, 32'h0, 4'b0011);
    quad_x = (int'(cfg_quad_id) + 9) % 16;
    fill_stream(2, 16'h9001, 16'(1 << quad_x));
    id = send_acquire(2, 16'h8ff0);
    wait_tokens_taken();
    wait_core(40);
    expect_no_grant(id, "a quad with no token since the core reset");
    send_token(quad_x, 2, 16'h8fe0);
    wait_core(40);
    expect_no_grant(id, "a quad whose first token since the core reset is older");
    send_token(quad_x, 2, 16'h8ff0);
    wait_grant(id, 20);
    if (grant_edge[id] < 0 || grant_timeout[id]) fail("no grant after the last quad reached the epoch");
    rel_queue[0].push_back({4'd2, 16'h9001});
    wait_core(400);
    if (join_out_valid[2]) fail("quad token from one slice after a core reset");
    /* verilator unroll_disable */
    for (int n = 1; n < 4; n++) rel_queue[n].push_back({4'd2, 16'h9002});
    wait_core(400);
    if (!join_out_valid[2] || join_out_epoch[2] != 16'h9001) fail("no quad token 9001 after every slice released");
    rel_round[2] = 16'h9003;
    /* verilator unroll_disable */
    for (int n = 0; n < 4; n++) rel_done_valid[n][2] = 1'b0;
    tin_streams = 16'hffff;
    p_streams = 16'hffff;
    acq_streams = 16'hffff;
    l2_streams = 16'hffff;

    // acquires waiting at a core reset are lost; the link starts again from number 0
    set_all_timeouts(0, 0);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) lost[i] = send_acquire(i + 3, unreachable(i + 3));
    traffic_moderate();
    wait_core(800);
    off_edge();
    pulse_core_reset(40.0);
    wait_core(330);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) expect_no_grant(lost[i], "acquire lost at a core reset");
    wait_link_up(2000);
    set_all_timeouts(8, 12);
    wait_core(1200);
    settle(2500);
    check_settled(1'b1);
  endtask

  task automatic run_axi_reset();
    int          waiting [6];
    logic [1:0]  resp;
    bit          aborted;
    start_watchdog(80000);
    wait_link_up(3000);
    axi_set(8'h00, 32'hffbf, 4'b0011);
    axi_set(8'h40 + 8'd16, 32'd30, 4'b0011);
    axi_set(8'h40 + 8'd20, 32'd0, 4'b0011);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      waiting[i] = send_acquire(4, unreachable(4));
      waiting[i + 3] = send_acquire(5, unreachable(5));
    end
    wait_tokens_taken();

    // a read in flight, and an access in the first cycle after the reset
    fork
      axi_check(8'h40 + 8'd16);
    join_none
    wait_axi($urandom_range(1, 4));
    off_edge();
    pulse_axi_reset(40.0);
    axi_check(8'h00);
    axi_check(8'h40 + 8'd16);
    axi_check(8'h40 + 8'd20);

    // a reset in each cycle of a write
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      fork
        axi_set(8'h40 + 8'd28, 32'(k + 1), 4'b0011);
      join_none
      wait_axi(k);
      #0.3;
      pulse_axi_reset(40.0);
      wait_axi(2);
      axi_check(8'h40 + 8'd28);
    end
    axi_check(8'h00);

    // the stream 4 acquires time out after 480 cycles, not before; stream 5 waits for its tokens
    wait_core(500);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      if (grant_edge[waiting[i]] < 0 || !grant_timeout[waiting[i]]) fail("stream 4 acquire not granted by timeout");
      expect_no_grant(waiting[i + 3], "acquire on a stream with no timeout and no token");
    end
    fill_stream(5, unreachable(5), 16'h0);
    wait_core(20);
    /* verilator unroll_disable */
    for (int i = 3; i < 6; i++) if (grant_edge[waiting[i]] < 0) fail("stream 5 acquire not granted after its tokens");

    // resets of the register port alone in mid-traffic
    set_all_timeouts(8, 12);
    traffic_moderate();
    /* verilator unroll_disable */
    for (int i = 0; i < 4; i++) begin
      fork
        register_traffic(600);
        begin
          wait_core($urandom_range(100, 500));
          off_edge();
          pulse_axi_reset(40.0 + 0.5 * $urandom_range(0, 40));
        end
      join
      axi_check(8'h00);
    end
    settle(2500);
    check_settled(1'b1);
  endtask

  task automatic run_axi();
    int          id;
    logic [7:0]  unmapped [9];
    start_watchdog(80000);
    wait_link_up(3000);
    chk_link_status = 1;
    chk_crc_exact = 1'b1;
    chk_replays_exact = 1'b1;
    chk_timeouts_exact = 1'b1;
    unmapped = '{8'h18, 8'h1c, 8'h3c, 8'h80, 8'ha4, 8'hfc, 8'h01, 8'h42, 8'h7f};

    // reset values, and SLVERR for unlisted addresses
    /* verilator unroll_disable */
    for (int a = 0; a < 32; a++) axi_check(8'(4 * a));
    /* verilator unroll_disable */
    foreach (unmapped[i]) axi_check(unmapped[i]);

    // byte strobes
    axi_set(8'h00, 32'h1234_5678, 4'b0001);
    axi_check(8'h00);
    axi_set(8'h00, 32'habcd_9a00, 4'b0010);
    axi_check(8'h00);
    axi_set(8'h00, 32'hffff_0000, 4'b1100);
    axi_check(8'h00);
    axi_set(8'h00, 32'hffff_ffff, 4'b1111);
    axi_check(8'h00);
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) begin
      axi_set(8'h40 + 8'(4 * s), $urandom, 4'($urandom_range(0, 15)));
      axi_check(8'h40 + 8'(4 * s));
    end

    // read-only and unlisted addresses take no write
    /* verilator unroll_disable */
    for (int a = 1; a < 6; a++) axi_set(8'(4 * a), 32'hffff_ffff, 4'hf);
    /* verilator unroll_disable */
    foreach (unmapped[i]) axi_set(unmapped[i], 32'hffff_ffff, 4'hf);
    /* verilator unroll_disable */
    for (int a = 0; a < 32; a++) axi_check(8'(4 * a));

    // responses held back by bready and rready
    axi_ready_pct = 25;
    /* verilator unroll_disable */
    for (int i = 0; i < 6; i++) begin
      axi_set(8'h40 + 8'(4 * i), 32'(i), 4'b0011);
      axi_check(8'(4 * $urandom_range(0, 31)));
    end
    axi_ready_pct = 100;
    set_all_timeouts(0, 0);

    // a stream disabled while its acquire waits: granted before the write response, give or take the grant path
    grant_bound = 16;
    id = send_acquire(9, unreachable(9));
    wait_tokens_taken();
    wait_core(30);
    axi_set(8'h00, 32'(~(1 << 9)), 4'b0011);
    wait_core(20);
    if (grant_edge[id] < 0 || grant_timeout[id] || grant_edge[id] > axi_last_bvalid_cc + 8) begin
      fail($sformatf("acquire on a stream disabled by a write: grant at %0d, response at %0d", grant_edge[id], axi_last_bvalid_cc));
    end
    id = send_acquire(9, unreachable(9));
    wait_grant(id, 20);
    if (grant_edge[id] < 0 || grant_timeout[id]) fail("acquire on a disabled stream not granted at once");
    axi_set(8'h00, 32'hffff, 4'b0011);

    // a timeout given while an acquire waits
    id = send_acquire(10, unreachable(10));
    wait_tokens_taken();
    wait_core(100);
    axi_set(8'h40 + 8'd40, 32'd1, 4'b0011);
    wait_core(20);
    if (grant_edge[id] < 0 || !grant_timeout[id] || grant_edge[id] > axi_last_bvalid_cc + 8) begin
      fail($sformatf("acquire given a timeout by a write: grant at %0d, response at %0d", grant_edge[id], axi_last_bvalid_cc));
    end

    // the timeout counts from acceptance
    axi_set(8'h40 + 8'd44, 32'd3, 4'b0011);
    /* verilator unroll_disable */
    for (int i = 0; i < 20; i++) begin
      id = send_acquire(11, unreachable(11));
      if (i % 5 == 0) begin
        wait_tokens_taken();
        wait_grant(id, 100);
        if (grant_edge[id] - acq_table[id].accepted > 48 + 12) fail($sformatf("timeout grant after %0d cycles, timeout 48",
                                                                               grant_edge[id] - acq_table[id].accepted));
      end
    end
    wait_core(120);
    axi_check(8'h14);

    // a read and a write waiting together
    fork
      axi_check(8'h04);
      axi_set(8'h40 + 8'd48, 32'h5, 4'b0001);
    join
    axi_check(8'h40 + 8'd48);

    // writes during traffic
    chk_timeouts_exact = 1'b0;
    chk_replays_exact = 1'b0;
    set_all_timeouts(6, 12);
    traffic_moderate();
    register_traffic(3000);
    settle(2500);
    check_settled(1'b1);
  endtask

  // a token accepted at edge t and an acquire at edge t + offset, both with their ports idle before
  // the extra tokens hit the same row in the cycles after the token, with older epochs
  task automatic aligned_pair(input int q, input int s, input logic [15:0] e, input int offset, input bit extra, output int id);
    @(posedge clk_core);
    #0.05;
    if (offset >= 0) begin
      send_token(q, s, e);
      if (extra) begin
        send_token((q & 12) | ((q + 1) & 3), s, e - 16'd1);
        send_token((q & 12) | ((q + 2) & 3), s, e - 16'd1);
      end
      if (offset > 0) begin
        repeat (offset) @(posedge clk_core);
        #0.05;
      end
      id = send_acquire(s, e);
    end else begin
      id = send_acquire(s, e);
      repeat (-offset) @(posedge clk_core);
      #0.05;
      send_token(q, s, e);
      if (extra) begin
        send_token((q & 12) | ((q + 1) & 3), s, e - 16'd1);
        send_token((q & 12) | ((q + 2) & 3), s, e - 16'd1);
      end
    end
    wait_tokens_taken();
    if (acq_last_edge - tin_last_edge + (extra ? 2 : 0) != offset) begin
      fail($sformatf("bench: acquire %0d cycles after the token, wanted %0d", acq_last_edge - tin_last_edge, offset));
    end
  endtask

  task automatic run_r7();
    int          id;
    int          q;
    int          offset;
    logic [15:0] e;
    start_watchdog(80000);
    wait_link_up(3000);
    set_all_timeouts(4, 4);
    grant_bound = 16;

    // the token that completes the acquire against its first reads, one cycle at a time
    e = net_epoch[0][3] + 16'h100;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 64; trial++) begin
      q = (trial * 5 + 3) % 16;
      if ((q & 12) == (partner_quad() & 12)) q = q ^ 4;
      offset = trial % 12 - 5;
      e = e + 16'd2;
      fill_stream(3, e, 16'(1 << q));
      aligned_pair(q, 3, e, offset, trial % 3 == 1, id);
      wait_grant(id, 40);
      if (grant_edge[id] < 0 || grant_timeout[id]) fail($sformatf("acquire %0d cycles after its last token: no grant", offset));
      wait_core(4);
    end

    // the same against tokens from the die link, over clk_dl phases
    /* verilator unroll_disable */
    for (int trial = 0; trial < 32; trial++) begin
      e = e + 16'd2;
      fill_stream(3, e, 16'(1 << partner_quad()));
      wait_dl($urandom_range(0, 8));
      net_epoch[partner_quad()][3] = e;
      p_source.push_back({4'(partner_quad()), 4'd3, e});
      wait_dl(trial % 8);
      id = send_acquire(3, e);
      wait_grant(id, 60);
      if (grant_edge[id] < 0 || grant_timeout[id]) fail("acquire near its last die-link token: no grant");
    end

    // and against quad tokens from the join
    /* verilator unroll_disable */
    for (int trial = 0; trial < 6; trial++) begin
      e = rel_round[12] + 16'd4;
      rel_round[12] = e;
      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++) rel_done_valid[n][12] = 1'b0;
      fill_stream(12, e, 16'(1 << int'(cfg_quad_id)));
      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++) rel_queue[n].push_back(next_release(n, 12));
      wait_core(250 + trial * 4);
      /* verilator unroll_disable */
      for (int i = 0; i < 12; i++) begin
        void'(send_acquire(12, e));
        wait_core(2);
      end
      wait_core(300);
    end

    // the acquire queue full: the seventeenth waits
    axi_set(8'h40 + 8'd52, 32'h0, 4'b0011);
    e = unreachable(13);
    /* verilator unroll_disable */
    for (int i = 0; i < 17; i++) id = send_acquire(13, e);
    wait_core(80);
    if (acq_queue.size() != 1) fail($sformatf("acquire queue full: %0d acquires still offered, expected 1", acq_queue.size()));
    fill_stream(13, e, 16'h0);
    wait_core(60);
    if (acq_ids.size() != 0) fail($sformatf("%0d acquires still waiting", acq_ids.size()));

    set_all_timeouts(8, 12);
    grant_bound = 48;
    traffic_moderate();
    wait_core(1500);
    settle(2500);
    check_settled(1'b1);
  endtask

  // a reset of a domain while a transfer crosses into or out of it
  task automatic run_resets();
    int          pick;
    logic [2:0]  which;
    real         stagger [3];
    start_watchdog(200000);
    wait_link_up(3000);
    set_all_timeouts(6, 10);
    traffic_moderate();

    // minimum-length resets alone and together, from random states
    /* verilator unroll_disable */
    for (int i = 0; i < 10; i++) begin
      wait_core($urandom_range(150, 700));
      which = 3'($urandom_range(1, 7));
      /* verilator unroll_disable */
      for (int k = 0; k < 3; k++) stagger[k] = (i % 2 == 0) ? 0.0 : 0.001 * $urandom_range(0, 12000);
      off_edge();
      fork
        if (which[0]) begin
          #(stagger[0]);
          pulse_core_reset(40.0);
        end
        if (which[1]) begin
          #(stagger[1]);
          pulse_dl_reset(40.0);
        end
        if (which[2]) begin
          #(stagger[2]);
          pulse_axi_reset(40.0);
        end
      join
      if (which[0]) begin
        wait_core(330);
        set_all_timeouts(6, 10);
      end
      if (which[0] || which[1]) wait_link_up(3000);
    end

    // a reset in each cycle of a register access on its way to clk_core and back
    /* verilator unroll_disable */
    for (int k = 0; k < 14; k++) begin
      fork
        axi_set(8'h40 + 8'd56, 32'(k + 1), 4'b0011);
        begin
          wait_axi(k / 2);
          if (k % 2 == 1) #(period_ns);
          #0.3;
          if (k % 4 < 2) pulse_core_reset(40.0);
          else pulse_axi_reset(40.0);
        end
      join
      wait_core(330);
      axi_check(8'h40 + 8'd56);
    end
    set_all_timeouts(6, 10);
    wait_link_up(3000);

    // a reset in each cycle of a die-link token's crossing, both ways
    /* verilator unroll_disable */
    for (int k = 0; k < 12; k++) begin
      p_source.push_back(partner_token(partner_quad(), k));
      @(posedge clk_dl);
      wait_dl(k);
      if (k % 3 == 2) pulse_core_reset(40.0);
      else pulse_dl_reset(40.0);
      if (k % 3 == 2) begin
        wait_core(330);
        set_all_timeouts(6, 10);
      end
      wait_link_up(3000);
      wait_core(100);
    end
    /* verilator unroll_disable */
    for (int k = 0; k < 8; k++) begin
      release_rounds(16'(1 << k), 1);
      wait_core(240 + 6 * k);
      off_edge();
      pulse_dl_reset(40.0);
      wait_link_up(3000);
    end
    wait_core(500);
    settle(2500);
    check_settled(1'b1);
  endtask

  // what a read-only register holds while the bench knows it exactly
  function automatic logic [15:0] read_only_value(input logic [7:0] addr);
    case (addr)
      8'h04: return 16'(cfg_quad_id);
      8'h08: return 16'h0001;
      8'h0c: return 16'(m_crc_count);
      8'h10: return 16'(dut_replays_seen);
      default: return 16'(reg_acquire_timeouts);
    endcase
  endfunction

  // writes to the read-only registers with every strobe, alone and with a read waiting beside them
  task automatic run_ro_writes();
    int          id;
    int          lead;
    int          write_first;
    int          read_first;
    logic [7:0]  addr;
    logic [7:0]  other;
    logic [15:0] value;
    start_watchdog(80000);
    wait_link_up(3000);
    chk_link_status = 1;
    chk_crc_exact = 1'b1;
    chk_replays_exact = 1'b1;
    chk_timeouts_exact = 1'b1;

    // the counters away from their reset values: a bad partner token, and timeout grants on stream 1
    p_quads = 16'(1 << partner_quad());
    partner_burst(40);
    wait_partner_sent(10);
    inj_rx_seq = p_next + 8'd3;
    inj_rx_seq_count = 1;
    wait_partner_acked(3000);
    axi_set(8'h40 + 8'd4, 32'd1, 4'b0011);
    /* verilator unroll_disable */
    for (int i = 0; i < 5; i++) id = send_acquire(1, unreachable(1));
    wait_tokens_taken();
    wait_grant(id, 300);
    wait_core(20);
    if (acq_ids.size() != 0) fail("bench: timeout acquires still waiting");
    if (m_crc_count == 0 || reg_acquire_timeouts == 0) fail("bench: a counter is still at its reset value");

    // the read-write registers, and the timeout that shares each read-only address's low bits, away from their
    // reset values and from the data written below, so that a write that strays shows
    axi_set(8'h00, 32'h0000_5a5a, 4'b0011);
    /* verilator unroll_disable */
    for (int k = 1; k < 6; k++) axi_set(8'h40 + 8'(4 * k), 32'(16'h3c3c + 16'(k)), 4'b0011);

    // every strobe, 0 included; the data is the complement of the value held
    /* verilator unroll_disable */
    for (int k = 0; k < 5; k++) begin
      addr = 8'(4 * (k + 1));
      /* verilator unroll_disable */
      for (int strb = 0; strb < 16; strb++) begin
        value = read_only_value(addr);
        axi_set(addr, {16'($urandom), ~value}, 4'(strb));
        axi_check(addr);
        axi_check(8'h00);
        axi_check(8'h40 + addr);
      end
      /* verilator unroll_disable */
      for (int a = 0; a < 32; a++) axi_check(8'(4 * a));
    end

    // a write to a read-only register and a read waiting together, either issued first or both at once, the
    // read on the same register, another read-only one, STREAM_ENABLE or a STREAM_TIMEOUT
    write_first = 0;
    read_first = 0;
    /* verilator unroll_disable */
    for (int trial = 0; trial < 60; trial++) begin
      addr = 8'(4 * (trial % 5 + 1));
      case ((trial / 5) % 4)
        0: other = addr;
        1: other = 8'(4 * ((trial + 2) % 5 + 1));
        2: other = 8'h00;
        default: other = 8'h40 + 8'(4 * (trial % 16));
      endcase
      lead = trial % 7 - 3;
      value = read_only_value(addr);
      fork
        begin
          if (lead < 0) wait_axi(-lead);
          axi_set(addr, {16'($urandom), ~value}, 4'($urandom_range(0, 15)));
        end
        begin
          if (lead > 0) wait_axi(lead);
          axi_check(other);
        end
      join
      if (axi_last_bvalid_ac < axi_last_rvalid_ac) write_first++;
      else read_first++;
      axi_check(addr);
    end
    note($sformatf("read-only write beside a read: %0d served write first, %0d read first", write_first, read_first));
    if (write_first == 0 || read_first == 0) fail("bench: a read-only write and a read were not served in both orders");
    /* verilator unroll_disable */
    for (int a = 0; a < 32; a++) axi_check(8'(4 * a));
    settle(500);
    check_settled(1'b1);
  endtask

  // timeout grants on four streams with a timeout of 16 cycles, the acquire queue kept full of acquires that
  // never complete, then every one of them granted
  int saturation_issued;

  task automatic saturation_timeouts();
    /* verilator unroll_disable */
    for (int s = 0; s < 4; s++) axi_set(8'h40 + 8'(4 * s), 32'd1, 4'b0011);
  endtask

  task automatic issue_timeouts(input int count);
    int s;
    /* verilator unroll_disable */
    for (int i = 0; i < count; i++) begin
      /* verilator unroll_disable */
      while (acq_queue.size() >= 2) @(posedge clk_core);
      s = saturation_issued % 4;
      void'(send_acquire(s, unreachable(s)));
      saturation_issued++;
    end
    /* verilator unroll_disable */
    for (int i = 0; i < 4000 && (acq_queue.size() != 0 || acq_ids.size() != 0); i++) @(posedge clk_core);
    wait_core(8);
    if (acq_queue.size() != 0 || acq_ids.size() != 0) begin
      fail($sformatf("timeout acquires not granted: %0d offered, %0d waiting", acq_queue.size(), acq_ids.size()));
    end
  endtask

  // ACQUIRE_TIMEOUTS read exactly near the top of its count and past it, then cleared by a core reset
  task automatic run_timeout_saturation();
    start_watchdog(800000);
    wait_link_up(3000);
    chk_link_status = 1;
    chk_timeouts_exact = 1'b1;
    // the last of 16 waiting acquires has its four reads after the other fifteen's, five cycles each
    timeout_slack = 112;
    saturation_issued = 0;
    saturation_timeouts();
    issue_timeouts(16'h0100);
    axi_check(8'h14);
    issue_timeouts(16'h7f00);
    axi_check(8'h14);
    issue_timeouts(16'h7ffe);
    note($sformatf("%0d timeout grants", grant_timeouts));
    axi_check(8'h14);
    /* verilator unroll_disable */
    for (int i = 0; i < 3; i++) begin
      issue_timeouts(1);
      axi_check(8'h14);
    end
    off_edge();
    pulse_core_reset(40.0);
    wait_core(330);
    wait_link_up(2000);
    axi_check(8'h14);
    saturation_timeouts();
    issue_timeouts(1);
    axi_check(8'h14);
    settle(200);
    check_settled(1'b1);
  endtask

  initial begin : main
    bench_init();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    latency_worst = 0;
    latency_count = 0;
    latency_where = "";
    token_rate = 0.0;
    cfg_quad_id = 4'($urandom_range(0, 15));
    power_up();
    case (test_name)
      "workload": run_workload();
      "dl_errors": run_dl_errors();
      "dl_nak_next_new": run_dl_nak_next_new();
      "dl_reset": run_dl_reset();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "axi": run_axi();
      "r7": run_r7();
      "resets": run_resets();
      "ro_writes": run_ro_writes();
      "timeout_saturation": run_timeout_saturation();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
