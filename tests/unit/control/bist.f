rtl/mar_sync.sv
rtl/mar_reset_sync.sv
rtl/mar_clock_gate.sv
rtl/mar_sram_256x128.sv
rtl/mar_sram_256x32.sv
rtl/mar_bist.sv
rtl/mar_bist_collar.sv
tests/models/fakeram_256x128.v
tests/models/fakeram7_256x32.v
tests/models/ICGx1_ASAP7_75t_R.v
tests/unit/control/tb_mar_bist.sv
