diff --git a/rtl/voqm_counters.sv b/rtl/voqm_counters.sv
index ef8aa27..7a1d2d2 100644
--- a/rtl/voqm_counters.sv
+++ b/rtl/voqm_counters.sv
@@ -54,6 +54,15 @@ module voqm_counters (
   assign increment[13] = ev_ecc_uncorrectable;
   assign increment[14] = ev_stall;
 
+  // Add with a carry out, so that a count stops at all ones
+  logic [32:0] count_sum [EVENTS];
+
+  always_comb begin
+    for (int i = 0; i < EVENTS; i++) begin
+      count_sum[i] = 33'(count[i]) + 33'(increment[i]);
+    end
+  end
+
   always_ff @(posedge tm_clk) begin
     if (!tm_rst_n) begin
       for (int i = 0; i < 16; i++) begin
@@ -61,7 +70,7 @@ module voqm_counters (
       end
     end else begin
       for (int i = 0; i < EVENTS; i++) begin
-        count[i] <= count[i] + 32'(increment[i]);
+        count[i] <= count_sum[i][32] ? '1 : count_sum[i][31:0];
       end
       if (bal_lost_valid) begin
         count[15] <= bal_lost;
diff --git a/rtl/voqm_fabric_link.sv b/rtl/voqm_fabric_link.sv
index 670c553..d57bb31 100644
--- a/rtl/voqm_fabric_link.sv
+++ b/rtl/voqm_fabric_link.sv
@@ -100,18 +100,20 @@ module voqm_fabric_link (
     end
   end
 
-  // Count the credits of discarded grants
+  // Count the credits of discarded grants, stopping at all ones
   logic [31:0] lost_from_fifo;
   logic [31:0] lost_on_arrival;
+  logic [32:0] grant_lost_sum;
 
   assign lost_from_fifo = (grant_release && grant_release_discard) ? 32'(grant_release_data[13:0]) : 32'd0;
   assign lost_on_arrival = arrival_discard ? 32'(arrival_credits) : 32'd0;
+  assign grant_lost_sum = 33'(grant_lost) + 33'(lost_from_fifo) + 33'(lost_on_arrival);
 
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
       grant_lost <= '0;
     end else begin
-      grant_lost <= grant_lost + lost_from_fifo + lost_on_arrival;
+      grant_lost <= grant_lost_sum[32] ? '1 : grant_lost_sum[31:0];
     end
   end
 
