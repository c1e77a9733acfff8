#!/bin/bash
# Runs the solver bench in Verilator against the model's vectors: run.sh [SOLVE_CYCLES...]
cd "$(dirname "$0")/../../.." || exit 1
build=build/solver/unit
mkdir -p "$build" || exit 1

python3 tests/unit/solver/gen_vectors.py --count 3000 --seed 1 -o "$build/vectors.hex" || { echo "vector generation failed"; exit 1; }

# plusargs of each run: stalls, a reset, then one window at a time
modes=("" "+sparse")
passed=0
failed=0
for solve_cycles in ${@:-2 4 8}; do
  objects="$build/s$solve_cycles"
  rm -rf "$objects"
  if ! verilator --binary --timing -j 4 --timescale 1ps/1ps -Wno-fatal -Wno-TIMESCALEMOD \
      --x-assign unique --x-initial unique -GSOLVE_CYCLES="$solve_cycles" --top-module tb \
      -Mdir "$objects" -f tests/unit/solver/files.f > "$build/build$solve_cycles.log" 2>&1; then
    tail -20 "$build/build$solve_cycles.log"
    echo "S=$solve_cycles: build failed"
    failed=$((failed + 1))
    continue
  fi
  for mode in "${modes[@]}"; do
    log="$build/run$solve_cycles${mode//+/_}.log"
    timeout 900 "$objects/Vtb" +vectors="$build/vectors.hex" $mode \
      +verilator+seed+$((solve_cycles * 7 + 1)) +verilator+rand+reset+2 > "$log" 2>&1
    status=$?
    if [ "$status" -eq 0 ] && grep -q "^solver S=$solve_cycles: PASS" "$log"; then
      passed=$((passed + 1))
      grep "windows checked" "$log"
    else
      failed=$((failed + 1))
      grep -E "ERROR|FAIL|Fatal" "$log" | head -5
      echo "S=$solve_cycles $mode: failed (exit $status)"
    fi
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
