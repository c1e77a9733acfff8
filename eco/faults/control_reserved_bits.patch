deliberate test bug: CONTROL stores bit 1 as well and reads it back, where every bit but
BYPASS must read 0.

--- a/rtl/mar_regs.sv
+++ b/rtl/mar_regs.sv
@@ -122,6 +122,7 @@ module mar_regs #(
   logic [15:0] epsilon_reg;
   logic [6:0]  alpha_core_reg;
   logic        bypass_reg;
+  logic        reserved_reg;
   logic [3:0]  status;
   logic [3:0]  status_clear;
 
@@ -176,7 +177,7 @@ module mar_regs #(
       ADDR_STATUS:       read_value = {28'd0, status};
       ADDR_COMMITTED:    read_value = {committed_height, committed_width, 2'd0, committed_threshold};
       ADDR_ALPHA_CORE:   read_value = {25'd0, alpha_core_reg};
-      ADDR_CONTROL:      read_value = {31'd0, bypass_reg};
+      ADDR_CONTROL:      read_value = {30'd0, reserved_reg, bypass_reg};
       default:           read_value = 32'd0;
     endcase
   end
@@ -203,6 +204,7 @@ module mar_regs #(
       epsilon_reg   <= EPSILON_DEFAULT;
       alpha_core_reg <= CORE_DEFAULT;
       bypass_reg     <= 1'b0;
+      reserved_reg   <= 1'b0;
     end else if (write_accept) begin
       if (cfg_addr == ADDR_FRAME_WIDTH) begin
         width_reg <= clamp_width(cfg_wdata);
@@ -221,6 +223,7 @@ module mar_regs #(
       end
       if (cfg_addr == ADDR_CONTROL) begin
         bypass_reg <= cfg_wdata[0];
+        reserved_reg <= cfg_wdata[1];
       end
     end
   end
