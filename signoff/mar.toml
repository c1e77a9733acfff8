# Scallop-MAR, level mar at 1.06 GHz: what follows the implementation
include = ["signoff/mar.limits.toml", "signoff/mar.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/synth.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mar_grade_1060.sdc", "constraints/mar_func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mar_grade_1060.sdc", "constraints/mar_mbist.sdc"]

[[mode]]
name = "tap"
sdc = ["constraints/mar_grade_1060.sdc", "constraints/mar_tap.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mar_grade_1060.sdc", "constraints/mar_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mar_grade_1060.sdc", "constraints/mar_capture.sdc"]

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

# release 1.4 at 1.06 GHz; the slack figures are the least over every mode at SS, TT and FF
[[goal]]
figure = "power_mw"
max = 64.8

[[goal]]
figure = "cell_area_um2"
max = 8800

[[goal]]
figure = "setup_slack_ns"
min = 0.020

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
from = ["u_regs.*"]
to = ["scan_out*"]
reason = "the chain that carries the clk_cfg flops ends on one of the register file's, whichever placement puts last; scan_out is observed only in shift, where the tester runs both clocks in phase"

# planted faults: each review fix undone in the RTL, the macro models or the four-state
# testbench, and each own check given a bad input
[[fault]]
patch = "tests/faults/dr1_read_register_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr1_band_read_register_every_cycle.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr4_run_edge_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr4_trst_keeps_run.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r5_tdo_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr6_early_tlast_no_pad.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r3_no_drain_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r4_resend_register_file.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r6_bist_clears_fifo.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r6_no_frame_fill.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr2_macro_model_or_write.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr3_set_applied_at_once.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/dr7_store_outside_column.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/r1_epsilon_minimum_one.patch"
fails = "bench"

# planted faults of the 1.1 review (alpha coring)
[[fault]]
patch = "tests/faults/er1_core_from_received_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/er1_core_copy_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/er3_core_outside_band.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/er4_core_no_clamp.patch"
fails = "bench"

# planted faults of the 1.3 review (SR1) and of the bypass
[[fault]]
patch = "tests/faults/sr1_bypass_band_only.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/sr1_bypass_late_copy.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bypass_from_received_set.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/control_reserved_bits.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/control_kept_through_cfg_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/bypass_send_uncommitted.patch"
fails = "bench"

# The RTL run of xprop passes on this patch, because an unknown request level does not
# propagate through the RTL's if statements. Only the netlist shows it.
[[fault]]
name = "r7_isp_reset_early"
patch = "tests/faults/r7_isp_reset_early.patch"
command = "checks/xprop build/flow/final.v"
says = "in the power-up phase"
needs = ["build/flow/final.v"]

[[fault]]
name = "short_scan_chain"
build = "python3 tests/faults/damage.py short-chain build/flow/scan_chains.txt"
command = "python3 checks/chain_balance.py build/flow/scan_chains.txt"
says = "differ by"

[[fault]]
name = "hold_buffers_over_budget"
build = "python3 tests/faults/damage.py extra-hold-buffers build/checks/hold_buffers/buffers_final.tsv"
command = "python3 checks/hold_budget.py build/checks/hold_buffers/buffers_final.tsv --limit 1000"
says = "limit 1000: FAIL"
needs = ["build/checks/hold_buffers/buffers_final.tsv"]

[[fault]]
name = "split_synchronizer_pair"
build = "python3 tests/faults/damage.py split-pair build/flow/scan_chains.txt"
command = "python3 checks/chain_balance.py build/flow/scan_chains.txt"
says = "is not followed by"

[[fault]]
name = "clock_pin_open"
build = "python3 tests/faults/damage.py clock-pin-open build/flow/final.def"
command = "env CLOCK_DESIGN=build/flow/final.def CLOCK_MODE=func CLOCK_CORNER=TT CLOCK_SPEF=build/flow/final.spef openroad -no_init -exit checks/clock_report.tcl"
says = "are on no clock tree"
needs = ["build/flow/final.def", "build/flow/final.spef"]

