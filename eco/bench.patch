diff -ru a/design.json b/design.json
--- a/design.json	2026-12-25 19:58:11.585384717 +0000
+++ b/design.json	2026-12-25 20:15:50.328965516 +0000
@@ -50,7 +50,7 @@
       "+test=saturation +seed=9",
       "+test=status +seed=10",
       "+test=reset_writes +seed=11",
-      "+test=image_race +seed=12 +watchdog_us=1500"
+      "+test=image_race,eco +seed=12"
     ]
   },
   "spec": "doc/spec.rst",
diff -ru a/tb/kws_tb.sv b/tb/kws_tb.sv
--- a/tb/kws_tb.sv	2026-12-25 19:58:11.588305665 +0000
+++ b/tb/kws_tb.sv	2026-12-25 20:15:50.329580136 +0000
@@ -18,6 +18,7 @@
   real clk_high, clk_low;
   bit clk_stopped = 1'b0;                  // clk is held low in place of its rising edges
   real ring_phase;
+  real ring_stretch = 0.0;                 // added once to the next high half of ring_clk
   int seed = 1;
   string test = "workload";
 
@@ -57,6 +58,7 @@
   string case_name = "";
   int n_cycles, n_frames, n_writes, n_ready, n_expect, n_setup, n_dets;
   int kw_lanes = 4;                // KW_LANES of the design, as the cases were made for
+  int ring_reset_cycle;            // segment cycle of a case's ring reset, 0 for none
   logic [3:0] end_sticky;
 
   logic [16:0] ring_queue [$];     // {valid, word}
@@ -70,6 +72,7 @@
   int forwarded = 0;
   int ring_sent = 0;
   bit ring_force = 1'b0;          // send queued words even inside a ring reset
+  bit write_hold = 1'b0;          // the test sends the trace's writes itself
 
   localparam int SRC_IDLE = 0, SRC_TRACE = 1, SRC_FLUSH = 2;
 
@@ -131,7 +134,8 @@
     #(ring_phase);
     forever begin
       ring_clk = 1'b1;
-      #(RING_PERIOD / 2.0) ring_clk = 1'b0;
+      #(RING_PERIOD / 2.0 + ring_stretch) ring_clk = 1'b0;
+      ring_stretch = 0.0;
       #(RING_PERIOD / 2.0);
     end
   end
@@ -170,6 +174,7 @@
     end_sticky = meta_mem[7][3:0];
     n_dets = meta_mem[8];
     kw_lanes = meta_mem[9];
+    ring_reset_cycle = meta_mem[10];
     case_name = name;
   endtask
 
@@ -230,7 +235,7 @@
   endfunction
 
   task automatic shadow_write(input logic [9:0] addr, input logic [15:0] data);
-    if (addr == CTRL) reg_ctrl = data;
+    if (addr == CTRL) reg_ctrl = data & 16'h0007;
     else if (addr == BEAM) reg_beam = data;
     else if (addr >= ARC_COUNT && addr <= ARC_COUNT + kw_lanes) reg_count[addr - ARC_COUNT] = data;
     else if (addr >= THRESH && addr < THRESH + 8 * kw_lanes) reg_thresh[addr - THRESH] = data;
@@ -388,7 +393,7 @@
     end
 
     // ring writes during the trace
-    if (seg_on && seg_based && cmp_on) begin
+    if (seg_on && seg_based && cmp_on && !write_hold) begin
       while (write_index < n_writes && rel + LEAD >= write_mem[write_index][63:32]) begin
         ring_write(write_mem[write_index][25:16], write_mem[write_index][15:0]);
         write_index++;
@@ -729,6 +734,7 @@
     case (name)
       "history", "sweep": watchdog_us = 2600.0;
       "saturation": watchdog_us = 1500.0;
+      "image_race,eco": watchdog_us = 2400.0;
       "workload", "graph": watchdog_us = 1000.0;
       default: watchdog_us = 700.0;
     endcase
diff -ru a/tb/kws_tests.svh b/tb/kws_tests.svh
--- a/tb/kws_tests.svh	2026-12-25 19:58:11.588484920 +0000
+++ b/tb/kws_tests.svh	2026-12-25 20:15:52.570619292 +0000
@@ -511,6 +511,117 @@
     end
   endtask
 
