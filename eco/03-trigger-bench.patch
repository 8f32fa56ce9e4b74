--- a/tb/dtg_tb.sv
+++ b/tb/dtg_tb.sv
@@ -1403,6 +1403,88 @@
     $display("largest trigger latency %0d cycles", trigger_latency_max);
   endtask
 
+  // the triggers since fired_before, as places in the spectra counted from 1 at frame first_frame
+  function automatic void expect_triggers(string name, int fired_before, logic [47:0] first_frame, int fire_at [$]);
+    string fired;
+    string expected;
+    fired = "";
+    for (int index = fired_before; index < trigger_count; index++)
+      fired = {fired, $sformatf(" %0d", fired_frames[index] - first_frame + 48'd1)};
+    expected = "";
+    foreach (fire_at[index])
+      expected = {expected, $sformatf(" %0d", fire_at[index])};
+    if (fired != expected)
+      fail($sformatf("%s: triggers at spectra%s, expected%s", name, fired == "" ? " none" : fired,
+                     expected == "" ? " none" : expected));
+  endfunction
+
+  // Spectra that are over (o) or not (-) in cell A (pattern 1), cell B (3) or both (2) of the duration run,
+  // with the next DURATION written at each | while the input is stopped. A cell hit once per spectrum passes
+  // THRESHOLD 3 only after four hits in a row at DEPTH 4, so each run of over spectra takes the cell that the
+  // previous run did not, hit from three spectra before the run to its end. Four spectra come first, the
+  // first of them without hits, so that the count starts at 0.
+  task automatic duration_case(string name, string over, int durations [$], int fire_at [$]);
+    int cell_pattern [4];
+    bit spectrum_over [$];
+    int hits [$];
+    int last_hit [2];
+    int run_cell;
+    int next_duration;
+    int position;
+    int fired_before;
+    logic [47:0] first_frame;
+    cell_pattern = '{0, 1, 3, 2};
+    foreach (over[index])
+      if (over[index] != "|")
+        spectrum_over.push_back(over[index] == "o");
+    for (int index = 0; index < spectrum_over.size() + 4; index++)
+      hits.push_back(0);
+
+    // hits of each run, counted from the first of the four spectra ahead
+    last_hit = '{-1, -1};
+    run_cell = 1;
+    for (int index = 0; index < spectrum_over.size(); index++) begin
+      int run_end;
+      if (!spectrum_over[index] || (index > 0 && spectrum_over[index - 1]))
+        continue;
+      run_cell = 1 - run_cell;
+      if (last_hit[run_cell] >= index)
+        fail($sformatf("bench: %s leaves no gap in the hits of one cell", name));
+      run_end = index;
+      while (run_end + 1 < spectrum_over.size() && spectrum_over[run_end + 1])
+        run_end++;
+      for (int hit = index + 1; hit <= run_end + 4; hit++)
+        hits[hit] |= 1 << run_cell;
+      last_hit[run_cell] = run_end + 4;
+    end
+
+    wait_stream_done();
+    write_register(REG_DURATION, 64'(durations[0]));
+    wait_ring_done();
+    tready_low_remaining = hits.size() * COLS;
+    fired_before = trigger_count;
+    first_frame = model.frame + 48'd4;
+    for (int index = 0; index < 4; index++)
+      queue_spectrum(cell_pattern[hits[index]]);
+    next_duration = 1;
+    position = 4;
+    foreach (over[index]) begin
+      if (over[index] == "|") begin
+        wait_stream_done();
+        write_register(REG_DURATION, 64'(durations[next_duration]));
+        next_duration++;
+        wait_ring_done();
+      end
+      else begin
+        queue_spectrum(cell_pattern[hits[position]]);
+        position++;
+      end
+    end
+    wait_stream_done();
+    wait_cycles(30);
+    expect_triggers(name, fired_before, first_frame, fire_at);
+  endtask
+
   // sustained back-to-back spectra
   task automatic test_workload();
     int spectra;
@@ -1464,9 +1546,11 @@
   // ring protocol and command decode
   task automatic test_ring();
     ring_item_t item;
+    logic [47:0] first_frame;
     wait_resets_done();
 
-    // full configuration with the input idle in SYNC, then the first spectrum uses it
+    // full configuration with the input idle in SYNC, then the first spectrum uses it and fires, and so
+    // does the next, whose hot cell is still over
     configure(16'h0800, 16'h0200, 3, 5, 1, 1);
     send(OP_MASK_WRITE, 12'd200, row_bits(0, 63));
     send(OP_MASK_WRITE, 12'd7, row_bits(20, 30));
@@ -1474,13 +1558,13 @@
     set_pattern(1, 25, 0, ROWS - 1, 2);
     add_hot(1, 200, 12, 4);
     set_pattern(2, 25, 0, ROWS - 1, 2);
+    first_frame = model.frame + 48'd1;
     queue_beats(9, 8, 2);
     queue_spectrum(1);
     queue_spectrum(2);
     wait_stream_done();
     wait_cycles(40);
-    if (trigger_count != 1)
-      fail($sformatf("the first spectrum after configuration gave %0d triggers, expected 1", trigger_count));
+    expect_triggers("the spectra after configuration", 0, first_frame, '{1, 2});
 
     // a strobe while the request waits for a boundary, then a back-to-back shift
     stream_strict = 1'b1;
@@ -1927,6 +2011,15 @@
       fail($sformatf("the region case gave %0d triggers, expected 2", trigger_count - fired_before));
     stream_strict = 1'b0;
 
+    // a trigger clears the count, so a run fires again every DURATION spectra
+    duration_case("seven over spectra at DURATION 3", "ooooooo", '{3}, '{3, 6});
+    send(OP_LOG_READ, 12'(model.log_pointer - 8'd1), 64'd0);
+    send(OP_LOG_READ, 12'(model.log_pointer - 8'd2), 64'd0);
+    duration_case("a run broken just after a trigger", "oooooo-ooo", '{3}, '{3, 6, 10});
+    duration_case("DURATION 1", "oooo-oo", '{1}, '{1, 2, 3, 4, 6, 7});
+    duration_case("DURATION changed between triggers of one run", "oo|ooo|oo|oooo", '{2, 3, 1, 4}, '{2, 5, 6, 7, 11});
+    duration_case("DURATION 0, then 2 below the count", "oooo|ooo-oo", '{0, 2}, '{10});
+
     // mask writes to local columns 0 and 127 of each slice, applied from the next spectrum
     configure(16'h1000, 16'h0100, 1, 4, 1, 1);
     send(OP_MASK_WRITE, 12'd10, 64'd0);
@@ -2067,24 +2160,60 @@
     print_latency();
   endtask
 
-  // a run of over spectra at DURATION 255 fires once, and the count held at 255 fires no more
+  // the count held at 255 fires no more, a new accumulation restarts it, and DURATION 255 fires at the 255th
+  // and the 510th spectrum of a run
   task automatic test_duration_hold();
     int fired_before;
+    logic [47:0] first_frame;
+    int no_triggers [$];
     wait_resets_done();
     resync_input(0);
-    configure(16'h1000, 16'h0100, 0, 4, 255, 0);
+    configure(16'h1000, 16'h0100, 0, 4, 0, 0);
     send(OP_MASK_WRITE, 12'd6, 64'h1 << 21);
     wait_ring_done();
     wait_stream_done();
     set_pattern(1, 0, 0, 0, 0);
     add_hot(1, 6, 21, 1);
+    set_pattern(2, 0, 0, 0, 0);
+
+    // DURATION 0 takes the count to 255, where DURATION 255 finds it held
+    tready_low_remaining = 250 * COLS;
     fired_before = trigger_count;
-    for (int index = 0; index < 258; index++)
+    first_frame = model.frame;
+    for (int index = 0; index < 255; index++)
       queue_spectrum(1);
     wait_stream_done();
+    write_register(REG_DURATION, 64'd255);
+    wait_ring_done();
+    queue_spectrum(1);
+    wait_stream_done();
     wait_cycles(30);
-    if (trigger_count - fired_before != 1)
-      fail($sformatf("258 over spectra at DURATION 255 gave %0d triggers, expected 1", trigger_count - fired_before));
+    expect_triggers("DURATION 0, then 255 over the held count", fired_before, first_frame, no_triggers);
+
+    // a framing error starts a new accumulation, whose first over spectrum counts 1
+    write_register(REG_DURATION, 64'd1);
+    wait_ring_done();
+    queue_beats(1, 0, 2);
+    wait_stream_done();
+    fired_before = trigger_count;
+    first_frame = model.frame;
+    queue_spectrum(1);
+    wait_stream_done();
+    wait_cycles(30);
+    expect_triggers("DURATION 1 after the held count", fired_before, first_frame, '{1});
+
+    write_register(REG_DURATION, 64'd255);
+    wait_ring_done();
+    tready_low_remaining = 505 * COLS;
+    fired_before = trigger_count;
+    first_frame = model.frame;
+    for (int index = 0; index < 510; index++)
+      queue_spectrum(1);
+    wait_stream_done();
+    wait_cycles(30);
+    expect_triggers("510 over spectra at DURATION 255", fired_before, first_frame, '{255, 510});
+    send(OP_LOG_READ, 12'(model.log_pointer - 8'd1), 64'd0);
+    send(OP_LOG_READ, 12'(model.log_pointer - 8'd2), 64'd0);
     finish_run();
     print_latency();
   endtask
@@ -2106,26 +2235,17 @@
 
     // One-beat frames, the shortest that the input takes, bring the frame number to the carry at one per
     // cycle. No pin presets the counter, and each further bit would double the run, so bits 22 to 47
-    // stay at 0 here.
+    // stay at 0 here. At DURATION 1 the spectra on both sides of the carry fire.
     frames = int'(CARRY_FRAME - 1 - model.frame);
     queue_frames(frames);
+    queue_spectrum(1);
+    queue_spectrum(1);
 
     // The density stream is held and ring_clk stopped for most of the frames, and the test waits out a
     // single delay, all to shorten the simulation. The ring has no command in flight then.
     tready_low_remaining = frames - 4000;
     ring_pause_periods = (frames - 3000) / 10;
     #(real'(frames - 1000) * period_ns);
-    while (!(segment_active && segment.every_last && segment.beats - segment_position <= 600))
-      @(posedge clk);
-
-    // DURATION 2 is captured inside the spectrum below the carry and taken at its TLAST, so that the
-    // spectrum above the carry fires as well
-    write_register(REG_DURATION, 64'd2);
-    wait_shift_start();
-    queue_idle_until(ring_strobe_due - COLS / 2);
-    queue_spectrum(1);
-    queue_spectrum(1);
-    queue_spectrum(1);
     wait_stream_done();
     wait_ring_done();
     wait_cycles(30);
@@ -2280,7 +2400,7 @@
         test_gaps();
       end
       "duration_hold": begin
-        watchdog_cycles = 200000;
+        watchdog_cycles = 480000;
         test_duration_hold();
       end
       "log": begin
