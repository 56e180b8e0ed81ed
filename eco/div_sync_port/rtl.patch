--- a/rtl/wfm_clock_reset.sv
+++ b/rtl/wfm_clock_reset.sv
@@ -18,7 +18,8 @@
 );
 
   logic       divider_reset;
-  logic       div_sync_sampled;
+  logic       div_sync_port;      // core tree
+  logic       div_sync_sampled;   // root branch, beside the divider
   logic [1:0] divider;            // bit 0 is clk_half, bit 1 is clk_quarter
 
   // DIVIDER
@@ -29,12 +30,21 @@
     .reset     (divider_reset)
   );
 
+  // div_sync is taken first by a register on the core tree, where its input
+  // budget counts from, and then by the divider's own register on the root
+  // branch. Neither has a reset, because a reset would hold them low during the
+  // core reset in which div_sync acts, and outside it the divider ignores them.
   always_ff @(posedge clk_core)
-    div_sync_sampled <= div_sync;
+    div_sync_port <= div_sync;
+
+  always_ff @(posedge clk_core)
+    div_sync_sampled <= div_sync_port;
 
   // The counter has no reset and keeps running through a core reset, so that a
   // reset alone never moves the phase of the divided clocks. Only div_sync seen
-  // during reset reloads it.
+  // during reset reloads it, two edges later. A pulse on the last edge before
+  // rst_core_n rises still loads it, because divider_reset falls only after the
+  // second edge that follows the release.
   always_ff @(posedge clk_core)
     if (divider_reset && div_sync_sampled)
       divider <= 2'b11;
