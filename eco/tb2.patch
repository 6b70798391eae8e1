diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -123,9 +123,9 @@
    * - ``tm_reset``
      - ``tm_rst_n`` alone in mid-traffic, a grant issued before the reset delivered after it, ``THRESHOLD3`` written before the reset applied after it
    * - ``fab_reset``
-     - ``fab_rst_n`` alone, idle and in mid-traffic
+     - ``fab_rst_n`` alone, idle and in mid-traffic, then case K: resets with grants held in the grant FIFO
    * - ``ecc``
-     - no same-bank stall with descriptors alone, single and double errors injected through AHB, a single error in every bank with and without a balance, poison and ``POISON_CLEAR`` (with reserved bit 16 set while a single error waits), a double error in every bank held through scanner visits, then case P: two ``POISON_CLEAR`` writes that meet
+     - no same-bank stall with descriptors alone, single and double errors injected through AHB, a single error in every bank with and without a balance, poison and ``POISON_CLEAR`` (with reserved bit 16 set while a single error waits), a double error in every bank held through scanner visits, then case P: two ``POISON_CLEAR`` writes that meet. Then, each after a ``tm_clk`` reset, the cases of release 2.1: U, a single error written by the grant that drains its queue, Q, a second ``POISON_CLEAR`` in every cycle of the scanner's work on the first, and V, a scanner visit and a descriptor or grant of one queue across the forwarding distance
    * - ``exhaust``
      - free-queue exhaustion and reuse, then case T with no free queue, its last trial with a ``POISON_CLEAR``
    * - ``credits``
@@ -236,6 +236,79 @@
 ``ecc`` run ends with a double error that a grant meets first, whose credits
 must be returned.
 
+Release 2.1 cases
+-----------------
+
+The ``ecc`` run ends with three cases of release 2.1. Each starts with a
+``tm_clk`` reset, because the scanner then covers only the rows bound since,
+and because its first marking pass starts ``HOLDOFF`` cycles after the
+release.
+
+``ecc`` U binds one queue with a backlog of one credit, posts a single error
+and sends a grant of 3, whose write takes the error. Nothing else is sent to
+the queue. With ``HOLDOFF`` at 400 the queue must unbind within two marking
+passes of the grant (1,000 cycles), with a return of its balance of 2, and the
+corrected counter must grow by exactly one with no flag, since the visit that
+corrects the error releases nothing.
+
+``ecc`` Q sets ``HOLDOFF`` to 1,400, so the scanner sits idle from the end of
+initialization until its first marking pass. Each trial resets ``tm_clk``,
+binds and poisons two queues, writes the first clear into that idle wait, and
+writes the second at a swept time around the start of the pass. The time moves
+by whole ``tm_clk`` cycles and, within a cycle, by a stretch of ``fab_clk`` of
+a quarter ``tm_clk`` period, because a step of one ``fab_clk`` cycle alone
+misses cycles. The 48 trials start from an estimate of the way from AHB to the
+scanner, four ``fab_clk`` and four ``tm_clk`` cycles, so that they cover the
+scanner's window at every clock pair. In every trial the later queue must
+unbind with a return of zero. The earlier one must either unbind with a
+return of zero or stay poisoned, so that its next descriptor is dropped for
+uncorrectable state, and the unbinds counter must count exactly the unbinds
+seen.
+
+``ecc`` V binds nine queues over three reverse-map rows and runs the scanner
+without marking, passes back to back. Over one row the visits come every four
+cycles and each takes its word forwarded from the one before, so that none
+reads the stored error. Each trial posts a single error, sends the
+descriptor that writes it, and 6 to 25 cycles later a second descriptor, or
+a grant of one credit with ``fab_clk`` stretched by a quarter period per round.
+The offsets are swept six times. Whichever reads the word first, the visit or
+the stream operation, the corrected counter must grow by exactly one, with at
+most one flag.
+
+In a scratch run with a display inside the design at each of the three clock
+pairs of *Clock pairs*, the second clear of Q reached the scanner in every
+cycle of its seven-cycle window, from the read of the first clear's row
+through the capture cycle to the unbind's result. The stream operations of V
+read the word at offsets of 2 to 12 cycles after the correcting visit, 2 to 5
+of them forwarded, and before it. No trial placed one exactly one cycle behind
+the visit, where the word would come from the update stage.
+
+Grants held through a fabric reset
+----------------------------------
+
+``fab_reset`` K holds the dequeue output low and sends 40 grants of one
+credit to four queues with large backlogs, so that the dequeue output, the
+grant stages before admission and the grant FIFO fill and the fabric runs out
+of grant-link credits. It then resets ``fab_clk`` alone and reads ``HOLDOFF``
+in the first cycle after the reset. Once the output is released, the grants
+that had left the FIFO may still issue commands, which are at most the eight
+of the dequeue output and three in the stages before admission. More than 11
+commands fail the case, and so does a grant-link credit returned for a
+discarded grant. Twenty new grants must then each issue one dequeue command,
+and the fabric must hold its 16 grant-link credits again when idle. The 14
+trials hold the reset for 8 to 14 ``fab_clk`` cycles and start it at different
+``fab_clk`` edges, so that the flush handshake of the grant FIFO meets
+``tm_clk`` at many phases. At 0.8 / 1.25 ns every trial takes 26 grants, and
+10 commands follow the reset.
+
+Case K fails on a design whose grant FIFO holds its flush request for one
+cycle only (``voqm_async_fifo.sv:140``, ``wr_flush_req`` stuck at 0 in its
+hold term), which the rest of ``fab_reset`` misses at 0.8 / 1.25 ns. In a
+scratch copy with that change, the four-state simulator saw 24 dequeue
+commands after the reset of trial 1, and the fabric's grant-link credits stayed
+at 0. The sign-off command's mutant check counts the mutant caught by
+``fab_reset``.
+
 Counter testbench
 -----------------
 
@@ -285,8 +358,8 @@
      - 2: a grant's release and a scanner release
      - scanner releases of queues holding balance and backlog while grants stream to other queues
    * - 0x0B0 ECC corrected, 0x0B4 ECC poison
