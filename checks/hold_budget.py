#!/usr/bin/env python3
"""Hold buffers of the routed layout against the specification's budget."""
import argparse
import collections
import sys

HEADER = ["buffer", "class", "mode", "startpoint", "endpoint", "slack_ff", "launch_ff", "capture_ff",
          "launch_ss", "capture_ss"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="buffers_final.tsv of the hold-buffer report")
    parser.add_argument("--limit", type=int, required=True)
    args = parser.parse_args()

    try:
        lines = open(args.table).read().splitlines()
    except OSError as error:
        sys.exit("hold_budget: FAIL: %s" % error)
    if not lines or lines[0].split("\t") != HEADER:
        sys.exit("hold_budget: FAIL: %s has no report header" % args.table)

    names = set()
    classes = collections.Counter()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER) or not fields[0]:
            sys.exit("hold_budget: FAIL: line %d of %s is not a buffer row" % (number, args.table))
        if fields[0] in names:
            sys.exit("hold_budget: FAIL: buffer %s listed twice" % fields[0])
        names.add(fields[0])
        classes[fields[1]] += 1

    for name, count in sorted(classes.items(), key=lambda item: -item[1]):
        print("hold_budget: %-14s %6d" % (name, count))
    verdict = "pass" if len(names) <= args.limit else "FAIL"
    print("hold_budget: %d hold buffers, limit %d: %s" % (len(names), args.limit, verdict))
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
