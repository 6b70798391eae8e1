diff --git a/rtl/voqm_counters.sv b/rtl/voqm_counters.sv
index ef8aa27..8f7a9ca 100644
--- a/rtl/voqm_counters.sv
+++ b/rtl/voqm_counters.sv
@@ -54,6 +54,20 @@ module voqm_counters (
   assign increment[13] = ev_ecc_uncorrectable;
   assign increment[14] = ev_stall;
 
+  // Stop each count at all ones
+  // An increment of at most 15 passes the top only from a count whose bits 31 to 4 are all
+  // ones, so the test takes those bits and the low nibble's carry beside the add, and not
+  // the add's own carry out, which would lengthen the counter's path.
+  logic [EVENTS-1:0] count_full;
+  logic [4:0]        count_low [EVENTS];
+
+  always_comb begin
+    for (int i = 0; i < EVENTS; i++) begin
+      count_low[i] = 5'(count[i][3:0]) + 5'(increment[i]);
+      count_full[i] = (&count[i][31:4]) && count_low[i][4];
+    end
+  end
+
   always_ff @(posedge tm_clk) begin
     if (!tm_rst_n) begin
       for (int i = 0; i < 16; i++) begin
@@ -61,7 +75,7 @@ module voqm_counters (
       end
     end else begin
       for (int i = 0; i < EVENTS; i++) begin
-        count[i] <= count[i] + 32'(increment[i]);
+        count[i] <= count_full[i] ? '1 : count[i] + 32'(increment[i]);
       end
       if (bal_lost_valid) begin
         count[15] <= bal_lost;
diff --git a/rtl/voqm_fabric_link.sv b/rtl/voqm_fabric_link.sv
index 670c553..4d3d115 100644
--- a/rtl/voqm_fabric_link.sv
+++ b/rtl/voqm_fabric_link.sv
@@ -100,18 +100,25 @@ module voqm_fabric_link (
     end
   end
 
-  // Count the credits of discarded grants
+  // Count the credits of discarded grants, stopping at all ones
+  // The two terms add up to less than 2^15, so the count passes the top only from a value
+  // whose bits 31 to 15 are all ones. The test takes those bits and the low part's carry,
+  // beside the add.
   logic [31:0] lost_from_fifo;
   logic [31:0] lost_on_arrival;
+  logic [15:0] grant_lost_low;
+  logic        grant_lost_full;
 
   assign lost_from_fifo = (grant_release && grant_release_discard) ? 32'(grant_release_data[13:0]) : 32'd0;
   assign lost_on_arrival = arrival_discard ? 32'(arrival_credits) : 32'd0;
+  assign grant_lost_low = 16'(grant_lost[14:0]) + 16'(lost_from_fifo[13:0]) + 16'(lost_on_arrival[13:0]);
+  assign grant_lost_full = (&grant_lost[31:15]) && grant_lost_low[15];
 
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
       grant_lost <= '0;
     end else begin
-      grant_lost <= grant_lost + lost_from_fifo + lost_on_arrival;
+      grant_lost <= grant_lost_full ? '1 : grant_lost + lost_from_fifo + lost_on_arrival;
     end
   end
 
