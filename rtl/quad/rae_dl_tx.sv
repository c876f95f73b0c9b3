module rae_dl_tx (
  input  logic        clk,
  input  logic        rst_link_n,
  input  logic        rst_core_n,
  input  logic        rst_count_n,
  input  logic        core_live,
  input  logic [7:0]  write_seq,
  input  logic        exchange_now,
  input  logic        flit_exchange,
  input  logic        flit_flow,
  input  logic [2:0]  flit_kind,
  input  logic [7:0]  flit_seq,
  input  logic [7:0]  flit_ack,
  input  logic        duplicate,
  input  logic        nak_pending,
  input  logic [7:0]  expected,
  input  logic [7:0]  ack_value,
  output logic        nak_sent,
  output logic        link_active,
  output logic        link_up,
  output logic        buffer_read,
  output logic [6:0]  buffer_address,
  input  logic [23:0] buffer_token,
  output logic [7:0]  retired,
  output logic [15:0] replays,
  output logic        dl_tx_valid,
  output logic [63:0] dl_tx_flit
);

  localparam logic [2:0] KindIdle = 3'd0;
  localparam logic [2:0] KindToken = 3'd1;
  localparam logic [2:0] KindNak = 3'd2;
  localparam logic [2:0] KindRequest = 3'd4;
  localparam logic [2:0] KindReply = 3'd5;

  logic [7:0]  ack_point;
  logic [7:0]  next_new;
  logic [7:0]  send_pointer;
  logic [7:0]  latest_ack;
  logic [7:0]  replay_from;
  logic        replay_active;
  logic [7:0]  replay_timer;
  logic [7:0]  request_timer;
  logic        reply_pending;
  logic        ack_pending;
  logic [7:0]  quiet_timer;

  logic        exchange;
  logic        request_received;
  logic        reply_received;
  logic        flow_flit;
  logic        nak_received;
  logic        take_ack;
  logic [7:0]  ack_offset;
  logic [7:0]  ack_margin;
  logic [7:0]  nak_offset;
  logic [7:0]  nak_margin;
  logic        ack_advanced;
  logic        replay_started;
  logic        ack_retires;
  logic [7:0]  ack_point_next;
  logic        nak_in_window;
  logic        nak_replay;
  logic        timer_replay;
  logic        outstanding;
  logic [7:0]  credit_used;
  logic        token_ready;
  logic        send_request;
  logic        send_reply;
  logic        send_nak;
  logic        send_token;
  logic [7:0]  send_base;
  logic [7:0]  send_pointer_next;
  logic [7:0]  next_new_next;

  logic        stage_valid;
  logic [2:0]  stage_kind;
  logic [7:0]  stage_seq;
  logic [7:0]  last_ack_sent;
  logic        idle_needed;
  logic        flit_valid;
  logic [47:0] flit_body;
  logic [15:0] flit_crc;

  // received flits
  assign exchange = flit_exchange;
  assign request_received = exchange && !flit_kind[0];
  assign reply_received = exchange && flit_kind[0];
  assign flow_flit = flit_flow;
  assign nak_received = flow_flit && flit_kind == KindNak;
  assign take_ack = flow_flit || reply_received;

  // no more than 128 numbers are ever outstanding, so the sign of a difference
  // tells which of two numbers comes first
  assign ack_offset = flit_ack - ack_point;
  assign ack_margin = next_new - flit_ack;
  assign nak_offset = flit_seq - ack_point;
  assign nak_margin = next_new - flit_seq;

  assign ack_retires = take_ack && ack_offset != 8'd0 && ack_offset <= 8'd128 && !ack_margin[7];
  assign ack_point_next = ack_retires ? flit_ack : ack_point;
  assign outstanding = next_new != ack_point;

  // a negative acknowledgement replays from a number already sent, unless a replay
  // from that number is running; one that names the next new number moves nothing
  assign nak_in_window = nak_offset <= 8'd128 && !nak_margin[7];
  assign nak_replay = nak_received && nak_in_window && nak_margin != 8'd0
                      && !(replay_active && replay_from == flit_seq);
  assign timer_replay = link_up && outstanding && replay_timer == 8'hFF && !nak_replay;

  // flit choice, where a token numbered before the latest ack needs no credit
  // because the partner drops it as a copy
  assign credit_used = send_pointer - latest_ack;
  assign token_ready = send_pointer != write_seq && (credit_used < 8'd16 || credit_used[7]);
  assign send_request = link_active && !link_up && request_timer == 8'd0 && !exchange_now;
  assign send_reply = link_up && reply_pending && !exchange;
  assign send_nak = link_up && !reply_pending && nak_pending && !exchange;
  assign send_token = link_up && !reply_pending && !nak_pending && token_ready && !exchange;
  assign nak_sent = send_nak;
  assign buffer_read = send_token;
  assign buffer_address = send_pointer[6:0];

  // the link is up as soon as the receiver takes an exchange, so a token right
  // behind it is accepted. The rest of the exchange is handled here a cycle
  // later, and in that cycle the flit stages hold, so that the next flit out
  // carries the ack of the new expected number.
  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      link_active <= 1'b0;
    end else if (core_live) begin
      link_active <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      link_up <= 1'b0;
    end else if (exchange_now) begin
      link_up <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      request_timer <= '0;
    end else if (link_active && !link_up) begin
      request_timer <= request_timer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      reply_pending <= 1'b0;
    end else if (request_received) begin
      reply_pending <= 1'b1;
    end else if (send_reply) begin
      reply_pending <= 1'b0;
    end
  end

  // a request comes from a side whose fifo was just flushed, so its ack carries
  // no information and credits count from our own oldest number instead
  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      latest_ack <= '0;
    end else if (request_received) begin
      latest_ack <= ack_point;
    end else if (take_ack) begin
      latest_ack <= flit_ack;
    end
  end

  // the replay state outlives a link reset, since only a core reset empties the buffer
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      ack_point <= '0;
    end else begin
      ack_point <= ack_point_next;
    end
  end

  // a slot is given back to the core side only once it is acknowledged and
  // the send pointer has passed it, so a replay never reads a refilled slot
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      retired <= '0;
    end else if (retired != ack_point && retired != send_pointer) begin
      retired <= retired + 8'd1;
    end
  end

  assign next_new_next = send_token && send_pointer == next_new ? next_new + 8'd1 : next_new;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      next_new <= '0;
    end else begin
      next_new <= next_new_next;
    end
  end

  // send pointer and replay
  assign send_base = send_token ? send_pointer + 8'd1 : send_pointer;

  always_comb begin
    if (exchange) begin
      send_pointer_next = ack_point;
    end else if (nak_replay) begin
      send_pointer_next = flit_seq;
    end else if (timer_replay) begin
      send_pointer_next = ack_point_next;
    end else begin
      send_pointer_next = send_base;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      send_pointer <= ack_point;
    end else begin
      send_pointer <= send_pointer_next;
    end
  end

  // the restart after an exchange counts as a replay from the oldest number,
  // so a late negative acknowledgement of that number starts nothing
  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      replay_active <= 1'b0;
    end else if (exchange) begin
      replay_active <= outstanding;
    end else if (nak_replay || timer_replay) begin
      replay_active <= 1'b1;
    end else if (send_pointer == next_new) begin
      replay_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (exchange) begin
      replay_from <= ack_point;
    end else if (nak_replay) begin
      replay_from <= flit_seq;
    end else if (timer_replay) begin
      replay_from <= ack_point_next;
    end
  end

  // the timer restarts a cycle after the acknowledgement that advanced, which
  // keeps the retire compare off its path
  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      ack_advanced <= 1'b0;
    end else begin
      ack_advanced <= ack_retires;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      replay_timer <= '0;
    end else if (!link_up || !outstanding || ack_advanced || exchange || nak_replay || timer_replay) begin
      replay_timer <= '0;
    end else begin
      replay_timer <= replay_timer + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      replay_started <= 1'b0;
    end else begin
      replay_started <= nak_replay || timer_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_count_n) begin
      replays <= '0;
    end else if (replay_started) begin
      replays <= replays + 16'd1;
    end
  end

  // buffer read stage
  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      stage_valid <= 1'b0;
    end else if (!exchange) begin
      stage_valid <= send_request || send_reply || send_nak || send_token;
    end
  end

  always_ff @(posedge clk) begin
    if (!exchange) begin
      if (send_request) begin
        stage_kind <= KindRequest;
        stage_seq <= ack_point;
      end else if (send_reply) begin
        stage_kind <= KindReply;
        stage_seq <= ack_point;
      end else if (send_nak) begin
        stage_kind <= KindNak;
        stage_seq <= expected;
      end else begin
        stage_kind <= KindToken;
        stage_seq <= send_pointer;
      end
    end
  end

  // a copy of a token that was already taken means the partner missed our
  // ack, so it is sent again even when it has not changed
  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      ack_pending <= 1'b0;
    end else if (duplicate) begin
      ack_pending <= 1'b1;
    end else if (flit_valid) begin
      ack_pending <= 1'b0;
    end
  end

  // the ack also goes out after 256 cycles without a flit, in case the last
  // flit that carried it was lost
  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      quiet_timer <= '0;
    end else if (!link_up || flit_valid) begin
      quiet_timer <= '0;
    end else begin
      quiet_timer <= quiet_timer + 8'd1;
    end
  end

  // flit assembly and port register
  assign idle_needed = link_up && !stage_valid && (ack_value != last_ack_sent || ack_pending || quiet_timer == 8'hFF);
  assign flit_valid = !exchange && (stage_valid || idle_needed);

  always_comb begin
    flit_body = '0;
    flit_body[47:45] = KindIdle;
    flit_body[36:29] = ack_value;
    if (stage_valid) begin
      flit_body[47:45] = stage_kind;
      flit_body[44:37] = stage_seq;
    end
    if (stage_valid && stage_kind == KindToken) begin
      flit_body[23:0] = buffer_token;
    end
  end

  rae_dl_crc16 u_crc (
    .data (flit_body),
    .crc  (flit_crc)
  );

  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      last_ack_sent <= '0;
    end else if (flit_valid) begin
      last_ack_sent <= ack_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_link_n) begin
      dl_tx_valid <= 1'b0;
    end else begin
      dl_tx_valid <= flit_valid;
    end
  end

  always_ff @(posedge clk) begin
    dl_tx_flit <= {flit_crc, flit_body};
  end

endmodule
