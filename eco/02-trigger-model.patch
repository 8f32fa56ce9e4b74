--- a/model/dtg_model.sv
+++ b/model/dtg_model.sv
@@ -330,6 +330,7 @@
         logic [7:0] address;
         logic [63:0] old_entry;
         result.trigger = 1'b1;
+        consecutive = 0;
         address = log_pointer;
         old_entry = log_entry[address];
         log_entry[address] = {12'b0, slice_over, frame};