# The clock stage of a copy with this patch runs again (about two minutes).
[[fault]]
name = "pr2_macro_inputs_on_tree"
patch = "tests/faults/pr2_macro_inputs_on_tree.patch"
command = "make cts"
says = "ps before"
needs = ["build/flow/placed.def", "build/flow/placed.odb"]

[[fault]]
name = "slvt_cells"
build = "python3 tests/faults/damage.py slvt-cells build/flow/final.def"
command = "python3 checks/slvt_share.py build/flow/final.def"
says = "limit 35%: FAIL"
needs = ["build/flow/final.def"]

[[fault]]
name = "abstract_pin_direction"
build = "python3 tests/faults/damage.py pin-direction build/views/mar_top.lef"
command = "python3 checks/views.py build/views"
says = "the abstract has input"
needs = ["build/views/mar_top.lef", "build/views/mar_top.v", "build/views/mar_top.spef", "build/views/mar_top.gds",
         "build/views/mar_top_SS.lib", "build/views/mar_top_TT.lib", "build/views/mar_top_FF.lib",
         "build/views/mar_top.scan_chains", "build/flow/scan_chains.txt"]

[[fault]]
name = "scan_view_order"
build = "python3 tests/faults/damage.py chain-swap build/views/mar_top.scan_chains"
command = "python3 checks/views.py build/views"
says = "the netlist has"
needs = ["build/views/mar_top.lef", "build/views/mar_top.v", "build/views/mar_top.spef", "build/views/mar_top.gds",
         "build/views/mar_top_SS.lib", "build/views/mar_top_TT.lib", "build/views/mar_top_FF.lib",
         "build/views/mar_top.scan_chains", "build/flow/scan_chains.txt"]

[[fault]]
name = "spare_output_load"
build = "python3 tests/faults/damage.py spare-output-load build/flow/final.def"
command = "python3 checks/spares.py --def build/flow/final.def --netlist build/flow/final.v --chains build/flow/scan_chains.txt --settings flow/settings.tcl"
says = "spare outputs drive a load"
needs = ["build/flow/final.def", "build/flow/final.v", "build/flow/scan_chains.txt"]

[[fault]]
name = "floorplan_pin_moved"
build = "python3 tests/faults/damage.py pin-moved build/flow/placed.def"
command = "python3 flow/check_floorplan.py --def build/flow/placed.def --netlist build/flow/synth/synth.v --settings flow/settings.tcl"
says = "is not on the left edge"
needs = ["build/flow/placed.def", "build/flow/synth/synth.v"]

[[fault]]
name = "floorplan_pin_shifted"
build = "python3 tests/faults/damage.py pin-shifted build/flow/placed.def"
command = "python3 flow/check_floorplan.py --def build/flow/placed.def --netlist build/flow/synth/synth.v --settings flow/settings.tcl"
says = "pins differ from"
needs = ["build/flow/placed.def", "build/flow/synth/synth.v"]

[[fault]]
name = "floorplan_solver_flop_east"
build = "python3 tests/faults/damage.py solver-flop-east build/flow/placed.def"
command = "python3 flow/check_floorplan.py --def build/flow/placed.def --netlist build/flow/synth/synth.v --settings flow/settings.tcl"
says = "reach east of the corridor's west edge"
needs = ["build/flow/placed.def", "build/flow/synth/synth.v"]

[[fault]]
name = "floorplan_stats_flop_west"
build = "python3 tests/faults/damage.py stats-flop-west build/flow/placed.def"
command = "python3 flow/check_floorplan.py --def build/flow/placed.def --netlist build/flow/synth/synth.v --settings flow/settings.tcl"
says = "statistics flops lie outside the corridor"
needs = ["build/flow/placed.def", "build/flow/synth/synth.v"]

# a revision bit whose readers take a constant cannot be moved by metal
[[fault]]
name = "revision_bit_folded"
build = "python3 tests/faults/damage.py revision-folded build/flow/final.v"
command = "checks/revision_netlist build/flow/final.v 4D410308 24D41001"
says = "(13 runs due): FAIL"
needs = ["build/flow/final.v"]
