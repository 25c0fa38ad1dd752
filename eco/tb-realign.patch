Adds the testbench run realign (+test=realign, listed in the bench's plusargs). The closed loop converges at
ALIGN -8192, then ALIGN is raised by 64 reference samples to 0 while RUN is 1 and lowered by 8 samples to
-1024 in the next register access, while the window is still catching up. The reference converter moves to
-1024 with the second write. The run checks that FIRST_PICK keeps the pick of the first valid comparison after
RUN rose, since neither write reloads the window, that between 1 and 2 LAG + 100 picks go uncompared in the
catch-up and the count of valid comparisons then grows with every pick, that r of the last valid comparison
matches the bench's interpolation at the new alignment in 31 snapshots, and that offset and gain stay within
the convergence bounds. On the RTL of release 1.1 the raise fails the interpolator's assertion that a full,
aligned window advances by 0 to 4 samples, at the comparison that first takes the raised ALIGN.

--- a/design.json
+++ b/design.json
@@ -81,7 +81,8 @@
       "+test=rerun",
       "+test=overload",
       "+test=curvature",
-      "+test=frames"
+      "+test=frames",
+      "+test=realign"
     ]
   },
   "spec": "doc/plan.rst",
--- a/tb/tical_tb.sv
+++ b/tb/tical_tb.sv
@@ -1703,6 +1703,66 @@
     check_convergence("after the reference reset", 1, 0);
   endtask
 
+  // run 12: ALIGN raised while running, and lowered again while the window catches up
+  task automatic test_realign();
+    logic [31:0] data;
+    int first_before;
+    int missed;
+    longint comparisons;
+    longint raised;
+    longint lowered;
+    fast_register_port();
+    align = -8192;
+    start_closed_loop();
+    write_register(ADDR_ALIGN, 32'(align));
+    set_run(1);
+    run_with_snapshots(20000, 2500, 1);
+    check_convergence("before the realignment", 1, 0);
+    first_before = first_pick;
+
+    // the raise leaves the window 64 samples behind its base, and the fall must land while it is still more than
+    // 8 behind, or it reloads. The window gains its 16 staged samples and then about half a sample a cycle, so
+    // 40 cycles leave it over 20 behind. The reference converter moves with the second write, so the terms hold.
+    align = 0;
+    write_register(ADDR_ALIGN, 32'(align));
+    raised = cycle;
+    align = -1024;
+    reference.align = align;
+    write_register(ADDR_ALIGN, 32'(align));
+    lowered = cycle;
+    checks++;
+    if (lowered - raised > 40)
+      fail($sformatf("ALIGN fell %0d cycles after it rose, too late for the catch-up", lowered - raised));
+
+    // the picks skipped in the catch-up stay out of the count, and FIRST_PICK stays
+    wait_cycles(4 * lag + 64);
+    snapshot();
+    check_snapshot_ref();
+    read_register(ADDR_FIRST_PICK, data);
+    expect_equal("FIRST_PICK after ALIGN rose and fell", data[15:0], first_before);
+    missed = ((snap_pick - first_before) & 16'hFFFF) + 1 - int'(snap_comparisons);
+    $display("  %0d picks not compared while the window caught up", missed);
+    checks++;
+    if (missed < 1 || missed > 2 * lag + 100)
+      fail($sformatf("%0d picks not compared while the window caught up", missed));
+
+    comparisons = snap_comparisons;
+    for (int i = 0; i < 30; i++) begin
+      wait_cycles(200);
+      snapshot();
+      check_snapshot_ref();
+      expect_equal($sformatf("SNAP_COMPARISONS against SNAP_LAST_PICK %0d less %0d skipped", snap_pick, missed),
+                   snap_comparisons, ((snap_pick - first_before) & 16'hFFFF) + 1 - missed);
+      checks++;
+      if (snap_comparisons == comparisons)
+        fail($sformatf("no valid comparison in the 200 cycles before the snapshot, SNAP_LAST_PICK %0d", snap_pick));
+      comparisons = snap_comparisons;
+    end
+    read_register(ADDR_FIRST_PICK, data);
+    expect_equal("FIRST_PICK at the new alignment", data[15:0], first_before);
+    check_convergence("at the new alignment", 1, 0);
+  endtask
+
   task automatic finish_bench();
     errors += host.errors;
     $display("test %s: %0d checks, %0d r comparisons, %0d register accesses, %0d errors, %0.1f us",
@@ -1748,6 +1808,7 @@
       "overload": test_overload();
       "curvature": test_curvature();
       "frames": test_frames();
+      "realign": test_realign();
       default: fail($sformatf("unknown test %s", test));
     endcase
     finish_bench();
