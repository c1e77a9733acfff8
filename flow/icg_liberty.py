#!/usr/bin/env python3
"""Copy of a sequential cell library whose clock gates pass both clock edges unconditionally."""

# The kit's ICG cells split the falling GCLK arc into an enabled one, conditional on
# "(ENA) + (!ENA * SE)", and a disabled one. The timer then passes no rising edge while ENA
# or SE is held at 1, as scan enable is in shift, so the gated registers drop out of the
# clock's mean arrival. Sign-off times them, and the hand-off constraints must count their
# budgets from the same register, so the enabled arc loses its condition.

import argparse
import re
import sys


def unconditional(lines):
    kept = []
    cell = pin = None
    timing_depth = None
    depth = 0
    dropped = {}
    for line in lines:
        found = re.match(r"\s*cell\s*\(\s*(\S+?)\s*\)", line)
        if found:
            cell, pin = found.group(1), None
        found = re.match(r"\s*pin\s*\(\s*(\S+?)\s*\)", line)
        if found:
            pin = found.group(1)
        if re.match(r"\s*timing\s*\(\s*\)", line):
            timing_depth = depth
        in_gate_arc = timing_depth is not None and cell and cell.startswith("ICG") and pin == "GCLK"
        if in_gate_arc and re.match(r'\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;', line):
            dropped[cell] = dropped.get(cell, 0) + 1
        else:
            kept.append(line)
        depth += line.count("{") - line.count("}")
        if timing_depth is not None and depth <= timing_depth:
            timing_depth = None
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="the kit's sequential library (.lib)")
    parser.add_argument("target")
    args = parser.parse_args()
    with open(args.source) as handle:
        lines = handle.readlines()
    kept, dropped = unconditional(lines)
    gates = sorted(set(re.findall(r"^\s*cell\s*\(\s*(ICG\S*?)\s*\)", "".join(lines), re.M)))
    if not gates or sorted(dropped) != gates or set(dropped.values()) != {1}:
        sys.exit("icg_liberty: FAIL: %s: expected one enabled GCLK arc with a condition in each of %d clock gates, found %s"
                 % (args.source, len(gates), dropped))
    with open(args.target, "w") as handle:
        handle.writelines(kept)
    print("icg_liberty: %s, %d clock gates with the enabled GCLK arc unconditional" % (args.target, len(gates)))


if __name__ == "__main__":
    main()
