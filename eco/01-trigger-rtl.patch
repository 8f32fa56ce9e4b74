--- a/rtl/dtg_fe_trigger.sv
+++ b/rtl/dtg_fe_trigger.sv
@@ -82,7 +82,9 @@
       run_count <= '0;
     end else begin
       check <= ovr_valid_in[3];
-      if (ovr_valid_in[3]) begin
+      if (fire) begin
+        run_count <= '0;
+      end else if (ovr_valid_in[3]) begin
         if (!over) begin
           run_count <= '0;
         end else if (record_new) begin
@@ -103,7 +105,7 @@
   end
 
   // trigger
-  // a count held at 255 does not fire again, so a duration of 255 triggers once per run
+  // a trigger clears the count, so a long run fires again every duration spectra
   assign fire = check && check_over && check_step && run_count == record_duration && record_duration != '0;
 
   always_ff @(posedge clk) begin
