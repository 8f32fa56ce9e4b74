--- a/rtl/dtg_cmd_port.sv
+++ b/rtl/dtg_cmd_port.sv
@@ -21,7 +21,11 @@
   logic req_sync;
   logic busy;
   logic withdrawn;
+  logic kept;
+  logic kept_withdrawn;
   logic capture;
+  logic keep;
+  logic issue;
   logic complete;
   logic command_clk;
   logic status_clk;
@@ -32,7 +36,12 @@
     .q(req_sync)
   );
 
-  assign capture = req_sync & ~busy & ~ack;
+  // A request that rises while the core still completes a withdrawn command is copied and kept, and it is
+  // issued once that command completes. The front-end has its own copy of the command that it applies, so
+  // the copy register is free to hold the kept one.
+  assign capture = req_sync & ~busy & ~ack & ~kept;
+  assign keep = req_sync & busy & withdrawn & ~ack & ~kept;
+  assign issue = kept & ~busy;
   assign complete = busy & cfg_sts_valid;
 
   // handshake
@@ -41,11 +50,13 @@
       cfg_cmd_valid <= 1'b0;
       busy <= 1'b0;
       withdrawn <= 1'b0;
+      kept <= 1'b0;
+      kept_withdrawn <= 1'b0;
       ack <= 1'b0;
     end else begin
-      cfg_cmd_valid <= capture;
+      cfg_cmd_valid <= capture | issue;
 
-      if (capture)
+      if (capture || issue)
         busy <= 1'b1;
       else if (complete)
         busy <= 1'b0;
@@ -54,12 +65,28 @@
       // an acknowledge, and the next rising request is a new command
       if (capture)
         withdrawn <= 1'b0;
+      else if (issue)
+        withdrawn <= kept_withdrawn | ~req_sync;
       else if (!req_sync)
         withdrawn <= 1'b1;
 
+      if (keep)
+        kept <= 1'b1;
+      else if (issue)
+        kept <= 1'b0;
+
+      if (keep)
+        kept_withdrawn <= 1'b0;
+      else if (kept && !req_sync)
+        kept_withdrawn <= 1'b1;
+
+      // A kept command whose request has fallen holds the acknowledge high until it is issued, so that the
+      // ring, which sees the handshake busy, accepts no further strobe that the core could not keep.
       if (complete && req_sync && !withdrawn)
         ack <= 1'b1;
-      else if (!req_sync)
+      else if (kept && !issue && (kept_withdrawn || !req_sync))
+        ack <= 1'b1;
+      else if (!req_sync || issue)
         ack <= 1'b0;
     end
   end
@@ -67,7 +94,7 @@
   // command copy, taken while the ring holds it stable under req
   dtg_clock_gate u_command_gate (
     .clk(clk),
-    .enable(capture),
+    .enable(capture | keep),
     .scan_en(scan_en),
     .gated_clk(command_clk)
   );
