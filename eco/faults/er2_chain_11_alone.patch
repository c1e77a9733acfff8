deliberate test bug: ER2 of the release 1.1 review undone. The new clk_cfg flops are
appended behind chain 11 alone and no flop moves to another chain, so chain 11 is
2.2% longer than the shortest.

--- a/flow/eco_patch.py
+++ b/flow/eco_patch.py
@@ -269,7 +269,7 @@
     total = sum(before_lengths.values()) + len(added)
     target = total // len(chains)
     lengths = {c: sum(1 for f in flops if f[3] == "flop") for c, flops in chains.items()}
-    move = max(0, lengths[mixed] - target)
+    move = 0
     moved = [f[0] for f in chains[mixed][:move]]
     if any(f[1] != "clk_isp" or f[3] != "flop" for f in chains[mixed][:move]):
         sys.exit("eco patch: the mixed chain's head holds other than clk_isp flops")
