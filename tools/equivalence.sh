#!/usr/bin/env bash
# Equivalence of one mar_top netlist with the RTL, by eqcheck
# Usage: tools/equivalence.sh NAME NETLIST STAGES "PARAMETERS" RTL_FILES..
# STAGES is the -stages folder of the synthesis run that the netlist comes from.
set -euo pipefail

name=$1
netlist=$2
stages=$3
parameters=$4
shift 4
top=mar_top
budget=${EQ_BUDGET_S:-900}
threads=${EQ_THREADS:-4}

for file in "$netlist" "$stages/ladder.txt" "$@"; do
    if [ ! -s "$file" ]; then
        echo "equivalence $name: missing $file (a synthesis run older than its stages folder?)" >&2
        exit 1
    fi
done

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so it runs
# in the resolved folder with every input copied one level below.
mkdir -p build/eq
work=$(readlink -f build/eq)/$name
rm -rf "$work"
mkdir -p "$work/in"

# libraries of the flow, SS corner and macros
mapfile -t libraries < <(echo 'source flow/settings.tcl; puts [join $lib_files \n]' | tclsh)
library_args=()
for library in "${libraries[@]}"; do
    [ -s "$library" ] || { echo "equivalence $name: missing library $library"; exit 1; }
    library_args+=(--lib "$library")
done
[ ${#libraries[@]} -gt 0 ] || { echo "equivalence $name: no libraries in flow/settings.tcl"; exit 1; }
library_list=$(printf "'%s', " "${libraries[@]}")

# reference, without the scan outputs that only the stitched netlist drives
parameter_args=()
for word in $parameters; do parameter_args+=(-G "$word"); done
gatesyn ref --top $top "${library_args[@]}" "${parameter_args[@]}" --remove-port scan_out \
    --findings "$work/in/ref.findings" --threads "$threads" -o "$work/in/ref.v" "$@" \
    > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; echo "equivalence $name: reference failed"; exit 1; }

# netlist copy with scan_out made an inner wire
python3 - "$netlist" "$work/in/net.v" $top <<'EOF'
import re
import sys

source, target, top = sys.argv[1:]
text = open(source).read()
header = re.search(r"module\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
if "scan_out" not in ports:
    sys.exit(f"{source}: no port scan_out")
ports.remove("scan_out")
text = text[:header.start()] + f"module {top}({', '.join(ports)});" + text[header.end():]
text, count = re.subn(r"^(\s*)output(\s+\[11:0\]\s+scan_out\s*;)", r"\1wire\2", text, flags=re.M)
if count != 1:
    sys.exit(f"{source}: {count} declarations of scan_out")
open(target, "w").write(text)
EOF

cp -r "$stages" "$work/in/stages"

# Every clock is listed, and control_rule is off because the three clocks are asynchronous,
# so glitches and crossings go unchecked here. scan_en low is functional mode.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${library_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk_isp, clk_cfg, tck]
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: $budget
report_json: report.json
log_file: eqcheck.log
EOF

start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -1 | cut -c1-160)
echo "equivalence $name: exit $status after ${seconds} s, ${verdict:-no verdict}"
if [ $status -ne 0 ]; then
    tail -20 "$work/run.log"
    echo "equivalence $name: FAIL (log $work/run.log)"
    exit 1
fi
echo "equivalence $name: PASS"
