#!/bin/bash
# Builds the datapath smoke testbench with Verilator: build.sh SOLVE_CYCLES [rtl|behavioural]
set -euo pipefail
cd "$(dirname "$0")/../../.."
solve_cycles=${1:-4}
solver=${2:-rtl}
out=build/datapath/s$solve_cycles-$solver
rtl="rtl/mar_pkg.sv $(ls rtl/*.sv | grep -v mar_pkg.sv)"
if [ "$solver" = behavioural ]; then
  mkdir -p "$out"
  sed 's/^module mar_solver_behavioural/module mar_solver/' tests/unit/datapath/mar_solver_behavioural.sv > "$out/mar_solver.sv"
  rtl="$(echo $rtl | sed 's# rtl/mar_solver.sv##') $out/mar_solver.sv"
fi
mkdir -p "$out"
verilator --binary --timing --assert -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
  -GSOLVE_CYCLES="$solve_cycles" -Irtl --top-module tb_datapath -Mdir "$out/obj" -o tb \
  $rtl tests/models/*.v tests/unit/datapath/tb_datapath.sv > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
echo "$out/obj/tb"
