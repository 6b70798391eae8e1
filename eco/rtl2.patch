diff -u a/rtl/voqm_drain.sv b/rtl/voqm_drain.sv
--- a/rtl/voqm_drain.sv
+++ b/rtl/voqm_drain.sv
@@ -301,6 +301,15 @@
   assign read_now = prefetch && !blocked;
   assign row_done = phase == PHASE_ISSUE && !poison_mode && (!has_current || ((issue || skip) && !more_after));
 
+  // A clear that reaches the scanner in the cycle that it reads a waiting clear's row, or
+  // while it works on that clear, restarts the work with the later queue. The earlier
+  // queue's unbind, once sent to its bank, still completes.
+  logic poison_restart;
+
+  assign poison_restart = poison_clear_valid
+                       && ((phase == PHASE_READ && poison_pending)
+                           || (poison_mode && (phase == PHASE_CAPTURE || phase == PHASE_ISSUE || phase == PHASE_RESULT)));
+
   // Scanner sequence: passes run back to back, and a pass marks idle queues only
   // when HOLDOFF cycles have passed since the last marking pass ended
   always_ff @(posedge clk) begin
@@ -389,6 +398,11 @@
           end
         end
       endcase
+      // A clear that arrives while the scanner works on the previous one, up to that
+      // one's unbind, replaces it, so the scanner reads the row again for the later queue
+      if (poison_restart) begin
+        phase <= PHASE_READ;
+      end
     end
   end
 
diff -u a/rtl/voqm_state_bank.sv b/rtl/voqm_state_bank.sv
--- a/rtl/voqm_state_bank.sv
+++ b/rtl/voqm_state_bank.sv
@@ -308,6 +308,7 @@
   logic                  c_uncorrectable;
   queue_state_t          c_read_state;
   logic                  c_read_corrected;
+  logic                  c_visit_clean;
   logic                  c_read_uncorrectable;
   logic                  c_older;
   queue_state_t          c_older_state;
@@ -556,7 +557,8 @@
     c_mark <= b_mark;
     c_may_release <= b_may_release;
     c_read_state <= decoded_state;
-    c_read_corrected <= decoded_corrected;
+    c_read_corrected <= decoded_corrected && b_kind != KIND_VISIT;
+    c_visit_clean <= !(decoded_corrected && b_kind == KIND_VISIT && !older);
     c_read_uncorrectable <= decoded_uncorrectable;
     c_older <= older;
     c_older_state <= older_state;
@@ -567,6 +569,16 @@
 
   assign c_state = c_older ? c_older_state : c_read_state;
   assign c_corrected = !c_older && c_read_corrected;
+
+  // A visit reports the single error that its own read corrected, unless it takes its word
+  // forwarded, so that the update treats it as any other visit and the status stage writes
+  // the word back. Visits leave c_read_corrected clear. The forwarding tests are taken from
+  // the flags' copy of the one-ahead select and from the older select before its register,
+  // both off the byte-count path. The mark is held inverted, as c_visit_clean, because the
+  // scan flop's only output is inverted and the mark is then read without a gate.
+  logic visit_corrected;
+
+  assign visit_corrected = !c_visit_clean && !c_from_u[3];
   assign c_uncorrectable = c_older ? c_older_uncorrectable : c_read_uncorrectable;
 
   // Initialization adds up the balances of the bound words it clears, unless the words are
@@ -786,7 +798,9 @@
         next_poison = 1'b1;
         next_return = 1'b1;
       end else if (c_visit && base_corrected) begin
-        // Leave a corrected word to the next stream operation, which reports it
+        // Release 2.0 left a corrected word here for the next stream operation. Visits no
+        // longer set c_read_corrected, so this arm stays only because release 2.1 is a
+        // metal-only change of release 2.0's layout, which still holds its gates.
         next_write = 1'b0;
       end else if (base_uncorrectable || base.poison || !base.bound) begin
         // Leave the word alone, so a double error stays visible to later operations
@@ -880,7 +894,7 @@
     u_drop <= next_drop;
     u_reason <= next_reason;
     u_first <= next_first;
-    u_corrected <= base_corrected && !c_visit;
+    u_corrected <= (base_corrected && !c_visit) || visit_corrected;
     u_deq <= next_deq;
     u_release <= next_release;
     u_packets <= (base.packets > 11'd31) ? 5'd31 : base.packets[4:0];
@@ -988,7 +1002,7 @@
     s_index <= u_index;
     s_state <= final_state;
     s_uncorrectable <= u_uncorrectable;
-    s_write <= u_write || (status_active && !u_hold && (final_state.unsent != unsent_before || final_state.reported != reported_before));
+    s_write <= u_write || u_corrected || (status_active && !u_hold && (final_state.unsent != unsent_before || final_state.reported != reported_before));
     w1_write <= s_write;
     w1_index <= s_index;
     w1_state <= s_state;
