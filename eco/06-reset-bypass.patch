--- a/rtl/dtg_reset_sync.sv
+++ b/rtl/dtg_reset_sync.sv
@@ -27,6 +27,11 @@
     release_n <= stage_n;
   end
 
-  assign rst_n_sync = test_mode ? rst_n_async : release_n;
+  // The pin's term of the bypass is a gate of its own, so that test mode held low blocks the pin there. Merged
+  // into the reset logic behind it, the select left the pin a timed path to every register of the domain.
+  (* keep *) logic pin_reset_n;
+
+  assign pin_reset_n = test_mode & rst_n_async;
+  assign rst_n_sync = pin_reset_n | (~test_mode & release_n);
 
 endmodule
