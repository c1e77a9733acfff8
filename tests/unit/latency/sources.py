#!/usr/bin/env python3
"""File list and runs of the testbench on a copy of the RTL with another multiplier latency."""
import argparse
import glob
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    sys.exit("latency: FAIL: %s" % message)


def substitute(source, pattern, replacement, target):
    text = open(os.path.join(ROOT, source)).read()
    changed, count = re.subn(pattern, replacement, text, flags=re.M)
    if count != 1:
        fail("%s: %d lines match %r, one expected" % (source, count, pattern))
    with open(target, "w") as handle:
        handle.write(changed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder for the copies, the file list and the runs")
    parser.add_argument("--schedule", type=int, required=True, help="SOLVER_MUL_LATENCY of the copy")
    parser.add_argument("--offset", type=int, help="stages that every multiplier adds to what it is asked for")
    parser.add_argument("--design", default="design.json")
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, args.design)))
    bench = design["bench"]
    os.makedirs(args.work, exist_ok=True)

    package = os.path.join(args.work, "mar_pkg.sv")
    substitute("rtl/mar_pkg.sv", r"^(\s*localparam\s+int\s+SOLVER_MUL_LATENCY\s*=\s*)\d+\s*;",
               r"\g<1>%d;" % args.schedule, package)
    replaced = {"rtl/mar_pkg.sv": [package]}
    # the design file's defines are a table of names and values, or a list of NAME=VALUE
    defines = bench.get("defines") or []
    if isinstance(defines, dict):
        defines = ["%s=%s" % (name, value) if value is not None else name for name, value in defines.items()]
    defines = list(defines)
    if args.offset is not None:
        stages = os.path.join(args.work, "mar_mul_stages.sv")
        substitute("rtl/mar_mul.sv", r"^module\s+mar_mul\b", "module mar_mul_stages", stages)
        replaced["rtl/mar_mul.sv"] = [stages, os.path.join(HERE, "mar_mul_offset.sv")]
        defines.append("MUL_LATENCY_OFFSET=%d" % args.offset)
    missing = [name for name in replaced if name not in design["files"]]
    if missing:
        fail("%s lists no %s" % (args.design, ", ".join(missing)))

    files = []
    for name in design["files"]:
        files += replaced.get(name, [os.path.join(ROOT, name)])
    files += [os.path.join(ROOT, name) for name in bench["files"]]
    files += sorted(glob.glob(os.path.join(ROOT, "tests/models/*.v")))
    lines = ["+define+" + define for define in defines]
    lines += ["+incdir+" + os.path.join(ROOT, folder) for folder in design.get("inc", []) + bench.get("inc", [])]
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(lines + files) + "\n")

    period = design["clocks"][0]["period_ns"]
    with open(os.path.join(args.work, "runs.txt"), "w") as handle:
        for plusargs in bench["plusargs"]:
            handle.write("%s +period_ns=%s\n" % (plusargs, period))
    return 0


if __name__ == "__main__":
    sys.exit(main())
