// Four-state power-up bench for voqm

`timescale 1ns / 1ps

module voqm_four_state_tb;

  localparam int TM_HALF_PS = 435;
  localparam int FAB_HALF_PS = 625;
  localparam int RESET_FAB_CYCLES = 16;
  // Three synchronizer stages and the output register: from this edge of its own clock
  // after the resets are asserted, every control output must be known.
  localparam int RESET_EFFECT_EDGES = 5;
  localparam int PAIRS = 12;

  logic        tm_clk = 0;
  logic        fab_clk = 0;
  logic        tm_rst_n = 0;
  logic        fab_rst_n = 0;
  logic        desc_valid = 0;
  logic        desc_ready;
  logic [63:0] desc_data = 'x;
  logic        enq_valid;
  logic        enq_ready = 0;
  logic [79:0] enq_data;
  logic        deq_valid;
  logic        deq_ready = 0;
  logic [39:0] deq_data;
  logic        fab_grant_valid = 0;
  logic [31:0] fab_grant_data = 'x;
  logic        fab_grant_credit;
  logic        fab_req_valid;
  logic [31:0] fab_req_data;
  logic        fab_req_credit = 0;
  logic        ahb_hsel = 0;
  logic [11:0] ahb_haddr = 'x;
  logic [1:0]  ahb_htrans = 0;
  logic        ahb_hwrite = 0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = 'x;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic [15:0] scan_out;

  voqm dut (
    .tm_clk(tm_clk),
    .tm_rst_n(tm_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .deq_valid(deq_valid),
    .deq_ready(deq_ready),
    .deq_data(deq_data),
    .fab_grant_valid(fab_grant_valid),
    .fab_grant_data(fab_grant_data),
    .fab_grant_credit(fab_grant_credit),
    .fab_req_valid(fab_req_valid),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  assign ahb_hready = ahb_hreadyout;

  always #(TM_HALF_PS * 1ps) tm_clk = ~tm_clk;
  always #(FAB_HALF_PS * 1ps) fab_clk = ~fab_clk;

  // Unknown control outputs, counted at every rising edge of their clock
  int tm_edges = 0;
  int fab_edges = 0;
  int unknown = 0;
  int checked = 0;
  int tm_first_known[string];
  int fab_first_known[string];

  task automatic judge(string name, logic value, int edge_number, ref int first_known[string]);
    if (edge_number < RESET_EFFECT_EDGES) begin
      if (!$isunknown(value) && !first_known.exists(name)) first_known[name] = edge_number;
      return;
    end
    checked++;
    if ($isunknown(value)) begin
      unknown++;
      if (unknown <= 20) $display("FOUR_STATE X %s on edge %0d at %0.3f ns", name, edge_number, $realtime);
    end else if (!first_known.exists(name)) begin
      first_known[name] = edge_number;
    end
  endtask

  always @(posedge tm_clk) begin
    tm_edges++;
    judge("desc_ready", desc_ready, tm_edges, tm_first_known);
    judge("enq_valid", enq_valid, tm_edges, tm_first_known);
    judge("deq_valid", deq_valid, tm_edges, tm_first_known);
  end

  always @(posedge fab_clk) begin
    fab_edges++;
    judge("fab_grant_credit", fab_grant_credit, fab_edges, fab_first_known);
    judge("fab_req_valid", fab_req_valid, fab_edges, fab_first_known);
    judge("ahb_hreadyout", ahb_hreadyout, fab_edges, fab_first_known);
    judge("ahb_hresp", ahb_hresp, fab_edges, fab_first_known);
  end

  // Data fields that are unknown while valid, printed and not judged
  int enq_data_unknown = 0;
  int deq_data_unknown = 0;
  int req_data_unknown = 0;
  always @(posedge tm_clk) begin
    if (enq_valid === 1'b1 && $isunknown(enq_data)) enq_data_unknown++;
    if (deq_valid === 1'b1 && $isunknown(deq_data)) deq_data_unknown++;
  end
  always @(posedge fab_clk) begin
    if (fab_req_valid === 1'b1 && $isunknown(fab_req_data)) req_data_unknown++;
  end

  // Packet buffer: take commands on most cycles
  int enqueued = 0;
  int dequeued = 0;
  always @(negedge tm_clk) begin
    if (tm_rst_n) begin
      enq_ready <= ($urandom_range(0, 9) != 0);
      deq_ready <= ($urandom_range(0, 9) != 0);
    end
  end
  always @(posedge tm_clk) begin
    if (enq_valid === 1'b1 && enq_ready) enqueued++;
    if (deq_valid === 1'b1 && deq_ready) dequeued++;
  end

  // Fabric: request credits back for each request, a grant for each status with demand
  int grant_link_credits = 16;
  int request_credits_owed = 8;
  int requests = 0;
  int grants = 0;
  bit fabric_on = 0;
  logic [31:0] pending_grants[$];

  always @(posedge fab_clk) begin
    if (fab_req_valid === 1'b1) begin
      requests++;
      request_credits_owed++;
      if (fab_req_data[31] == 1'b0 && fab_req_data[13:0] != 0)
        pending_grants.push_back({1'b1, fab_req_data[30:27], fab_req_data[26:14], fab_req_data[13:0]});
    end
    if (fab_grant_credit === 1'b1) grant_link_credits++;
  end

  always @(negedge fab_clk) begin
    if (fabric_on && request_credits_owed > 0) begin
      fab_req_credit <= 1;
      request_credits_owed--;
    end else begin
      fab_req_credit <= 0;
    end
    if (fabric_on && grant_link_credits > 0 && pending_grants.size() > 0 && $urandom_range(0, 1)) begin
      fab_grant_valid <= 1;
      fab_grant_data <= pending_grants.pop_front();
      grant_link_credits--;
      grants++;
    end else begin
      fab_grant_valid <= 0;
      fab_grant_data <= 'x;
    end
  end

  // AHB-Lite transfers, one at a time
  int ahb_errors = 0;
  task automatic ahb_transfer(bit write, logic [11:0] address, logic [31:0] data, output logic [31:0] read_data);
    @(negedge fab_clk);
    ahb_hsel <= 1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr <= address;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fab_clk);
    @(negedge fab_clk);
    ahb_hsel <= 0;
    ahb_htrans <= 2'b00;
    ahb_haddr <= 'x;
    ahb_hwdata <= write ? data : 'x;
    @(posedge fab_clk);
    while (ahb_hreadyout !== 1'b1) @(posedge fab_clk);
    if (ahb_hresp === 1'b1) ahb_errors++;
    read_data = ahb_hrdata;
    @(negedge fab_clk);
    ahb_hwdata <= 'x;
  endtask

  // Descriptor source over a few pairs, so that queues bind, fill, drain and unbind
  int offered = 0;
  int accepted = 0;
  task automatic send_descriptors(int count);
    repeat (count) begin
      logic [12:0] pair;
      pair = 13'(($urandom_range(0, PAIRS - 1) * 37) % 8192);
      @(negedge tm_clk);
      desc_valid <= 1;
      desc_data <= {15'(offered), 2'd0, 20'(offered), 14'($urandom_range(64, 1500)), pair};
      offered++;
      @(posedge tm_clk);
      while (desc_ready !== 1'b1) @(posedge tm_clk);
      accepted++;
      @(negedge tm_clk);
      desc_valid <= 0;
      desc_data <= 'x;
      repeat ($urandom_range(0, 3)) @(negedge tm_clk);
    end
  endtask

  initial begin
    logic [31:0] value;

    // Both resets from time zero, for the slower clock's count, released together
    repeat (RESET_FAB_CYCLES) @(posedge fab_clk);
    #(0.2ns);
    fab_rst_n = 1;
    tm_rst_n = 1;
    $display("four_state: resets released at %0.3f ns, after %0d fab_clk and %0d tm_clk edges", $realtime, fab_edges,
             tm_edges);

    // The fabric gives credits and grants from the 6th fab_clk edge after the release
    repeat (6) @(posedge fab_clk);
    fabric_on = 1;

    // Wait for initialization, then shorten the hold-off so that queues unbind in the run
    while (desc_ready !== 1'b1 && tm_edges < 2000) @(posedge tm_clk);
    $display("four_state: desc_ready high at tm_clk edge %0d", tm_edges);
    ahb_transfer(0, 12'h000, 'x, value);
    $display("four_state: ID reads %h", value);
    ahb_transfer(1, 12'h00C, 32'd64, value);

    // Traffic, AHB reads beside it, then a quiet tail for drains and unbinds
    fork
      send_descriptors(400);
      repeat (12) begin
        ahb_transfer(0, 12'h020, 'x, value);
        ahb_transfer(0, 12'h080, 'x, value);
        ahb_transfer(1, 12'h048, 32'd1, value);
      end
    join
    repeat (1500) @(posedge tm_clk);
    ahb_transfer(0, 12'h0A0, 'x, value);
    $display("four_state: binds counter reads %h", value);

    $display("four_state: %0d descriptors, %0d enqueue and %0d dequeue commands, %0d requests, %0d grants, %0d AHB errors",
             accepted, enqueued, dequeued, requests, grants, ahb_errors);
    $display("four_state: data unknown while valid (not judged): enq_data %0d, deq_data %0d, fab_req_data %0d times",
             enq_data_unknown, deq_data_unknown, req_data_unknown);
    foreach (tm_first_known[name]) $display("four_state: %s known from tm_clk edge %0d", name, tm_first_known[name]);
    foreach (fab_first_known[name]) $display("four_state: %s known from fab_clk edge %0d", name, fab_first_known[name]);
    $display("FOUR_STATE CHECKED %0d UNKNOWN %0d", checked, unknown);
    if (accepted == 0 || enqueued == 0 || dequeued == 0 || requests == 0 || grants == 0)
      $display("FOUR_STATE NO TRAFFIC");
    $finish;
  end

endmodule
