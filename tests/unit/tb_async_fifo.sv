// Crossing FIFO reset bench

`timescale 1ns/1ps

module tb_async_fifo;

  localparam int MAX_ITEMS = 400000;

  real ratios [8] = '{0.25, 0.5, 0.69, 1.0, 1.0, 1.44, 2.0, 3.7};
  int seed = 1;
  int episodes = 40;
  int reset_base = 8;
  int errors = 0;
  bit verbose = 1'b0;

  // Clocks with a changing ratio and jitter
  logic wr_clk = 1'b0;
  logic rd_clk = 1'b0;
  real wr_half = 0.625;
  real rd_half = 0.435;

  always begin
    #(wr_half * (0.9 + 0.2 * ($urandom_range(1000) / 1000.0)));
    wr_clk = ~wr_clk;
  end

  always begin
    #(rd_half * (0.9 + 0.2 * ($urandom_range(1000) / 1000.0)));
    rd_clk = ~rd_clk;
  end

  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  logic wr_push = 1'b0;
  logic [31:0] wr_data = '0;
  logic wr_ready;
  logic wr_release;
  logic wr_release_discard;
  logic [31:0] wr_release_data;
  logic wr_peer_reset;
  logic rd_valid;
  logic [31:0] rd_data;
  logic rd_pop = 1'b0;
  logic rd_peer_reset;

  voqm_async_fifo #(.WIDTH(32)) dut (
    .scan_en(1'b0),
    .wr_clk(wr_clk),
    .wr_rst_n(wr_rst_n),
    .wr_push(wr_push),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .wr_release(wr_release),
    .wr_release_discard(wr_release_discard),
    .wr_release_data(wr_release_data),
    .wr_peer_reset(wr_peer_reset),
    .rd_clk(rd_clk),
    .rd_rst_n(rd_rst_n),
    .rd_valid(rd_valid),
    .rd_data(rd_data),
    .rd_pop(rd_pop),
    .rd_peer_reset(rd_peer_reset)
  );

  // Scoreboard
  realtime push_time [MAX_ITEMS];
  bit popped [MAX_ITEMS];
  bit discarded [MAX_ITEMS];
  bit may_vanish [MAX_ITEMS];
  bit rd_reset_pending = 1'b0;
  bit rd_reset_halted = 1'b0;
  bit write_ack_before = 1'b0;
  int pushed_count = 0;
  int last_popped = 0;
  int credits = 16;
  int pop_count = 0;
  int discard_count = 0;
  int push_percent = 70;
  int pop_percent = 70;
  bit traffic = 1'b1;
  int push_budget = -1;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL %0t %s", $realtime, what);
    end
  endtask

  // Writer with link credits, reset together with the write side
  always @(posedge wr_clk) begin
    if (wr_push && wr_ready) begin
      pushed_count++;
      push_time[pushed_count] = $realtime;
      may_vanish[pushed_count] = rd_reset_pending || !wr_rst_n;
      credits--;
    end
    if (rd_reset_pending && dut.wr_flush_ack && !write_ack_before) begin
      rd_reset_halted = 1'b1;
    end else if (rd_reset_halted && wr_ready) begin
      rd_reset_pending = 1'b0;
      rd_reset_halted = 1'b0;
    end
    write_ack_before = dut.wr_flush_ack;
    if (!wr_rst_n) begin
      credits = 16;
      wr_push <= 1'b0;
    end else begin
      if (wr_release) begin
        credits++;
        if (credits > 16) begin
          fail("link credit returned twice");
        end
      end
      if (wr_release && wr_release_discard) begin
        int item;
        item = int'(wr_release_data);
        discard_count++;
        if (item < 1 || item > pushed_count) begin
          fail($sformatf("discarded unknown item %0d", item));
        end else if (popped[item] || discarded[item]) begin
          fail($sformatf("discarded item %0d already gone", item));
        end else if (!may_vanish[item]) begin
          fail($sformatf("item %0d discarded without a read-side reset", item));
        end else begin
          discarded[item] = 1'b1;
        end
      end
      if ((!wr_push || wr_ready) && traffic && credits > 0 && push_budget != 0
          && $urandom_range(99) < push_percent) begin
        wr_push <= 1'b1;
        wr_data <= 32'(pushed_count + 1);
        if (push_budget > 0) begin
          push_budget--;
        end
      end else if (!wr_push || wr_ready) begin
        wr_push <= 1'b0;
      end
    end
  end

  // Reader, which keeps trying to pop through its own reset
  always @(posedge rd_clk) begin
    if (!rd_rst_n && rd_valid) begin
      fail("valid during read-side reset");
    end
    if (rd_pop && rd_valid) begin
      int item;
      item = int'(rd_data);
      pop_count++;
      if (item < 1 || item > pushed_count) begin
        fail($sformatf("popped unknown item %0d", item));
      end else if (item <= last_popped) begin
        fail($sformatf("item %0d replayed after %0d", item, last_popped));
      end else if (discarded[item]) begin
        fail($sformatf("popped discarded item %0d", item));
      end else begin
        for (int skipped = last_popped + 1; skipped < item; skipped++) begin
          if (!discarded[skipped] && !may_vanish[skipped]) begin
            fail($sformatf("item %0d lost without a reset", skipped));
          end
        end
        popped[item] = 1'b1;
        last_popped = item;
      end
    end
    rd_pop <= ($urandom_range(99) < pop_percent);
  end

  // Mark the items in flight when a reset starts
  task automatic mark_in_flight();
    for (int item = last_popped + 1; item <= pushed_count; item++) begin
      may_vanish[item] = 1'b1;
    end
  endtask

  // Reset sequences, applied as a reset synchronizer would
  task automatic reset_write(input int delay, input int cycles);
    repeat (delay) @(posedge wr_clk);
    #0.01;
    wr_rst_n = 1'b0;
    mark_in_flight();
    if (verbose) begin
      $display("%0t write-side reset for %0d cycles, items %0d to %0d in flight", $realtime, cycles,
               last_popped + 1, pushed_count);
    end
    repeat (cycles) @(posedge wr_clk);
    #0.01;
    wr_rst_n = 1'b1;
  endtask

  task automatic reset_read(input int delay, input int cycles);
    repeat (delay) @(posedge rd_clk);
    #0.01;
    rd_rst_n = 1'b0;
    rd_reset_pending = 1'b1;
    rd_reset_halted = 1'b0;
    mark_in_flight();
    if (verbose) begin
      $display("%0t read-side reset for %0d cycles, items %0d to %0d in flight", $realtime, cycles,
               last_popped + 1, pushed_count);
    end
    repeat (cycles) @(posedge rd_clk);
    #0.01;
    rd_rst_n = 1'b1;
  endtask

  task automatic wait_time(input real ns);
    #(ns);
  endtask

  // Check that a quiet FIFO drains and every credit comes back
  task automatic check_drained(input string where);
    traffic = 1'b0;
    pop_percent = 100;
    wait_time(200.0);
    for (int item = last_popped + 1; item <= pushed_count; item++) begin
      if (!discarded[item] && !may_vanish[item]) begin
        fail($sformatf("%s: item %0d not delivered (last popped %0d)", where, item, last_popped));
      end
    end
    if (credits != 16) begin
      fail($sformatf("%s: %0d link credits held by the writer side", where, credits));
    end
    traffic = 1'b1;
  endtask

  initial begin
    int scenario;
    int offset;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    void'($value$plusargs("episodes=%d", episodes));
    void'($value$plusargs("reset_base=%d", reset_base));
    verbose = $test$plusargs("verbose");
    $display("async_fifo: seed %0d, %0d episodes", seed, episodes);

    // Power-up: both resets together
    wait_time(20.0);
    fork
      reset_write(0, 10);
      reset_read(0, 10);
    join
    wait_time(100.0);
    if ($isunknown({wr_ready, rd_valid, wr_release})) begin
      fail("unknown control output after reset");
    end
    check_drained("power-up");

    // Both pointers at 9 on an empty FIFO, then one side reset alone, at a
    // sweep of phases between the two clocks
    $display("async_fifo: empty FIFO at pointer 9, one side reset");
    for (int step = 0; step < 24; step++) begin
      int popped_before;
      wr_half = 0.625;
      rd_half = (step % 3 == 0) ? 0.435 : ((step % 3 == 1) ? 0.9 : 0.2);
      reset_write(0, 8);
      wait_time(100.0);
      push_budget = 9;
      push_percent = 100;
      pop_percent = 100;
      wait_time(100.0);
      push_budget = 0;
      popped_before = pop_count;
      wait_time(0.05 * step);
      if (step % 2 == 0) begin
        reset_write(0, 8);
      end else begin
        reset_read(0, 8);
      end
      wait_time(100.0);
      if (pop_count != popped_before) begin
        fail($sformatf("step %0d: %0d entries read from an empty FIFO", step, pop_count - popped_before));
      end
      if (credits != 16) begin
        fail($sformatf("step %0d: %0d link credits after the reset", step, credits));
      end
      push_budget = -1;
    end

    for (int episode = 0; episode < episodes; episode++) begin
      rd_half = 0.5 * ratios[$urandom_range(7)];
      wr_half = 0.625;
      if ($urandom_range(1)) begin
        wr_half = rd_half * 1.44;
      end
      push_percent = 30 + $urandom_range(70);
      pop_percent = 10 + $urandom_range(90);
      wait_time(20.0 + $urandom_range(200));
      scenario = $urandom_range(4);
      offset = $urandom_range(24);
      case (scenario)
        0: reset_write(0, reset_base + $urandom_range(12));
        1: reset_read(0, reset_base + $urandom_range(12));
        2: fork
             reset_write(0, reset_base + $urandom_range(12));
             reset_read(offset, reset_base + $urandom_range(12));
           join
        3: fork
             reset_read(0, reset_base + $urandom_range(12));
             reset_write(offset, reset_base + $urandom_range(12));
           join
        default: begin
          reset_write(0, reset_base + $urandom_range(4));
          reset_write($urandom_range(12), reset_base + $urandom_range(4));
          reset_read($urandom_range(12), reset_base + $urandom_range(4));
        end
      endcase
      if (episode % 8 == 7) begin
        check_drained($sformatf("episode %0d", episode));
      end
    end
    check_drained("end");

    $display("async_fifo: %0d pushed, %0d popped, %0d discarded", pushed_count, pop_count,
             discard_count);
    if (errors == 0) begin
      $display("UNIT PASS async_fifo");
    end else begin
      $display("UNIT FAIL async_fifo: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(5ms);
    $display("UNIT FAIL async_fifo: watchdog");
    $finish;
  end

endmodule
