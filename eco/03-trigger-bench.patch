--- a/tb/dtg_tb.sv
+++ b/tb/dtg_tb.sv
@@ -269,6 +269,12 @@
   logic [127:0] status_hold_care [$];
   int ignored_count;
 
+  // acknowledge held by the core for a kept command whose request fell
+  bit ack_held;
+  int ack_held_identity;
+  longint ack_held_lo;
+  longint ack_held_hi;
+
   // shift register candidates as value and care masks
   logic [127:0] sr_value [$];
   logic [127:0] sr_care [$];
@@ -628,6 +634,12 @@
     endcase
   endfunction
 
+  // The core issues a kept command once the command ahead of it completes, and the acknowledge falls there.
+  function automatic void ack_held_window();
+    ack_held_lo = core_free_lo < NEVER ? core_free_lo + CAPTURE_LO : NEVER;
+    ack_held_hi = core_free_hi < NEVER ? core_free_hi + CAPTURE_HI + SETTLE_CYCLES : NEVER;
+  endfunction
+
   task automatic apply_command(longint apply_lo, longint apply_hi);
     core_command.status_data = model.command(apply_lo, apply_hi, core_command.opcode, core_command.address,
                                              core_command.data);
@@ -646,6 +658,8 @@
     if (core_queue.size() > 0) begin
       guard_lo.push_back(core_free_lo + CAPTURE_LO - 2);
       guard_hi.push_back(core_free_hi + CAPTURE_HI + 2);
+      if (ack_held && core_queue[0].identity == ack_held_identity)
+        ack_held_window();
     end
   endtask
 
@@ -719,6 +733,18 @@
       ambiguous = !retaken && core_command.complete_hi + RESET_SEEN_MARGIN > t;
     end
     cut_status.delete();
+
+    // the kept command whose request fell is dropped, and so is the acknowledge held for it
+    if (ack_held) begin
+      for (int index = core_queue.size() - 1; index >= 0; index--)
+        if (core_queue[index].identity == ack_held_identity)
+          core_queue.delete(index);
+      if (ack_held_lo > t)
+        ack_held_lo = t;
+      if (ack_held_hi > t + RESET_ARRIVAL + SETTLE_CYCLES)
+        ack_held_hi = t + RESET_ARRIVAL + SETTLE_CYCLES;
+    end
+
     if (ambiguous) begin
       // the ring may or may not have taken the acknowledge, so the command may be applied again
       if (!harmless_after_reset(core_command))
@@ -1058,7 +1084,8 @@
   endfunction
 
   function automatic bit ring_busy_certain(longint strobe_time);
-    return ring_pending && !ring_pending_maybe_idle && strobe_time < ring_complete_lo;
+    return (ring_pending && !ring_pending_maybe_idle && strobe_time < ring_complete_lo) ||
+           (ack_held && strobe_time < ack_held_lo);
   endfunction
 
   // when a held command's spectrum end is known in advance, so is the end of its handshake
@@ -1074,7 +1101,7 @@
   endfunction
 
   function automatic bit ring_idle_certain(longint strobe_time);
-    return !ring_pending || strobe_time > predicted_settle();
+    return (!ring_pending || strobe_time > predicted_settle()) && (!ack_held || strobe_time > ack_held_hi);
   endfunction
 
   // decide, before shifting, whether the strobe that follows will be unambiguous
@@ -1099,14 +1126,18 @@
     bit busy;
     command_t command;
     ring_strobes++;
-    busy = second || ring_pending;
-    if (!second && ring_pending && !ring_busy_certain(strobe_time) && !ring_idle_certain(strobe_time))
+    busy = second || ring_pending || ack_held;
+    if (!second && (ring_pending || ack_held) && !ring_busy_certain(strobe_time) && !ring_idle_certain(strobe_time))
       fail("bench: strobe while the handshake state is uncertain");
     if (ring_pending && ring_idle_certain(strobe_time) && !second) begin
       ring_pending = 1'b0;
       status_hold_from_pending();
       busy = 1'b0;
     end
+    if (ack_held && ring_idle_certain(strobe_time) && !second) begin
+      ack_held = 1'b0;
+      busy = 1'b0;
+    end
     if (busy) begin
       if (ignored_count < 255)
         ignored_count++;
