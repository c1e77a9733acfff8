#!/bin/bash
# Runs the datapath smoke testbench over the cases: run.sh [SOLVE_CYCLES...]
# SOLVER=behavioural swaps in the behavioural solver model.
cd "$(dirname "$0")/../../.."
cases="small natural_a natural_b flat resize_0 resize_1 framing border workload"
modes=("" "+gaps" "+stall=90" "+gaps +stall=70")
passed=0
failed=0
for solve_cycles in ${@:-4}; do
  binary=$(tests/unit/datapath/build.sh "$solve_cycles" "${SOLVER:-rtl}") || { echo "build failed for S=$solve_cycles"; failed=$((failed + 1)); continue; }
  for name in $cases; do
    for mode in "${modes[@]}"; do
      status=0
      [ "$name" = framing ] && status=7
      result=$(timeout 900 "$binary" +case="$name" $mode +status=$status +verilator+seed+$((RANDOM % 1000 + 1)) 2>&1 | grep -E "^(PASS|FAIL)")
      if [[ "$result" == PASS* ]]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        echo "S=$solve_cycles $name $mode: ${result:-no result}"
      fi
    done
  done
  # BIST aborts in a frame, in its drain and between frames
  for cycle in 1500 3500 5000 8500; do
    for mode in "" "+gaps +stall=70"; do
      result=$(timeout 900 "$binary" +case=natural_b +bist_at=$cycle $mode +verilator+seed+$((RANDOM % 1000 + 1)) 2>&1 | grep -E "^(PASS|FAIL)")
      if [[ "$result" == PASS* ]]; then
        passed=$((passed + 1))
      else
        failed=$((failed + 1))
        echo "S=$solve_cycles bist_at=$cycle $mode: ${result:-no result}"
      fi
    done
  done
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