-     - 2: an enqueue and a grant update in two banks (scanner visits are not counted)
-     - damaged words in eight banks, read by four grants and four descriptors close together
+     - 2: an enqueue and a grant update in two banks, and for ECC corrected 3 with a scanner visit in a third
+     - ECC corrected: two damaged words in two banks while the scanner waits for a marking pass, read by a descriptor and a grant in one cycle. ECC poison: damaged words in eight banks, read by four grants and four descriptors close together
    * - 0x024 ``GRANT_LOST``
      - 32,766: two grants of 16,383
      - a ``tm_clk`` reset that flushes grants held in the grant FIFO behind a held dequeue output while new grants are discarded on arrival
@@ -323,6 +396,16 @@
 Limits
 ------
 
+* In release 2.1 a scanner visit corrects a single error before a later
+  descriptor or grant reads it. ``counter_top`` therefore damages the two
+  words of each ECC corrected attempt while the scanner waits. It turns
+  unbinding on with ``HOLDOFF`` at 1,024, waits two passes (at most 24 cycles
+  a row of bound queues, which it fails above 600 cycles), damages both words
+  and reads them, and turns unbinding off within 1,000 cycles of the write,
+  before a second marking pass could unbind a queue. That the scanner then
+  waits until its next marking pass is taken from the design, not from the
+  interface. With the same attempts and unbinding left off, four of the first
+  five attempts lost an error to a visit (scratch run at 0.8 / 1.25 ns).
 * The event counters cannot reach the top through the ports within a run.
   ``GRANT_LOST`` can, with about 262,200 discarded grants of 16,383 credits,
   which is 328 us of ``fab_clk``. At the 14 us a second that Verilator gives in
@@ -372,10 +455,8 @@
   200 cycles, so that the marking pass started by the write of ``CTRL`` ends
   within the 400 cycles before the clears. A clear that reached the scanner
   before the second was written would unbind the earlier queue, and the case
-  would fail. The case does not place a clear while the scanner works on the
-  previous one. A diagnostic run that forced the second clear into the
-  design in those cycles found both clears dropped, or the earlier one done
-  and the later dropped (run 27), which the interface does not give.
+  would fail. Case Q places the second clear in every cycle in which the
+  scanner works on the first.
 * Case S cannot see whether the last status was still in the status queue or
   marked unsent when the queue unbound, only that none followed the return.
 * Exact checks of commands, statuses and unbind balances assume that the
@@ -397,9 +478,17 @@
 * A single error can be overwritten by a later write of its queue before any
   operation reads it back, so the ``ecc`` cases in every bank and after
   ``POISON_CLEAR`` expect at most one correction, no drop, and no correction
-  on the enqueue that writes the error. On the simulated RTL some of those
-  errors produce no correction flag at all. The bench does not see which
-  write removed them.
+  on the enqueue that writes the error. The bench does not see which write
+  removed an error. Where the operations are far enough apart that none can
+  (the first single errors of ``ecc``, U and V), the corrected counter must
+  count each error exactly once.
+* A scanner visit reports its correction only in a dequeue command that it
+  issues. Over a whole run the bench therefore holds the corrected counter
+  between the flags it saw and the single errors posted through
+  ``ECC_INJECT``, not to an exact figure.
+* In the per-bank single errors of ``ecc``, the grant waits for the scanner's
+  release of the queue's balance, because the bench cannot match a scanner
+  release to its queue while a grant of that queue is in flight.
 
 Mutant survivors
 ----------------
diff -ruN a/tb/voqm_ref_model.sv b/tb/voqm_ref_model.sv
--- a/tb/voqm_ref_model.sv
+++ b/tb/voqm_ref_model.sv
@@ -173,6 +173,18 @@
     int unsigned count_ecc_corrected = 0;
     int unsigned count_ecc_corrected_enq = 0;
 
+    // Single errors posted through ECC_INJECT, and those that the bench knows a scanner visit
+    // corrected without a dequeue command. The corrected counter counts each single error that a
+    // read corrects once, so it lies between the flags seen and the single errors posted.
+    int unsigned count_single_injected = 0;
+    int unsigned count_ecc_corrected_visit = 0;
+
+    function void check_corrected(string what, longint counted, longint flags, longint injected);
+      if (counted < flags || counted > injected)
+        fail($sformatf("%s: corrected counter grew by %0d with %0d ECC corrected flags and %0d single errors posted, expected %0d to %0d",
+                       what, counted, flags, injected, flags, injected));
+    endfunction
+
     // Queues given a double-bit error through ECC_INJECT since their last bind
     bit double_injected[int];
 
