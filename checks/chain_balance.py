#!/usr/bin/env python3
"""Check the stitched scan chains listed in scan_chains.txt."""
import argparse
import re
import sys

SPARE_PREFIX = "spare_"
FIRST_STAGE = re.compile(r"_sync\.stage1(_n)?($|[\[$])")
SUMMARY = re.compile(r"# summary: chains (\d+), lengths ([\d,]+), max (\d+), min (\d+), "
                     r"spread ([\d.]+)%, lockups (\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains_file", nargs="?", default="build/flow/scan_chains.txt")
    parser.add_argument("--chains", type=int, default=12)
    parser.add_argument("--spread", type=float, default=2.0, help="largest length difference, percent")
    args = parser.parse_args()

    failures = []
    chains = {}
    summary = None
    try:
        lines = open(args.chains_file).read().splitlines()
    except OSError as error:
        print(f"chain balance: FAIL, cannot read {args.chains_file}: {error}")
        return 1

    for number, line in enumerate(lines, 1):
        if line.startswith("# summary:"):
            summary = SUMMARY.match(line)
            if not summary:
                failures.append(f"line {number}: summary not understood")
            continue
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[4] not in ("yes", "no") or fields[5] not in ("flop", "lockup"):
            failures.append(f"line {number}: not understood: {line}")
            continue
        chain, position, instance, clock, inverting, kind = fields
        chains.setdefault(int(chain), []).append((int(position), instance, clock, inverting, kind))

    if sorted(chains) != list(range(args.chains)):
        failures.append(f"chains {sorted(chains)}, expected 0 to {args.chains - 1}")

    lengths = {}
    lockups = 0
    seen = set()
    for chain, elements in sorted(chains.items()):
        if [element[0] for element in elements] != list(range(len(elements))):
            failures.append(f"chain {chain}: positions are not 0 to {len(elements) - 1} in order")
        flops = [element for element in elements if element[4] == "flop"]
        lengths[chain] = len(flops)
        for _, instance, _, _, _ in elements:
            if instance in seen:
                failures.append(f"chain {chain}: {instance} is listed twice")
            seen.add(instance)
            if instance.startswith("u_tap."):
                failures.append(f"chain {chain}: TAP flop {instance} is on a chain")
            if instance.startswith(SPARE_PREFIX):
                failures.append(f"chain {chain}: spare flop {instance} is on a chain")

        # every change of clock has a lockup latch on the launching clock
        previous = None
        for index, (position, instance, clock, _, kind) in enumerate(elements):
            if kind == "lockup":
                lockups += 1
                if previous is None or previous[2] != clock or previous[4] != "flop":
                    failures.append(f"chain {chain}: lockup {instance} at {position} is not behind a flop of {clock}")
                following = elements[index + 1] if index + 1 < len(elements) else None
                if following is None or following[2] == clock:
                    failures.append(f"chain {chain}: lockup {instance} at {position} is not followed by another clock")
            elif previous is not None and previous[4] == "flop" and previous[2] != clock:
                failures.append(f"chain {chain}: {previous[2]} to {clock} at {position} without a lockup latch")
            previous = (position, instance, clock, None, kind)

        # a synchronizer's second stage right behind its first
        for index, (position, instance, _, _, _) in enumerate(elements):
            if not FIRST_STAGE.search(instance):
                continue
            second = re.sub(r"\.stage1(_n)?", r".stage2\1", instance, count=1)
            following = elements[index + 1][1] if index + 1 < len(elements) else None
            if following != second:
                failures.append(f"chain {chain}: {instance} at {position} is not followed by {second}")

        if not flops:
            failures.append(f"chain {chain}: no flops")
        elif elements[-1][4] != "flop":
            failures.append(f"chain {chain}: ends on {elements[-1][1]}, not a flop")
        elif FIRST_STAGE.search(elements[-1][1]):
            failures.append(f"chain {chain}: ends on a synchronizer's first stage, {elements[-1][1]}")

    if lengths:
        longest = max(lengths.values())
        shortest = min(lengths.values())
        spread = 100.0 * (longest - shortest) / shortest if shortest else float("inf")
        if spread > args.spread:
            failures.append(f"lengths {shortest} to {longest} differ by {spread:.2f}%, over {args.spread}%")
    else:
        longest = shortest = 0
        spread = float("inf")

    if summary is None:
        failures.append("no summary line")
    elif summary:
        listed = [int(value) for value in summary.group(2).split(",")]
        if listed != [lengths.get(chain, 0) for chain in range(args.chains)] or int(summary.group(6)) != lockups:
            failures.append("the summary line does not match the elements")

    for failure in failures[:20]:
        print(f"chain balance: {failure}")
    verdict = "FAIL" if failures else "pass"
    print(f"chain balance: {len(chains)} chains of {shortest} to {longest} flops, spread {spread:.2f}%, "
          f"{lockups} lockup latches: {verdict}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
