--- a/tb/muang_mpc_tb.sv
+++ b/tb/muang_mpc_tb.sv
@@ -97,10 +97,17 @@
   // clock generation
   real core_high_ns = 4.348;
   real core_low_ns = 4.347;
+  // added once to the next low phase of clk_core, which moves its edges against tck
+  real core_delay_ns = 0.0;
+  realtime core_fall_ns = 0.0;
+  real tck_ns = 50.0;
   // tck stays low while set, on its usual grid
   bit tck_held = 1'b0;
 
   initial begin
+    real low_ns;
+    real high_ns;
+    real half_ns;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", period_ns));
@@ -108,10 +115,16 @@
     core_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
     core_low_ns = period_ns - core_high_ns;
     fork
+      // periods are read on the falling edge, so that a change made on the
+      // rising edge takes effect from the next cycle
       forever begin
-        #(core_low_ns);
+        core_fall_ns = $realtime;
+        low_ns = core_low_ns + core_delay_ns;
+        high_ns = core_high_ns;
+        core_delay_ns = 0.0;
+        #(low_ns);
         clk_core = 1'b1;
-        #(core_high_ns);
+        #(high_ns);
         clk_core = 1'b0;
       end
       begin
@@ -126,10 +139,11 @@
       begin
         #7.3;
         forever begin
+          half_ns = tck_ns / 2.0;
           tck = !tck_held;
-          #25.0;
+          #(half_ns);
           tck = 1'b0;
-          #25.0;
+          #(half_ns);
         end
       end
     join_none
@@ -2602,7 +2616,6 @@
   // leaves Update-DR on the 22nd rising edge after it, and the request to the
   // core rises on the 23rd.
   localparam int UPDATE_EDGE = 22;
-  localparam real UPDATE_NS = 1075.0;
   localparam bit [UPDATE_EDGE:2] UPDATE_TMS = 21'b011_000000000000000_001;
 
   // An update queued behind `ahead` others (0 or 1) starts on the edge that
@@ -2629,6 +2642,10 @@
     if (moves !== UPDATE_TMS) fail($sformatf("set-up: tms %b during an update of MBIST_CTRL, expected %b", moves, UPDATE_TMS));
   endtask
 
+  function automatic real update_delay();
+    return (UPDATE_EDGE - 0.5) * tck_ns;
+  endfunction
+
   function automatic real fraction(real value);
     return value - $floor(value);
   endfunction
@@ -2642,17 +2659,28 @@
   // Wait for the falling edge of tck, of the next four, that puts the update
   // edge farthest from the phases already used, or nearest to `phase` when
   // none are. Phases are fractions of a clk_core cycle from its falling edge,
-  // on which rst_core_n changes.
+  // on which rst_core_n changes. Where tck's period is a whole multiple of
+  // clk_core's, or close to one, no edge of tck gives a new phase, and
+  // clk_core is moved instead by lengthening one low phase, to `phase` or to
+  // the middle of the widest gap between the phases used. It is called with
+  // the core in reset.
   task automatic tck_phase(input real phase, input real used [$]);
     real candidate;
+    real chosen;
     real score;
     real best;
+    real target;
+    real gap;
+    real width;
+    real sorted [$];
+    real delay;
     int pick;
     @(negedge tck);
     best = -1.0;
     pick = 0;
+    chosen = 0.0;
     for (int i = 0; i < 4; i++) begin
-      candidate = fraction(($realtime + 50.0 * i + UPDATE_NS) / period_ns);
+      candidate = fraction(($realtime + tck_ns * i + update_delay() - core_fall_ns) / period_ns);
       score = 1.0 - separation(candidate, phase);
       foreach (used[k]) begin
         if (k == 0) score = 1.0;
@@ -2663,8 +2691,29 @@
       if (score > best) begin
         best = score;
         pick = i;
+        chosen = candidate;
       end
     end
+    if (best < ((used.size() == 0) ? 0.85 : 0.15)) begin
+      target = phase;
+      sorted = used;
+      sorted.sort();
+      gap = 0.0;
+      foreach (sorted[k]) begin
+        width = (k + 1 < sorted.size()) ? sorted[k + 1] - sorted[k] : sorted[0] + 1.0 - sorted[k];
+        if (width > gap) begin
+          gap = width;
+          target = sorted[k] + width / 2.0;
+        end
+      end
+      delay = period_ns * fraction(chosen - target);
+      fork
+        begin
+          @(posedge clk_core);
+          core_delay_ns = delay;
+        end
+      join_none
+    end
     repeat (pick) @(negedge tck);
   endtask
 
@@ -2678,6 +2727,18 @@
     rise_ns = $realtime;
   endtask
 
