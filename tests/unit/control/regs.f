rtl/mar_sync.sv
rtl/mar_reset_sync.sv
rtl/mar_regs.sv
tests/unit/control/tb_mar_regs.sv
