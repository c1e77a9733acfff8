#!/usr/bin/env bash
# Build the mar_top testbench with Verilator and run every run; exits non-zero if any run fails.
#
# DUT_FILES replaces the design's sources. SIMULATOR names a script that runs one run on
# another simulator instead, called as: SCRIPT FILE_LIST TOP SEED PLUSARGS...
set -uo pipefail
cd "$(dirname "$0")/.."

build=build/bench
mkdir -p "$build"

# Sources, runs and the clk_isp period, from design.json where it exists
python3 - "$build" <<'EOF'
import json, os, sys
build = sys.argv[1]
files = [f for f in ["rtl/mar_pkg.sv"] if os.path.exists(f)]
files += sorted(os.path.join("rtl", f) for f in os.listdir("rtl") if f.endswith(".sv") and "rtl/" + f not in files) if os.path.isdir("rtl") else []
bench = ["tb/mar_tb.sv"]
runs = ["+test=workload", "+test=random +seed=11", "+test=regs", "+test=resets +seed=5",
        "+test=framing", "+test=bist", "+test=bist_fail +mar_fault_macro=u_ +mar_fault_addr=77",
        "+test=bist_fail +mar_fault_macro=u_ +mar_fault_addr=178", "+test=bist_frame +seed=3",
        "+test=tap", "+test=stats +seed=4", "+test=frames +seed=6"]
period = 0.943
if os.path.exists("design.json"):
    design = json.load(open("design.json"))
    files = design["files"]
    bench = design["bench"]["files"]
    runs = design["bench"]["plusargs"]
    period = design["clocks"][0]["period_ns"]
if os.environ.get("DUT_FILES"):
    files = os.environ["DUT_FILES"].split()
models = sorted(os.path.join("tests/models", f) for f in os.listdir("tests/models") if f.endswith(".v")) if os.path.isdir("tests/models") else []
files += [f for f in models if f not in files]
with open(os.path.join(build, "files.f"), "w") as handle:
    handle.write("\n".join(files + bench) + "\n")
with open(os.path.join(build, "runs.txt"), "w") as handle:
    handle.write("\n".join("%s +period_ns=%s" % (run, period) for run in runs) + "\n")
EOF
[ $? -eq 0 ] || { echo "FAIL: cannot read the sources and runs"; exit 1; }

# Build
if [ -z "${SIMULATOR:-}" ]; then
  rm -rf "$build/obj"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
      -Irtl -j 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --top-module mar_tb --Mdir "$build/obj" -o mar_tb -f "$build/files.f" \
      >"$build/build.log" 2>&1; then
    grep -m1 '%Error' "$build/build.log"
    echo "FAIL: the bench does not build, see $build/build.log"
    exit 1
  fi
fi

# Runs
passed=0
failed=0
seconds=0
while read -r line; do
  [ -n "$line" ] || continue
  read -ra words <<<"$line"
  name=$(printf '%s\n' "${words[@]}" | grep -v '^+period_ns=' | sed 's/^+//' | paste -sd, -)
  log="$build/run.$name.log"
  seed=$(printf '%s\n' "${words[@]}" | sed -n 's/^+seed=//p')
  if [ -n "${SIMULATOR:-}" ]; then
    timeout 900 "$SIMULATOR" "$build/files.f" mar_tb "${seed:-1}" "${words[@]}" >"$log" 2>&1
  else
    timeout 600 "$build/obj/mar_tb" +verilator+seed+1 "${words[@]}" >"$log" 2>&1
  fi
  code=$?

  verdict=$(grep -v -E '^(FIGURE |SIGNOFF |- )' "$log" | sed '/^[[:space:]]*$/d' | tail -n 1)
  cpu=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log")
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%(Error|Fatal)' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $name  ${cpu:-?} s"
  else
    failed=$((failed + 1))
    reason=$(grep -m1 -E '^ERROR|%(Error|Fatal)' "$log")
    echo "FAIL  $name  ${cpu:-?} s  (exit $code) ${reason:-$verdict}"
  fi
  seconds=$(echo "$seconds + ${cpu:-0}" | bc)
done <"$build/runs.txt"

echo "total simulation cpu time ${seconds} s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
