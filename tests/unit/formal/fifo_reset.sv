// Crossing FIFO reset check

// Both clocks are free, each toggling at least every third step. Both resets
// start asserted for 8 cycles of their clock; later resets of either side come
// at any time and last at least 3 cycles, shorter than the specification's 8.
// The FIFO's registers start at any value, and sync_model.sv gives the
// synchronizers' freedom.
module fifo_reset (
  input logic wr_clk,
  input logic rd_clk
);

  (* anyseq *) logic push_want;
  (* anyseq *) logic pop_want;
  (* anyseq *) logic mark_want;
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
  logic [1:0] wr_release_data;
  logic       wr_peer_reset;
  logic       rd_valid;
  logic [1:0] rd_data;
  logic       rd_peer_reset;
  logic [5:0] outstanding = 6'd0;
  logic       wr_push;
  logic [1:0] push_data;
  logic [1:0] marks_pushed = 2'd0;
  logic [1:0] last_popped = 2'd0;
  logic [3:0] popped = 4'b0000;
  logic [3:0] released = 4'b0000;
  logic [3:0] discarded = 4'b0000;

  // Push while a link credit is held, marking at most two entries 1 and 2 in order
  assign wr_push = push_want && (outstanding < 6'd16);
  assign push_data = (mark_want && marks_pushed != 2'd2) ? marks_pushed + 2'd1 : 2'd0;

  voqm_async_fifo #(.WIDTH(2)) dut (
    .scan_en(1'b0),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_push(wr_push),
    .wr_data(push_data),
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

  // Count pushes, marks and the link credits that the writer side holds
  always_ff @(posedge wr_clk) begin
    if (wr_push && wr_ready && push_data != 2'd0) begin
      marks_pushed <= push_data;
    end
    if (!wr_rst_n) begin
      outstanding <= 6'd0;
    end else begin
      outstanding <= outstanding + 6'(wr_push && wr_ready) - 6'(wr_release);
    end
  end

  // Check that a marked entry is popped once, after it was pushed, and in order
  always_ff @(posedge rd_clk) begin
    if (pop_want && rd_valid && rd_data != 2'd0) begin
      assert (rd_data <= marks_pushed);
      assert (rd_data > last_popped);
      last_popped <= rd_data;
      popped[rd_data] <= 1'b1;
    end
  end

  // Check that no link credit is returned twice, for a count and for a marked entry
  always_ff @(posedge wr_clk) begin
    if (wr_rst_n) begin
      assert (!(wr_release && outstanding == 6'd0));
      if (wr_release && wr_release_data != 2'd0) begin
        assert (!released[wr_release_data]);
        released[wr_release_data] <= 1'b1;
        if (wr_release_discard) begin
          discarded[wr_release_data] <= 1'b1;
        end
      end
    end
  end

  // Check that no entry is both read and discarded
  always @(*) begin
    assert ((popped & discarded) == 4'b0000);
  end

`ifdef REACH
  // Claim that the second marked entry is never read, which the check must refute
  always_ff @(posedge rd_clk) begin
    reach_second_mark: assert (!(pop_want && rd_valid && rd_data == 2'd2));
  end
`endif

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