+  // ECO: END-DETECTION EXEMPTION
+  // CTRL[2] on one graph whose final arcs fall below T: clear as in the base revision, set, across rst_n and
+  // ring_rst_n alone, written in mid-pass, written behind a THRESH write that waits, and written at ring
+  // edges stepped across a clk period.
+  task automatic test_eco();
+    run_case("eco_clear", 1);
+    ctrl_expect(16'h0003, "eco_clear");
+    run_case("eco_set", 0);
+    ctrl_expect(16'h0007, "eco_set");
+
+    // rst_n alone inside a pass, then the whole case again after the image
+    send_setup(1'b0);
+    poll_ready();
+    start_segment();
+    wait_frame_taken(2);
+    wait_segment_cycle(frame_last[2] + 150);
+    pulse_core_reset(250.0);
+    ctrl_expect(16'h0007, "CTRL in rst_n");
+    wait_flush();
+    poll_ready();
+    ctrl_expect(16'h0007, "CTRL after rst_n");
+    start_segment();
+    finish_segment();
+    end_check();
+
+    eco_ring_reset("eco_ring_start");
+    eco_ring_reset("eco_ring_mid");
+
+    // bits above the fields
+    ring_write(CTRL, 16'hFFFB);
+    ctrl_expect(16'h0003, "CTRL after writing FFFB");
+    ring_write(CTRL, 16'hFFFC);
+    ctrl_expect(16'h0004, "CTRL after writing FFFC");
+
+    run_case("eco_mid", 0);
+    // THRESH and then CTRL[2] while passes follow each other: the bit takes effect at the next pass start,
+    // and THRESH only once the passes stop (the order a host should avoid)
+    run_case("eco_thresh_order", 0);
+    eco_sweep();
+  endtask
+
+  task automatic ctrl_expect(input logic [15:0] want, input string what);
+    logic [15:0] value;
+    ring_read(CTRL, value);
+    if (value !== want) fail($sformatf("%s: CTRL %04h, expected %04h", what, value, want));
+  endtask
+
+  // Cycle for cycle up to the ring reset, then the words of the last pass in order. The image that follows
+  // clears run, so no later frame is decoded.
+  task automatic eco_ring_reset(input string name);
+    load_case(name);
+    send_setup(1'b0);
+    poll_ready();
+    start_segment();
+    wait_segment_cycle(ring_reset_cycle);
+    cmp_on = 1'b0;
+    prefix_mode = 1'b1;
+    begin_flush(1'b0);
+    pulse_ring_reset(250.0);
+    wait_flush();
+    wait_segment_cycle(n_cycles);
+    if (det_index != n_dets) fail($sformatf("%s: %0d of %0d words taken after ring_rst_n", name, det_index, n_dets));
+    $display("%s: %0d cycles compared, ring_rst_n, %0d words in all", name, ring_reset_cycle, det_index);
+    stop_segment();
+    ctrl_expect(16'h0000, {name, " after ring_rst_n"});
+    status_expect(16'h000F, 16'h0000, {name, " after ring_rst_n"});
+  endtask
+
+  function automatic real wrap(input real value, input real period);
+    return value - period * $floor(value / period);
+  endfunction
+
+  // The trace's writes toggle CTRL[2] once in every pass. Each is sent from a falling ring edge after a
+  // stretch of ring_clk that puts the rising edge taking its data word index steps after a clk edge.
+  task automatic eco_sweep();
+    real step, target, phase, worst;     // phase is the data edge's offset from its step
+    int sent;
+    load_case("eco_sweep");
+    send_setup(1'b0);
+    poll_ready();
+    write_hold = 1'b1;
+    start_segment();
+    step = clk_period / n_writes;
+    worst = 0.0;
+    for (int index = 0; index < n_writes; index++) begin
+      wait_segment_cycle(write_mem[index][63:32] - 24);
+      target = index * step;
+      @(negedge ring_clk);
+      #1;
+
+      // The header goes out on the second falling edge from here and the data word on the third, and the
+      // rising edge after it comes 124 ns plus the stretch from now. clk has risen every period since clk_low.
+      ring_stretch = wrap(target - ($realtime + 124.0 - clk_low), clk_period);
+      @(posedge ring_clk);
+      #1;
+      ring_write(write_mem[index][25:16], write_mem[index][15:0]);
+      write_index++;
+      sent = ring_sent + 2;
+      while (ring_sent < sent) @(posedge ring_clk);
+      phase = wrap($realtime - clk_low - target + clk_period / 2.0, clk_period) - clk_period / 2.0;
+      if (phase > worst) worst = phase;
+      if (-phase > worst) worst = -phase;
+    end
+    if (worst > 0.002) fail($sformatf("eco_sweep: a data word was taken %0.3f ns off its step", worst));
+    $display("eco_sweep: %0d writes, data word taken 0 to %0.3f ns after a clk edge in steps of %0.3f ns",
+             n_writes, (n_writes - 1) * step, step);
+    finish_segment();
+    write_hold = 1'b0;
+    end_check();
+  endtask
+
   task automatic run_test(input string name);
     case (name)
       "workload":   test_workload();
@@ -525,6 +636,13 @@
       "saturation": test_saturation();
       "status":     test_status();
       "reset_writes": test_reset_writes();
+      "eco":        test_eco();
+      // The bench takes twelve runs at most, so in this revision the ECO's
+      // test follows the base's image_race test in one run.
+      "image_race,eco": begin
+        test_image_race();
+        test_eco();
+      end
       default:      fail({"unknown test ", name});
     endcase
   endtask
