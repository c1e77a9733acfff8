#!/usr/bin/env python3
"""Deliberate test bug: damage one built file so that a check of our own must fail on it."""
import argparse
import os
import re
import sys


def replace_file(path, text):
    # Write a new file and rename it over the old one, so that a linked or shared copy
    # of the built file is never changed.
    temporary = path + ".damaged"
    with open(temporary, "w") as handle:
        handle.write(text)
    os.replace(temporary, path)


def short_chain(text):
    # Drop the last 30 flops of chain 3 and keep the summary line in step with the
    # elements, so that only the length spread is wrong.
    lines = text.splitlines(keepends=True)
    chain = [index for index, line in enumerate(lines) if line.startswith("3 ")]
    if len(chain) < 100:
        sys.exit("damage: chain 3 not found")
    del lines[chain[-30]:chain[-1] + 1]
    lengths = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 6 and fields[0].isdigit() and fields[5] == "flop":
            lengths[int(fields[0])] = lengths.get(int(fields[0]), 0) + 1
    listed = [lengths[chain] for chain in sorted(lengths)]
    spread = 100.0 * (max(listed) - min(listed)) / min(listed)
    summary = re.compile(r"^# summary: chains (\d+), lengths [\d,]+, max \d+, min \d+, spread [\d.]+%")
    for index, line in enumerate(lines):
        if summary.match(line):
            lines[index] = summary.sub("# summary: chains %d, lengths %s, max %d, min %d, spread %.2f%%"
                                       % (len(listed), ",".join(map(str, listed)), max(listed), min(listed), spread),
                                       line)
            break
    else:
        sys.exit("damage: no summary line")
    return "".join(lines)


def slvt_cells(text):
    # Every RVT and LVT standard cell becomes its SLVT twin.
    text, count = re.subn(r"_ASAP7_75t_[RL]\b", "_ASAP7_75t_SL", text)
    if count < 1000:
        sys.exit("damage: only %d cells renamed" % count)
    return text


def pin_direction(text):
    # m_axis_tvalid turns into an input in the abstract.
    text, count = re.subn(r"(^  PIN m_axis_tvalid\n    DIRECTION )OUTPUT", r"\1INPUT", text, flags=re.M)
    if count != 1:
        sys.exit("damage: pin m_axis_tvalid not found")
    return text


def pin_moved(text):
    # cfg_ack leaves the west edge for a point 100 um into the core.
    text, count = re.subn(r"(- cfg_ack \+ NET cfg_ack .*?\+ PLACED \( )(-?\d+)( -?\d+ \))",
                          r"\g<1>100000\3", text, count=1, flags=re.S)
    if count != 1:
        sys.exit("damage: pin cfg_ack not found")
    return text


def pin_shifted(text):
    # cfg_ack stays on the west edge but moves 1 um up, as a pin placer's new order would.
    pattern = re.compile(r"(- cfg_ack \+ NET cfg_ack .*?\+ PLACED \( -?\d+ )(-?\d+)( \))", re.S)
    match = pattern.search(text)
    if not match:
        sys.exit("damage: pin cfg_ack not found")
    return text[:match.start(2)] + str(int(match.group(2)) + 1000) + text[match.end(2):]


def chain_swap(text):
    # Two neighbouring flops of chain 3 trade places in the chain view; counts and clocks stay.
    lines = text.splitlines(keepends=True)
    flops = [index for index, line in enumerate(lines)
             if line.startswith("3 ") and line.split()[5:] == ["flop"]]
    if len(flops) < 100:
        sys.exit("damage: chain 3 not found")
    first, second = flops[10], flops[11]
    one, two = lines[first].split(), lines[second].split()
    one[2], two[2] = two[2], one[2]
    lines[first], lines[second] = " ".join(one) + "\n", " ".join(two) + "\n"
    return "".join(lines)


def moved_flop(text, module, x_of):
    # The first flop of the module moves to the x that x_of gives for the die's east edge
    # and the DEF units.
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    east = int(re.search(r"DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) -?\d+ \)", text).group(1))
    text, count = re.subn(r"(^ *- %s\.\S+ SDFH\w+ .*?\+ PLACED \( )(-?\d+)( -?\d+ \))" % module,
                          r"\g<1>%d\3" % x_of(east, units), text, count=1, flags=re.M)
    if count != 1:
        sys.exit("damage: no placed flop of %s" % module)
    return text


def solver_flop_east(text):
    # A solver flop lands 10 um inside the east edge, beyond the statistics corridor.
    return moved_flop(text, "u_solver", lambda east, units: east - 10 * units)


def stats_flop_west(text):
    # A statistics flop lands 100 um into the core, among the logic west of the corridor.
    return moved_flop(text, "u_stats", lambda east, units: 100 * units)


