// Gray-pointer crossing FIFO

module voqm_async_fifo #(
  parameter int WIDTH = 32,
  parameter bit TRACK_RELEASE = 1'b1
) (
  input  logic             scan_en,

  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             wr_push,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_release,
  output logic             wr_release_discard,
  output logic [WIDTH-1:0] wr_release_data,
  output logic             wr_peer_reset,
  output logic [4:0]       wr_written,
  output logic [4:0]       wr_read_seen,
  output logic             wr_running,

  input  logic             rd_clk,
  input  logic             rd_rst_n,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_pop,
  output logic             rd_peer_reset
);

  localparam int DEPTH = 16;

  // A reset of either side starts a flush handshake. The pointers are never
  // reset directly: a side clears its pointer only while the other side is
  // halted, and a side uses the other side's pointer only after it has seen,
  // through one more flop than the pointer passes, a handshake edge made at or
  // after that pointer's last clear. When both resets overlap, each side
  // restarts the handshake as a requester.

  logic [DEPTH-1:0][WIDTH-1:0] storage;

  logic       wr_reset_flag;
  logic       wr_flush_need;
  logic       wr_flush_req;
  logic       wr_flush_ack;
  logic       wr_run;
  logic [4:0] wr_bin;
  logic [4:0] wr_gray;
  logic [4:0] wr_release_bin;
  logic       wr_release_void;
  logic       wr_release_past_read;
  logic       wr_ack_fresh;
  logic [4:0] wr_joint_count;

  logic       rd_reset_flag;
  logic       rd_flush_need;
  logic       rd_flush_req;
  logic       rd_flush_ack;
  logic       rd_run;
  logic       rd_ack_fresh;
  logic [4:0] rd_joint_count;
  logic [4:0] rd_bin;
  logic [4:0] rd_gray;

  function automatic logic [4:0] gray_to_bin(input logic [4:0] gray);
    logic [4:0] bin;
    bin[4] = gray[4];
    for (int i = 3; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    gray_to_bin = bin;
  endfunction

  // ---------------------------------------------------------------- write side

  logic [4:0] rd_gray_sync;
  logic [2:0] rd_flags_sync;
  logic [2:0] rd_flags_seen;

  // The flush flags are watched during this side's own reset, so these
  // synchronizers are not reset.
  voqm_sync #(.WIDTH(5)) u_sync_rd_gray (
    .clk(wr_clk),
    .rst_n(1'b1),
    .d(rd_gray),
    .q(rd_gray_sync)
  );

  voqm_sync #(.WIDTH(3)) u_sync_rd_flags (
    .clk(wr_clk),
    .rst_n(1'b1),
    .d({rd_reset_flag, rd_flush_ack, rd_flush_req}),
    .q(rd_flags_sync)
  );

  always_ff @(posedge wr_clk) begin
    rd_flags_seen <= rd_flags_sync;
  end

  logic       wr_own_reset;
  logic       wr_peer_req;
  logic       wr_peer_ack;
  logic       wr_joint_reset;
  logic [4:0] wr_rd_bin;
  logic       wr_req_raise;
  logic       wr_req_drop;
  logic       wr_ack_raise;
  logic       wr_ack_drop;
  logic       wr_clear;
  logic       wr_do_push;
  logic       wr_walk_done;
  logic       wr_release_pop;
  logic       wr_release_flush;
  logic       wr_req_next;
  logic       wr_ack_next;
  logic       wr_need_next;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_level_next;

  assign wr_own_reset = !wr_rst_n;
  assign wr_peer_req = rd_flags_seen[0];
  assign wr_peer_ack = rd_flags_seen[1];
  assign wr_peer_reset = rd_flags_seen[2];
  assign wr_joint_reset = wr_own_reset && wr_peer_reset;
  assign wr_rd_bin = gray_to_bin(rd_gray_sync);

  // Release slots that the reader has passed, then discard the rest on a
  // flush that the reader asked for
  assign wr_release_pop = !wr_release_void && !wr_flush_ack
                          && !wr_release_past_read && (wr_release_bin != wr_rd_bin);
  assign wr_release_flush = !wr_release_void && !wr_flush_ack
                            && !wr_release_pop && !wr_run && wr_peer_req
                            && (wr_release_bin != wr_bin);
  assign wr_walk_done = !TRACK_RELEASE || wr_release_void || (wr_release_bin == wr_bin);

  // Step the flush handshake
  assign wr_req_raise = !wr_flush_req && (wr_flush_need || wr_own_reset) && !wr_peer_ack;
  assign wr_req_drop = wr_flush_req && wr_peer_ack && wr_ack_fresh && !wr_own_reset;
  assign wr_ack_raise = !wr_flush_ack && wr_peer_req && !wr_run && wr_walk_done;
  assign wr_ack_drop = wr_flush_ack && !wr_peer_req;
  assign wr_clear = wr_req_drop || wr_ack_raise;
  assign wr_do_push = wr_push && wr_ready;

  assign wr_req_next = wr_req_raise || (wr_flush_req && !wr_req_drop);
  assign wr_ack_next = wr_ack_raise || (wr_flush_ack && !wr_ack_drop);
  assign wr_need_next = (wr_flush_need || wr_own_reset) && !wr_flush_req && !wr_req_raise;
  assign wr_bin_next = wr_clear ? 5'd0 : wr_bin + 5'(wr_do_push);
  assign wr_level_next = wr_bin_next - wr_rd_bin;

  always_ff @(posedge wr_clk) begin
    wr_reset_flag <= wr_own_reset;
    if (wr_joint_reset) begin
      wr_flush_need <= 1'b0;
      wr_flush_req <= 1'b1;
      wr_flush_ack <= 1'b0;
      wr_run <= 1'b0;
      wr_ready <= 1'b0;
    end else begin
      wr_flush_need <= wr_need_next;
      wr_flush_req <= wr_req_next;
      wr_flush_ack <= wr_ack_next;
      wr_run <= !wr_own_reset && !wr_need_next && !wr_req_next && !wr_ack_next
                && !wr_peer_req && !wr_peer_reset;
      wr_ready <= !wr_own_reset && !wr_need_next && !wr_req_next && !wr_ack_next
                  && !wr_peer_req && !wr_peer_reset && (wr_level_next != 5'd16);
    end
  end

  // Pointers as the write side sees them, valid while it runs
  assign wr_written = wr_bin;
  assign wr_read_seen = wr_rd_bin;
  assign wr_running = wr_run;

  // Move the write pointer, which only the handshake clears
  always_ff @(posedge wr_clk) begin
    wr_bin <= wr_bin_next;
    wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
  end

  // After overlapping resets the request is forced high, and the reader's
  // acknowledgement can still answer an earlier request and be about to fall.
  // Act on it only 31 cycles after the overlap, when any such fall has been
  // seen at clock ratios up to 6.
  always_ff @(posedge wr_clk) begin
    if (wr_joint_reset) begin
      wr_ack_fresh <= 1'b0;
      wr_joint_count <= '0;
    end else if (!wr_ack_fresh) begin
      wr_joint_count <= wr_joint_count + 5'd1;
      wr_ack_fresh <= (wr_joint_count == 5'd30);
    end
  end

  // Track released slots
  always_ff @(posedge wr_clk) begin
    if (wr_joint_reset || wr_own_reset) begin
      wr_release_void <= 1'b1;
    end else if (wr_clear) begin
      wr_release_void <= 1'b0;
    end
    if (wr_clear) begin
      wr_release_past_read <= 1'b0;
    end else if (wr_release_flush) begin
      wr_release_past_read <= 1'b1;
    end
    if (wr_clear) begin
      wr_release_bin <= '0;
    end else if (wr_release_pop || wr_release_flush) begin
      wr_release_bin <= wr_release_bin + 5'd1;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_release <= 1'b0;
      wr_release_discard <= 1'b0;
    end else begin
      wr_release <= TRACK_RELEASE && (wr_release_pop || wr_release_flush);
      wr_release_discard <= TRACK_RELEASE && wr_release_flush;
    end
  end

  always_ff @(posedge wr_clk) begin
    wr_release_data <= storage[wr_release_bin[3:0]];
  end

  // Write the storage through one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;
    logic [WIDTH-1:0] word;

    voqm_clock_gate u_gate (
      .clk(wr_clk),
      .enable(wr_do_push && (wr_bin[3:0] == 4'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= wr_data;
    end

    assign storage[i] = word;
  end

  // ----------------------------------------------------------------- read side

  logic [4:0] wr_gray_sync;
  logic [2:0] wr_flags_sync;
  logic [2:0] wr_flags_seen;

  voqm_sync #(.WIDTH(5)) u_sync_wr_gray (
    .clk(rd_clk),
    .rst_n(1'b1),
    .d(wr_gray),
    .q(wr_gray_sync)
  );

  voqm_sync #(.WIDTH(3)) u_sync_wr_flags (
    .clk(rd_clk),
    .rst_n(1'b1),
    .d({wr_reset_flag, wr_flush_ack, wr_flush_req}),
    .q(wr_flags_sync)
  );

  always_ff @(posedge rd_clk) begin
    wr_flags_seen <= wr_flags_sync;
  end

  logic       rd_own_reset;
  logic       rd_peer_req;
  logic       rd_peer_ack;
  logic       rd_joint_reset;
  logic       rd_req_raise;
  logic       rd_req_drop;
  logic       rd_ack_raise;
  logic       rd_ack_drop;
  logic       rd_clear;
  logic       rd_do_pop;
  logic       rd_req_next;
  logic       rd_ack_next;
  logic       rd_need_next;
  logic [4:0] rd_bin_next;

  assign rd_own_reset = !rd_rst_n;
  assign rd_peer_req = wr_flags_seen[0];
  assign rd_peer_ack = wr_flags_seen[1];
  assign rd_peer_reset = wr_flags_seen[2];
  assign rd_joint_reset = rd_own_reset && rd_peer_reset;

  assign rd_valid = rd_run && rd_rst_n && (rd_gray != wr_gray_sync);
  assign rd_data = storage[rd_bin[3:0]];
  assign rd_do_pop = rd_pop && rd_valid;

  // Step the flush handshake
  assign rd_req_raise = !rd_flush_req && (rd_flush_need || rd_own_reset) && !rd_peer_ack;
  assign rd_req_drop = rd_flush_req && rd_peer_ack && rd_ack_fresh && !rd_own_reset;
  assign rd_ack_raise = !rd_flush_ack && rd_peer_req && !rd_run;
  assign rd_ack_drop = rd_flush_ack && !rd_peer_req;
  assign rd_clear = rd_req_drop || rd_ack_raise;

  assign rd_req_next = rd_req_raise || (rd_flush_req && !rd_req_drop);
  assign rd_ack_next = rd_ack_raise || (rd_flush_ack && !rd_ack_drop);
  assign rd_need_next = (rd_flush_need || rd_own_reset) && !rd_flush_req && !rd_req_raise;
  assign rd_bin_next = rd_clear ? 5'd0 : rd_bin + 5'(rd_do_pop);

  always_ff @(posedge rd_clk) begin
    rd_reset_flag <= rd_own_reset;
    if (rd_joint_reset) begin
      rd_flush_need <= 1'b0;
      rd_flush_req <= 1'b1;
      rd_flush_ack <= 1'b0;
      rd_run <= 1'b0;
    end else begin
      rd_flush_need <= rd_need_next;
      rd_flush_req <= rd_req_next;
      rd_flush_ack <= rd_ack_next;
      rd_run <= !rd_own_reset && !rd_need_next && !rd_req_next && !rd_ack_next
                && !rd_peer_req && !rd_peer_reset;
    end
  end

  // Hold off after overlapping resets as on the write side
  always_ff @(posedge rd_clk) begin
    if (rd_joint_reset) begin
      rd_ack_fresh <= 1'b0;
      rd_joint_count <= '0;
    end else if (!rd_ack_fresh) begin
      rd_joint_count <= rd_joint_count + 5'd1;
      rd_ack_fresh <= (rd_joint_count == 5'd30);
    end
  end

  // Move the read pointer, which only the handshake clears
  always_ff @(posedge rd_clk) begin
    rd_bin <= rd_bin_next;
    rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
  end

endmodule
