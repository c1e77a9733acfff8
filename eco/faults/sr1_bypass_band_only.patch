deliberate test bug: SR1 undone. Bypass clears only the band flag, so edge pixels of a
bypassed frame still take the blend of cored alpha and mask.

--- a/rtl/mar_output.sv
+++ b/rtl/mar_output.sv
@@ -366,7 +366,7 @@ module mar_output #(
       pixel_chain[k] <= pixel_chain[k-1];
     end
     // Bypass clears band and edge together, since the blend tests edge before band.
-    band_chain[0] <= {band_in & ~bypass, edge_in & ~bypass};
+    band_chain[0] <= {band_in & ~bypass, edge_in};
     for (int k = 1; k < BAND_DELAY; k++) begin
       band_chain[k] <= band_chain[k-1];
     end