def split_pair(text):
    # The second stage of the first synchronizer listed trades places with the flop
    # two positions on, so the pair is no longer adjacent.
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        if re.search(r"_sync\.stage1(_n)?\S* ", line) and index + 2 < len(lines):
            second, other = lines[index + 1].split(), lines[index + 2].split()
            if len(other) != 6 or other[0] != second[0]:
                continue
            second[2], other[2] = other[2], second[2]
            lines[index + 1] = " ".join(second) + "\n"
            lines[index + 2] = " ".join(other) + "\n"
            return "".join(lines)
    sys.exit("damage: no synchronizer pair found")


def clock_pin_open(text):
    # The first flop on a clock net loses its CLK connection; the net and its wires stay.
    # Spare flops have CLK on a tie, not a clock net.
    flops = set(re.findall(r"^ *- (\S+) (?:SDF|DFF|ASYNC_DFF)\w+ ", text, flags=re.M))
    flops = {name for name in flops if not name.startswith("spare_")}
    start = text.index("\nNETS ")
    for match in re.finditer(r" \( (\S+) CLK \)", text[start:]):
        if match.group(1) in flops:
            begin, end = start + match.start(), start + match.end()
            print("damage: %s CLK left open" % match.group(1).replace("\\", ""))
            return text[:begin] + text[end:]
    sys.exit("damage: no flop clock pin found")


def spare_output_load(text):
    # The output of the first spare inverter joins the first net that has a load, as a
    # careless ECO would leave it; cells and positions stay.
    spare = re.search(r"^ *- (spare_\w+_inv\d+) INVx1\w+ ", text, flags=re.M)
    if not spare:
        sys.exit("damage: no spare inverter found")
    start = text.index("\nNETS ")
    net = re.compile(r"^ *- (\S+) \( (?!PIN )\S+ \w+ \) \( (?!PIN )\S+ \w+ \)", re.M).search(text, start)
    if not net:
        sys.exit("damage: no net with a load found")
    print("damage: %s/Y joins net %s" % (spare.group(1), net.group(1).replace("\\", "")))
    at = net.end(1)
    return text[:at] + " ( %s Y )" % spare.group(1) + text[at:]


def extra_hold_buffers(text):
    # The hold-buffer table gains 1,001 rows of repair buffers on one register path.
    lines = text.splitlines()
    if len(lines) < 2 or not lines[0].startswith("buffer\tclass\t"):
        sys.exit("damage: no hold-buffer table")
    fields = lines[1].split("\t")
    extra = ["\t".join(["damage_hold_%d" % index] + fields[1:]) for index in range(1001)]
    return "\n".join(lines + extra) + "\n"


def revision_folded(text):
    # The logic that reads bit 3 of the ID version byte takes its value as a constant, as
    # synthesis would if it folded the tie cell's constant into the read logic (SR3).
    nets = []
    for half in ("high", "low"):
        found = re.search(r"\\u_regs\.u_revision\.g_bit\[3\]\.u_%s\s*\(\s*\.[HL]\s*\(\s*(\\\S+\s|[^\s()]+)\s*\)" % half, text)
        if not found:
            sys.exit("damage: revision bit 3 of u_regs not found")
        nets.append((found.group(1).strip(), found.end()))
    readers = 0
    for net, _ in nets:
        pattern = re.compile(r"(\.(?!H\b|L\b)\w+\s*\(\s*)" + re.escape(net) + r"(\s*\))")
        text, count = pattern.subn(lambda m: m.group(1) + "1'b0" + m.group(2), text)
        readers += count
    if readers == 0:
        sys.exit("damage: nothing reads revision bit 3 of u_regs")
    print("damage: %d readers of revision bit 3 of u_regs take a constant 0" % readers)
    return text


DAMAGE = {"revision-folded": revision_folded, "short-chain": short_chain, "extra-hold-buffers": extra_hold_buffers, "split-pair": split_pair,
          "slvt-cells": slvt_cells, "pin-direction": pin_direction, "pin-moved": pin_moved,
          "pin-shifted": pin_shifted, "chain-swap": chain_swap, "solver-flop-east": solver_flop_east,
          "stats-flop-west": stats_flop_west, "clock-pin-open": clock_pin_open,
          "spare-output-load": spare_output_load}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("damage", choices=sorted(DAMAGE))
    parser.add_argument("path")
    args = parser.parse_args()
    with open(args.path) as handle:
        text = handle.read()
    replace_file(args.path, DAMAGE[args.damage](text))
    print("damage: %s applied to %s" % (args.damage, args.path))
    return 0


if __name__ == "__main__":
    sys.exit(main())
