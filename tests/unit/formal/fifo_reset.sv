// Crossing FIFO reset check

// Both clocks are free, each toggling at least every third step. Both resets
// start asserted for 8 cycles of their clock; later resets of either side come
// at any time and last at least 3 cycles, shorter than the specification's 8.
module fifo_reset (
  input logic wr_clk,
  input logic rd_clk
);

  (* anyseq *) logic push_want;
  (* anyseq *) logic pop_want;
  (* anyseq *) logic wr_reset_want;
  (* anyseq *) logic rd_reset_want;

  logic       wr_rst_n = 1'b0;
  logic       rd_rst_n = 1'b0;
  logic [3:0] wr_hold = 4'd0;
  logic [3:0] rd_hold = 4'd0;
  logic       wr_first = 1'b1;
  logic       rd_first = 1'b1;

  // Apply the resets as a reset synchronizer would
  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      if (wr_hold < (wr_first ? 4'd8 : 4'd3)) begin
        wr_hold <= wr_hold + 4'd1;
      end else if (!wr_reset_want) begin
        wr_rst_n <= 1'b1;
        wr_hold <= 4'd0;
        wr_first <= 1'b0;
      end
    end else if (wr_reset_want) begin
      wr_rst_n <= 1'b0;
      wr_hold <= 4'd1;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      if (rd_hold < (rd_first ? 4'd8 : 4'd3)) begin
        rd_hold <= rd_hold + 4'd1;
      end else if (!rd_reset_want) begin
        rd_rst_n <= 1'b1;
        rd_hold <= 4'd0;
        rd_first <= 1'b0;
      end
    end else if (rd_reset_want) begin
      rd_rst_n <= 1'b0;
      rd_hold <= 4'd1;
    end
  end

  logic       wr_ready;
  logic       wr_release;
  logic       wr_release_discard;
  logic [7:0] wr_release_data;
  logic       wr_peer_reset;
  logic       rd_valid;
  logic [7:0] rd_data;
  logic       rd_peer_reset;
  logic [7:0] pushed = 8'd0;
  logic [7:0] last_popped = 8'd0;
  logic [5:0] outstanding = 6'd0;
  logic       wr_push;

  // Push numbered entries while a link credit is held
  assign wr_push = push_want && (outstanding < 6'd16);

  voqm_async_fifo #(.WIDTH(8)) dut (
    .scan_en(1'b0),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_push(wr_push),
    .wr_data(pushed + 8'd1),
    .wr_ready(wr_ready),
    .wr_release(wr_release),
    .wr_release_discard(wr_release_discard),
    .wr_release_data(wr_release_data),
    .wr_peer_reset(wr_peer_reset),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_pop(pop_want),
    .rd_peer_reset(rd_peer_reset)
  );

  // Count pushes and the link credits that the writer side holds
  always_ff @(posedge wr_clk) begin
    if (wr_push && wr_ready) begin
      pushed <= pushed + 8'd1;
    end
    if (!wr_rst_n) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + 6'(wr_push && wr_ready) - 6'(wr_release);
    end
  end

  // Check that every popped entry is newer than the last one and was pushed
  always_ff @(posedge rd_clk) begin
    if (pop_want && rd_valid) begin
      assert (8'(rd_data - last_popped) >= 8'd1 && 8'(rd_data - last_popped) < 8'd128);
      assert (8'(pushed - rd_data) < 8'd128);
      last_popped <= rd_data;
    end
  end

  // Check that no link credit is returned twice
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      assert (!(wr_release && outstanding == 6'd0));
    end
  end

  // Keep both clocks running
  logic [1:0] wr_still = 2'd0;
  logic [1:0] rd_still = 2'd0;

  always @($global_clock) begin
    wr_still <= (wr_clk != $past(wr_clk)) ? 2'd0 : wr_still + 2'd1;
    rd_still <= (rd_clk != $past(rd_clk)) ? 2'd0 : rd_still + 2'd1;
    assume (wr_still < 2'd3);
    assume (rd_still < 2'd3);
  end

endmodule
