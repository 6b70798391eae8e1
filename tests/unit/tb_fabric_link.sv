// Fabric link bench

`timescale 1ns/1ps

module tb_fabric_link;

  localparam int MAX_ITEMS = 200000;

  int seed = 1;
  int episodes = 30;
  int grant_holdoff = 4;
  int errors = 0;
  bit verbose = 1'b0;

  // Clocks at the specified periods, with jitter
  logic tm_clk = 1'b0;
  logic fab_clk = 1'b0;
  real tm_half = 0.435;
  real fab_half = 0.625;

  always begin
    #(tm_half * (0.95 + 0.1 * ($urandom_range(1000) / 1000.0)));
    tm_clk = ~tm_clk;
  end

  always begin
    #(fab_half * (0.95 + 0.1 * ($urandom_range(1000) / 1000.0)));
    fab_clk = ~fab_clk;
  end

  // Port resets and their synchronizers
  logic tm_port_rst_n = 1'b0;
  logic fab_port_rst_n = 1'b0;
  logic tm_rst_early_n;
  logic tm_rst_n;
  logic fab_rst_early_n;
  logic fab_rst_n;

  voqm_reset_sync u_tm_reset (
    .clk(tm_clk),
    .rst_n_in(tm_port_rst_n),
    .rst_early_n(tm_rst_early_n),
    .rst_n(tm_rst_n)
  );

  voqm_reset_sync u_fab_reset (
    .clk(fab_clk),
    .rst_n_in(fab_port_rst_n),
    .rst_early_n(fab_rst_early_n),
    .rst_n(fab_rst_n)
  );

  logic        fab_grant_valid = 1'b0;
  logic [31:0] fab_grant_data = '0;
  logic        fab_grant_credit;
  logic        fab_req_valid;
  logic [31:0] fab_req_data;
  logic        fab_req_credit = 1'b0;
  logic        grant_valid;
  logic [31:0] grant_data;
  logic        grant_pop = 1'b0;
  logic        req_ready;
  logic        req_push = 1'b0;
  logic [31:0] req_data = '0;
  logic        tm_ready = 1'b0;
  logic        fab_reset_event;
  logic [31:0] grant_lost;

  voqm_fabric_link dut (
    .scan_en(1'b0),
    .tm_clk(tm_clk),
    .tm_rst_n(tm_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .fab_rst_early_n(fab_rst_early_n),
    .fab_grant_valid(fab_grant_valid),
    .fab_grant_data(fab_grant_data),
    .fab_grant_credit(fab_grant_credit),
    .fab_req_valid(fab_req_valid),
    .fab_req_data(fab_req_data),
    .fab_req_credit(fab_req_credit),
    .grant_valid(grant_valid),
    .grant_data(grant_data),
    .grant_pop(grant_pop),
    .req_ready(req_ready),
    .req_push(req_push),
    .req_data(req_data),
    .grants_ready(tm_ready),
    .fab_reset_event(fab_reset_event),
    .grant_lost(grant_lost)
  );

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t %s", $realtime, what);
    end
  endtask

  // ------------------------------------------------------------------ grants

  // Each grant carries its number in the pair field, modulo 8192
  int grant_credit_of [MAX_ITEMS];
  bit grant_may_vanish [MAX_ITEMS];
  bit grant_counted [MAX_ITEMS];
  bit grant_delivered [MAX_ITEMS];
  int grants_sent = 0;
  int grants_delivered = 0;
  int requests_received = 0;
  int last_grant = 0;
  int first_counted = 1;
  int fabric_credits = 16;
  int fab_cycles_since_reset = 0;
  int grant_percent = 60;
  int pop_percent = 60;
  bit traffic = 1'b1;
  longint delivered_credits = 0;
  longint sent_credits = 0;
  int tm_init_cycles = 0;
  bit tm_init_done = 1'b0;

  // Fabric end of the grant channel, reset with fab_rst_n
  always @(posedge fab_clk) begin
    if (!fab_port_rst_n) begin
      fabric_credits = 16;
      fab_cycles_since_reset = 0;
      fab_grant_valid <= 1'b0;
      first_counted = grants_sent + 1;
      sent_credits = 0;
      delivered_credits = 0;
    end else begin
      fab_cycles_since_reset++;
      if (fab_grant_credit && fab_rst_n) begin
        fabric_credits++;
        if (fabric_credits > 16) begin
          fail("grant-link credit returned twice");
        end
      end
      if (traffic && fabric_credits > 0 && fab_cycles_since_reset > grant_holdoff
          && $urandom_range(99) < grant_percent) begin
        int credits;
        credits = 1 + $urandom_range(999);
        grants_sent++;
        grant_credit_of[grants_sent] = credits;
        grant_may_vanish[grants_sent] = !tm_init_done || !tm_port_rst_n;
        grant_counted[grants_sent] = 1'b1;
        sent_credits += credits;
        fabric_credits--;
        fab_grant_valid <= 1'b1;
        fab_grant_data <= {1'b1, 4'd0, 13'(grants_sent), 14'(credits)};
      end else begin
        fab_grant_valid <= 1'b0;
      end
    end
  end

  // Core end of the grant channel
  always @(posedge tm_clk) begin
    if (!tm_port_rst_n || !tm_rst_n) begin
      tm_init_cycles = 0;
      tm_init_done = 1'b0;
      tm_ready <= 1'b0;
    end else begin
      tm_init_cycles++;
      if (tm_init_cycles == 512) begin
        tm_ready <= 1'b1;
      end
      if (tm_init_cycles == 517) begin
        tm_init_done = 1'b1;
      end
    end
    if (grant_valid && !tm_ready) begin
      fail("grant offered while the core is not ready");
    end
    if (grant_valid && grant_pop) begin
      int number;
      number = last_grant + 1;
      while (13'(number) != grant_data[26:14] && number <= grants_sent) begin
        number++;
      end
      if (number > grants_sent) begin
        fail($sformatf("grant %0d delivered out of order or twice after %0d", grant_data[26:14],
                       last_grant));
      end else if (grant_data[13:0] != 14'(grant_credit_of[number])) begin
        fail($sformatf("grant %0d delivered with wrong credits", number));
      end else begin
        for (int skipped = last_grant + 1; skipped < number; skipped++) begin
          if (!grant_may_vanish[skipped]) begin
            fail($sformatf("grant %0d lost without a reset", skipped));
          end
        end
        grant_delivered[number] = 1'b1;
        grants_delivered++;
        if (number >= first_counted) begin
          delivered_credits += grant_data[13:0];
        end
        last_grant = number;
      end
    end
    grant_pop <= ($urandom_range(99) < pop_percent);
  end

  // ---------------------------------------------------------------- requests

  int requests_pushed = 0;
  int last_request = 0;
  bit request_may_vanish [MAX_ITEMS];
  int receiver_credits = 0;
  int receiver_space = 16;
  int credit_percent = 50;
  bit fab_reset_pending = 1'b0;
  bit fab_reset_halted = 1'b0;
  bit request_ack_before = 1'b0;

  // Core end of the request channel
  always @(posedge tm_clk) begin
    if (req_push && req_ready) begin
      requests_pushed++;
      request_may_vanish[requests_pushed] = !tm_port_rst_n || !tm_rst_n || fab_reset_pending;
    end
    if (fab_reset_pending && dut.u_req_fifo.wr_flush_ack && !request_ack_before) begin
      fab_reset_halted = 1'b1;
    end else if (fab_reset_halted && req_ready) begin
      fab_reset_pending = 1'b0;
      fab_reset_halted = 1'b0;
    end
    request_ack_before = dut.u_req_fifo.wr_flush_ack;
    if (!tm_rst_n) begin
      req_push <= 1'b0;
    end else if (!req_push || req_ready) begin
      if (traffic && $urandom_range(99) < 50) begin
        req_push <= 1'b1;
        req_data <= 32'(requests_pushed + 1);
      end else begin
        req_push <= 1'b0;
      end
    end
  end

  // Fabric end of the request channel: a 16-entry buffer that grants credits
  always @(posedge fab_clk) begin
    if (fab_port_rst_n && fab_rst_early_n && fab_cycles_since_reset > 2
        && receiver_credits != int'(dut.req_credits) + int'(dut.req_credit_in) + int'(fab_req_credit)
                                + int'(fab_req_valid)) begin
      fail($sformatf("request-link credits differ: fabric %0d, link %0d + %0d + %0d + %0d",
                     receiver_credits, dut.req_credits, dut.req_credit_in, fab_req_credit,
                     fab_req_valid));
    end
    if (!fab_port_rst_n) begin
      receiver_credits = 0;
      receiver_space = 16;
      fab_req_credit <= 1'b0;
    end else begin
      if (fab_req_valid) begin
        int number;
        number = int'(fab_req_data);
        if (receiver_credits == 0) begin
          fail("request sent without a credit");
        end
        receiver_credits--;
        receiver_space++;
        if (number <= last_request || number > requests_pushed) begin
          fail($sformatf("request %0d out of order after %0d", number, last_request));
        end else begin
          for (int skipped = last_request + 1; skipped < number; skipped++) begin
            if (!request_may_vanish[skipped]) begin
              fail($sformatf("request %0d lost without a reset", skipped));
            end
          end
          last_request = number;
          requests_received++;
        end
      end
      if (receiver_space > 0 && fab_cycles_since_reset > grant_holdoff
          && $urandom_range(99) < credit_percent) begin
        fab_req_credit <= 1'b1;
        receiver_credits++;
        receiver_space--;
      end else begin
        fab_req_credit <= 1'b0;
      end
    end
  end

  // Reset event pulses
  int reset_events = 0;

  always @(posedge tm_clk) begin
    if (fab_reset_event) begin
      reset_events++;
    end
  end

  // -------------------------------------------------------------- sequences

  task automatic mark_in_flight();
    for (int number = last_grant + 1; number <= grants_sent; number++) begin
      grant_may_vanish[number] = 1'b1;
    end
    for (int number = last_request + 1; number <= requests_pushed; number++) begin
      request_may_vanish[number] = 1'b1;
    end
  endtask

  task automatic reset_tm(input int delay, input int cycles);
    repeat (delay) @(posedge tm_clk);
    #0.1;
    tm_port_rst_n = 1'b0;
    mark_in_flight();
    if (verbose) begin
      $display("%0t tm_clk reset for %0d cycles", $realtime, cycles);
    end
    repeat (cycles) @(posedge tm_clk);
    #0.1;
    tm_port_rst_n = 1'b1;
  endtask

  task automatic reset_fab(input int delay, input int cycles);
    repeat (delay) @(posedge fab_clk);
    #0.1;
    fab_port_rst_n = 1'b0;
    fab_reset_pending = 1'b1;
    fab_reset_halted = 1'b0;
    mark_in_flight();
    if (verbose) begin
      $display("%0t fab_clk reset for %0d cycles", $realtime, cycles);
    end
    repeat (cycles) @(posedge fab_clk);
    #0.1;
    fab_port_rst_n = 1'b1;
  endtask

  // Quiet the traffic and check every credit and counted grant
  task automatic check_settled(input string where);
    traffic = 1'b0;
    pop_percent = 100;
    credit_percent = 100;
    #(300.0);
    if (fabric_credits != 16) begin
      fail($sformatf("%s: fabric holds %0d grant-link credits", where, fabric_credits));
    end
    if (64'(delivered_credits) + 64'(grant_lost) != 64'(sent_credits)) begin
      fail($sformatf("%s: %0d credits sent, %0d delivered, %0d counted lost", where, sent_credits,
                     delivered_credits, grant_lost));
    end
    for (int number = last_request + 1; number <= requests_pushed; number++) begin
      if (!request_may_vanish[number]) begin
        fail($sformatf("%s: request %0d not sent", where, number));
      end
    end
    traffic = 1'b1;
    pop_percent = 60;
  endtask

  initial begin
    int scenario;
    int events_before;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("grant_holdoff=%d", grant_holdoff));
    verbose = $test$plusargs("verbose");
    $display("fabric_link: seed %0d, %0d episodes, grants from cycle %0d after reset", seed,
             episodes, grant_holdoff + 1);

    // Power-up: both resets together
    #(20.0);
    tm_port_rst_n = 1'b1;
    fab_port_rst_n = 1'b1;
    @(posedge tm_clk);
    #(3.0);
    if ($isunknown({fab_grant_credit, fab_req_valid, grant_valid, req_ready, fab_reset_event})) begin
      fail("unknown control output after reset");
    end
    check_settled("power-up");
    if (reset_events != 1) begin
      fail($sformatf("%0d reset events after power-up", reset_events));
    end

    for (int episode = 0; episode < episodes; episode++) begin
      grant_percent = 20 + $urandom_range(80);
      pop_percent = 10 + $urandom_range(90);
      credit_percent = 5 + $urandom_range(90);
      #(300.0 + $urandom_range(700));
      scenario = $urandom_range(3);
      events_before = reset_events;
      case (scenario)
        0: begin
          reset_fab(0, 8 + $urandom_range(12));
          #(60.0);
          if (reset_events != events_before + 1) begin
            fail($sformatf("%0d reset events after one fab_clk reset", reset_events - events_before));
          end
        end
        1: reset_tm(0, 8 + $urandom_range(12));
        2: fork
             reset_tm(0, 8 + $urandom_range(12));
             reset_fab($urandom_range(20), 8 + $urandom_range(12));
           join
        default: fork
          reset_fab(0, 8 + $urandom_range(12));
          reset_tm($urandom_range(20), 8 + $urandom_range(12));
        join
      endcase
      if (episode % 5 == 4) begin
        check_settled($sformatf("episode %0d", episode));
      end
    end
    check_settled("end");

    $display("fabric_link: %0d grants sent, %0d delivered; %0d requests pushed, %0d sent",
             grants_sent, grants_delivered, requests_pushed, requests_received);
    if (errors == 0) begin
      $display("UNIT PASS fabric_link");
    end else begin
      $display("UNIT FAIL fabric_link: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("UNIT FAIL fabric_link: watchdog");
    $finish;
  end

endmodule
