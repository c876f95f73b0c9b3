  // port trace for the reference model
  bit   trace;
  logic trace_core_n;
  logic trace_axi_n;
  logic trace_dl_n;
  logic [3:0] trace_quad_id;
  int   trace_out_wait;
  int   trace_gnt_wait;

  initial begin
    trace = $test$plusargs("trace");
    trace_core_n = 1'bx;
    trace_axi_n = 1'bx;
    trace_dl_n = 1'bx;
    trace_quad_id = 4'bx;
    trace_out_wait = 0;
    trace_gnt_wait = 0;
  end

  // core clock
  always @(posedge clk_core) begin
    if (trace) begin
      if (rst_core_n !== trace_core_n || cc == 0) $display("TRACE %0.3f core %0d reset n=%0d", $realtime, cc, rst_core_n);
      trace_core_n = rst_core_n;
      if (cfg_quad_id !== trace_quad_id || cc == 0) $display("TRACE %0.3f core %0d cfg quad=%0d", $realtime, cc, cfg_quad_id);
      trace_quad_id = cfg_quad_id;

      /* verilator unroll_disable */
      for (int n = 0; n < 4; n++) begin
        if (sl_wn_valid[n] && sl_wn_ready[n]) begin
          $display("TRACE %0.3f core %0d wn slice=%0d line=%0d sectors=%0d stream=%0d", $realtime, cc, n, sl_wn_line[n],
                   sl_wn_sectors[n], sl_wn_stream[n]);
        end
        if (sl_rel_valid[n] && sl_rel_ready[n]) begin
          $display("TRACE %0.3f core %0d rel slice=%0d stream=%0d epoch=%0d", $realtime, cc, n, sl_rel_stream[n], sl_rel_epoch[n]);
        end
        if (sl_wb_valid[n] && sl_wb_ready[n]) begin
          $display("TRACE %0.3f core %0d wb slice=%0d line=%0d sectors=%0d stream=%0d id=%0d", $realtime, cc, n, sl_wb_line[n],
                   sl_wb_sectors[n], sl_wb_stream[n], sl_wb_id[n]);
        end
        if (sl_wbk_valid[n] && sl_wbk_ready[n]) begin
          $display("TRACE %0.3f core %0d wbk slice=%0d id=%0d", $realtime, cc, n, sl_wbk_id[n]);
        end
      end

      if (tkn_in_valid && tkn_in_ready) begin
        $display("TRACE %0.3f core %0d tin quad=%0d stream=%0d epoch=%0d", $realtime, cc, tkn_in_quad, tkn_in_stream, tkn_in_epoch);
      end
      if (tkn_out_valid && tkn_out_ready) begin
        $display("TRACE %0.3f core %0d tout quad=%0d stream=%0d epoch=%0d wait=%0d", $realtime, cc, tkn_out_quad, tkn_out_stream,
                 tkn_out_epoch, trace_out_wait);
      end
      trace_out_wait = (tkn_out_valid && !tkn_out_ready) ? trace_out_wait + 1 : 0;
      if (tkn_acq_valid && tkn_acq_ready) begin
        $display("TRACE %0.3f core %0d acq stream=%0d epoch=%0d id=%0d", $realtime, cc, tkn_acq_stream, tkn_acq_epoch, tkn_acq_id);
      end
      if (tkn_gnt_valid && tkn_gnt_ready) begin
        $display("TRACE %0.3f core %0d gnt id=%0d timeout=%0d wait=%0d", $realtime, cc, tkn_gnt_id, tkn_gnt_timeout, trace_gnt_wait);
      end
      trace_gnt_wait = (tkn_gnt_valid && !tkn_gnt_ready) ? trace_gnt_wait + 1 : 0;
    end
  end

  // register clock
  always @(posedge clk_axi) begin
    if (trace) begin
      if (rst_axi_n !== trace_axi_n || ac == 0) $display("TRACE %0.3f axi %0d reset n=%0d", $realtime, ac, rst_axi_n);
      trace_axi_n = rst_axi_n;
      if (axi_awvalid && axi_awready) $display("TRACE %0.3f axi %0d aw addr=%0d", $realtime, ac, axi_awaddr);
      if (axi_wvalid && axi_wready) $display("TRACE %0.3f axi %0d w data=%0d strb=%0d", $realtime, ac, axi_wdata, axi_wstrb);
      if (axi_bvalid && axi_bready) $display("TRACE %0.3f axi %0d b resp=%0d", $realtime, ac, axi_bresp);
      if (axi_arvalid && axi_arready) $display("TRACE %0.3f axi %0d ar addr=%0d", $realtime, ac, axi_araddr);
      if (axi_rvalid && axi_rready) $display("TRACE %0.3f axi %0d r data=%0d resp=%0d", $realtime, ac, axi_rdata, axi_rresp);
    end
  end

  // die-link clock
  always @(posedge clk_dl) begin
    if (trace) begin
      if (rst_dl_n !== trace_dl_n || dc == 0) $display("TRACE %0.3f dl %0d reset n=%0d", $realtime, dc, rst_dl_n);
      trace_dl_n = rst_dl_n;
      if (dl_tx_valid) $display("TRACE %0.3f dl %0d dltx flit=%016h", $realtime, dc, dl_tx_flit);
      if (dl_rx_valid) $display("TRACE %0.3f dl %0d dlrx flit=%016h", $realtime, dc, dl_rx_flit);
    end
  end
