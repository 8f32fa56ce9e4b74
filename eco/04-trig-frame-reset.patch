--- a/rtl/dtg_top.sv
+++ b/rtl/dtg_top.sv
@@ -388,8 +388,14 @@
       trig_pulse <= frontend_trig_pulse;
   end
 
-  always_ff @(posedge clk)
-    trig_frame <= frontend_trig_frame;
+  // the frame clears with the pulse: at the edge at which the core reset arrives, the front-end still holds the
+  // last frame, and its own clear reaches this stage an edge later
+  always_ff @(posedge clk) begin
+    if (!core_reset_n)
+      trig_frame <= '0;
+    else
+      trig_frame <= frontend_trig_frame;
+  end
 
   // register ring and its core port
   dtg_ring u_ring (
