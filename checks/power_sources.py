#!/usr/bin/env python3
"""Supply feed points of mar_top from the bump grid, for the own IR estimate and for the sign-off [power] table."""

import argparse
import os
import re
import sys

NETS = ("VDD", "VSS")
SETTINGS = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow", "settings.tcl")


def fail(message):
    sys.exit("power_sources: FAIL: %s" % message)


def settings_pitch(path):
    """The bump pitch that the power grid is built on, from the flow's settings."""
    for line in open(path):
        match = re.match(r"set\s+bump_pitch\s+([\d.]+)\s*$", line)
        if match:
            return float(match.group(1))
    fail("%s sets no bump_pitch" % path)


def read_def(path, layers):
    """Die box and the straight supply stripes on the given layers, in um."""
    units = None
    die = None
    stripes = {net: {layer: [] for layer in layers} for net in NETS}
    net = None
    inside = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = numbers[:4]
        elif words[0] == "SPECIALNETS":
            inside = True
        elif inside and words[0] == "END":
            break
        elif inside and words[0] == "-":
            net = words[1] if words[1] in NETS else None
        if not (inside and net):
            continue
        match = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)[^(]*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", line)
        if match and match.group(1) in layers and int(match.group(2)) > 0:
            layer, width, x1, y1, x2, y2 = match.groups()
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes[net][layer].append(tuple(float(value) for value in (width, x1, y1, x2, y2)))
    if units is None or die is None:
        fail("no UNITS or DIEAREA in %s" % path)
    die = [value / units for value in die]
    for net in NETS:
        for layer in layers:
            stripes[net][layer] = [tuple(value / units for value in stripe) for stripe in stripes[net][layer]]
    return die, stripes


def bump_grid(die, pitch, origin):
    """Bump centres and nets: a checkerboard, VDD where the column and row numbers add up to an even number."""
    x_low, y_low, x_high, y_high = die
    if origin is None:
        columns = max(1, int((x_high - x_low) // pitch))
        rows = max(1, int((y_high - y_low) // pitch))
        origin = ((x_low + x_high - (columns - 1) * pitch) / 2, (y_low + y_high - (rows - 1) * pitch) / 2)
    bumps = []
    j = 0
    while origin[1] + j * pitch <= y_high:
        i = 0
        while origin[0] + i * pitch <= x_high:
            x, y = origin[0] + i * pitch, origin[1] + j * pitch
            if x >= x_low and y >= y_low:
                bumps.append((NETS[(i + j) % 2], x, y))
            i += 1
        j += 1
    return bumps


def covers(stripe, x, y):
    width, x1, y1, x2, y2 = stripe
    half = width / 2
    return min(x1, x2) - half <= x <= max(x1, x2) + half and min(y1, y2) - half <= y <= max(y1, y2) + half


def pad_points(stripes, top, below, x, y, half):
    """Feed points of one bump: on each stripe of the net on the top layer whose centre line runs under the
    pad, at every crossing with the net's lower stripes under the pad, or at the pad's centre line where
    there is none."""
    points = []
    for upper in stripes[top]:
        x1, y1 = upper[1], upper[2]
        vertical = x1 == upper[3]
        offset = abs(x1 - x) if vertical else abs(y1 - y)
        if offset > half or not covers(upper, *((x1, y) if vertical else (x, y1))):
            continue
        crossings = []
        for lower in stripes[below]:
            point = (x1, lower[2]) if vertical else (lower[1], y1)
            if covers(lower, *point) and abs(point[0] - x) <= half and abs(point[1] - y) <= half:
                crossings.append(point)
        points.extend(crossings or [(x1, y) if vertical else (x, y1)])
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the power grid")
    parser.add_argument("--pitch", type=float, help="bump pitch in um; default: the flow settings' bump_pitch")
    parser.add_argument("--origin", type=float, nargs=2, help="centre of the lower left bump in um; default: grid centred on the die")
    parser.add_argument("--pad", type=float, default=16.0, help="side of a bump's square landing pad in um")
    parser.add_argument("--single", action="store_true", help="one feed point a bump, the one under its pad nearest its centre")
    parser.add_argument("--layer", default="M9", help="top supply layer, where the bumps land")
    parser.add_argument("--below", default="M8", help="supply layer under it")
    parser.add_argument("--toml", default="build/checks/power_sources.toml", help="fragment for the sign-off [power] table")
    parser.add_argument("--list", default="build/checks/power_sources.txt", help="feed points for the IR estimate")
    args = parser.parse_args()
    if args.pitch is None:
        try:
            args.pitch = settings_pitch(SETTINGS)
        except OSError as error:
            fail(error)

    try:
        die, stripes = read_def(args.def_file, (args.layer, args.below))
    except OSError as error:
        fail(error)
    for net in NETS:
        if not stripes[net][args.layer]:
            fail("%s has no stripe on %s" % (net, args.layer))

    points = {net: [] for net in NETS}
    bumps = {net: 0 for net in NETS}
    rows = []
    fewest = None
    for net, x, y in bump_grid(die, args.pitch, args.origin):
        found = pad_points(stripes[net], args.layer, args.below, x, y, args.pad / 2)
        if not found:
            fail("no %s stripe of %s under the %g um pad at (%.2f, %.2f)" % (args.layer, net, args.pad, x, y))
        if args.single:
            found = [min(found, key=lambda point: (point[0] - x) ** 2 + (point[1] - y) ** 2)]
        fewest = len(found) if fewest is None else min(fewest, len(found))
        bumps[net] += 1
        points[net].extend(found)
        rows.extend("%s %s %.3f %.3f %.3f %.3f" % (net, args.layer, px, py, x, y) for px, py in found)
    for net in NETS:
        if not points[net]:
            fail("no bump of %s on a die of %.1f x %.1f um" % (net, die[2] - die[0], die[3] - die[1]))

    command = " ".join(["python3", "checks/power_sources.py"] + sys.argv[1:])
    with open(args.toml, "w") as handle:
        handle.write("# Generated by %s; do not edit.\n" % command)
        if args.single:
            handle.write("# One feed point a bump on the %g um bump grid, at the crossing of the bump net's %s and %s straps nearest its centre\n"
                         % (args.pitch, args.layer, args.below))
        else:
            handle.write("# Feed points of %g um pads on the %g um bump grid, at the crossings of the pad net's %s and %s straps under each pad\n"
                         % (args.pad, args.pitch, args.layer, args.below))
        handle.write("[power]\n")
        for net in NETS:
            handle.write("sources.%s = [\n%s\n]\n" % (net, ",\n".join('    ["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in points[net])))
    with open(args.list, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("power_sources: %d VDD and %d VSS bumps at a %g um pitch on a %.1f x %.1f um die, %d and %d feed points on %s under %g um pads, at least %d a pad"
          % (bumps["VDD"], bumps["VSS"], args.pitch, die[2] - die[0], die[3] - die[1],
             len(points["VDD"]), len(points["VSS"]), args.layer, args.pad, fewest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
