deliberate test bug: ER1 of the 1.1 review undone. The frame copy of c loads in
the first slot of the frame, a cycle after the threshold and epsilon, so a set captured
on the start_frame edge gives the frame the old threshold with the new c.

--- a/rtl/mar_linebuf.sv
+++ b/rtl/mar_linebuf.sv
@@ -304,7 +304,6 @@
     if (start_frame) begin
       threshold_q <= set_threshold;
       epsilon_q   <= set_epsilon;
-      alpha_core_q <= set_alpha_core;
       pixel_q     <= pending_sof ? pending_q : s_tdata;
     end else if (start_slot && in_frame && take) begin
       pixel_q <= s_tdata;
@@ -315,6 +314,12 @@
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (run && phase[0] && frame_first) begin
+      alpha_core_q <= set_alpha_core;
+    end
+  end
+
   // status events
   always_ff @(posedge clk) begin
     if (rst) begin
