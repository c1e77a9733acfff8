deliberate test bug: SR1 undone. Bypass clears only the band flag, so edge pixels of a
bypassed frame still take the blend of cored alpha and mask.

--- a/rtl/mar_output.sv
+++ b/rtl/mar_output.sv
@@ -369,7 +369,7 @@ module mar_output #(
     // Bypass clears band and edge together, since the blend tests edge before band. It
     // does so at the second stage, whose flags are the first stage's alone: no pixel of
     // the frame before is in the line when the frame copy changes.
-    band_chain[1] <= band_chain[0] & {2{~bypass}};
+    band_chain[1] <= band_chain[0] & {~bypass, 1'b1};
     for (int k = 2; k < BAND_DELAY; k++) begin
       band_chain[k] <= band_chain[k-1];
     end
