deliberate test bug: ER4 of the 1.1 review undone. A write of ALPHA_CORE keeps
the low seven bits without the clamp, so 0x80 reads back 0.

--- a/rtl/mar_regs.sv
+++ b/rtl/mar_regs.sv
@@ -198,7 +198,7 @@
         epsilon_reg <= clamp_epsilon(cfg_wdata);
       end
       if (cfg_addr == ADDR_ALPHA_CORE) begin
-        alpha_core_reg <= clamp_alpha_core(cfg_wdata);
+        alpha_core_reg <= cfg_wdata[6:0];
       end
     end
   end
