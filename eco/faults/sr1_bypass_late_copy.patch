deliberate test bug: the frame copy of BYPASS loads in the first slot of the frame, a
cycle after the threshold, so a set captured on the start_frame edge gives the frame the
old threshold, epsilon and c with the new BYPASS.

--- a/rtl/mar_linebuf.sv
+++ b/rtl/mar_linebuf.sv
@@ -321,7 +321,6 @@ module mar_linebuf #(
       threshold_q <= set_threshold;
       epsilon_q   <= set_epsilon;
       alpha_core_q <= set_alpha_core;
-      bypass_q     <= set_bypass;
       pixel_q     <= pending_sof ? pending_q : s_tdata;
     end else if (start_slot && in_frame && take) begin
       pixel_q <= s_tdata;
@@ -332,6 +331,12 @@ module mar_linebuf #(
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (run && phase[0] && frame_first) begin
+      bypass_q <= set_bypass;
+    end
+  end
+
   // status events
   always_ff @(posedge clk) begin
     if (rst) begin
