rtl/mar_pkg.sv
rtl/mar_mul.sv
rtl/mar_solver_hold.sv
rtl/mar_solver_step.sv
rtl/mar_solver.sv
tests/unit/solver/mar_clock_gate.sv
tests/unit/solver/tb.sv
