rtl/mar_sync.sv
rtl/mar_tap.sv
tests/unit/control/tb_mar_tap.sv
