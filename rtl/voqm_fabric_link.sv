// Fabric credit link

module voqm_fabric_link (
  input  logic        scan_en,

  input  logic        tm_clk,
  input  logic        tm_rst_n,
  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        fab_rst_early_n,

  input  logic        fab_grant_valid,
  input  logic [31:0] fab_grant_data,
  output logic        fab_grant_credit,
  output logic        fab_req_valid,
  output logic [31:0] fab_req_data,
  input  logic        fab_req_credit,

  output logic        grant_valid,
  output logic [31:0] grant_data,
  input  logic        grant_pop,
  output logic        req_ready,
  input  logic        req_push,
  input  logic [31:0] req_data,
  input  logic        grants_ready,
  output logic [4:0]  req_written,
  output logic [4:0]  req_departed,
  output logic        req_running,
  output logic        fab_reset_event,

  output logic [31:0] grant_lost
);

  // ------------------------------------------------------------- grant channel

  logic        grant_wr_ready;
  logic        grant_accept;
  logic        grant_release;
  logic        grant_release_discard;
  logic [31:0] grant_release_data;
  logic        grant_rd_valid;
  logic        grant_fab_reset_seen;

  // Store grants whenever the FIFO is out of its flush, and hold them there while the
  // tm_clk side initializes, so that only grants met by a tm_clk reset are discarded
  assign grant_accept = fab_grant_valid && grant_wr_ready;

  voqm_async_fifo #(.WIDTH(32)) u_grant_fifo (
    .scan_en(scan_en),
    .wr_clk(fab_clk),
    .wr_rst_n(fab_rst_n),
    .wr_push(grant_accept),
    .wr_data(fab_grant_data),
    .wr_ready(grant_wr_ready),
    .wr_release(grant_release),
    .wr_release_discard(grant_release_discard),
    .wr_release_data(grant_release_data),
    .wr_peer_reset(),
    .wr_written(),
    .wr_read_seen(),
    .wr_running(),
    .rd_clk(tm_clk),
    .rd_rst_n(tm_rst_n),
    .rd_valid(grant_rd_valid),
    .rd_data(grant_data),
    .rd_pop(grant_pop && grants_ready),
    .rd_peer_reset(grant_fab_reset_seen)
  );

  assign grant_valid = grant_rd_valid && grants_ready;

  // Capture grants that arrive while they cannot be stored
  logic        arrival_discard;
  logic [13:0] arrival_credits;

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      arrival_discard <= 1'b0;
    end else begin
      arrival_discard <= fab_grant_valid && !grant_accept;
    end
    arrival_credits <= fab_grant_data[13:0];
  end

  // Return one link credit a cycle, holding back any excess
  logic [4:0] credits_owed;
  logic [5:0] credits_due;

  assign credits_due = 6'(credits_owed) + 6'(grant_release) + 6'(arrival_discard);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_early_n) begin
      credits_owed <= '0;
      fab_grant_credit <= 1'b0;
    end else begin
      credits_owed <= 5'(credits_due - 6'(credits_due != 6'd0));
      fab_grant_credit <= (credits_due != 6'd0);
    end
  end

  // Count the credits of discarded grants, stopping at all ones
  // The two terms add up to less than 2^15, so the count passes the top only from a value
  // whose bits 31 to 15 are all ones. The test takes those bits and the low part's carry,
  // beside the add.
  logic [31:0] lost_from_fifo;
  logic [31:0] lost_on_arrival;
  logic [15:0] grant_lost_low;
  logic        grant_lost_full;

  assign lost_from_fifo = (grant_release && grant_release_discard) ? 32'(grant_release_data[13:0]) : 32'd0;
  assign lost_on_arrival = arrival_discard ? 32'(arrival_credits) : 32'd0;
  assign grant_lost_low = 16'(grant_lost[14:0]) + 16'(lost_from_fifo[13:0]) + 16'(lost_on_arrival[13:0]);
  assign grant_lost_full = (&grant_lost[31:15]) && grant_lost_low[15];

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      grant_lost <= '0;
    end else begin
      grant_lost <= grant_lost_full ? '1 : grant_lost + lost_from_fifo + lost_on_arrival;
    end
  end

  // Pulse once when the fab_clk reset is seen to end
  logic fab_reset_before;

  always_ff @(posedge tm_clk) begin
    if (!tm_rst_n) begin
      fab_reset_before <= 1'b0;
      fab_reset_event <= 1'b0;
    end else begin
      fab_reset_before <= grant_fab_reset_seen;
      fab_reset_event <= fab_reset_before && !grant_fab_reset_seen;
    end
  end

  // ----------------------------------------------------------- request channel

  logic        req_rd_valid;
  logic [31:0] req_rd_data;
  logic        req_send;
  logic        req_credit_in;
  logic [4:0]  req_credits;

  voqm_async_fifo #(.WIDTH(32), .TRACK_RELEASE(1'b0)) u_req_fifo (
    .scan_en(scan_en),
    .wr_clk(tm_clk),
    .wr_rst_n(tm_rst_n),
    .wr_push(req_push),
    .wr_data(req_data),
    .wr_ready(req_ready),
    .wr_release(),
    .wr_release_discard(),
    .wr_release_data(),
    .wr_peer_reset(),
    .wr_written(req_written),
    .wr_read_seen(req_departed),
    .wr_running(req_running),
    .rd_clk(fab_clk),
    .rd_rst_n(fab_rst_n),
    .rd_valid(req_rd_valid),
    .rd_data(req_rd_data),
    .rd_pop(req_send),
    .rd_peer_reset()
  );

  // Send while a request-link credit is held
  assign req_send = req_rd_valid && (req_credits != 5'd0);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_early_n) begin
      req_credit_in <= 1'b0;
      req_credits <= '0;
      fab_req_valid <= 1'b0;
    end else begin
      req_credit_in <= fab_req_credit;
      req_credits <= req_credits + 5'(req_credit_in) - 5'(req_send);
      fab_req_valid <= req_send;
    end
  end

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_req_data <= '0;
    end else if (req_send) begin
      fab_req_data <= req_rd_data;
    end
  end

endmodule
