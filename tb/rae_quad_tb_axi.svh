  // AXI4-Lite master and register checks

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  int          axi_ready_pct;
  bit          axi_abort;
  bit          axi_write_owed;
  bit          axi_read_owed;
  bit          b_was_stalled;
  logic [1:0]  b_stalled_resp;
  bit          r_was_stalled;
  logic [33:0] r_stalled_payload;
  longint      axi_last_bvalid_cc;
  longint      axi_last_bvalid_ac;
  longint      axi_last_rvalid_ac;
  int          axi_writes;
  int          axi_reads;

  // what a read of a link or timeout counter may return: exact, or any value of the field
  bit          chk_crc_exact;
  bit          chk_replays_exact;
  bit          chk_timeouts_exact;
  int          chk_link_status;

  function automatic void axi_init();
    axi_ready_pct = 100;
    axi_abort = 1'b0;
    axi_write_owed = 1'b0;
    axi_read_owed = 1'b0;
    b_was_stalled = 1'b0;
    r_was_stalled = 1'b0;
    axi_last_bvalid_cc = -1;
    axi_last_bvalid_ac = -1;
    axi_last_rvalid_ac = -1;
    axi_writes = 0;
    axi_reads = 0;
    axi_write_queue.delete();
    axi_read_queue.delete();
    axi_write_tickets = 0;
    axi_writes_done = 0;
    axi_read_tickets = 0;
    axi_reads_done = 0;
    chk_crc_exact = 1'b0;
    chk_replays_exact = 1'b0;
    chk_timeouts_exact = 1'b0;
    chk_link_status = 2;
  endfunction

  function automatic bit reg_mapped(input logic [7:0] addr);
    if (addr inside {8'h00, 8'h04, 8'h08, 8'h0c, 8'h10, 8'h14}) return 1'b1;
    return addr >= 8'h40 && addr <= 8'h7c && addr[1:0] == 2'b00;
  endfunction

  // a write to one of these answers SLVERR and changes nothing, with any strobe
  function automatic bit reg_read_only(input logic [7:0] addr);
    return addr inside {8'h04, 8'h08, 8'h0c, 8'h10, 8'h14};
  endfunction

  function automatic logic [15:0] merge_bytes(input logic [15:0] old, input logic [31:0] data, input logic [3:0] strb);
    logic [15:0] value;
    value = old;
    if (strb[0]) value[7:0] = data[7:0];
    if (strb[1]) value[15:8] = data[15:8];
    return value;
  endfunction

  // the register may change from the write's acceptance on
  function automatic void reg_write_open(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int s;
    if (!reg_mapped(addr)) return;
    if (addr == 8'h00) begin
      reg_enable_alt = merge_bytes(reg_enable, data, strb);
      reg_enable_open = 1'b1;
    end else if (addr >= 8'h40 && addr <= 8'h7c) begin
      s = int'(addr[5:2]);
      reg_timeout_alt[s] = merge_bytes(reg_timeout[s], data, strb);
      reg_timeout_open[s] = 1'b1;
    end
  endfunction

  // and has changed when the response appears, unless a core reset came between
  function automatic void reg_write_commit(input logic [7:0] addr);
    int s;
    if (reg_hit_by_reset || !reg_mapped(addr)) return;
    if (addr == 8'h00 && reg_enable_open) begin
      reg_enable_prev = reg_enable;
      reg_enable = reg_enable_alt;
      reg_enable_open = 1'b0;
      reg_enable_changed = cc;
    end else if (addr >= 8'h40 && addr <= 8'h7c) begin
      s = int'(addr[5:2]);
      if (reg_timeout_open[s]) begin
        reg_timeout_prev[s] = reg_timeout[s];
        reg_timeout[s] = reg_timeout_alt[s];
        reg_timeout_open[s] = 1'b0;
        reg_timeout_changed[s] = cc;
      end
    end
  endfunction

  // a read settles a register that a reset left with two possible values
  function automatic void reg_resolve(input logic [7:0] addr, input logic [15:0] value);
    int s;
    if (addr == 8'h00 && reg_enable_open) begin
      if (value != reg_enable && value != reg_enable_alt) begin
        fail($sformatf("STREAM_ENABLE reads %h, neither %h nor %h", value, reg_enable, reg_enable_alt));
      end
      reg_enable_prev = reg_enable;
      reg_enable = value;
      reg_enable_open = 1'b0;
      reg_enable_changed = cc;
    end else if (addr >= 8'h40 && addr <= 8'h7c) begin
      s = int'(addr[5:2]);
      if (reg_timeout_open[s]) begin
        if (value != reg_timeout[s] && value != reg_timeout_alt[s]) begin
          fail($sformatf("STREAM_TIMEOUT[%0d] reads %h, neither %h nor %h", s, value, reg_timeout[s], reg_timeout_alt[s]));
        end
        reg_timeout_prev[s] = reg_timeout[s];
        reg_timeout[s] = value;
        reg_timeout_open[s] = 1'b0;
        reg_timeout_changed[s] = cc;
      end
    end
  endfunction

  function automatic void reg_resolve_done();
    bit open;
    open = reg_enable_open;
    /* verilator unroll_disable */
    for (int s = 0; s < 16; s++) open |= reg_timeout_open[s];
    if (!open) reg_hit_by_reset = 1'b0;
  endfunction

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit aborted);
    automatic int order = $urandom_range(0, 2);
    automatic int delay = $urandom_range(0, 3);
    automatic bit aw_done = 1'b0;
    automatic bit w_done = 1'b0;
    automatic bit seen_bvalid = 1'b0;
    automatic int cycle = 0;
    automatic longint request_cc = 0;
    aborted = 1'b0;
    resp = 2'b11;
    axi_writes++;
    #0.1;
    axi_awaddr = addr;
    axi_wdata = data;
    axi_wstrb = strb;
    axi_awvalid = (order != 1) || delay == 0;
    axi_wvalid = (order != 0) || delay == 0;
    axi_bready = 1'b0;
    forever begin
      @(posedge clk_axi);
      if (axi_abort) begin
        aborted = 1'b1;
        break;
      end
      if (axi_awvalid && axi_awready) aw_done = 1'b1;
      if (axi_wvalid && axi_wready) w_done = 1'b1;
      if (aw_done && w_done && !axi_write_owed && !seen_bvalid) begin
        axi_write_owed = 1'b1;
        request_cc = cc;
        reg_write_open(addr, data, strb);
      end
      if (axi_bvalid && !seen_bvalid && axi_write_owed) begin
        seen_bvalid = 1'b1;
        if (core_in_reset(cc) && request_cc > core_effect_edge + 4) fail("axi: write answered while the core domain is in reset");
        reg_write_commit(addr);
        axi_last_bvalid_cc = cc;
        axi_last_bvalid_ac = ac;
      end
      if (axi_bvalid && axi_bready) begin
        resp = axi_bresp;
        break;
      end
      cycle++;
      #0.1;
      axi_awvalid = !aw_done && (order != 1 || cycle >= delay || w_done);
      axi_wvalid = !w_done && (order != 0 || cycle >= delay || aw_done);
      axi_bready = $urandom_range(0, 99) < axi_ready_pct;
    end
    #0.1;
    axi_write_owed = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit aborted);
    automatic bit ar_done = 1'b0;
    automatic bit seen_rvalid = 1'b0;
    automatic longint request_cc = 0;
    aborted = 1'b0;
    resp = 2'b11;
    data = 32'h0;
    axi_reads++;
    #0.1;
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = 1'b0;
    forever begin
      @(posedge clk_axi);
      if (axi_abort) begin
        aborted = 1'b1;
        break;
      end
      if (axi_arvalid && axi_arready) begin
        ar_done = 1'b1;
        axi_read_owed = 1'b1;
        request_cc = cc;
      end
      if (axi_rvalid && ar_done && core_in_reset(cc) && request_cc > core_effect_edge + 4) begin
        fail("axi: read answered while the core domain is in reset");
      end
      if (axi_rvalid && ar_done && !seen_rvalid) begin
        seen_rvalid = 1'b1;
        axi_last_rvalid_ac = ac;
      end
      if (axi_rvalid && axi_rready) begin
        data = axi_rdata;
        resp = axi_rresp;
        break;
      end
      #0.1;
      axi_arvalid = !ar_done;
      axi_rready = $urandom_range(0, 99) < axi_ready_pct;
    end
    #0.1;
    axi_read_owed = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
  endtask

  // expected read data; unlisted bits always read 0
  function automatic void check_read(input logic [7:0] addr, input logic [31:0] data, input logic [1:0] resp);
    int s;
    if (!reg_mapped(addr)) begin
      if (resp != RESP_SLVERR) fail($sformatf("read of unmapped %h answers %0d, not SLVERR", addr, resp));
      return;
    end
    if (resp != RESP_OKAY) begin
      fail($sformatf("read of %h answers %0d", addr, resp));
      return;
    end
    case (addr)
      8'h00: begin
        if (data[31:16] != 16'h0) fail($sformatf("STREAM_ENABLE reads %h", data));
        if (reg_enable_open) begin
          if (!axi_write_owed) reg_resolve(addr, data[15:0]);
        end else if (data[15:0] != reg_enable) begin
          fail($sformatf("STREAM_ENABLE reads %h, expected %h", data, reg_enable));
        end
      end
      8'h04: if (data != 32'(cfg_quad_id)) fail($sformatf("QUAD_ID reads %h, expected %h", data, cfg_quad_id));
      8'h08: begin
        if (data[31:1] != 31'h0) fail($sformatf("LINK_STATUS reads %h", data));
        else if (chk_link_status != 2 && data[0] != chk_link_status[0]) begin
          fail($sformatf("LINK_STATUS reads %0d, expected %0d", data[0], chk_link_status));
        end
      end
      8'h0c: begin
        if (data[31:16] != 16'h0) fail($sformatf("LINK_CRC_ERRORS reads %h", data));
        else if (chk_crc_exact && data[15:0] != 16'(m_crc_count)) begin
          fail($sformatf("LINK_CRC_ERRORS reads %0d, expected %0d", data[15:0], m_crc_count));
        end
      end
      8'h10: begin
        if (data[31:16] != 16'h0) fail($sformatf("LINK_REPLAYS reads %h", data));
        else if (chk_replays_exact && data[15:0] != 16'(dut_replays_seen)) begin
          fail($sformatf("LINK_REPLAYS reads %0d, expected %0d", data[15:0], dut_replays_seen));
        end
      end
      8'h14: begin
        if (data[31:16] != 16'h0) fail($sformatf("ACQUIRE_TIMEOUTS reads %h", data));
        else if (chk_timeouts_exact && data[15:0] != 16'(reg_acquire_timeouts)) begin
          fail($sformatf("ACQUIRE_TIMEOUTS reads %0d, expected %0d", data[15:0], reg_acquire_timeouts));
        end
      end
      default: begin
        s = int'(addr[5:2]);
        if (data[31:16] != 16'h0) fail($sformatf("STREAM_TIMEOUT[%0d] reads %h", s, data));
        if (reg_timeout_open[s]) begin
          if (!axi_write_owed) reg_resolve(addr, data[15:0]);
        end else if (data[15:0] != reg_timeout[s]) begin
          fail($sformatf("STREAM_TIMEOUT[%0d] reads %h, expected %h", s, data, reg_timeout[s]));
        end
      end
    endcase
    reg_resolve_done();
  endfunction

  // one thread for each direction, so that a read and a write can wait together; callers queue their
  // accesses, which keeps the master's code in one place
  typedef struct packed {
    logic [7:0]  addr;
    logic [31:0] data;
    logic [3:0]  strb;
  } axi_request_t;

  axi_request_t axi_write_queue [$];
  axi_request_t axi_read_queue [$];
  int           axi_write_tickets;
  int           axi_writes_done;
  int           axi_read_tickets;
  int           axi_reads_done;

  task automatic axi_check(input logic [7:0] addr);
    automatic int ticket = ++axi_read_tickets;
    axi_read_queue.push_back({addr, 32'h0, 4'h0});
    wait (axi_reads_done >= ticket);
  endtask

  task automatic axi_set(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strb);
    automatic int ticket = ++axi_write_tickets;
    axi_write_queue.push_back({addr, data, strb});
    wait (axi_writes_done >= ticket);
  endtask

  initial begin : read_master
    axi_request_t request;
    logic [31:0]  data;
    logic [1:0]   resp;
    bit           aborted;
    forever begin
      @(posedge clk_axi);
      if (axi_read_queue.size() != 0) begin
        request = axi_read_queue.pop_front();
        axi_read(request.addr, data, resp, aborted);
        if (trace_tokens) note($sformatf("axi read %h: %h %0d%s", request.addr, data, resp, aborted ? " aborted" : ""));
        if (!aborted) check_read(request.addr, data, resp);
        axi_reads_done++;
      end
    end
  end

  initial begin : write_master
    axi_request_t request;
    logic [1:0]   resp;
    bit           aborted;
    forever begin
      @(posedge clk_axi);
      if (axi_write_queue.size() != 0) begin
        request = axi_write_queue.pop_front();
        axi_write(request.addr, request.data, request.strb, resp, aborted);
        if (trace_tokens) begin
          note($sformatf("axi write %h %h/%b: %0d%s", request.addr, request.data, request.strb, resp, aborted ? " aborted" : ""));
        end
        if (!aborted && reg_mapped(request.addr) && !reg_read_only(request.addr) && resp != RESP_OKAY) begin
          fail($sformatf("write of %h answers %0d", request.addr, resp));
        end
        if (!aborted && reg_read_only(request.addr) && resp != RESP_SLVERR) begin
          fail($sformatf("write of read-only %h answers %0d, not SLVERR", request.addr, resp));
        end
        if (!aborted && !reg_mapped(request.addr) && resp != RESP_SLVERR) begin
          fail($sformatf("write of unmapped %h answers %0d, not SLVERR", request.addr, resp));
        end
        axi_writes_done++;
      end
    end
  end

  // responses: only for a transaction in progress, and held while not taken
  always @(posedge clk_axi) begin
    if (b_was_stalled && !axi_abort && (!axi_bvalid || axi_bresp != b_stalled_resp)) begin
      fail("axi: write response withdrawn or changed while bready was low");
    end
    if (r_was_stalled && !axi_abort && (!axi_rvalid || {axi_rresp, axi_rdata} != r_stalled_payload)) begin
      fail("axi: read data withdrawn or changed while rready was low");
    end
    b_was_stalled = axi_bvalid && !axi_bready;
    b_stalled_resp = axi_bresp;
    r_was_stalled = axi_rvalid && !axi_rready;
    r_stalled_payload = {axi_rresp, axi_rdata};
    if (axi_checks_on && ac > axi_effect_edge && axi_bvalid && !axi_write_owed) fail("axi: write response with no write in progress");
    if (axi_checks_on && ac > axi_effect_edge && axi_rvalid && !axi_read_owed) fail("axi: read data with no read in progress");
    axi_reset_checks(ac);
  end
