deliberate test bug: a clk_cfg reset leaves CONTROL as it was, where it must return
to 0 with the other registers.

--- a/rtl/mar_regs.sv
+++ b/rtl/mar_regs.sv
@@ -202,7 +202,6 @@ module mar_regs #(
       threshold_reg <= THRESHOLD_DEFAULT;
       epsilon_reg   <= EPSILON_DEFAULT;
       alpha_core_reg <= CORE_DEFAULT;
-      bypass_reg     <= 1'b0;
     end else if (write_accept) begin
       if (cfg_addr == ADDR_FRAME_WIDTH) begin
         width_reg <= clamp_width(cfg_wdata);
@@ -219,9 +218,12 @@ module mar_regs #(
       if (cfg_addr == ADDR_ALPHA_CORE) begin
         alpha_core_reg <= clamp_alpha_core(cfg_wdata);
       end
-      if (cfg_addr == ADDR_CONTROL) begin
-        bypass_reg <= cfg_wdata[0];
-      end
+    end
+  end
+
+  always_ff @(posedge clk_cfg) begin
+    if (write_accept && cfg_addr == ADDR_CONTROL) begin
+      bypass_reg <= cfg_wdata[0];
     end
   end
 