@@ -1172,6 +1203,15 @@
       sr_clear();
       status_hold_set_zero();
       ignored_count = 0;
+
+      // A command that the core keeps behind a withdrawn one loses its request here. The core then holds the
+      // acknowledge high until it issues that command, so the ring leaves reset busy.
+      if (ring_pending && core_command_active && core_command.identity != ring_pending_identity &&
+          core_queue.size() > 0 && core_queue[0].identity == ring_pending_identity) begin
+        ack_held = 1'b1;
+        ack_held_identity = ring_pending_identity;
+        ack_held_window();
+      end
       ring_pending = 1'b0;
       ring_item_active = 1'b0;
     end
@@ -1260,6 +1300,8 @@
       ring_pending = 1'b0;
       status_hold_from_pending();
     end
+    if (ack_held && strobe_core_cycle(1) > ack_held_hi)
+      ack_held = 1'b0;
   endtask
 
   always @(negedge ring_clk)
@@ -1334,6 +1376,12 @@
     queue_idle(4);
   endtask
 
+  // no beat until INIT is over, then a single TLAST beat for SYNC
+  task automatic sync_input();
+    queue_idle(INIT_QUIET_HI + 10);
+    queue_beats(1, 0, 0);
+  endtask
+
   task automatic finish_run();
     ring_item_t item;
     wait_stream_done();
@@ -1403,6 +1451,88 @@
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
@@ -1464,9 +1594,11 @@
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
@@ -1474,13 +1606,13 @@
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
@@ -1927,6 +2059,15 @@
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
@@ -2067,24 +2208,60 @@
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
@@ -2106,26 +2283,17 @@
 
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
@@ -2245,6 +2413,132 @@
     print_latency();
   endtask
 
