{
 "top": "mar_top",
 "files": [
  "rtl/mar_pkg.sv",
  "rtl/mar_alpha_slice.sv",
  "rtl/mar_band.sv",
  "rtl/mar_bist.sv",
  "rtl/mar_bist_collar.sv",
  "rtl/mar_clock_gate.sv",
  "rtl/mar_linebuf.sv",
  "rtl/mar_moment.sv",
  "rtl/mar_mul.sv",
  "rtl/mar_output.sv",
  "rtl/mar_regs.sv",
  "rtl/mar_reset_sync.sv",
  "rtl/mar_revision.sv",
  "rtl/mar_solver.sv",
  "rtl/mar_solver_hold.sv",
  "rtl/mar_solver_step.sv",
  "rtl/mar_sram_256x128.sv",
  "rtl/mar_sram_256x32.sv",
  "rtl/mar_stats_pipe.sv",
  "rtl/mar_sync.sv",
  "rtl/mar_tap.sv",
  "rtl/mar_top.sv"
 ],
 "inc": [
  "rtl"
 ],
 "clocks": [
  {
   "port": "clk_isp",
   "period_ns": 0.943,
   "target_ns": 0.943
  },
  {
   "port": "clk_cfg",
   "period_ns": 4.0,
   "target_ns": 4.0
  },
  {
   "port": "tck",
   "period_ns": 20.0,
   "target_ns": 20.0
  }
 ],
 "reset": {
  "port": "isp_rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "cfg_rst_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "mar_tb",
  "files": [
   "tb/mar_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "plusargs": [
   "+test=workload",
   "+test=random +seed=11",
   "+test=regs",
   "+test=resets +seed=5",
   "+test=framing",
   "+test=bist",
   "+test=bist_fail +mar_fault_macro=u_ +mar_fault_addr=77",
   "+test=bist_fail +mar_fault_macro=u_ +mar_fault_addr=178",
   "+test=bist_frame +seed=3",
   "+test=tap",
   "+test=stats +seed=4",
   "+test=frames +seed=6"
  ],
  "defines": {
   "MAR_DUT": "mar_top",
   "MAR_LINE_PIXELS": "1024",
   "MAR_ID_UPPER": "28'h4D4_1030",
   "MAR_IDCODE": "32'h24D4_1001",
   "MAR_COMMITTED_WIDTH_LSB": "10",
   "MAR_CASES": "tests/cases"
  }
 },
 "spec": "doc/specification.rst",
 "model": "model/mar_model.py",
 "macros": [
  "fakeram_256x128",
  "fakeram7_256x32"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/mar_func.sdc",
   "constraints/mar_mbist.sdc",
   "constraints/mar_tap.sdc",
   "constraints/mar_shift.sdc",
   "constraints/mar_capture.sdc"
  ]
 },
 "goal": {
  "figure": "cells",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
