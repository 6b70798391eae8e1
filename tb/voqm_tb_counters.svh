// VOQM testbench counter cases

  localparam bit [31:0] COUNT_TOP = 32'hFFFFFFFF;
  localparam bit [31:0] COUNT_BELOW = 32'hFFFFFEFE;
  localparam int SLOT_GRANT_LOST = 15;
  localparam int DISCARD_PAIR = 8000;

  string counter_names[15] = '{"descriptors", "enqueues", "drops no queue", "drops threshold", "drops ECC", "grants",
                               "grants returned", "dequeues", "binds", "unbinds", "credit returns", "status requests",
                               "ECC corrected", "ECC poison", "stall cycles"};

  // Events that the bench sets up to be counted but cannot see at the ports
  int returned_expected = 0;
  int poison_expected = 0;

  // ---------------------------------------------------------------------
  // Discarded grants and GRANT_LOST

  // Hold tm_rst_n low until the fab_clk side sees the tm_clk domain out of service, so that every
  // grant from then until initialization ends is discarded on arrival
  task automatic hold_tm_reset();
    bit [31:0] status;
    int tries = 0;
    fabric.policy = 0;
    wait_quiet(60, 4000);
    #(0.13ns);
    tm_rst_n = 0;
    packet_buffer.discard_window = 1;
    $display("[%0t] tm_rst_n asserted and held", $time);
    wait_tm(6);
    model.tm_reset();
    model.void_grants = 1;
    do begin
      reg_read(REG_STATUS, status);
      tries++;
    end while (status[0] && tries < 20);
    if (status[0]) model.fail("STATUS still shows the tm_clk domain ready 20 reads into its reset");
  endtask

  task automatic release_tm_reset();
    longint release_edge;
    wait_tm(8);
    #(0.21ns);
    tm_rst_n = 1;
    release_edge = tm_edge;
    packet_buffer.discard_window = 0;
    wait_initialized(release_edge);
    wait_fab(8);
    model.void_grants = 0;
  endtask

  // Send grants of the given credits, all discarded, and wait for their link credits
  task automatic send_discarded(int credits[$], ref longint total);
    longint start = tm_edge;
    foreach (credits[i]) begin
      fabric.explicit_q.push_back(make_grant(DISCARD_PAIR, 0, credits[i], 1'b1));
      total += credits[i];
    end
    while ((fabric.explicit_q.size() > 0 || fabric.fab_grant_valid || fabric.grant_credits != 16) && tm_edge - start < 4000)
      @(posedge tm_clk);
    if (fabric.grant_credits != 16) model.fail($sformatf("fabric holds %0d grant-link credits after discarded grants, expected 16", fabric.grant_credits));
    wait_fab(4);
  endtask

  // GRANT_LOST grows by exactly the credits of the grants discarded in a tm_clk reset, and keeps
  // its value through the reset
  task automatic case_grant_lost_exact();
    bit [31:0] start;
    bit [31:0] value;
    longint total = 0;

    reg_read(REG_GRANT_LOST, start);
    $display("[%0t] ahb: GRANT_LOST 0x%08h before two resets with discarded grants", $time, start);
    hold_tm_reset();
    send_discarded('{16383, 1, 8192, 255, 4096, 2}, total);
    reg_expect(REG_GRANT_LOST, start + 32'(total), "ahb: GRANT_LOST in a tm_clk reset");
    release_tm_reset();
    reg_expect(REG_GRANT_LOST, start + 32'(total), "ahb: GRANT_LOST after a tm_clk reset");
    hold_tm_reset();
    send_discarded('{16383, 16383, 3, 0, 7}, total);
    release_tm_reset();
    reg_read(REG_GRANT_LOST, value);
    $display("[%0t] ahb: GRANT_LOST 0x%08h after %0d credits discarded", $time, value, total);
    if (value != start + 32'(total)) model.fail($sformatf("ahb: GRANT_LOST 0x%08h after two resets, expected 0x%08h", value, start + 32'(total)));

    // A fab_clk reset alone clears it
    #(0.17ns);
    fab_rst_n = 0;
    wait_fab(10);
    model.fab_reset();
    #(0.29ns);
    fab_rst_n = 1;
    reg_expect(REG_GRANT_LOST, 32'h0, "ahb: GRANT_LOST after a fab_clk reset");
    wait_quiet(100, 4000);
  endtask

  // ---------------------------------------------------------------------
  // Cases J and I: resets that meet a crossing

  // J: a CREDIT_UNIT write followed by fab_rst_n, so that the synchronized reset acts from just
  // before the write to a few cycles after its copy starts. The counter testbench fails a change of
  // the held bus while tm_clk may still load it, which zero-delay simulation cannot show as a mixed
  // load. Each trial moves the reset by one fab_clk cycle.
  task automatic config_write_then_reset(int trials);
    bit [31:0] value;
    bit error;
    for (int trial = 0; trial < trials; trial++) begin
      $display("[%0t] counter_top J: trial %0d, CREDIT_UNIT 8 written, fab_rst_n asserted %0d cycles after its address phase", $time,
               trial, trial);
      fork
        ahb_transfer(1, REG_CREDIT_UNIT, 3'd2, 32'd8, value, error);
        begin
          @(negedge fab_clk);
          repeat (trial) @(negedge fab_clk);
          #(0.17ns);
          fab_rst_n = 0;
          wait_fab(10);
          model.fab_reset();
          #(0.29ns);
          fab_rst_n = 1;
        end
      join
      reg_expect(REG_CREDIT_UNIT, 32'h6, "counter_top J: CREDIT_UNIT after the fab_clk reset");
      wait_quiet(100, 20000);
    end
  endtask

  // I: counter reads offered back to back while tm_rst_n is asserted. A read answered OKAY must
  // return the old snapshot or zero, and the reads turn to ERROR once fab_clk sees the ready flag
  // fall. The counter testbench fails a change of the snapshot registers while fab_clk can still
  // read them. The reset is left asserted.
  task automatic counter_reads_across_reset(bit [31:0] old_value);
    bit [31:0] value;
    bit error;
    int okay = 0;
    int refused = 0;
    fabric.policy = 0;
    wait_quiet(60, 4000);
    fork
      begin
        wait_fab(12);
        #(0.13ns);
        tm_rst_n = 0;
        packet_buffer.discard_window = 1;
        $display("[%0t] counter_top I: tm_rst_n asserted among counter reads", $time);
        wait_tm(6);
        model.tm_reset();
        model.void_grants = 1;
      end
      while (refused < 3) begin
        ahb_transfer(0, REG_COUNTERS, 3'd2, 0, value, error);
        if (error) begin
          refused++;
        end else begin
          okay++;
          if (refused > 0) model.fail("counter_top I: counter read answered OKAY after one was refused in the tm_clk reset");
          if (value != old_value && value != 0)
            model.fail($sformatf("counter_top I: counter read across a tm_clk reset returned 0x%08h with OKAY, expected 0x%08h or zero",
                                 value, old_value));
        end
      end
    join
    $display("[%0t] counter_top I: %0d counter reads answered OKAY, then %0d refused", $time, okay, refused);
  endtask

  // ---------------------------------------------------------------------
  // Counter registers reached through the counter testbench

  function automatic bit have_probe(string run);
    if (counter_probe == null) begin
      model.fail($sformatf("%s: run needs the counter testbench voqm_counter_tb", run));
      return 0;
    end
    return 1;
  endfunction

  function automatic void print_probe();
    if (counter_probe == null) return;
    for (int i = 0; i < 16; i++)
      $display("counters: %-16s largest increment %0d, top reached by one %0d times, passed %0d times, held %0d times",
               (i < 15) ? counter_names[i] : "GRANT_LOST", counter_probe.largest[i], counter_probe.by_one[i],
               counter_probe.past_top[i], counter_probe.held[i]);
    $display("counters: GRANT_LOST added both sources on %0d edges, %0d of them past the top", counter_probe.sums,
             counter_probe.sums_past_top);
    $display("crossings: held bus changes of configuration %0d, commands %0d, snapshot %0d; %0d, %0d and %0d of them while the other side could load or read",
             counter_probe.bus_changes[0], counter_probe.bus_changes[1], counter_probe.bus_changes[2], counter_probe.bus_changes_open[0],
             counter_probe.bus_changes_open[1], counter_probe.bus_changes_open[2]);
  endfunction

  function automatic void clear_probe();
    for (int i = 0; i < 16; i++) begin
      counter_probe.by_one[i] = 0;
      counter_probe.past_top[i] = 0;
      counter_probe.held[i] = 0;
      counter_probe.largest[i] = 0;
    end
    counter_probe.sums = 0;
    counter_probe.sums_past_top = 0;
  endfunction

  // Write a start value into counters on their next falling edge
  task automatic deposit_counters(int slots[$], bit [31:0] value);
    bit waiting;
    foreach (slots[i]) begin
      counter_probe.start[slots[i]] = value;
      counter_probe.deposit[slots[i]] = 1;
    end
    do begin
      @(posedge tm_clk);
      @(posedge fab_clk);
      waiting = 0;
      foreach (slots[i]) if (counter_probe.deposit[slots[i]]) waiting = 1;
    end while (waiting);
  endtask

  function automatic void event_counts(output longint counts[15]);
    counts[CNT_DESC] = model.count_desc;
    counts[CNT_ENQ_OK] = model.count_enq_ok;
    counts[CNT_DROP_NOQUEUE] = model.count_drop_noqueue;
    counts[CNT_DROP_THRESHOLD] = model.count_drop_threshold;
    counts[CNT_DROP_ECC] = model.count_drop_ecc;
    counts[CNT_GRANTS] = fabric.grants_sent;
    counts[CNT_GRANTS_RETURNED] = returned_expected;
    counts[CNT_DEQ] = packet_buffer.deq_commands;
    counts[CNT_BINDS] = model.count_binds;
    counts[CNT_UNBINDS] = model.count_unbinds;
    counts[CNT_RETURNS] = fabric.returns_seen;
    counts[CNT_STATUS] = fabric.statuses_seen;
    counts[CNT_ECC_CORRECTED] = model.count_ecc_corrected + model.count_ecc_corrected_visit;
    counts[CNT_ECC_POISON] = poison_expected;
    counts[CNT_STALLS] = counter_probe.value[CNT_STALLS];
  endfunction

  // Snapshot the counters and read them over AHB
  task automatic expect_counters(string what, bit [31:0] expected[15], output bit [31:0] counters[16]);
    snapshot_counters(counters);
    for (int i = 0; i < 15; i++) begin
      $display("%s: counter 0x%03h reads 0x%08h, expected 0x%08h (%s)", what, REG_COUNTERS + 4 * i, counters[i], expected[i], counter_names[i]);
      if (counters[i] != expected[i])
        model.fail($sformatf("%s: counter %s reads 0x%08h, expected 0x%08h", what, counter_names[i], counters[i], expected[i]));
    end
  endtask

  // Clear a poisoned queue and wait for its return. The scanner holds one waiting clear, so the
  // next is written only after this one has been served.
  task automatic clear_poison(int pair);
    longint start = tm_edge;
    reg_write(REG_POISON_CLEAR, 32'(model.pair_queue(pair)));
    while (model.pair_bound(pair) && tm_edge - start < 6000) @(posedge tm_clk);
    if (model.pair_bound(pair)) model.fail($sformatf("POISON_CLEAR of pair %0d queue %0d sent no return", pair, model.pair_queue(pair)));
    wait_quiet(60, 4000);
  endtask

  // Traffic that gives every event counter but the no-queue drops at least two events, each
  // counted exactly by the bench except the stall cycles
  task automatic counter_round(int index);
    int pairs[$];
    int queue[4];
    longint start;

    for (int k = 0; k < 4; k++) pairs.push_back(spread_pair(index + k));
    $display("[%0t] counter round: pairs %0d %0d %0d %0d", $time, pairs[0], pairs[1], pairs[2], pairs[3]);
    bind_pairs(pairs, 64);
    foreach (queue[k]) queue[k] = model.pair_queue(pairs[k]);

    // Drops at THRESHOLD1
    send_desc(pairs[0], 200, 1);
    send_desc(pairs[1], 200, 1);
    wait_descriptors(400);
    wait_tm(30);

    // Single errors, each written by one descriptor and corrected by the next or by a scanner
    // visit in the 30 cycles before it. Either read counts it once, but a visit that issues no
    // dequeue command carries no flag, so an error without one is taken as the visit's.
    for (int k = 0; k < 2; k++) begin
      int corrected_before = model.count_ecc_corrected;
      reg_write(REG_ECC_INJECT, 32'(queue[k]));
      wait_tm(40);
      repeat (2) begin
        send_desc(pairs[k], 64);
        wait_descriptors(400);
        wait_tm(30);
      end
      if (model.count_ecc_corrected > corrected_before + 1)
        model.fail($sformatf("counter round: one single error on queue %0d gave %0d ECC corrected flags", queue[k],
                             model.count_ecc_corrected - corrected_before));
      if (model.count_ecc_corrected == corrected_before) model.count_ecc_corrected_visit++;
    end

    // Double errors, each written by one descriptor and met by the next
    for (int k = 2; k < 4; k++) begin
      inject_ecc(queue[k], 1);
      wait_tm(40);
      repeat (2) begin
        send_desc(pairs[k], 64);
        wait_descriptors(400);
        wait_tm(30);
      end
      poison_expected++;
    end

    // Descriptors and grants of one queue together, for same-bank stalls
    allow_pairs('{pairs[0]});
    fabric.policy = 2;
    fabric.chunk = 1;
    repeat (24) send_desc(pairs[0], 64);
    wait_descriptors(2000);
    wait_quiet(60, 4000);
    fabric.policy = 0;
    fabric.filter_enable = 0;

    // A grant that releases every byte, a grant of type 0 and one of an old epoch
    // The grant takes the backlog from the model, since a smaller one would keep the queue from
    // unbinding.
    grant_pair(pairs[1], model.pair_backlog(pairs[1]));
    fabric.explicit_q.push_back(make_grant(pairs[0], fabric.epoch[pairs[0]], 2, 1'b0));
    fabric.explicit_q.push_back(make_grant(pairs[1], (fabric.epoch[pairs[1]] + 9) & 15, 2, 1'b1));
    returned_expected += 2;
    wait_quiet(60, 4000);

    // Unbinds: both poisoned queues cleared, both drained queues left idle
    clear_poison(pairs[2]);
    clear_poison(pairs[3]);
    config_write(REG_HOLDOFF, 32'd32);
    config_write(REG_CTRL, 32'h1);
    start = tm_edge;
    while ((model.pair_bound(pairs[0]) || model.pair_bound(pairs[1])) && tm_edge - start < 8000) @(posedge tm_clk);
    config_write(REG_CTRL, 32'h0);
    wait_quiet(100, 4000);
    foreach (pairs[k]) if (model.pair_bound(pairs[k])) model.fail($sformatf("counter round: pair %0d still bound", pairs[k]));
  endtask

  // A grant that would take a balance of 16,382 past 16,383 is returned at its update, and
  // grants of an old epoch right behind it are returned at resolve, sometimes in the same cycle
  task automatic returns_together(int index);
    int pair = spread_pair(index);
    int epoch;
    send_desc(pair, 64);
    wait_descriptors(400);
    wait_tm(60);
    grant_pair(pair, 16383);
    wait_quiet(60, 4000);
    epoch = fabric.epoch[pair];
    for (int burst = 0; burst < 12 && counter_probe.armed[CNT_GRANTS_RETURNED]; burst++) begin
      fabric.explicit_q.push_back(make_grant(pair, epoch, 2, 1'b1));
      repeat (1 + burst % 4) fabric.explicit_q.push_back(make_grant(pair, (epoch + 9) & 15, 1, 1'b1));
      returned_expected += 2 + burst % 4;
      wait_quiet(40, 4000);
    end
  endtask

  // Scanner releases of queues holding balance and backlog, while grants stream to other queues
  task automatic dequeues_together(int index);
    int scanned[$];
    int streamed[$];
    longint start;
    for (int k = 0; k < 8; k++) scanned.push_back(spread_pair(index + k));
    for (int k = 8; k < 12; k++) streamed.push_back(spread_pair(index + k));
    bind_pairs(scanned, 64);
    foreach (scanned[k]) grant_pair(scanned[k], 3);
    foreach (streamed[k]) repeat (4) send_desc(streamed[k], 16320);
    wait_descriptors(2000);
    wait_quiet(60, 4000);
    allow_pairs(streamed);
    fabric.policy = 2;
    fabric.chunk = 1;
    for (int round = 0; round < 2 && counter_probe.armed[CNT_DEQ]; round++) begin
      wait_tm(100);
      foreach (scanned[k]) send_desc(scanned[k], 64);
      start = tm_edge;
      while (counter_probe.armed[CNT_DEQ] && tm_edge - start < 3000) @(posedge tm_clk);
      wait_tm(400);
    end
    fabric.policy = 0;
    fabric.filter_enable = 0;
    wait_quiet(100, 8000);
  endtask

  // Single errors in two banks, one read by a descriptor and one by a grant in the same cycle
  // Scanner visits correct single errors, so each attempt damages its two words while the scanner
  // waits for a marking pass. With unbinding on and HOLDOFF at 1,024, the scanner finishes the
  // pass under way, makes one marking pass and then waits 1,024 cycles. Unbinding goes off again
  // before the next marking pass, which would unbind the queues that the first found idle.
  task automatic corrected_together(int index);
    int highest;
    int scan_wait;
    longint start;

    // Cover the pass under way and the marking pass. Visits that may release credits go one at a
    // time, about four cycles apart, so a pass takes at most 24 cycles a row of bound queues.
    void'(model.queue_history.last(highest));
    scan_wait = 48 * (highest / 4 + 1) + 100;
    $display("[%0t] counter_top: single errors in the scanner's wait, queues up to %0d bound, %0d cycles for two passes", $time,
             highest, scan_wait);
    if (scan_wait > 600) model.fail($sformatf("counter_top: two scanner passes may take %0d cycles, too long for its wait", scan_wait));

    for (int attempt = 0; attempt < 8 && counter_probe.armed[CNT_ECC_CORRECTED]; attempt++) begin
      int pairs[$];
      int queue[2];
      int grants_before;
      int flags_before;
      for (int k = 0; k < 2; k++) pairs.push_back(spread_pair(index + 2 * attempt + k));
      bind_pairs(pairs, 64);
      foreach (queue[k]) queue[k] = model.pair_queue(pairs[k]);
      if ((queue[0] & 3) == (queue[1] & 3))
        model.fail($sformatf("counter_top: queues %0d and %0d of attempt %0d share a bank", queue[0], queue[1], attempt));

      // Wait for the marking pass, then damage both words
      config_write(REG_HOLDOFF, 32'h400);
      config_write(REG_CTRL, 32'h1);
      wait_tm(scan_wait);
      start = tm_edge;
      flags_before = model.count_ecc_corrected;
      foreach (queue[k]) begin
        reg_write(REG_ECC_INJECT, 32'(queue[k]));
        wait_tm(40);
        send_desc(pairs[k], 64);
        wait_descriptors(400);
        wait_tm(10);
      end

      // The grant's update falls two to three cycles after a descriptor's accepted with it, swept
      // over the attempts
      grants_before = fabric.grants_sent;
      grant_pair(pairs[1], 1);
      while (fabric.grants_sent == grants_before) @(posedge tm_clk);
      wait_tm(attempt % 4);
      send_desc(pairs[0], 64);
      wait_descriptors(400);
      wait_quiet(30, 4000);
      config_write(REG_CTRL, 32'h0);
      if (scan_wait + tm_edge - start > 1000)
        model.fail($sformatf("counter_top: attempt %0d turned unbinding off %0d cycles after the write, past the scanner's wait", attempt,
                             scan_wait + tm_edge - start));
      config_write(REG_HOLDOFF, 32'd32);
      $display("[%0t] counter_top: single errors attempt %0d, %0d flags in %0d cycles after the wait, %s", $time, attempt,
               model.count_ecc_corrected - flags_before, tm_edge - start,
               counter_probe.armed[CNT_ECC_CORRECTED] ? "no two in one cycle" : "two in one cycle");
      if (model.count_ecc_corrected - flags_before > 2)
        model.fail($sformatf("counter_top: two single errors gave %0d ECC corrected flags", model.count_ecc_corrected - flags_before));
      model.count_ecc_corrected_visit += 2 - (model.count_ecc_corrected - flags_before);
    end
  endtask

  // Double errors in four banks, read by two grants and two descriptors close together. The
  // descriptors start a few cycles after the first grant is sampled, swept over the attempts. A
  // scanner visit that reads an uncorrectable word poisons the queue as well, so, as for the
  // single errors, the words are damaged and read while the scanner waits for a marking pass.
  task automatic poison_together(int index);
    for (int attempt = 0; attempt < 8 && counter_probe.armed[CNT_ECC_POISON]; attempt++) begin
      int pairs[$];
      int queue[4];
      int highest;
      int scan_wait;
      int grants_before;
      longint start;
      for (int k = 0; k < 4; k++) pairs.push_back(spread_pair(index + 4 * attempt + k));
      bind_pairs(pairs, 64);
      foreach (queue[k]) queue[k] = model.pair_queue(pairs[k]);
      void'(model.queue_history.last(highest));
      scan_wait = 48 * (highest / 4 + 1) + 100;

      // Wait for the marking pass, then damage the four words and read them
      config_write(REG_HOLDOFF, 32'h400);
      config_write(REG_CTRL, 32'h1);
      wait_tm(scan_wait);
      start = tm_edge;
      foreach (queue[k]) begin
        inject_ecc(queue[k], 1);
        wait_tm(20);
        send_desc(pairs[k], 64);
        wait_descriptors(400);
        wait_tm(10);
      end
      for (int k = 2; k < 4; k++) model.latest_binding(pairs[k]).poisoned = 1;
      grants_before = fabric.grants_sent;
      for (int k = 2; k < 4; k++) grant_pair(pairs[k], 1);
      while (fabric.grants_sent == grants_before) @(posedge tm_clk);
      wait_tm(attempt % 4);
      for (int k = 0; k < 2; k++) send_desc(pairs[k], 64);
      wait_descriptors(400);
      wait_quiet(30, 4000);
      config_write(REG_CTRL, 32'h0);
      if (scan_wait + tm_edge - start > 1000)
        model.fail($sformatf("counter_top: double errors attempt %0d turned unbinding off %0d cycles after the write, past the scanner's wait",
                             attempt, scan_wait + tm_edge - start));
      config_write(REG_HOLDOFF, 32'd32);
      poison_expected += 4;
      foreach (pairs[k]) clear_poison(pairs[k]);
      $display("[%0t] counter_top: double errors attempt %0d, %0d cycles after the wait, %s", $time, attempt, tm_edge - start,
               counter_probe.armed[CNT_ECC_POISON] ? "no two in one cycle" : "two in one cycle");
    end
  endtask

  // ---------------------------------------------------------------------
  // Event counters at the top

  task automatic test_counter_top();
    int all[$];
    int multiple[$] = '{CNT_GRANTS_RETURNED, CNT_DEQ, CNT_ECC_CORRECTED, CNT_ECC_POISON};
    longint counts_start[15];
    longint counts_end[15];
    bit [31:0] expected[15];
    bit [31:0] counters[16];
    int bal_expected = 0;
    int drops;
    int needed;

    // With unbinding off the scanner does not look at HOLDOFF, which stays low because a tm_clk
    // reset waits 16 periods of the largest HOLDOFF in force since the last ready cycle
    if (!have_probe("counter_top")) return;
    for (int i = 0; i < 15; i++) all.push_back(i);
    config_write(REG_HOLDOFF, 32'd32);
    config_write(REG_CTRL, 32'h0);
    config_write(REG_THRESHOLD0 + 12'd4, 32'd100);

    // Exact counts just below the top
    wait_quiet(100, 4000);
    $display("[%0t] counter_top: every event counter from 0x%08h", $time, COUNT_BELOW);
    deposit_counters(all, COUNT_BELOW);
    event_counts(counts_start);
    counter_round(5000);
    event_counts(counts_end);
    foreach (expected[i]) begin
      expected[i] = COUNT_BELOW + 32'(counts_end[i] - counts_start[i]);
      if (i == CNT_STALLS) expected[i] = 32'(counts_end[i]);
      if (i != CNT_DROP_NOQUEUE && expected[i] - COUNT_BELOW < 2)
        model.fail($sformatf("counter_top: round gave %s %0d events, at least 2 needed", counter_names[i], expected[i] - COUNT_BELOW));
    end
    expect_counters("counter_top below", expected, counters);

    // Top reached with increments of one, and held
    clear_probe();
    $display("[%0t] counter_top: every event counter from 0x%08h", $time, COUNT_TOP - 1);
    deposit_counters(all, COUNT_TOP - 1);
    counter_round(5100);
    foreach (expected[i]) expected[i] = (i == CNT_DROP_NOQUEUE) ? COUNT_TOP - 1 : COUNT_TOP;
    expect_counters("counter_top by one", expected, counters);
    foreach (expected[i])
      if (i != CNT_DROP_NOQUEUE && (counter_probe.by_one[i] == 0 || counter_probe.held[i] == 0))
        model.fail($sformatf("counter_top: %s reached the top by one %0d times and held %0d increments there", counter_names[i],
                             counter_probe.by_one[i], counter_probe.held[i]));

    // Top passed with increments above one. The probe writes all ones less one into the counter
    // just before the first such increment.
    clear_probe();
    foreach (multiple[i]) counter_probe.armed[multiple[i]] = 1;
    $display("[%0t] counter_top: returned grants, dequeue commands and ECC events two in a cycle", $time);
    returns_together(5200);
    dequeues_together(5300);
    corrected_together(5400);
    poison_together(5500);
    expect_counters("counter_top past", expected, counters);
    foreach (multiple[i])
      if (counter_probe.past_top[multiple[i]] == 0)
        model.fail($sformatf("counter_top: no increment above one reached %s at the top (largest %0d)", counter_names[multiple[i]],
                             counter_probe.largest[multiple[i]]));
    foreach (multiple[i]) counter_probe.armed[multiple[i]] = 0;

    // No free queue: every queue bound, then new pairs
    needed = 1024 - model.open_bindings();
    $display("[%0t] counter_top: binding the %0d free queues", $time, needed);
    deposit_counters('{CNT_DROP_NOQUEUE}, COUNT_BELOW);
    drops = model.count_drop_noqueue;
    for (int i = 0; i < needed + 3; i++) send_desc(spread_pair(6000 + i), 64);
    wait_descriptors(20000);
    wait_quiet(100, 8000);
    expected[CNT_DROP_NOQUEUE] = COUNT_BELOW + 32'(model.count_drop_noqueue - drops);
    if (model.count_drop_noqueue - drops != 3)
      model.fail($sformatf("counter_top: %0d drops for no free queue, expected 3", model.count_drop_noqueue - drops));
    expect_counters("counter_top no queue", expected, counters);
    deposit_counters('{CNT_DROP_NOQUEUE}, COUNT_TOP - 1);
    for (int i = 0; i < 3; i++) send_desc(spread_pair(7100 + i), 64);
    wait_descriptors(2000);
    wait_quiet(100, 4000);
    expected[CNT_DROP_NOQUEUE] = COUNT_TOP;
    expect_counters("counter_top all", expected, counters);

    // A fab_clk reset leaves the counters and the snapshot at the top. The resets of case J come
    // right after a write of CREDIT_UNIT.
    config_write_then_reset(5);
    for (int i = 0; i < 15; i++) reg_expect(REG_COUNTERS + 12'(4 * i), COUNT_TOP, "counter_top: snapshot after a fab_clk reset");
    wait_quiet(100, 20000);
    expect_counters("counter_top after fab_clk reset", expected, counters);

    // A tm_clk reset clears them, and BAL_LOST still takes the lost balances
    foreach (model.bindings[i]) if (model.bindings[i].open) bal_expected += int'(model.residual(model.bindings[i]));
    $display("[%0t] counter_top: tm_rst_n alone, %0d credits of balance held", $time, bal_expected);
    counter_reads_across_reset(COUNT_TOP);
    release_tm_reset();
    reg_expect(REG_COUNTERS, 32'h0, "counter_top I: counter read after the tm_clk reset, before a SNAPSHOT");
    foreach (expected[i]) expected[i] = 0;
    expect_counters("counter_top after tm_clk reset", expected, counters);
    if (counters[CNT_BAL_LOST] != bal_expected)
      model.fail($sformatf("counter_top: BAL_LOST %0d, expected %0d", counters[CNT_BAL_LOST], bal_expected));

    // Counting starts again from zero
    send_desc(spread_pair(7200), 64);
    wait_descriptors(400);
    wait_quiet(60, 2000);
    expected[CNT_DESC] = 1;
    expected[CNT_ENQ_OK] = 1;
    expected[CNT_BINDS] = 1;
    expected[CNT_STATUS] = 1;
    expect_counters("counter_top counting again", expected, counters);
  endtask

  // ---------------------------------------------------------------------
  // GRANT_LOST at the top

  task automatic test_grant_lost_top();
    bit [31:0] start = 32'hFFFEFFFB;
    bit [31:0] value;
    longint total = 0;
    int pairs[$];

    if (!have_probe("grant_lost_top")) return;

    // Exact sum with a carry into the upper half
    deposit_counters('{SLOT_GRANT_LOST}, start);
    hold_tm_reset();
    send_discarded('{16383, 1, 8192, 4096, 3, 2}, total);
    reg_expect(REG_GRANT_LOST, start + 32'(total), "grant_lost_top: exact sum");

    // Top reached by one, and held
    deposit_counters('{SLOT_GRANT_LOST}, COUNT_TOP - 2);
    send_discarded('{1}, total);
    reg_expect(REG_GRANT_LOST, COUNT_TOP - 1, "grant_lost_top: one below the top");
    send_discarded('{1, 1, 1}, total);
    reg_expect(REG_GRANT_LOST, COUNT_TOP, "grant_lost_top: top reached by one");

    // Top passed by a large grant, then held
    deposit_counters('{SLOT_GRANT_LOST}, COUNT_TOP - 16000);
    send_discarded('{16383}, total);
    reg_expect(REG_GRANT_LOST, COUNT_TOP, "grant_lost_top: top passed by 16383");
    send_discarded('{16383, 2}, total);
    reg_expect(REG_GRANT_LOST, COUNT_TOP, "grant_lost_top: top held");
    release_tm_reset();
    reg_expect(REG_GRANT_LOST, COUNT_TOP, "grant_lost_top: top after a tm_clk reset");

    // Both sources in one cycle: grants left in the grant FIFO behind a held dequeue output are
    // flushed by a tm_clk reset while new grants are discarded on arrival
    config_write(REG_CTRL, 32'h0);
    config_write(REG_HOLDOFF, 32'd32);
    for (int k = 0; k < 4; k++) pairs.push_back(spread_pair(5600 + k));
    foreach (pairs[k]) repeat (2) send_desc(pairs[k], 16320);
    wait_descriptors(2000);
    wait_quiet(60, 4000);
    deposit_counters('{SLOT_GRANT_LOST}, 32'h1000);
    counter_probe.armed_sum = 1;
    model.exact = 0;
    packet_buffer.deq_low_until = tm_edge + 1000000;
    for (int i = 0; i < 40; i++) grant_pair(pairs[i % 4], 1);
    wait_tm(300);
    $display("[%0t] grant_lost_top: dequeue output held, %0d grants still waiting at the fabric", $time, fabric.explicit_q.size());
    if (fabric.explicit_q.size() == 0) model.fail("grant_lost_top: the grant FIFO did not fill behind the held dequeue output");
    fork
      begin
        #(0.13ns);
        tm_rst_n = 0;
        packet_buffer.discard_window = 1;
        wait_tm(6);
        model.tm_reset();
        model.void_grants = 1;
      end
      begin
        // Later grants carry the largest credits
        wait_tm(2);
        while (fabric.explicit_q.size() > 0) void'(fabric.explicit_q.pop_back());
        for (int i = 0; i < 24; i++) fabric.explicit_q.push_back(make_grant(DISCARD_PAIR, 0, 16383, 1'b1));
      end
    join
    wait_tm(200);
    packet_buffer.deq_low_until = 0;
    while (fabric.explicit_q.size() > 0 || fabric.grant_credits != 16) @(posedge tm_clk);
    release_tm_reset();
    model.exact = 1;
    $display("[%0t] grant_lost_top: both sources on %0d edges, %0d of them past the top", $time, counter_probe.sums,
             counter_probe.sums_past_top);
    if (counter_probe.sums_past_top == 0) model.fail("grant_lost_top: no cycle added both sources across the top");
    reg_expect(REG_GRANT_LOST, COUNT_TOP, "grant_lost_top: top passed by two sources");

    // A fab_clk reset alone clears it, and counting starts again
    #(0.17ns);
    fab_rst_n = 0;
    wait_fab(10);
    model.fab_reset();
    #(0.29ns);
    fab_rst_n = 1;
    reg_expect(REG_GRANT_LOST, 32'h0, "grant_lost_top: after a fab_clk reset");
    wait_quiet(100, 4000);
    total = 0;
    hold_tm_reset();
    send_discarded('{5}, total);
    release_tm_reset();
    reg_expect(REG_GRANT_LOST, 32'd5, "grant_lost_top: counting again");
  endtask
