rtl/mar_sync.sv
rtl/mar_revision.sv
tests/models/TIEHIx1_ASAP7_75t_R.v
tests/models/TIELOx1_ASAP7_75t_R.v
rtl/mar_reset_sync.sv
rtl/mar_clock_gate.sv
tests/models/ICGx1_ASAP7_75t_R.v
rtl/mar_regs.sv
tests/unit/control/tb_mar_regs.sv