+  // clk_core from its next cycle, tck from its next rising edge
+  task automatic clock_rates(real core_ns, real test_ns);
+    @(posedge clk_core);
+    period_ns = core_ns;
+    core_high_ns = $rtoi(period_ns * 500.0 + 0.5) / 1000.0;
+    core_low_ns = period_ns - core_high_ns;
+    @(negedge tck);
+    tck_ns = test_ns;
+    @(posedge clk_core);
+    @(posedge tck);
+  endtask
+
   task automatic mbist_status(output bit [63:0] data);
     tap_ir(IR_MBIST_STATUS);
     tap_dr(32, 64'h0, data);
@@ -2691,11 +2752,15 @@
     realtime predicted;
     realtime update_ns;
     realtime rise_ns;
+    realtime asserted_ns;
     @(posedge clk_core);
     core_reset_req = 1'b1;
+    asserted_ns = $realtime;
     tap_ir(IR_MBIST_CTRL);
+    // the core reset for its minimum length, which at a slow clk_core outlasts the scans
+    while ($realtime + update_delay() - (cycle + 36) * period_ns < asserted_ns) @(negedge tck);
     tck_phase(phase, used);
-    predicted = $realtime + UPDATE_NS;
+    predicted = $realtime + update_delay();
     fork
       ctrl_update(control | 16'h1, 0, 0, update_ns);
       release_core(predicted, cycle, rise_ns);
@@ -2752,6 +2817,9 @@
     real must_drop;
     bit zone_finished;
     bit [15:0] control;
+    real core_rates [3] = '{25.0, 50.0, 50.0};
+    real tck_rates [3] = '{50.0, 50.0, 40.0};
+    real nominal_ns;
 
     all_resets();
 
@@ -2774,12 +2842,37 @@
       $display("bist_start a, cycle %0d:%s", cycle, line);
     end
 
+    // a at a slower clk_core, 40 and 20 MHz with tck at 20 MHz, and with tck
+    // at 25 MHz over a 20 MHz clk_core
+    nominal_ns = period_ns;
+    foreach (core_rates[r]) begin
+      clock_rates(core_rates[r], tck_rates[r]);
+      for (int cycle = 0; cycle < 10; cycle++) begin
+        line = "";
+        used.delete();
+        for (int step = 0; step < 4; step++) begin
+          start_near_rise(cycle, fraction(0.618 * (seed + cycle)), used, 16'h0004, position, data);
+          foreach (used[k]) begin
+            if (separation(fraction(position), used[k]) < 0.1) fail($sformatf("set-up: two updates in cycle %0d at phases %.2f and %.2f",
+                                                                               cycle, fraction(position), used[k]));
+          end
+          used.push_back(fraction(position));
+          line = {line, $sformatf(" %.2f %s", position, data[0] ? "run" : "none")};
+          if (data[1:0] !== 2'b01)
+            fail($sformatf("tap: a start %.2f clk_core cycles after the rise of rst_core_n, clk_core %.1f ns, tck %.1f ns, busy %b done %b",
+                           position, period_ns, tck_ns, data[0], data[1]));
+        end
+        $display("bist_start a, clk_core %.1f ns, tck %.1f ns, cycle %0d:%s", period_ns, tck_ns, cycle, line);
+      end
+    end
+    clock_rates(nominal_ns, 50.0);
+
     // b: a start more than one tck cycle and two clk_core cycles before the
     // rise is dropped, and the next one runs. Closer to the rise it may run
     // or not. A start that runs shows busy alone and the first such run is
     // followed to its end with its own background, which differs from the
     // start before it. A dropped start leaves the TAP free for the next.
-    must_drop = -(50.0 / period_ns + 2.0);
+    must_drop = -(tck_ns / period_ns + 2.0);
     latest_dropped = -1000.0;
     earliest_run = 0.0;
     finished = 1'b0;
@@ -2854,7 +2947,7 @@
       fork
         ctrl_update(16'h0001, 0, 0, update_ns);
         begin
-          #(UPDATE_NS + trst_after[i]);
+          #(update_delay() + trst_after[i]);
           tms = 1'b1;
           trst_n = 1'b0;
           repeat (2) @(negedge tck);
@@ -2864,7 +2957,7 @@
         end
       join
       mbist_status(data);
-      edge_after = period_ns * fraction((core_low_ns - update_ns - 50.0) / period_ns);
+      edge_after = period_ns * fraction((core_fall_ns + core_low_ns - update_ns - tck_ns) / period_ns);
       $display("bist_start d: trst_n %.0f ns after the update edge, first clk_core edge %.1f ns after the request: %s", trst_after[i],
                edge_after, data[0] ? "run" : "none");
       if (data[1]) fail("tap: done set after trst_n during a start");
@@ -2921,7 +3014,7 @@
       core_reset_req = 1'b1;
       tap_ir(IR_MBIST_CTRL);
       tck_phase(fraction(0.618 * seed + 0.25 * cycle), none);
-      predicted = $realtime + UPDATE_NS + 50.0 * (UPDATE_EDGE - 1);
+      predicted = $realtime + update_delay() + tck_ns * (UPDATE_EDGE - 1);
       fork
         ctrl_update(16'h0003, 0, 0, first_ns);
         ctrl_update(16'h0005, 0, 1, update_ns);
