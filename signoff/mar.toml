# Scallop-MAR, level mar: what follows the implementation
include = ["signoff/mar.limits.toml", "signoff/mar.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mar_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mar_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/mar_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mar_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mar_capture.sdc"]

# project's plain-write models; the kit's OR each write into the old word
[[macro]]
name = "fakeram_256x128"
model = ["tests/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tests/models/fakeram7_256x32.v"]

# scan ports have no budget in the specification; they take a fifth of the clk_isp period
[[timing.port]]
name = ["scan_en", "scan_in*", "scan_out*"]
input_pct = [0, 20]
output_pct = [0, 20]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched in placement order after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "the DLLx1 lockup latch where scan chain 1 passes from clk_isp to clk_cfg; it holds the last clk_isp flop's bit while clk_isp is low"
