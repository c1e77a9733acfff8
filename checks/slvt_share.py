#!/usr/bin/env python3
"""SLVT share of the standard cells in a flat mar_top DEF or Verilog netlist."""

import argparse
import re
import sys

LIMIT_PCT = 35.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
MACRO = re.compile(r"^fakeram7?_\w+$")
PHYSICAL = {"tap": re.compile(r"^TAPCELL"), "fill": re.compile(r"^(FILLER|DECAP)")}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def def_masters(path):
    masters = []
    expected = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "COMPONENTS":
            expected = int(words[1])
            inside = True
        elif inside and words[0] == "END" and words[1:2] == ["COMPONENTS"]:
            break
        elif inside and words[0] == "-":
            masters.append(words[2])
    if expected is None:
        sys.exit("slvt_share: FAIL: no COMPONENTS section in %s" % path)
    if len(masters) != expected:
        sys.exit("slvt_share: FAIL: read %d components, the header says %d" % (len(masters), expected))
    return masters


def verilog_masters(path):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", open(path).read(), flags=re.S)
    if len(re.findall(r"^\s*module\s", text, re.M)) != 1:
        sys.exit("slvt_share: FAIL: %s is not a flat netlist of one module" % path)
    masters = []
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|\w+)\s*\(", statement, re.S)
        if match and match.group(1) not in KEYWORDS:
            masters.append(match.group(1))
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="DEF (.def) or Verilog netlist (.v)")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = def_masters(args.design) if args.design.endswith(".def") else verilog_masters(args.design)
    except OSError as error:
        sys.exit("slvt_share: FAIL: %s" % error)

    counts = {"tap": 0, "fill": 0, "macro": 0, "R": 0, "L": 0, "SL": 0, "SRAM": 0}
    unknown = set()
    for master in masters:
        kind = next((name for name, pattern in PHYSICAL.items() if pattern.match(master)), None)
        if kind:
            counts[kind] += 1
        elif MACRO.match(master):
            counts["macro"] += 1
        elif CELL.match(master):
            counts[CELL.match(master).group(1)] += 1
        else:
            unknown.add(master)
    if unknown:
        sys.exit("slvt_share: FAIL: masters of no known kind: %s" % " ".join(sorted(unknown)[:10]))

    cells = counts["R"] + counts["L"] + counts["SL"] + counts["SRAM"]
    if cells == 0:
        sys.exit("slvt_share: FAIL: no standard cells in %s" % args.design)
    share = 100.0 * counts["SL"] / cells
    print("slvt_share: %d standard cells without taps and fill (RVT %d, LVT %d, SLVT %d), %d macros, %d taps, %d fill"
          % (cells, counts["R"], counts["L"], counts["SL"], counts["macro"], counts["tap"], counts["fill"]))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print("slvt_share: SLVT %.2f%% of the standard cells, limit %.0f%%: %s" % (share, args.limit, verdict))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
