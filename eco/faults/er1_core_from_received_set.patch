deliberate test bug: ER1 of the 1.1 review undone. The output side cores with
the received set's c instead of the frame copy, so a COMMIT during a frame cores the
rest of that frame with the new c.

--- a/rtl/mar_top.sv
+++ b/rtl/mar_top.sv
@@ -364,7 +364,7 @@
     .frame_first  (frame_first),
     .frame_width  (frame_width),
     .frame_height (frame_height),
-    .alpha_core   (frame_alpha_core),
+    .alpha_core   (set_alpha_core),
     .bist_active  (bist_active),
     .pixel_in     (col_top),
     .band_in      (in_band),
