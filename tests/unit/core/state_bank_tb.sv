// State bank unit testbench

`timescale 1ns/1ps

module state_bank_tb;

  localparam int NUM_BANKS = 8;
  // Credit unit as a power of two in bytes, 6 to 10, from +unit=N
  int unit = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        init_start = 1'b0;
  logic        init_busy;
  logic [23:0] lost_balance;
  logic        enq_valid = 1'b0;
  logic [9:0]  enq_queue = '0;
  logic        enq_new_bind = 1'b0;
  logic [3:0]  enq_epoch = '0;
  logic [13:0] enq_length = '0;
  logic [20:0] enq_limit = '0;
  logic        enq_admit;
  logic        grant_valid = 1'b0;
  logic [9:0]  grant_queue = '0;
  logic [13:0] grant_credits = '0;
  logic [3:0]  grant_epoch = '0;
  logic        grant_admit;
  logic        scan_valid = 1'b0;
  logic [9:0]  scan_queue = '0;
  logic        scan_unbind = 1'b0;
  logic        scan_may_unbind = 1'b0;
  logic        scan_resend = 1'b0;
  logic        scan_mark = 1'b0;
  logic        scan_may_release = 1'b0;
  logic        scan_admit;
  logic        resolve_valid;
  logic [9:0]  resolve_queue;
  logic        status_room = 1'b1;
  logic        inject_valid = 1'b0;
  logic [9:0]  inject_queue = '0;
  logic        inject_double = 1'b0;
  logic        inject_done;
  logic        res_valid;
  logic [1:0]  res_source;
  logic [9:0]  res_queue;
  logic        res_drop;
  logic [1:0]  res_reason;
  logic        res_first;
  logic        res_corrected;
  logic        res_deq;
  logic [15:0] res_release;
  logic        res_empty;
  logic [4:0]  res_packets;
  logic [3:0]  res_epoch;
  logic        res_return;
  logic [13:0] res_return_credits;
  logic        res_unbind;
  logic        res_abort;
  logic        res_poison;
  logic        status_valid;
  logic [1:0]  status_source;
  logic [9:0]  status_queue;
  logic [13:0] status_demand;
  logic [3:0]  status_epoch;
  logic [1:0]  stall_count;

  always #0.5 clk = !clk;

  // The enqueue being admitted is the one that resolves in this cycle
  assign resolve_valid = enq_valid && !enq_new_bind;
  assign resolve_queue = enq_queue;

  voqm_state_bank #(
    .NUM_BANKS(NUM_BANKS),
    .BANK(0)
  ) dut (
    .clk(clk), .rst_n(rst_n),
    .init_start(init_start), .init_count_lost(1'b1), .init_busy(init_busy),
    .lost_balance(lost_balance),
    .cfg_credit_unit(4'(unit)),
    .enq_valid(enq_valid), .enq_queue(enq_queue), .enq_new_bind(enq_new_bind), .enq_epoch(enq_epoch),
    .enq_length(enq_length), .enq_limit(enq_limit), .enq_admit(enq_admit),
    .grant_valid(grant_valid), .grant_queue(grant_queue), .grant_credits(grant_credits),
    .grant_epoch(grant_epoch), .grant_admit(grant_admit),
    .scan_valid(scan_valid), .scan_queue(scan_queue), .scan_unbind(scan_unbind),
    .scan_may_unbind(scan_may_unbind), .scan_resend(scan_resend), .scan_mark(scan_mark),
    .scan_may_release(scan_may_release), .scan_admit(scan_admit),
    .resolve_valid(resolve_valid), .resolve_queue(resolve_queue),
    .status_room(status_room),
    .inject_valid(inject_valid), .inject_queue(inject_queue), .inject_double(inject_double), .inject_done(inject_done),
    .res_valid(res_valid), .res_source(res_source), .res_queue(res_queue), .res_drop(res_drop),
    .res_reason(res_reason), .res_first(res_first), .res_corrected(res_corrected), .res_deq(res_deq),
    .res_release(res_release), .res_empty(res_empty), .res_packets(res_packets), .res_epoch(res_epoch),
    .res_return(res_return), .res_return_credits(res_return_credits), .res_unbind(res_unbind), .res_abort(res_abort), .res_poison(res_poison),
    .status_valid(status_valid), .status_source(status_source), .status_queue(status_queue),
    .status_demand(status_demand), .status_epoch(status_epoch),
    .stall_count(stall_count)
  );

  // Reference state of each queue
  typedef struct {
    int  bytes;
    int  packets;
    int  balance;
    int  age;
    bit  bound;
    bit  poison;
    bit  unsent;
    bit  reported;
    int  epoch;
    bit  stored_bad;
    bit  carried_bad;
    int  last_admit;
    int  inject;
  } model_t;

  typedef struct {
    int  kind;
    int  queue;
    bit  new_bind;
    int  epoch;
    int  amount;
    int  limit;
    bit  may_unbind;
    bit  resend;
    bit  mark;
    bit  may_release;
    int  admitted;
  } op_t;

  model_t model [1024];
  op_t    pending [$];
  int     errors = 0;
  int     checked = 0;
  int     cycle = 0;
  int     threshold = 4000;

  function automatic int backlog(int bytes);
    return (bytes + (1 << unit) - 1) >> unit;
  endfunction

  function automatic int demand(int bytes, int balance);
    int d;
    d = backlog(bytes) - balance;
    if (d < 0) d = 0;
    if (d > 16383) d = 16383;
    return d;
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, what);
  endtask

  // The status request of a result leaves the bank one cycle after it
  bit expect_status;
  int expect_demand;
  bit status_due;
  int demand_due;

  always @(posedge clk) begin
    if (rst_n) begin
      if (status_valid != status_due) fail($sformatf("status valid %0d, expected %0d", status_valid, status_due));
      else if (status_valid && status_demand != 14'(demand_due)) fail($sformatf("status demand %0d, expected %0d", status_demand, demand_due));
    end
  end

  // Check each result against the reference, in admission order
  always @(posedge clk) begin
    cycle++;
    expect_status = 0;
    expect_demand = 0;
    if (rst_n && res_valid) begin
      op_t    op;
      model_t m;
      bit     exp_drop;
      int     exp_reason;
      bit     exp_first;
      bit     exp_deq;
      int     exp_release;
      bit     exp_return;
      bit     exp_unbind;
      bit     exp_abort;
      bit     exp_poison;
      int     old_demand;
      bit     want;
      bit     enq_behind;
      bit     bad;
      bit     carried;
      int     exp_credits;
      if (pending.size() == 0) begin
        fail("result without an operation");
      end else begin
        op = pending.pop_front();
        m = model[op.queue];
        // A read from the macro sees the stored word, a forwarded read sees the last result
        bad = (op.admitted - m.last_admit >= 5) ? m.stored_bad : m.carried_bad;
        carried = 0;
        exp_drop = 0; exp_reason = 0; exp_first = 0; exp_deq = 0; exp_release = 0;
        exp_return = 0; exp_unbind = 0; exp_abort = 0; exp_poison = 0; want = 0; exp_credits = 0;
        old_demand = demand(m.bytes, m.balance);
        enq_behind = 0;
        foreach (pending[i]) begin
          if (pending[i].kind == 0 && pending[i].queue == op.queue) enq_behind = 1;
        end
        case (op.kind)
          0: begin
            if (op.new_bind) begin
              m = '{default: 0};
              m.bound = 1;
              m.epoch = op.epoch;
              old_demand = 0;
              exp_first = 1;
              if (op.amount > op.limit + op.amount - op.amount && op.limit < 0) begin
                exp_drop = 1; exp_reason = 2;
              end else begin
                m.bytes = op.amount;
                m.packets = (op.amount == 0) ? 0 : 1;
              end
            end else if (bad) begin
              m = '{default: 0};
              m.bound = 1; m.poison = 1; m.epoch = op.epoch;
              exp_drop = 1; exp_reason = 3; exp_poison = 1;
            end else if (m.poison || !m.bound) begin
              exp_drop = 1; exp_reason = 3;
            end else if (m.bytes > op.limit) begin
              exp_first = m.bytes == 0;
              exp_drop = 1; exp_reason = 2;
            end else begin
              exp_first = m.bytes == 0;
              m.bytes += op.amount;
              m.packets = (m.bytes == 0) ? 0 : ((m.packets == 2047) ? 2047 : m.packets + 1);
              m.age = 0;
            end
          end
          1, 2: begin
            int credits;
            credits = (op.kind == 1) ? op.amount : 0;
            if (bad && op.kind == 1) begin
              m = '{default: 0};
              m.bound = 1; m.poison = 1; m.epoch = op.epoch;
              exp_poison = 1; exp_return = 1;
            end else if (bad) begin
              // A visit poisons the word too, keeping the epoch as read
              m = '{default: 0};
              m.bound = 1; m.poison = 1; m.epoch = model[op.queue].epoch;
              exp_poison = 1;
            end else if (bad || m.poison || !m.bound) begin
              carried = bad;
              exp_return = op.kind == 1;
            end else if (m.balance + credits > 16383) begin
              exp_return = 1;
            end else begin
              int sum;
              int b;
              bit idle;
              idle = m.bytes == 0;
              sum = m.balance + credits;
              b = backlog(m.bytes);
              if (op.kind == 2 && !op.may_release) begin
                exp_release = 0;
              end else if (sum >= b) begin
                exp_release = b; m.balance = sum - b; m.bytes = 0; m.packets = 0;
              end else begin
                exp_release = sum; m.balance = 0; m.bytes -= sum << unit;
              end
              exp_deq = exp_release != 0;
              if (op.kind == 1 || !idle) m.age = 0;
              else if ((op.kind != 2 || op.mark) && m.age != 3) m.age++;
              if (op.kind == 2 && op.may_unbind && idle && model[op.queue].age != 0) begin
                if (enq_behind) begin
                  exp_abort = 1;
                end else begin
                  exp_unbind = 1; exp_return = 1;
                  exp_credits = m.balance;
                  m = '{default: 0};
                end
              end
            end
          end
          default: begin
            // A forced unbind without leave only checks the word, poisoning a bad one
            if (bad || (m.bound && m.poison)) begin
              exp_poison = bad;
              if (enq_behind || !op.may_unbind) begin
                exp_abort = 1;
                if (bad) begin
                  m = '{default: 0};
                  m.bound = 1; m.poison = 1; m.epoch = model[op.queue].epoch;
                end
              end else begin
                exp_unbind = 1; exp_return = 1;
                m = '{default: 0};
              end
            end
          end
        endcase
        // Status request and unsent mark
        if (m.bound && !m.poison && !carried && !exp_unbind) begin
          int nd;
          nd = demand(m.bytes, m.balance);
          if (!(nd == 0 && !m.reported)) begin
            if (op.kind == 2) want = m.unsent || op.resend;
            else if (op.kind != 3) want = nd != old_demand;
          end
          if (want) begin
            m.unsent = !status_room;
            if (nd != 0) m.reported = 1;
          end
          // A visit that sends a status starts the idle age again
          if (want && status_room && op.kind == 2) m.age = 0;
          expect_status = want && status_room;
          expect_demand = nd;
        end
        m.stored_bad = model[op.queue].stored_bad;
        m.inject = model[op.queue].inject;
        m.carried_bad = carried;
        m.last_admit = op.admitted;
        model[op.queue] = m;
        if (res_queue != 10'(op.queue)) fail($sformatf("queue %0d, expected %0d", res_queue, op.queue));
        if (op.kind == 0 && (res_drop != exp_drop || res_reason != 2'(exp_reason) || res_first != exp_first))
          fail($sformatf("enqueue drop %0d reason %0d first %0d, expected %0d %0d %0d (queue %0d)", res_drop, res_reason, res_first, exp_drop, exp_reason, exp_first, op.queue));
        if (res_deq != exp_deq || (exp_deq && res_release != 16'(exp_release)))
          fail($sformatf("release %0d/%0d, expected %0d/%0d (queue %0d)", res_deq, res_release, exp_deq, exp_release, op.queue));
        if (res_return != exp_return || res_unbind != exp_unbind || res_abort != exp_abort || res_poison != exp_poison)
          fail($sformatf("return %0d unbind %0d abort %0d poison %0d, expected %0d %0d %0d %0d (queue %0d)", res_return, res_unbind, res_abort, res_poison, exp_return, exp_unbind, exp_abort, exp_poison, op.queue));
        if (res_unbind && res_return_credits != 14'(exp_credits))
          fail($sformatf("unbind returns %0d credits, expected %0d (queue %0d)", res_return_credits, exp_credits, op.queue));
        checked++;
      end
    end
    status_due <= expect_status;
    demand_due <= expect_demand;
  end

  // Queues 0, 8, 16 and 24 all live in bank 0
  function automatic int pick_queue();
    return 8 * $urandom_range(0, 3);
  endfunction

  // Hold a request until its bank admits it
  // Stimulus changes on the falling edge and admission is sampled a quarter period later, so
  // no input moves on the rising edge that the bank samples.
  task automatic wait_admit(input int source);
    logic admitted;
    do begin
      #0.25;
      admitted = (source == 0) ? enq_admit : ((source == 1) ? grant_admit : scan_admit);
      @(negedge clk);
    end while (!admitted);
  endtask

  task automatic issue_enq(input int queue, input int length);
    op_t op;
    op = '{kind: 0, queue: queue, new_bind: !model_bound(queue), epoch: 0, amount: length, limit: threshold - length, may_unbind: 0, resend: 0, mark: 0, may_release: 0, admitted: 0};
    op.epoch = op.new_bind ? ((model_epoch(queue) + 1) % 16) : model_epoch(queue);
    enq_valid <= 1'b1;
    enq_queue <= 10'(queue);
    enq_new_bind <= op.new_bind;
    enq_epoch <= 4'(op.epoch);
    enq_length <= 14'(length);
    enq_limit <= 21'(op.limit);
    wait_admit(0);
    op.admitted = cycle;
    pending.push_back(op);
    enq_valid <= 1'b0;
  endtask

  // Track what the stream side would know at resolve
  bit bound_view [1024];
  int epoch_view [1024];

  function automatic bit model_bound(int queue);
    return bound_view[queue];
  endfunction

  function automatic int model_epoch(int queue);
    return epoch_view[queue];
  endfunction

  task automatic issue_grant(input int queue, input int credits);
    op_t op;
    op = '{kind: 1, queue: queue, new_bind: 0, epoch: epoch_view[queue], amount: credits, limit: 0, may_unbind: 0, resend: 0, mark: 0, may_release: 0, admitted: 0};
    grant_valid <= 1'b1;
    grant_queue <= 10'(queue);
    grant_credits <= 14'(credits);
    grant_epoch <= 4'(op.epoch);
    wait_admit(1);
    op.admitted = cycle;
    pending.push_back(op);
    grant_valid <= 1'b0;
  endtask

  // The scanner visits a queue at most once in four cycles, since a pass reads, captures and
  // issues a row at least once between two visits of one queue
  int last_visit [32];

  task automatic issue_scan(input int queue, input bit unbind, input bit may_unbind, input bit resend);
    op_t op;
    bit  mark;
    bit  may_release;
    while (!unbind && last_visit[queue] != 0 && cycle - last_visit[queue] < 4) idle(1);
    mark = may_unbind || $urandom_range(0, 1);
    may_release = !unbind && $urandom_range(0, 3) != 0;
    op = '{kind: unbind ? 3 : 2, queue: queue, new_bind: 0, epoch: 0, amount: 0, limit: 0, may_unbind: may_unbind, resend: resend, mark: 0, may_release: 0, admitted: 0};
    scan_valid <= 1'b1;
    scan_queue <= 10'(queue);
    scan_unbind <= unbind;
    scan_may_unbind <= may_unbind;
    scan_resend <= resend;
    scan_mark <= mark;
    scan_may_release <= may_release;
    op.mark = mark;
    op.may_release = may_release;
    wait_admit(2);
    op.admitted = cycle;
    if (!unbind) last_visit[queue] = cycle;
    pending.push_back(op);
    scan_valid <= 1'b0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  // Apply the reference's view of binds and unbinds that the streams would see
  always @(posedge clk) begin
    if (rst_n && res_valid && res_unbind) begin
      bound_view[res_queue] = 0;
    end
  end

  // Follow each write into the reference: a double injection leaves the stored word bad
  always @(posedge clk) begin
    if (rst_n && dut.s_valid && dut.s_write) begin
      model[{dut.s_index, 3'd0}].stored_bad = inject_done && inject_double;
    end
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("unit=%d", unit)) unit = 6;
    $display("state bank: credit unit of %0d bytes", 1 << unit);
    void'($urandom(seed));
    $display("state bank: reset and initialization");
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    @(negedge clk);
    init_start <= 1'b1;
    @(negedge clk);
    init_start <= 1'b0;
    while (init_busy) @(negedge clk);
    idle(2);

    $display("state bank: back-to-back enqueues to one queue");
    bound_view[0] = 1;
    epoch_view[0] = 1;
    pending.push_back('{kind: 0, queue: 0, new_bind: 1, epoch: 1, amount: 100, limit: threshold - 100, may_unbind: 0, resend: 0, mark: 0, may_release: 0, admitted: 0});
    enq_valid <= 1'b1; enq_queue <= 10'd0; enq_new_bind <= 1'b1; enq_epoch <= 4'd1; enq_length <= 14'd100; enq_limit <= 21'(threshold - 100);
    @(negedge clk);
    enq_valid <= 1'b0;
    for (int i = 0; i < 6; i++) issue_enq(0, 700);
    idle(8);

    $display("state bank: grants at every distance from an enqueue");
    for (int gap = 0; gap < 7; gap++) begin
      issue_enq(0, 64);
      idle(gap);
      issue_grant(0, 2);
      idle(8);
    end

    $display("state bank: enqueue and grant meet on one queue");
    fork
      issue_enq(0, 10);
      issue_grant(0, 1);
    join
    idle(8);

    $display("state bank: enqueues on every cycle leave room for grants to the same queue");
    fork
      begin
        repeat (8) issue_enq(0, 10);
      end
      begin
        for (int i = 0; i < 3; i++) begin
          int start;
          start = cycle;
          issue_grant(0, 1);
          if (cycle - start > 3) fail($sformatf("grant waited %0d cycles behind enqueues to its queue", cycle - start));
        end
      end
    join
    idle(8);

    $display("state bank: an enqueue behind an unbind makes it abort");
    bound_view[8] = 1;
    epoch_view[8] = 1;
    enq_valid <= 1'b1; enq_queue <= 10'd8; enq_new_bind <= 1'b1; enq_epoch <= 4'd1; enq_length <= 14'd64; enq_limit <= 21'(threshold - 64);
    wait_admit(0);
    pending.push_back('{kind: 0, queue: 8, new_bind: 1, epoch: 1, amount: 64, limit: threshold - 64, may_unbind: 0, resend: 0, mark: 0, may_release: 0, admitted: cycle});
    enq_valid <= 1'b0;
    issue_grant(8, 1);
    idle(8);
    issue_scan(8, 1'b0, 1'b1, 1'b0);
    idle(8);
    fork
      issue_scan(8, 1'b0, 1'b1, 1'b0);
      begin
        @(negedge clk);
        issue_enq(8, 64);
      end
    join
    idle(8);
    if (!model[8].bound) fail("unbind did not abort for the enqueue behind it");

    $display("state bank: random operations on four queues of one bank");
    for (int i = 0; i < 3000; i++) begin
      int q;
      int choice;
      q = pick_queue();
      choice = $urandom_range(0, 9);
      status_room <= ($urandom_range(0, 3) != 0);
      if (!bound_view[q]) begin
        bound_view[q] = 1;
        epoch_view[q] = (epoch_view[q] + 1) % 16;
        enq_valid <= 1'b1; enq_queue <= 10'(q); enq_new_bind <= 1'b1; enq_epoch <= 4'(epoch_view[q]);
        enq_length <= 14'd50; enq_limit <= 21'(threshold - 50);
        wait_admit(0);
        pending.push_back('{kind: 0, queue: q, new_bind: 1, epoch: epoch_view[q], amount: 50, limit: threshold - 50, may_unbind: 0, resend: 0, mark: 0, may_release: 0, admitted: cycle});
        enq_valid <= 1'b0;
      end else if (choice < 4) begin
        // An enqueue that resolves after an unbind's update would see the cleared map entry and bind
        // afresh, which this bench does not model, so it waits for unbinds in flight on its queue
        bit unbinding;
        unbinding = 0;
        foreach (pending[k]) if (pending[k].queue == q && (pending[k].kind == 3 || pending[k].may_unbind)) unbinding = 1;
        if (!unbinding) issue_enq(q, $urandom_range(0, 900));
      end else if (choice < 7) begin
        issue_grant(q, $urandom_range(0, 12));
      end else if (choice < 9) begin
        issue_scan(q, 1'b0, $urandom_range(0, 1), $urandom_range(0, 1));
      end else begin
        if ($urandom_range(0, 40) == 0 && !inject_valid) begin
          inject_valid <= 1'b1;
          inject_queue <= 10'(q);
          inject_double <= $urandom_range(0, 2) == 0;
        end
        if (model[q].poison || model[q].stored_bad) issue_scan(q, 1'b1, 1'($urandom_range(0, 1)), 1'b0);
        else idle($urandom_range(0, 3));
      end
      if (inject_done) inject_valid <= 1'b0;
    end
    idle(10);

    $display("state bank: %0d results checked, %0d errors", checked, errors);
    if (errors == 0 && pending.size() == 0 && checked > 2000) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
