module rae_quad_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              rst_axi_n,
  input  logic              scan_en,

  input  logic              request_toggle,
  input  logic              request_write,
  input  logic [7:0]        request_address,
  input  logic [15:0]       request_data,
  input  logic [1:0]        request_strobe,
  output logic              acknowledge_toggle,
  output logic [15:0]       response_data,
  output logic              response_error,

  input  logic [3:0]        cfg_quad_id,
  input  logic              link_up,
  input  logic [15:0]       link_crc_errors,
  input  logic [15:0]       link_replays,
  input  logic              timeout_granted,

  output logic [15:0]       stream_enable,
  output logic [15:0][15:0] stream_timeout,
  output logic              timeout_write,
  output logic [3:0]        timeout_write_stream,
  output logic [15:0]       timeout_write_value
);

  logic        request_seen;
  logic        access;
  logic        write_access;
  logic        response_clock;
  logic [15:0] byte_mask;
  logic        select_enable;
  logic        select_quad_id;
  logic        select_link_status;
  logic        select_crc_errors;
  logic        select_replays;
  logic        select_timeouts;
  logic        select_timeout;
  logic        select_status;
  logic        select_any;
  logic [15:0] acquire_timeouts;
  logic [15:0] read_data;

  // request from the register port
  rae_sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  // an access waits while either domain is in reset, and the handshake itself is reset by the register port only
  assign access = (request_seen != acknowledge_toggle) & rst_n & rst_axi_n;
  assign write_access = access & request_write;

  always_ff @(posedge clk) begin
    if (!rst_axi_n) begin
      acknowledge_toggle <= 1'b0;
    end else if (access) begin
      acknowledge_toggle <= request_seen;
    end
  end

  // address decode
  assign select_enable = (request_address == 8'h00);
  assign select_quad_id = (request_address == 8'h04);
  assign select_link_status = (request_address == 8'h08);
  assign select_crc_errors = (request_address == 8'h0C);
  assign select_replays = (request_address == 8'h10);
  assign select_timeouts = (request_address == 8'h14);
  assign select_timeout = (request_address[7:6] == 2'b01) & (request_address[1:0] == 2'b00);
  assign select_status = select_quad_id | select_link_status | select_crc_errors | select_replays | select_timeouts;
  assign select_any = select_enable | select_timeout | select_status;

  assign byte_mask = {{8{request_strobe[1]}}, {8{request_strobe[0]}}};

  // stream enables
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_enable <= 16'hFFFF;
    end else if (write_access & select_enable) begin
      stream_enable <= (stream_enable & ~byte_mask) | (request_data & byte_mask);
    end
  end

  // stream timeouts
  assign timeout_write = write_access & select_timeout;
  assign timeout_write_stream = request_address[5:2];
  assign timeout_write_value = (stream_timeout[timeout_write_stream] & ~byte_mask) | (request_data & byte_mask);

  for (genvar s = 0; s < 16; s++) begin : g_timeout
    logic        timeout_clock;
    logic        timeout_load;
    logic [15:0] timeout;

    assign timeout_load = ~rst_n | (timeout_write & (timeout_write_stream == 4'(s)));

    rae_clock_gate u_timeout_gate (
      .clk         (clk),
      .enable      (timeout_load),
      .test_enable (scan_en),
      .gclk        (timeout_clock)
    );

    always_ff @(posedge timeout_clock) begin
      if (!rst_n) begin
        timeout <= '0;
      end else begin
        timeout <= timeout_write_value;
      end
    end

    assign stream_timeout[s] = timeout;
  end

  // acquires granted by timeout, held at the top of the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquire_timeouts <= '0;
    end else if (timeout_granted & (acquire_timeouts != 16'hFFFF)) begin
      acquire_timeouts <= acquire_timeouts + 16'd1;
    end
  end

  // read data
  always_comb begin
    read_data = '0;
    if (select_enable) begin
      read_data = stream_enable;
    end
    if (select_quad_id) begin
      read_data[3:0] = cfg_quad_id;
    end
    if (select_link_status) begin
      read_data[0] = link_up;
    end
    if (select_crc_errors) begin
      read_data = link_crc_errors;
    end
    if (select_replays) begin
      read_data = link_replays;
    end
    if (select_timeouts) begin
      read_data = acquire_timeouts;
    end
    if (select_timeout) begin
      read_data = stream_timeout[request_address[5:2]];
    end
  end

  // response held for the register port until its next request
  rae_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gclk        (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_data <= read_data;
    response_error <= ~select_any | (request_write & select_status);
  end

endmodule
