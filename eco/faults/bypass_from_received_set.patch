deliberate test bug: the output unit takes BYPASS from the received set instead of the
frame copy, so a COMMIT during a frame switches bypass for the rest of that frame.

--- a/rtl/mar_top.sv
+++ b/rtl/mar_top.sv
@@ -385,7 +385,7 @@ module mar_top #(
     .frame_width  (frame_width),
     .frame_height (frame_height),
     .alpha_core   (frame_alpha_core),
-    .bypass       (frame_bypass),
+    .bypass       (set_bypass),
     .bist_active  (bist_active),
     .pixel_in     (col_top),
     .band_in      (in_band),
