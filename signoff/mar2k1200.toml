# Scallop-MAR 2K derivative, level mar2k1200: the 1.2 GHz grade of the same layout
include = ["signoff/mar2k1200.limits.toml", "signoff/mar2k.power.toml"]
design = "design_2k.json"
patience = 3

[files]
synth = "build/flow2k/synth/synth.v"
def = "build/flow2k/final.def"
gds = "build/flow2k/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mar_grade_1200.sdc", "constraints/mar_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mar_grade_1200.sdc", "constraints/mar_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/mar_grade_1200.sdc", "constraints/mar_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mar_grade_1200.sdc", "constraints/mar_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mar_grade_1200.sdc", "constraints/mar_capture.sdc"]

# project's plain-write models; the kit's OR each write into the old word
[[macro]]
name = "fakeram7_256x256"
model = ["tests/models/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tests/models/fakeram_256x64.v"]

# power and drop of an all-band frame: output rows 2 to 9 of the workload run, solver at full rate
[power]
# The bench runs clk_isp at the design's 0.943 ns unless told otherwise, and power must be
# taken at this grade's period.
workload = "test=workload +period_ns=0.833"
from_ns = "band_from_ns"
to_ns = "band_to_ns"

# release 1.6 targets of the derivative at 1.2 GHz; the slack figures are the least over every mode at SS, TT and FF
[[goal]]
figure = "power_mw"
max = 122.3

[[goal]]
figure = "cell_area_um2"
max = 10200

[[goal]]
figure = "setup_slack_ns"
min = 0.010

[[goal]]
figure = "hold_slack_ns"
min = 0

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
reason = "BIST results, static while done is high and captured into the TAP only when the synchronized done is high, provided isp_rst_n stays high from the start of a run to the last read of BIST_STATUS, as the test protocol (Running) requires. A clk_isp reset clears done and the results at one edge, while the synchronized done still qualifies the capture for two more tck edges"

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
from = ["u_cfg_reset_sync.*"]
to = ["scan_out*"]
reason = "the chain that carries the clk_cfg flops ends on the last of them in its scan order, in this layout the second stage of the clk_cfg reset synchronizer; scan_out is observed only in shift, where the tester runs both clocks in phase"

# The planted faults run at level mar2k alone. They test the RTL, the testbench and the
# project's own checks, which the grade does not change.