+  // trig_pulse and trig_frame at every edge in reset, from the third after a fall that is clear of an edge to the
+  // fourth after the rise
+  task automatic check_trigger_reset();
+    @(negedge rst_n);
+    do begin
+      @(negedge clk);
+      if (cycle >= core_reset_fall + RESET_ARRIVAL - 1 && (trig_pulse !== 1'b0 || trig_frame !== 48'd0))
+        fail($sformatf("trig_frame %0d with trig_pulse %b at clk edge %0d after rst_n fell, expected 0 and 0 in reset",
+                       trig_frame, trig_pulse, cycle - core_reset_fall));
+    end while (core_in_reset || cycle < core_reset_rise + ACCEPT_AFTER_RISE);
+  endtask
+
+  // core resets at the minimum length some cycles after a trigger, while the front-end still holds its frame
+  task automatic test_reset_frame();
+    wait_resets_done();
+    for (int round = 0; round < 3; round++) begin
+      int spectra;
+      int fired_before;
+      logic [47:0] first_frame;
+      int fire_at [$];
+      fire_at.delete();
+      sync_input();
+      write_register(REG_THRESHOLD, 64'd0);
+      write_register(REG_DURATION, 64'd1);
+      send(OP_MASK_WRITE, 12'd3, '1);
+      wait_ring_done();
+      wait_stream_done();
+
+      // every spectrum fires, since each bin is a hit at the reset values and column 3 is masked in every row
+      set_pattern(1, random_range(0, 100), 0, ROWS - 1, random_range(0, 30));
+      spectra = random_range(2, 4);
+      fired_before = trigger_count;
+      first_frame = model.frame;
+      for (int index = 0; index < spectra; index++) begin
+        queue_spectrum(1);
+        fire_at.push_back(index + 1);
+      end
+      wait_stream_done();
+      while (expected_trigger_time.size() > 0)
+        @(posedge clk);
+      expect_triggers($sformatf("spectra before core reset %0d", round + 1), fired_before, first_frame, fire_at);
+
+      wait_cycles(random_range(40, 240));
+      fork
+        core_reset(core_reset_min);
+        check_trigger_reset();
+      join
+    end
+    finish_run();
+    print_latency();
+  endtask
+
+  // Sign-off takes twelve runs at most, so the ring_reset and core_reset runs go on with the tests of the kept
+  // command and of the frame register after both resets.
+  task automatic reset_between_tests();
+    fork
+      core_reset(core_reset_min);
+      ring_reset(RING_RESET_MIN);
+    join
+    wait_resets_done();
+  endtask
+
+  // A command held for the end of an open spectrum (A) loses its request to a ring reset, and the core keeps the
+  // next command (B) until A completes. A second ring reset drops B's request as well, so the core holds its
+  // acknowledge high until it issues B. With busy_strobe set, the ring must ignore a strobe (C) in that time and
+  // accept C once B is applied.
+  task automatic kept_command_case(bit busy_strobe);
+    int beats;
+    int fired_before;
+    logic [47:0] first_frame;
+    ring_item_t item;
+    wait_resets_done();
+    sync_input();
+    write_register(REG_DURATION, 64'd1);
+    send(OP_MASK_WRITE, 12'd3, '1);
+    wait_ring_done();
+    wait_stream_done();
+    set_pattern(1, 50, 0, ROWS - 1, 10);
+
+    // A, with the input stopped inside a spectrum
+    beats = random_range(50, 449);
+    fired_before = trigger_count;
+    first_frame = model.frame;
+    queue_beats(beats, -1, 1);
+    wait_beats_sent();
+    write_register(REG_THRESHOLD, 64'd0);
+    wait_strobe();
+    wait_cycles(random_range(100, 500));
+    ring_reset(RING_RESET_MIN);
+
+    // B, kept behind A
+    wait_cycles(60);
+    write_register(REG_DENSITY_SHIFT, 64'd7);
+    wait_strobe();
+    wait_cycles(random_range(200, 2200));
+    ring_reset(RING_RESET_MIN);
+
+    // C while the acknowledge is held
+    if (busy_strobe) begin
+      item = '{default: '0};
+      item.opcode = OP_WRITE_REG;
+      item.address = REG_DENSITY_SHIFT;
+      item.data = 64'd2;
+      item.expect_ignored = 1'b1;
+      send_item(item);
+      while (ring_items.size() > 0 || ring_item_active)
+        @(posedge clk);
+    end
+
+    // A at the end of the open spectrum, so only the next one fires, then B, whose shift the maps after it use
+    queue_beats(COLS - beats, COLS - beats - 1, 1);
+    queue_spectrum(1);
+    wait_stream_done();
+    wait_ring_done();
+    wait_cycles(8192);
+    expect_triggers("the spectra around a kept command", fired_before, first_frame, '{2});
+
+    if (busy_strobe) begin
+      write_register(REG_DENSITY_SHIFT, 64'd2);
+      wait_ring_done();
+      wait_cycles(8192);
+    end
+    finish_run();
+    print_latency();
+  endtask
+
   task automatic run_test(string name);
     case (name)
       "workload": begin
@@ -2256,12 +2550,18 @@
         test_ring();
       end
       "ring_reset": begin
-        watchdog_cycles = 250000;
+        watchdog_cycles = 390000;
         test_ring_reset();
+        reset_between_tests();
+        kept_command_case(1'b0);
+        reset_between_tests();
+        kept_command_case(1'b1);
       end
       "core_reset": begin
-        watchdog_cycles = 250000;
+        watchdog_cycles = 310000;
         test_core_reset();
+        reset_between_tests();
+        test_reset_frame();
       end
       "backpressure": begin
         watchdog_cycles = 150000;
@@ -2280,7 +2580,7 @@
         test_gaps();
       end
       "duration_hold": begin
-        watchdog_cycles = 200000;
+        watchdog_cycles = 480000;
         test_duration_hold();
       end
       "log": begin
@@ -2295,6 +2595,18 @@
         watchdog_cycles = 2200000;
         test_frame_carry();
       end
+      "reset_frame": begin
+        watchdog_cycles = 60000;
+        test_reset_frame();
+      end
+      "ring_twice": begin
+        watchdog_cycles = 60000;
+        kept_command_case(1'b0);
+      end
+      "ring_kept_busy": begin
+        watchdog_cycles = 80000;
+        kept_command_case(1'b1);
+      end
       default:
         fail($sformatf("unknown test %s", name));
     endcase
@@ -2408,6 +2720,10 @@
     ring_pending_maybe_idle = 1'b0;
     ring_pending_status.delete();
     cut_status.delete();
+    ack_held = 1'b0;
+    ack_held_identity = 0;
+    ack_held_lo = 0;
+    ack_held_hi = 0;
     status_hold_set_zero();
     ignored_count = 0;
     last_loaded_status = '0;
