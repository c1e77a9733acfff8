# Scallop-MAR, level mar-meco: release 1.3, the bypass as a metal-only ECO on the routed base
include = ["signoff/mar.limits.toml", "signoff/mar.power.toml"]
name = "mar-meco"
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

# release 1.3 ECO: no cell added, removed or resized; setup and power as for the base
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "power_mw"
max = 64.8

[[goal]]
figure = "setup_slack_ns"
min = 0.020

# recorded only
[[goal]]
figure = "nets_rerouted"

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
from = ["u_regs.send_data", "spare_g34_sdfh1"]
modes = ["capture"]
reason = "the ECO's send bit is the spare flop spare_g34_sdfh1; in capture, test mode holds the set request low ahead of its synchronizer, so the received set loads only what a scan pattern puts on its enable, and the tester pulses one clock at a time"

[[crossing]]
scheme = "qualified"
from = ["u_regs.send_data", "spare_g34_sdfh1"]
reason = "the committed set, with the ECO's send bit in the spare flop spare_g34_sdfh1, held from the rising request to the falling acknowledge and captured under the synchronized request"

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

# In shift the ECO's five flops, which are on no chain, keep their function paths, and the
# check then reads the shift paths too: the lockup latch of chain 11 shows as a hop.
[[crossing]]
scheme = "other"
from = ["scan_lockup_11"]
modes = ["shift"]
reason = "the DLLx1 lockup latch where chain 11 passes from clk_isp to clk_cfg holds the last clk_isp flop's bit while clk_isp is low; in shift the tester runs both clocks in phase"

[[crossing]]
scheme = "other"
from = ["u_regs.*"]
to = ["scan_out*"]
reason = "the chain that carries the clk_cfg flops ends on one of the register file's, whichever placement puts last; scan_out is observed only in shift, where the tester runs both clocks in phase"

# The ECO keeps the base: its cells in their places (fill too), ports, pins and outline, every
# wire and via of M5 to M9 and V4 to V9, and the clock tree but for the five spare flops that
# the ECO hangs on its leaves.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
except = ["spare_g23_sdfh1", "spare_g23_sdfh2", "spare_g34_sdfh1", "spare_g15_sdfh1", "spare_g38_sdfh1"]
reason = "release 1.3 is a metal-only ECO on the routed base; the excepted spare flops are the five new registers: spare_g23_sdfh1 the register bit, spare_g23_sdfh2 the committed copy, spare_g34_sdfh1 the send bit, spare_g15_sdfh1 the received bit, spare_g38_sdfh1 the frame copy of BYPASS, each joined to a clock leaf of its stage by a branch on M1 to M4"

# planted faults of the 1.3 review (SR1) and of the bypass's path; each patch changes the
# patched copy of the sources under build/eco/src
[[fault]]
name = "sr1_bypass_band_only"
build = "patch -p1 -d build/eco/src < eco/faults/sr1_bypass_band_only.patch"
fails = "bench"

[[fault]]
name = "sr1_bypass_late_copy"
build = "patch -p1 -d build/eco/src < eco/faults/sr1_bypass_late_copy.patch"
fails = "bench"

[[fault]]
name = "bypass_from_received_set"
build = "patch -p1 -d build/eco/src < eco/faults/bypass_from_received_set.patch"
fails = "bench"

[[fault]]
name = "control_reserved_bits"
build = "patch -p1 -d build/eco/src < eco/faults/control_reserved_bits.patch"
fails = "bench"

[[fault]]
name = "control_kept_through_cfg_reset"
build = "patch -p1 -d build/eco/src < eco/faults/control_kept_through_cfg_reset.patch"
fails = "bench"

[[fault]]
name = "bypass_send_uncommitted"
build = "patch -p1 -d build/eco/src < eco/faults/bypass_send_uncommitted.patch"
fails = "bench"
