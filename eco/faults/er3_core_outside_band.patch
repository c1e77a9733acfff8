deliberate test bug: ER3 of the 1.1 review undone. Pixels outside the band are
cored as well, so a soft mask of 1 to c goes to 0 and one of 255 - c to 254 goes to 255.

--- a/rtl/mar_output.sv
+++ b/rtl/mar_output.sv
@@ -440,7 +440,9 @@
   assign alpha     = limit_y[1] ? 8'd0 : (limit_y[0] | a9[8]) ? 8'd255 : a9[7:0];
   assign blend_mean = 8'((9'(cored) + 9'(ctl[CTL_STAGES-1][7:0]) + 9'd1) >> 1);
   assign blended   = ctl[CTL_STAGES-1][8] ? blend_mean :
-                     ctl[CTL_STAGES-1][9] ? cored : ctl[CTL_STAGES-1][7:0];
+                     ctl[CTL_STAGES-1][9] ? cored :
+                     (ctl[CTL_STAGES-1][7:0] <= {1'b0, alpha_core}) ? 8'd0 :
+                     (ctl[CTL_STAGES-1][7:0] >= 8'd255 - {1'b0, alpha_core}) ? 8'd255 : ctl[CTL_STAGES-1][7:0];
 
   // FIFO and stream master. TUSER and TLAST follow from the frame's pushed-pixel count;
   // after a BIST abort the rest of the frame is pushed as alpha 0.
