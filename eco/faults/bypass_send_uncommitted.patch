deliberate test bug: the send register takes BYPASS from the register file instead of
the committed set, so a set sent again after a clk_isp reset carries an uncommitted write.

--- a/rtl/mar_regs.sv
+++ b/rtl/mar_regs.sv
@@ -333,7 +333,7 @@ module mar_regs #(
   // No reset: a clk_cfg reset must not change the data while clk_isp may capture it.
   always_ff @(posedge clk_cfg) begin
     if (send_start) begin
-      send_data <= {committed_bypass, committed_alpha_core, committed_width, committed_height, committed_threshold, committed_epsilon};
+      send_data <= {bypass_reg, committed_alpha_core, committed_width, committed_height, committed_threshold, committed_epsilon};
     end
   end
 
