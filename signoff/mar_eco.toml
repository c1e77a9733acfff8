# Scallop-MAR, level mar-eco: release 1.1, the alpha coring ECO on the routed 1.0 database
include = ["signoff/mar.limits.toml", "signoff/mar.power.toml"]
name = "mar-eco"
design = "eco/design.json"
patience = 3

[files]
synth = "build/eco/synth/synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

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

# power and drop of an all-band frame: output rows 2 to 9 of the workload run, solver at full rate
[power]
workload = "test=workload"
from_ns = "band_from_ns"
to_ns = "band_to_ns"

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
reason = "the DLLx1 lockup latch where the scan chain that carries the clk_cfg flops passes from clk_isp to clk_cfg; it holds the last clk_isp flop's bit while clk_isp is low"

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["isp_rst_n", "cfg_rst_n"]
reason = "outside reset pins, each into its own two-flop reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.done", "u_regs.event_toggle", "u_regs.isp_ack", "u_regs.isp_want", "u_regs.send_req", "u_tap.bist_run"]
gated_by = ["u_tap.test_mode"]
reason = "single levels of the set handshake, the status toggles and the BIST run and done bits; test mode holds the handshake levels low ahead of their synchronizers"

[[crossing]]
scheme = "other"
from = ["u_regs.send_data"]
modes = ["capture"]
reason = "in capture, test mode holds the set request low ahead of its synchronizer, so the received set loads only what a scan pattern puts on its enable, and the tester pulses one clock at a time"

[[crossing]]
scheme = "qualified"
from = ["u_regs.send_data"]
reason = "the committed set, held from the rising request to the falling acknowledge and captured under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_collar_*.fail", "u_collar_*.fail_addr"]
reason = "BIST results, static while done is high, captured into the TAP only when the synchronized done is high"

[[crossing]]
scheme = "static"
from = ["u_tap.test_mode"]
reason = "the TEST_MODE bit is set through the TAP before scan and stays static during test"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 asynchronous reset of the TAP; the tester releases trst_n while tck is still and tms is high"

[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["scan_out*"]
reason = "the chain that carries the clk_cfg flops ends on one of the register file's, whichever placement puts last; scan_out is observed only in shift, where the tester runs both clocks in phase"

# the ECO keeps the 1.0 layout: no start cell moves, and only filler under new cells goes
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# The gates below belonged only to the 1.0 logic of the changed registers (read data, the
# IDCODE bit and the output FIFO words); the patch replaced that logic, and nothing reads
# them any more. flow/eco_patch.py lists them in build/eco/patch/patch.txt, and
# make check-eco-removed compares that list with this one.
except = [
    "_061501_", "_061500_", "_080780_", "_080779_", "_080778_", "_080777_", "_080776_", "_080772_",
    "_080771_", "_080770_", "_080769_", "_080768_", "_080767_", "_080766_", "_080765_", "_080764_",
    "_080763_", "_080762_", "_080759_", "_080758_", "_080757_", "_080756_", "_080755_", "_080754_",
    "_080753_", "_080752_", "_080751_", "_080743_", "_072904_", "_080741_", "_080742_", "_080392_",
    "_062941_", "_080391_", "_080390_", "_062940_", "_080389_", "_080388_", "_062939_", "_080387_",
    "_080386_", "_062938_", "_080385_", "rebuffer1025", "_080380_", "_062935_", "_080379_", "_080378_",
    "_062934_", "_080377_", "_080376_", "_062933_", "_080375_", "_080374_", "_062932_", "_080373_",
    "_080368_", "_061644_", "_080367_", "_080366_", "_061643_", "_080365_", "_080364_", "_061642_",
    "_080363_", "_080362_", "_061641_", "_080361_", "_080356_", "_061640_", "_072608_", "_072607_",
    "_080355_", "_072606_", "_072605_", "_072604_", "_080354_", "_061639_", "_072602_", "_072601_",
    "_080353_", "_072599_", "_072598_", "_072597_", "_080352_", "_061638_", "_072596_", "_072595_",
    "_080351_", "_072593_", "_072592_", "_072591_", "_080350_", "_061637_", "_072590_", "_072586_",
    "_072589_", "_072588_", "_080349_", "_072587_", "_072585_", "_072582_", "_072581_", "_072580_",
    "_072579_", "_072578_", "_072577_", "_072584_", "_072583_", "_072576_",
]
reason = "release 1.1 is a functional ECO on the signed-off 1.0 layout; the excepted gates are the 1.0 logic that the patch replaced"

[[goal]]
figure = "cells_moved"
max = 0

# 1% of the 54,997 cells that sign-off placed in 1.0, fill and taps aside
[[goal]]
figure = "cells_added"
max = 550

# recorded only
[[goal]]
figure = "nets_rerouted"

# planted faults of the 1.1 review
# The patches of ER1, ER3 and ER4 change the patched copy of the sources under build/eco/src.
[[fault]]
name = "er1_core_from_received_set"
build = "patch -p1 -d build/eco/src < eco/faults/er1_core_from_received_set.patch"
fails = "bench"

[[fault]]
name = "er1_core_copy_late"
build = "patch -p1 -d build/eco/src < eco/faults/er1_core_copy_late.patch"
fails = "bench"

[[fault]]
name = "er3_core_outside_band"
build = "patch -p1 -d build/eco/src < eco/faults/er3_core_outside_band.patch"
fails = "bench"

[[fault]]
name = "er4_core_no_clamp"
build = "patch -p1 -d build/eco/src < eco/faults/er4_core_no_clamp.patch"
fails = "bench"

[[fault]]
name = "er2_chain_11_alone"
patch = "eco/faults/er2_chain_11_alone.patch"
build = "python3 flow/eco_patch.py --old build/flow/final.v --new build/eco/synth/synth.v --registers eco/registers.txt --chains build/flow/scan_chains.txt --out build/eco/patch"
command = "python3 checks/chain_balance.py build/eco/patch/scan_chains.txt"
says = "differ by"
needs = ["build/flow/final.v", "build/eco/synth/synth.v", "build/flow/scan_chains.txt"]

# planted fault of the project's own check of the removed gates
[[fault]]
name = "eco_removed_gate"
build = "python3 tests/faults/damage.py removed-gate build/eco/patch/patch.txt"
command = "python3 checks/eco_removed.py signoff/mar_eco.toml build/eco/patch/patch.txt"
says = "removed but not excepted"
needs = ["build/eco/patch/patch.txt"]
