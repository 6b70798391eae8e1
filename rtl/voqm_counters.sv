// Event counters and snapshot

module voqm_counters (
  input  logic        scan_en,

  input  logic        tm_clk,
  input  logic        tm_rst_n,
  input  logic [3:0]  ev_desc_accepted,
  input  logic [3:0]  ev_enq_ok,
  input  logic [3:0]  ev_drop_no_queue,
  input  logic [3:0]  ev_drop_threshold,
  input  logic [3:0]  ev_drop_ecc,
  input  logic [3:0]  ev_grant_accepted,
  input  logic [3:0]  ev_grant_returned,
  input  logic [3:0]  ev_deq_cmd,
  input  logic [3:0]  ev_bind,
  input  logic [3:0]  ev_unbind,
  input  logic [3:0]  ev_credit_return,
  input  logic [3:0]  ev_status_req,
  input  logic [3:0]  ev_ecc_corrected,
  input  logic [3:0]  ev_ecc_uncorrectable,
  input  logic [3:0]  ev_stall,
  input  logic        bal_lost_valid,
  input  logic [31:0] bal_lost,
  input  logic        init_done,

  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        snapshot_start,
  output logic        snapshot_busy,
  input  logic [3:0]  counter_index,
  output logic [31:0] counter_data
);

  localparam int EVENTS = 15;

  // --------------------------------------------------------------- counting

  logic [3:0]  increment [EVENTS];
  logic [31:0] count [16];

  assign increment[0] = ev_desc_accepted;
  assign increment[1] = ev_enq_ok;
  assign increment[2] = ev_drop_no_queue;
  assign increment[3] = ev_drop_threshold;
  assign increment[4] = ev_drop_ecc;
  assign increment[5] = ev_grant_accepted;
  assign increment[6] = ev_grant_returned;
  assign increment[7] = ev_deq_cmd;
  assign increment[8] = ev_bind;
  assign increment[9] = ev_unbind;
  assign increment[10] = ev_credit_return;
  assign increment[11] = ev_status_req;
  assign increment[12] = ev_ecc_corrected;
  assign increment[13] = ev_ecc_uncorrectable;
  assign increment[14] = ev_stall;

  // Stop each count at all ones
  // An increment of at most 15 passes the top only from a count whose bits 31 to 4 are all
  // ones, so the test takes those bits and the low nibble's carry beside the add, and not
  // the add's own carry out, which would lengthen the counter's path.
  logic [EVENTS-1:0] count_full;
  logic [4:0]        count_low [EVENTS];

  always_comb begin
    for (int i = 0; i < EVENTS; i++) begin
      count_low[i] = 5'(count[i][3:0]) + 5'(increment[i]);
      count_full[i] = (&count[i][31:4]) && count_low[i][4];
    end
  end

  always_ff @(posedge tm_clk) begin
    if (!tm_rst_n) begin
      for (int i = 0; i < 16; i++) begin
        count[i] <= '0;
      end
    end else begin
      for (int i = 0; i < EVENTS; i++) begin
        count[i] <= count_full[i] ? '1 : count[i] + 32'(increment[i]);
      end
      if (bal_lost_valid) begin
        count[15] <= bal_lost;
      end
    end
  end

  // --------------------------------------------------------------- snapshot

  logic snapshot_req;
  logic snapshot_ack;
  logic snapshot_req_seen;
  logic snapshot_ack_seen;
  logic snapshot_copy;
  logic snapshot_clk;

  // A fab_clk reset keeps a request that tm_clk has not acknowledged, and a tm_clk reset
  // holds the acknowledge high, which ends any request without a copy
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      snapshot_req <= snapshot_req && !snapshot_ack_seen;
    end else if (snapshot_start) begin
      snapshot_req <= 1'b1;
    end else if (snapshot_req && snapshot_ack_seen) begin
      snapshot_req <= 1'b0;
    end
  end

  assign snapshot_busy = snapshot_req || snapshot_ack_seen;

  voqm_sync u_sync_snapshot_req (
    .clk(tm_clk),
    .rst_n(1'b1),
    .d(snapshot_req),
    .q(snapshot_req_seen)
  );

  voqm_sync u_sync_snapshot_ack (
    .clk(fab_clk),
    .rst_n(1'b1),
    .d(snapshot_ack),
    .q(snapshot_ack_seen)
  );

  assign snapshot_copy = snapshot_req_seen && !snapshot_ack;

  always_ff @(posedge tm_clk) begin
    if (!tm_rst_n) begin
      snapshot_ack <= 1'b1;
    end else if (snapshot_copy) begin
      snapshot_ack <= 1'b1;
    end else if (!snapshot_req_seen && snapshot_ack) begin
      snapshot_ack <= 1'b0;
    end
  end

  // Hold the snapshot in gated registers, cleared when initialization ends so that a read
  // before the first snapshot returns zero
  // The clear waits for the end of initialization, and not the reset, because fab_clk reads
  // these registers until it sees the ready flag fall. It sees the flag rise after the clear.
  logic [31:0] snapshot [16];

  voqm_clock_gate u_snapshot_gate (
    .clk(tm_clk),
    .enable(snapshot_copy || init_done),
    .test_enable(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (init_done) begin
        snapshot[i] <= '0;
      end else begin
        snapshot[i] <= count[i];
      end
    end
  end

  // The snapshot is read in fab_clk only while no copy is in flight
  assign counter_data = snapshot[counter_index];

endmodule
