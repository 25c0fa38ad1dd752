Corrects the interpolator's assertion on the advance of a settled window. The interface description lets ALIGN
be written while RUN is 1 and the write takes effect at once, so the window base may move by the change of
ALIGN, up to 128 reference samples (16,384 units of 1/128), on top of the schedule's 0 to 4. The window catches
up on a rise, as it does after a reload, and reloads on a fall, so the RTL's logic handles the write; the
assertion held the schedule's bound alone and failed on the rise. Only the assertion changes, so synthesis
gives the same netlist.

--- a/rtl/tical_interp.sv
+++ b/rtl/tical_interp.sv
@@ -41,6 +41,7 @@
   localparam int STEP_BITS = $clog2(T);
   localparam int MOVE_MAX = 2 * T;
   localparam int MOVE_BITS = $clog2(MOVE_MAX + 1);
+  localparam int ALIGN_SPAN = 128;
   localparam int STAGE_DEPTH = 16;
   localparam int COUNT_BITS = $clog2(STAGE_DEPTH + 1);
   localparam int LANE_WIDTH = 28 + $clog2(T);
@@ -451,9 +452,11 @@
   assert property (@(posedge clk) disable iff (!rst_n)
     tap_req |-> !run);
 
-  // a settled window moves at most one step per comparison, but for a reload
+  // a settled window moves at most one step per comparison, but for a reload or an ALIGN write
+  // an ALIGN write while running moves the base by up to ALIGN_SPAN samples: a rise is caught up without a
+  // reload, a fall reloads, so the bound is the step plus the whole span of ALIGN
   assert property (@(posedge clk) disable iff (!rst_n)
-    compare5 && !window_pending && window_full && window_aligned && !window_reload |-> (advance5 >= 0) && (advance5 <= 10'(MOVE_MAX)));
+    compare5 && !window_pending && window_full && window_aligned && !window_reload |-> (advance5 >= 0) && (advance5 <= 10'(MOVE_MAX + ALIGN_SPAN)));
 
   // a comparison counts only on a full window at its base
   assert property (@(posedge clk) disable iff (!rst_n)
