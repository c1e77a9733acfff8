rtl/mar_sync.sv
rtl/mar_revision.sv
tests/models/TIEHIx1_ASAP7_75t_R.v
tests/models/TIELOx1_ASAP7_75t_R.v
rtl/mar_tap.sv
tests/unit/control/tb_mar_tap.sv