diff -ruN a/tb/voqm_tb.sv b/tb/voqm_tb.sv
--- a/tb/voqm_tb.sv
+++ b/tb/voqm_tb.sv
@@ -329,6 +329,7 @@
     bit error;
     ahb_transfer(1, address, 3'd2, value, rdata, error);
     if (error) model.fail($sformatf("AHB write of 0x%03h ended with ERROR", address));
+    if (!error && address == REG_ECC_INJECT && !value[16]) model.count_single_injected++;
   endtask
 
   task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
@@ -375,6 +376,11 @@
     for (int i = 0; i < 16; i++) reg_read(REG_COUNTERS + 12'(4 * i), counters[i]);
   endtask
 
+  task automatic read_counter(input int index, output bit [31:0] value);
+    reg_write(REG_SNAPSHOT, 32'h1);
+    reg_read(REG_COUNTERS + 12'(4 * index), value);
+  endtask
+
   // ---------------------------------------------------------------------
   // Run control
 
@@ -596,12 +602,14 @@
   // ---------------------------------------------------------------------
   // Tests
 
+  // Cycle limit of a run, which a run can raise
+  int watchdog_cycles = 120000;
+
   `include "voqm_tb_tests.svh"
   `include "voqm_tb_cases.svh"
   `include "voqm_tb_counters.svh"
 
   // Watchdog
-  int watchdog_cycles = 120000;
   always @(posedge tm_clk) begin
     if (tm_edge > watchdog_cycles) begin
       model.fail($sformatf("watchdog: run %s passed %0d tm_clk cycles", test_name, watchdog_cycles));
diff -ruN a/tb/voqm_tb_cases.svh b/tb/voqm_tb_cases.svh
--- a/tb/voqm_tb_cases.svh
+++ b/tb/voqm_tb_cases.svh
@@ -949,3 +949,222 @@
     config_write(REG_CTRL, 32'h0);
     config_write(REG_HOLDOFF, 32'd16);
   endtask
+
+  // ---------------------------------------------------------------------
+  // Case Q: a second POISON_CLEAR swept across the scanner's work on the first
+
+  // Reset the tm_clk domain and return the edge of the release, from which the scanner's first
+  // marking pass is HOLDOFF cycles away
+  task automatic restart_tm(output longint release_edge);
+    hold_tm_reset();
+    wait_tm(8);
+    #(0.21ns);
+    tm_rst_n = 1;
+    release_edge = tm_edge;
+    packet_buffer.discard_window = 0;
+    wait_initialized(release_edge);
+    wait_fab(8);
+    model.void_grants = 0;
+  endtask
+
+  task automatic case_clear_window(int trials);
+    localparam int HOLDOFF = 1400;
+    int pairs[2];
+    int queue[2];
+    int keys[2];
+    bit [31:0] counters[16];
+    longint release_edge;
+    longint start;
+    int unbinds_before;
+    int earlier_unbound = 0;
+    int drops_before;
+    int latency;
+
+    // The scanner sits idle from initialization until its first marking pass, so the first clear
+    // waits there. The second is written at a swept time around the start of that pass, a quarter
+    // of a tm_clk cycle apart, the fab_clk edge being delayed by the stretch.
+    // Estimate the write's way to the scanner: about four fab_clk cycles of AHB transfer and three
+    // tm_clk edges of crossing
+    latency = (4 * fab_period_ps + 4 * tm_period_ps - 1) / tm_period_ps;
+    config_write(REG_CTRL, 32'h1);
+    config_write(REG_HOLDOFF, 32'(HOLDOFF));
+    $display("[%0t] ecc Q: %0d pairs of POISON_CLEAR writes across the scanner's work on the first", $time, trials);
+    for (int trial = 0; trial < trials; trial++) begin
+      int lead = latency - 3 - trial / 4;
+      restart_tm(release_edge);
+      unbinds_before = model.count_unbinds;
+
+      // Bind and poison two queues
+      foreach (pairs[k]) pairs[k] = spread_pair(7400 + 2 * trial + k);
+      foreach (pairs[k]) send_desc(pairs[k], 64);
+      wait_descriptors(400);
+      wait_tm(20);
+      // One injection waits at a time, so each is written before the next is posted
+      foreach (pairs[k]) begin
+        queue[k] = model.pair_queue(pairs[k]);
+        inject_ecc(queue[k], 1);
+        wait_tm(40);
+        send_desc(pairs[k], 64);
+        wait_descriptors(400);
+        wait_tm(30);
+      end
+      foreach (pairs[k]) send_desc(pairs[k], 64);
+      wait_descriptors(400);
+      wait_tm(30);
+      foreach (pairs[k]) begin
+        keys[k] = model.key(pairs[k], model.pair_epoch(pairs[k]));
+        if (!model.latest_binding(pairs[k]).poisoned) model.fail($sformatf("ecc Q: trial %0d, queue %0d not poisoned", trial, queue[k]));
+      end
+
+      // First clear into the idle wait, second around the start of the marking pass
+      reg_write(REG_POISON_CLEAR, 32'(queue[0]));
+      if (tm_edge > release_edge + HOLDOFF - 60)
+        model.fail($sformatf("ecc Q: trial %0d, first clear written %0d cycles after the release, too late for the idle wait", trial,
+                             tm_edge - release_edge));
+      while (tm_edge < release_edge + HOLDOFF - lead) @(posedge tm_clk);
+      fab_stretch_ps = (trial % 4) * tm_period_ps / 4;
+      $display("[%0t] ecc Q: trial %0d, second clear, queue %0d, written %0d cycles before the pass with fab_clk %0d ps later", $time, trial,
+               queue[1], lead, fab_stretch_ps);
+      reg_write(REG_POISON_CLEAR, 32'(queue[1]));
+
+      // The later clear is always done
+      start = tm_edge;
+      while (model.pair_bound(pairs[1]) && tm_edge - start < 3000) @(posedge tm_clk);
+      wait_quiet(60, 4000);
+      if (model.pair_bound(pairs[1]))
+        model.fail($sformatf("ecc Q: trial %0d, the later POISON_CLEAR, queue %0d, sent no return", trial, queue[1]));
+      else if (!model.returned.exists(keys[1]) || model.returned[keys[1]] != 0)
+        model.fail($sformatf("ecc Q: trial %0d, POISON_CLEAR of queue %0d returned credits, expected a return of zero", trial, queue[1]));
+
+      // The earlier queue is unbound with a return of zero, or still poisoned
+      if (model.pair_bound(pairs[0])) begin
+        drops_before = model.count_drop_ecc;
+        send_desc(pairs[0], 64);
+        wait_descriptors(400);
+        wait_quiet(60, 4000);
+        if (model.pair_queue(pairs[0]) != queue[0] || model.count_drop_ecc != drops_before + 1)
+          model.fail($sformatf("ecc Q: trial %0d, queue %0d of the earlier clear neither unbound nor still poisoned", trial, queue[0]));
+      end else begin
+        earlier_unbound++;
+        if (!model.returned.exists(keys[0]) || model.returned[keys[0]] != 0)
+          model.fail($sformatf("ecc Q: trial %0d, POISON_CLEAR of queue %0d returned credits, expected a return of zero", trial, queue[0]));
+      end
+
+      // Each unbind counted
+      snapshot_counters(counters);
+      if (counters[CNT_UNBINDS] != model.count_unbinds - unbinds_before)
+        model.fail($sformatf("ecc Q: trial %0d, unbinds counter %0d, bench saw %0d unbinds", trial, counters[CNT_UNBINDS],
+                             model.count_unbinds - unbinds_before));
+    end
+    $display("[%0t] ecc Q: %0d trials, earlier queue unbound too in %0d", $time, trials, earlier_unbound);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Case V: a scanner visit that corrects a single error, and a descriptor or grant of the same
+  // queue swept across the forwarding distance
+
+  task automatic case_visit_forward(int offsets, int rounds);
+    int pair = spread_pair(7600);
+    int others[$];
+    int queue;
+    longint release_edge;
+    bit [31:0] counted_before;
+    bit [31:0] counted;
+    int flags_before;
+
+    // Back-to-back passes over three bound rows visit the queue every 20 cycles or so. Over one
+    // row the visits would come every 4 cycles, each taking its word from the one before, so that
+    // none would read the stored error.
+    restart_tm(release_edge);
+    config_write(REG_CTRL, 32'h0);
+    config_write(REG_HOLDOFF, 32'hFFFFF);
+    send_desc(pair, 64);
+    wait_descriptors(400);
+    wait_tm(40);
+    queue = model.pair_queue(pair);
+    for (int k = 0; k < 8; k++) others.push_back(spread_pair(7610 + k));
+    bind_pairs(others, 64);
+    $display("[%0t] ecc V: single errors on queue %0d, read by a visit and by a descriptor or grant %0d to %0d cycles apart", $time,
+             queue, 6, 6 + offsets - 1);
+    for (int trial = 0; trial < 2 * offsets * rounds; trial++) begin
+      bit by_grant = trial >= offsets * rounds;
+      int offset = trial % offsets;
+
+      // The descriptor that writes the error, then the operation under test
+      read_counter(CNT_ECC_CORRECTED, counted_before);
+      reg_write(REG_ECC_INJECT, 32'(queue));
+      wait_tm(40 + trial % 7);
+      flags_before = model.count_ecc_corrected;
+      send_desc(pair, 64);
+      wait_descriptors(200);
+      wait_tm(6 + offset);
+      if (by_grant) begin
+        fab_stretch_ps = ((trial / offsets) % 4) * tm_period_ps / 4;
+        grant_pair(pair, 1);
+      end else begin
+        send_desc(pair, 64);
+      end
+      wait_quiet(60, 4000);
+
+      // Counted exactly once, whichever read it first
+      read_counter(CNT_ECC_CORRECTED, counted);
+      if (counted != counted_before + 1 || model.count_ecc_corrected > flags_before + 1)
+        model.fail($sformatf("ecc V: %s %0d cycles after the write of the error: counted %0d times with %0d flags, expected once with at most one",
+                             by_grant ? "grant" : "descriptor", 6 + offset, counted - counted_before, model.count_ecc_corrected - flags_before));
+      if (model.count_ecc_corrected == flags_before) model.count_ecc_corrected_visit++;
+    end
+    $display("[%0t] ecc V: %0d errors, %0d counted by a visit alone", $time, 2 * offsets * rounds, model.count_ecc_corrected_visit);
+    config_write(REG_CTRL, 32'h1);
+  endtask
+
+  // ---------------------------------------------------------------------
+  // Case U: a single error written by the grant that drains its queue, then no traffic
+
+  task automatic case_drained_error();
+    localparam int HOLDOFF = 400;
+    int pair = spread_pair(7700);
+    int queue;
+    int key;
+    longint start;
+    bit [31:0] counted_before;
+    bit [31:0] counted;
+    int flags_before;
+    int limit;
+    longint release_edge;
+
+    restart_tm(release_edge);
+    config_write(REG_CTRL, 32'h1);
+    config_write(REG_HOLDOFF, 32'(HOLDOFF));
+    send_desc(pair, 64);
+    wait_descriptors(400);
+    wait_tm(40);
+    queue = model.pair_queue(pair);
+    key = model.key(pair, model.pair_epoch(pair));
+    $display("[%0t] ecc U: single error on queue %0d written by the grant that drains it", $time, queue);
+
+    // A grant of 3 credits releases the one of backlog and leaves 2, and its write takes the error
+    read_counter(CNT_ECC_CORRECTED, counted_before);
+    flags_before = model.count_ecc_corrected;
+    reg_write(REG_ECC_INJECT, 32'(queue));
+    wait_tm(40);
+    grant_pair(pair, 3);
+    start = tm_edge;
+
+    // Two idle visits at least HOLDOFF apart unbind it, so two marking passes after the grant
+    limit = 2 * HOLDOFF + 200;
+    while (model.pair_bound(pair) && tm_edge - start < 4 * limit) @(posedge tm_clk);
+    $display("[%0t] ecc U: queue %0d %s %0d cycles after the grant, limit %0d", $time, queue, model.pair_bound(pair) ? "still bound" : "unbound",
+             tm_edge - start, limit);
+    if (model.pair_bound(pair) || tm_edge - start > limit)
+      model.fail($sformatf("ecc U: drained queue %0d with a corrected error not unbound within %0d cycles of its grant, HOLDOFF %0d", queue,
+                           limit, HOLDOFF));
+    else if (!model.returned.exists(key) || model.returned[key] != 2)
+      model.fail($sformatf("ecc U: unbind of queue %0d returned %0d credits, expected its balance of 2", queue,
+                           model.returned.exists(key) ? model.returned[key] : -1));
+    wait_quiet(60, 4000);
+    read_counter(CNT_ECC_CORRECTED, counted);
+    if (counted != counted_before + 1 || model.count_ecc_corrected != flags_before)
+      model.fail($sformatf("ecc U: error counted %0d times with %0d flags, expected once with none", counted - counted_before,
+                           model.count_ecc_corrected - flags_before));
+    model.count_ecc_corrected_visit++;
+  endtask
diff -ruN a/tb/voqm_tb_counters.svh b/tb/voqm_tb_counters.svh
--- a/tb/voqm_tb_counters.svh
+++ b/tb/voqm_tb_counters.svh
@@ -154,7 +154,7 @@
     counts[CNT_UNBINDS] = model.count_unbinds;
     counts[CNT_RETURNS] = fabric.returns_seen;
     counts[CNT_STATUS] = fabric.statuses_seen;
-    counts[CNT_ECC_CORRECTED] = model.count_ecc_corrected;
+    counts[CNT_ECC_CORRECTED] = model.count_ecc_corrected + model.count_ecc_corrected_visit;
     counts[CNT_ECC_POISON] = poison_expected;
     counts[CNT_STALLS] = counter_probe.value[CNT_STALLS];
   endfunction
@@ -197,21 +197,22 @@
     wait_descriptors(400);
     wait_tm(30);
 
-    // Single errors, each written by one descriptor and corrected for the next. A scanner write
-    // can take the error and remove it unseen, so the injection is repeated until one is reported.
+    // Single errors, each written by one descriptor and corrected by the next or by a scanner
+    // visit in the 30 cycles before it. Either read counts it once, but a visit that issues no
+    // dequeue command carries no flag, so an error without one is taken as the visit's.
     for (int k = 0; k < 2; k++) begin
       int corrected_before = model.count_ecc_corrected;
-      for (int attempt = 0; attempt < 4 && model.count_ecc_corrected == corrected_before; attempt++) begin
-        reg_write(REG_ECC_INJECT, 32'(queue[k]));
-        wait_tm(40);
-        repeat (2) begin
-          send_desc(pairs[k], 64);
-          wait_descriptors(400);
-          wait_tm(30);
-        end
+      reg_write(REG_ECC_INJECT, 32'(queue[k]));
+      wait_tm(40);
+      repeat (2) begin
+        send_desc(pairs[k], 64);
+        wait_descriptors(400);
+        wait_tm(30);
       end
-      if (model.count_ecc_corrected == corrected_before)
-        model.fail($sformatf("counter round: four single errors on queue %0d gave no ECC corrected flag", queue[k]));
+      if (model.count_ecc_corrected > corrected_before + 1)
+        model.fail($sformatf("counter round: one single error on queue %0d gave %0d ECC corrected flags", queue[k],
+                             model.count_ecc_corrected - corrected_before));
+      if (model.count_ecc_corrected == corrected_before) model.count_ecc_corrected_visit++;
     end
 
     // Double errors, each written by one descriptor and met by the next
@@ -237,8 +238,8 @@
     fabric.filter_enable = 0;
 
     // A grant that releases every byte, a grant of type 0 and one of an old epoch
-    // The grant takes the backlog from the model, because every injection that gave no corrected
-    // flag left two more packets in the queue, and a smaller grant would keep it from unbinding.
+    // The grant takes the backlog from the model, since a smaller one would keep the queue from
+    // unbinding.
     grant_pair(pairs[1], model.pair_backlog(pairs[1]));
     fabric.explicit_q.push_back(make_grant(pairs[0], fabric.epoch[pairs[0]], 2, 1'b0));
     fabric.explicit_q.push_back(make_grant(pairs[1], (fabric.epoch[pairs[1]] + 9) & 15, 2, 1'b1));
@@ -304,11 +305,76 @@
     wait_quiet(100, 8000);
   endtask
 
-  // Damaged words in eight banks, read by four grants and four descriptors close together. The
+  // Single errors in two banks, one read by a descriptor and one by a grant in the same cycle
+  // Scanner visits correct single errors, so each attempt damages its two words while the scanner
+  // waits for a marking pass. With unbinding on and HOLDOFF at 1,024, the scanner finishes the
+  // pass under way, makes one marking pass and then waits 1,024 cycles. Unbinding goes off again
+  // before the next marking pass, which would unbind the queues that the first found idle.
+  task automatic corrected_together(int index);
+    int highest;
+    int scan_wait;
+    longint start;
+
+    // Cover the pass under way and the marking pass. Visits that may release credits go one at a
+    // time, about four cycles apart, so a pass takes at most 24 cycles a row of bound queues.
+    void'(model.queue_history.last(highest));
+    scan_wait = 48 * (highest / 4 + 1) + 100;
+    $display("[%0t] counter_top: single errors in the scanner's wait, queues up to %0d bound, %0d cycles for two passes", $time,
+             highest, scan_wait);
+    if (scan_wait > 600) model.fail($sformatf("counter_top: two scanner passes may take %0d cycles, too long for its wait", scan_wait));
+
+    for (int attempt = 0; attempt < 8 && counter_probe.armed[CNT_ECC_CORRECTED]; attempt++) begin
+      int pairs[$];
+      int queue[2];
+      int grants_before;
+      int flags_before;
+      for (int k = 0; k < 2; k++) pairs.push_back(spread_pair(index + 2 * attempt + k));
+      bind_pairs(pairs, 64);
+      foreach (queue[k]) queue[k] = model.pair_queue(pairs[k]);
+      if ((queue[0] & 3) == (queue[1] & 3))
+        model.fail($sformatf("counter_top: queues %0d and %0d of attempt %0d share a bank", queue[0], queue[1], attempt));
+
+      // Wait for the marking pass, then damage both words
+      config_write(REG_HOLDOFF, 32'h400);
+      config_write(REG_CTRL, 32'h1);
+      wait_tm(scan_wait);
+      start = tm_edge;
+      flags_before = model.count_ecc_corrected;
+      foreach (queue[k]) begin
+        reg_write(REG_ECC_INJECT, 32'(queue[k]));
+        wait_tm(40);
+        send_desc(pairs[k], 64);
+        wait_descriptors(400);
+        wait_tm(10);
+      end
+
+      // The grant's update falls two to three cycles after a descriptor's accepted with it, swept
+      // over the attempts
+      grants_before = fabric.grants_sent;
+      grant_pair(pairs[1], 1);
+      while (fabric.grants_sent == grants_before) @(posedge tm_clk);
+      wait_tm(attempt % 4);
+      send_desc(pairs[0], 64);
+      wait_descriptors(400);
+      wait_quiet(30, 4000);
+      config_write(REG_CTRL, 32'h0);
+      if (scan_wait + tm_edge - start > 1000)
+        model.fail($sformatf("counter_top: attempt %0d turned unbinding off %0d cycles after the write, past the scanner's wait", attempt,
+                             scan_wait + tm_edge - start));
+      config_write(REG_HOLDOFF, 32'hFFFFF);
+      $display("[%0t] counter_top: single errors attempt %0d, %0d flags in %0d cycles after the wait, %s", $time, attempt,
+               model.count_ecc_corrected - flags_before, tm_edge - start,
+               counter_probe.armed[CNT_ECC_CORRECTED] ? "no two in one cycle" : "two in one cycle");
+      if (model.count_ecc_corrected - flags_before > 2)
+        model.fail($sformatf("counter_top: two single errors gave %0d ECC corrected flags", model.count_ecc_corrected - flags_before));
+      model.count_ecc_corrected_visit += 2 - (model.count_ecc_corrected - flags_before);
+    end
+  endtask
+
+  // Double errors in eight banks, read by four grants and four descriptors close together. The
   // descriptors start a few cycles after the first grant is sampled, swept over the attempts.
-  task automatic errors_together(int index, bit double_error);
-    int slot = double_error ? CNT_ECC_POISON : CNT_ECC_CORRECTED;
-    for (int attempt = 0; attempt < 8 && counter_probe.armed[slot]; attempt++) begin
+  task automatic poison_together(int index);
+    for (int attempt = 0; attempt < 8 && counter_probe.armed[CNT_ECC_POISON]; attempt++) begin
       int pairs[$];
       int queue[8];
       int grants_before;
@@ -316,14 +382,13 @@
       bind_pairs(pairs, 64);
       foreach (queue[k]) begin
         queue[k] = model.pair_queue(pairs[k]);
-        if (double_error) inject_ecc(queue[k], 1);
-        else reg_write(REG_ECC_INJECT, 32'(queue[k]));
+        inject_ecc(queue[k], 1);
         wait_tm(40);
         send_desc(pairs[k], 64);
         wait_descriptors(400);
         wait_tm(30);
       end
-      if (double_error) for (int k = 4; k < 8; k++) model.latest_binding(pairs[k]).poisoned = 1;
+      for (int k = 4; k < 8; k++) model.latest_binding(pairs[k]).poisoned = 1;
       grants_before = fabric.grants_sent;
       for (int k = 4; k < 8; k++) grant_pair(pairs[k], 1);
       while (fabric.grants_sent == grants_before) @(posedge tm_clk);
@@ -331,12 +396,10 @@
       for (int k = 0; k < 4; k++) send_desc(pairs[k], 64);
       wait_descriptors(400);
       wait_quiet(60, 4000);
-      if (double_error) begin
-        poison_expected += 8;
-        foreach (pairs[k]) clear_poison(pairs[k]);
-      end
-      $display("[%0t] counter_top: %s attempt %0d, %s", $time, double_error ? "double errors" : "single errors", attempt,
-               counter_probe.armed[slot] ? "no two in one cycle" : "two in one cycle");
+      poison_expected += 8;
+      foreach (pairs[k]) clear_poison(pairs[k]);
+      $display("[%0t] counter_top: double errors attempt %0d, %s", $time, attempt,
+               counter_probe.armed[CNT_ECC_POISON] ? "no two in one cycle" : "two in one cycle");
     end
   endtask
 
@@ -394,8 +457,8 @@
     $display("[%0t] counter_top: returned grants, dequeue commands and ECC events two in a cycle", $time);
     returns_together(5200);
     dequeues_together(5300);
-    errors_together(5400, 0);
-    errors_together(5500, 1);
+    corrected_together(5400);
+    poison_together(5500);
     expect_counters("counter_top past", expected, counters);
     foreach (multiple[i])
       if (counter_probe.past_top[multiple[i]] == 0)
diff -ruN a/tb/voqm_tb_tests.svh b/tb/voqm_tb_tests.svh
--- a/tb/voqm_tb_tests.svh
+++ b/tb/voqm_tb_tests.svh
@@ -493,6 +493,83 @@
   // ---------------------------------------------------------------------
   // fab_clk reset alone
 
+  // Reset fab_clk alone while grants wait in the grant FIFO behind a held dequeue output. Only
+  // grants that had left the FIFO may still issue dequeue commands: the eight of the dequeue
+  // output and the three stages from the FIFO to admission. The reset varies in length and in
+  // its fab_clk edge, so that the flush handshake meets tm_clk at many phases.
+  task automatic fab_reset_held_grants(int pairs[$], int trials);
+    localparam int GRANTS = 40;
+    localparam int AFTER = 20;
+    bit [31:0] value;
+    bit error;
+    int deq_start;
+    int sent_start;
+    int accepted;
+    int drained;
+    int length;
+    longint start;
+
+    fabric.policy = 0;
+    foreach (pairs[k]) repeat (3) send_desc(pairs[k], 16320);
+    wait_descriptors(4000);
+    wait_quiet(60, 4000);
+    $display("[%0t] fab_reset K: %0d resets with grants held in the grant FIFO", $time, trials);
+    for (int trial = 0; trial < trials; trial++) begin
+      length = 8 + trial % 7;
+
+      // Fill the dequeue output, the grant stages and the grant FIFO
+      deq_start = packet_buffer.deq_commands;
+      sent_start = fabric.grants_sent;
+      packet_buffer.deq_low_until = tm_edge + 1000000;
+      for (int i = 0; i < GRANTS; i++) grant_pair(pairs[i % pairs.size()], 1);
+      start = tm_edge;
+      while ((fabric.grant_credits > 0 || fabric.fab_grant_valid) && tm_edge - start < 2000) @(posedge tm_clk);
+      wait_fab(20 + (3 * trial) % 16);
+      accepted = fabric.grants_sent - sent_start;
+      if (fabric.grant_credits != 0)
+        model.fail($sformatf("fab_reset K: trial %0d, fabric still holds %0d grant-link credits behind the held output", trial,
+                             fabric.grant_credits));
+
+      // Reset, and an access in the first cycle after it
+      #(0.23ns);
+      fab_rst_n = 0;
+      $display("[%0t] fab_reset K: trial %0d, %0d grants taken behind the held output, fab_rst_n asserted for %0d cycles", $time, trial,
+               accepted, length);
+      wait_fab(length);
+      model.fab_reset();
+      #(0.31ns);
+      fab_rst_n = 1;
+      ahb_transfer(0, REG_HOLDOFF, 3'd2, 0, value, error);
+      if (error || value != 32'h400)
+        model.fail($sformatf("fab_reset K: trial %0d, first HOLDOFF read after reset gave 0x%0h, error %0d", trial, value, error));
+      reg_expect(REG_GRANT_LOST, 32'h0, "fab_reset K: GRANT_LOST after a fab_clk reset");
+      config_write(REG_HOLDOFF, 32'hFFFFF);
+
+      // Only the grants that had left the FIFO issue commands
+      packet_buffer.deq_low_until = 0;
+      wait_quiet(100, 4000);
+      drained = packet_buffer.deq_commands - deq_start;
+      $display("[%0t] fab_reset K: trial %0d, %0d dequeue commands after the reset from %0d grants taken", $time, trial, drained, accepted);
+      if (drained > 11)
+        model.fail($sformatf("fab_reset K: trial %0d, %0d dequeue commands from grants taken before the reset, at most 11 had left the grant FIFO",
+                             trial, drained));
+      if (fabric.grant_credits != 16)
+        model.fail($sformatf("fab_reset K: trial %0d, fabric holds %0d grant-link credits after the reset, expected 16", trial,
+                             fabric.grant_credits));
+
+      // Link credits restart: every new grant issues its command and returns its credit
+      deq_start = packet_buffer.deq_commands;
+      for (int i = 0; i < AFTER; i++) grant_pair(pairs[i % pairs.size()], 1);
+      wait_quiet(100, 4000);
+      if (packet_buffer.deq_commands - deq_start != AFTER)
+        model.fail($sformatf("fab_reset K: trial %0d, %0d dequeue commands from %0d grants after the reset", trial,
+                             packet_buffer.deq_commands - deq_start, AFTER));
+      if (fabric.grant_credits != 16)
+        model.fail($sformatf("fab_reset K: trial %0d, fabric holds %0d grant-link credits when idle, expected 16", trial,
+                             fabric.grant_credits));
+    end
+  endtask
+
   task automatic test_fab_reset();
     int pairs[$];
     int deq_before;
@@ -579,6 +656,11 @@
     wait_quiet(200, 10000);
     if (fabric.grant_credits != 16) model.fail($sformatf("fab_reset: fabric holds %0d grant-link credits when idle, expected 16", fabric.grant_credits));
 
+    // Grants held in the grant FIFO through the reset
+    fab_reset_held_grants(pairs[0:3], 14);
+    fabric.policy = 1;
+    fabric.chunk = 8;
+
     // Isolated operations for latency
     measure_isolated(pairs, 8);
     finish_traffic(1, 40000);
@@ -597,7 +679,12 @@
     int banked[$];
     bit banks_hit[int];
     int enq_flags_before;
+    bit [31:0] counted_before;
+    bit [31:0] counted;
+    int deq_before;
 
+    // The cases of release 2.1 at the end restart the tm_clk domain about fifty times
+    watchdog_cycles = 250000;
     config_write(REG_CTRL, 32'h0);
     for (int i = 0; i < 4; i++) pairs.push_back(spread_pair(i + 1200));
     bind_pairs(pairs, 64);
@@ -616,8 +703,10 @@
     if (counters[CNT_STALLS] != 0) model.fail($sformatf("ecc: %0d same-bank stall cycles with descriptors only, expected 0", counters[CNT_STALLS]));
     if (counters[CNT_DESC] != model.count_desc) model.fail($sformatf("ecc: descriptor counter %0d, bench sent %0d", counters[CNT_DESC], model.count_desc));
 
-    // Single error seen by an enqueue
+    // Single error seen by an enqueue, or by a scanner visit in the 30 cycles before it. Either
+    // read counts it once, and only the enqueue carries the flag.
     $display("[%0t] ecc: single error on queue %0d", $time, queue[0]);
+    read_counter(CNT_ECC_CORRECTED, counted_before);
     reg_write(REG_ECC_INJECT, 32'(queue[0]));
     wait_tm(40);
     send_desc(pairs[0], 64);
@@ -627,13 +716,19 @@
     send_desc(pairs[0], 64);
     wait_descriptors(200);
     wait_tm(30);
-    if (model.count_ecc_corrected != corrected_before + 1) model.fail("ecc: enqueue after a single-bit error carries no ECC corrected flag");
+    read_counter(CNT_ECC_CORRECTED, counted);
+    $display("ecc: corrected counter grew by %0d, %0d flags", counted - counted_before, model.count_ecc_corrected - corrected_before);
+    if (counted != counted_before + 1 || model.count_ecc_corrected > corrected_before + 1)
+      model.fail($sformatf("ecc: single error read by an enqueue counted %0d times with %0d flags, expected once with at most one",
+                           counted - counted_before, model.count_ecc_corrected - corrected_before));
     send_desc(pairs[0], 64);
     wait_descriptors(200);
     wait_tm(30);
-    if (model.count_ecc_corrected != corrected_before + 1) model.fail("ecc: ECC corrected flag repeated after the word was rewritten");
+    if (model.count_ecc_corrected > corrected_before + 1) model.fail("ecc: ECC corrected flag repeated after the word was rewritten");
+    read_counter(CNT_ECC_CORRECTED, counted_before);
+    if (counted_before != counted) model.fail("ecc: corrected counter grew again after the word was rewritten");
 
-    // Single error seen by a grant
+    // Single error seen by a grant, or by a visit before it
     $display("[%0t] ecc: single error on queue %0d seen by a grant", $time, queue[1]);
     reg_write(REG_ECC_INJECT, 32'(queue[1]));
     wait_tm(40);
@@ -643,7 +738,10 @@
     corrected_before = model.count_ecc_corrected;
     grant_pair(pairs[1], 1);
     wait_quiet(40, 2000);
-    if (model.count_ecc_corrected != corrected_before + 1) model.fail("ecc: dequeue after a single-bit error carries no ECC corrected flag");
+    read_counter(CNT_ECC_CORRECTED, counted);
+    if (counted != counted_before + 1 || model.count_ecc_corrected > corrected_before + 1)
+      model.fail($sformatf("ecc: single error read by a grant counted %0d times with %0d flags, expected once with at most one",
+                           counted - counted_before, model.count_ecc_corrected - corrected_before));
 
     // Double error: poison
     $display("[%0t] ecc: double error on queue %0d", $time, queue[2]);
@@ -704,20 +802,31 @@
       int drops_before = model.count_drop_ecc;
 
       // Inject with a balance held
+      read_counter(CNT_ECC_CORRECTED, counted_before);
       reg_write(REG_ECC_INJECT, 32'(target));
       wait_tm(1500);
       corrected_before = model.count_ecc_corrected;
       enq_flags_before = model.count_ecc_corrected_enq;
+      deq_before = packet_buffer.deq_commands;
       send_desc(banked[i], 128);
       wait_descriptors(200);
       wait_tm(30);
       if (model.count_ecc_corrected_enq != enq_flags_before)
         model.fail($sformatf("ecc: queue %0d, the enqueue that writes the injected error already carries ECC corrected", target));
+
+      // The queue now holds balance and backlog, which the scanner releases. Wait for that
+      // release before the grant, because the bench cannot tell a scanner release from a grant's
+      // while the grant is in flight. A visit that leaves a corrected word alone releases nothing.
+      start = tm_edge;
+      while (packet_buffer.deq_commands == deq_before && tm_edge - start < 2000) @(posedge tm_clk);
+      wait_tm(30);
       grant_pair(banked[i], 1);
       wait_quiet(60, 2000);
-      if (model.count_ecc_corrected > corrected_before + 1)
-        model.fail($sformatf("ecc: queue %0d, %0d corrections after one single-bit error", target,
-                             model.count_ecc_corrected - corrected_before));
+      read_counter(CNT_ECC_CORRECTED, counted);
+      if (model.count_ecc_corrected > corrected_before + 1 || counted > counted_before + 1 ||
+          counted - counted_before < model.count_ecc_corrected - corrected_before)
+        model.fail($sformatf("ecc: queue %0d, %0d flags and %0d counted after one single-bit error", target,
+                             model.count_ecc_corrected - corrected_before, counted - counted_before));
 
       // Inject with bytes only
       send_desc(banked[i], 64);
@@ -850,8 +959,9 @@
     end
 
     snapshot_counters(counters);
-    if (counters[CNT_ECC_CORRECTED] != model.count_ecc_corrected)
-      model.fail($sformatf("ecc: corrected counter %0d, bench saw %0d flags", counters[CNT_ECC_CORRECTED], model.count_ecc_corrected));
+    $display("ecc: corrected counter %0d, %0d flags, %0d single errors posted", counters[CNT_ECC_CORRECTED], model.count_ecc_corrected,
+             model.count_single_injected);
+    model.check_corrected("ecc", counters[CNT_ECC_CORRECTED], model.count_ecc_corrected, model.count_single_injected);
     if (counters[CNT_DROP_ECC] != model.count_drop_ecc)
       model.fail($sformatf("ecc: uncorrectable drop counter %0d, bench saw %0d", counters[CNT_DROP_ECC], model.count_drop_ecc));
 
@@ -859,6 +969,12 @@
     pairs.delete(2);
     measure_isolated(pairs, 6);
     finish_traffic(1, 40000);
+
+    // Cases of release 2.1, each after a tm_clk reset so that the scanner covers few rows
+    case_drained_error();
+    case_clear_window(48);
+    case_visit_forward(20, 6);
+    finish_traffic(1, 40000);
   endtask
 
   // ---------------------------------------------------------------------
@@ -1054,6 +1170,7 @@
   // AHB registers and counters
 
   task automatic test_ahb();
+    bit [31:0] status_mask;
     int pairs[$];
     bit [31:0] counters[16];
     bit [31:0] value;
@@ -1094,10 +1211,14 @@
     reg_expect(REG_ID, 32'h564F514D, "ahb: ID after a write");
     reg_write(REG_STATUS, 32'hFFFFFFFF);
 
-    // Read STATUS without bit 2, since the copy of the threshold writes may still be in progress
-    // when tm_clk is the slower clock
+    // Read STATUS whole when tm_clk is the faster clock. When it is the slower, the copy of the
+    // last threshold write, whose acknowledge crosses back on fab_clk after a few tm_clk edges,
+    // can outlast the two transfers since then, so bit 2 is masked.
     reg_read(REG_STATUS, value);
-    if ((value & ~32'h4) != 32'h1) model.fail($sformatf("ahb: STATUS after a write: register 0x020 reads 0x%08h, expected 0x00000001", value));
+    status_mask = (tm_period_ps < fab_period_ps) ? 32'hFFFFFFFF : ~32'h4;
+    $display("ahb: STATUS 0x%08h after a write, %s bit 2", value, (tm_period_ps < fab_period_ps) ? "with" : "without");
+    if ((value & status_mask) != 32'h1)
+      model.fail($sformatf("ahb: STATUS after a write: register 0x020 reads 0x%08h under mask 0x%08h, expected 0x00000001", value, status_mask));
     reg_write(REG_GRANT_LOST, 32'hFFFFFFFF);
     reg_expect(REG_GRANT_LOST, 32'h0, "ahb: GRANT_LOST after a write");
     reg_write(REG_COUNTERS, 32'hFFFFFFFF);
