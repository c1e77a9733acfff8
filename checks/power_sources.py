#!/usr/bin/env python3
"""Supply feed points of mar_top from the bump grid, for the own IR estimate and for the sign-off [power] table."""

import argparse
import math
import re
import sys

NETS = ("VDD", "VSS")


def fail(message):
    sys.exit("power_sources: FAIL: %s" % message)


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


def feed_point(stripes, top, below, x, y):
    """The crossing of a top and a lower stripe of the net nearest to the bump, where the grid has a via
    and so a solver node; the nearest point on a top stripe where the net has no lower stripes."""
    candidates = []
    for upper in stripes[top]:
        for lower in stripes[below]:
            vertical = upper[1] == upper[3]
            point = (upper[1], lower[2]) if vertical else (lower[1], upper[2])
            if covers(upper, *point) and covers(lower, *point):
                candidates.append(point)
    if not stripes[below]:
        for width, x1, y1, x2, y2 in stripes[top]:
            candidates.append((min(max(x, min(x1, x2)), max(x1, x2)), min(max(y, min(y1, y2)), max(y1, y2))))
    if not candidates:
        return None
    return min(candidates, key=lambda point: math.hypot(point[0] - x, point[1] - y))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="DEF with the power grid")
    parser.add_argument("--pitch", type=float, default=50.0, help="bump pitch in um")
    parser.add_argument("--origin", type=float, nargs=2, help="centre of the lower left bump in um; default: grid centred on the die")
    parser.add_argument("--layer", default="M9", help="top supply layer, where the bumps land")
    parser.add_argument("--below", default="M8", help="supply layer under it")
    parser.add_argument("--toml", default="build/checks/power_sources.toml", help="fragment for the sign-off [power] table")
    parser.add_argument("--list", default="build/checks/power_sources.txt", help="feed points for the IR estimate")
    args = parser.parse_args()

    try:
        die, stripes = read_def(args.def_file, (args.layer, args.below))
    except OSError as error:
        fail(error)
    for net in NETS:
        if not stripes[net][args.layer]:
            fail("%s has no stripe on %s" % (net, args.layer))

    points = {net: [] for net in NETS}
    rows = []
    farthest = 0.0
    for net, x, y in bump_grid(die, args.pitch, args.origin):
        point = feed_point(stripes[net], args.layer, args.below, x, y)
        if point is None:
            fail("no %s stripe of %s near the bump at (%.2f, %.2f)" % (args.layer, net, x, y))
        farthest = max(farthest, math.hypot(point[0] - x, point[1] - y))
        points[net].append(point)
        rows.append("%s %s %.3f %.3f %.3f %.3f" % (net, args.layer, point[0], point[1], x, y))
    for net in NETS:
        if not points[net]:
            fail("no bump of %s on a die of %.1f x %.1f um" % (net, die[2] - die[0], die[3] - die[1]))

    with open(args.toml, "w") as handle:
        handle.write("# feed points at the %g um bump grid, on %s\n" % (args.pitch, args.layer))
        for net in NETS:
            handle.write("sources.%s = [%s]\n" % (net, ", ".join('["%s", %.3f, %.3f]' % (args.layer, x, y) for x, y in points[net])))
    with open(args.list, "w") as handle:
        handle.write("\n".join(rows) + "\n")
    print("power_sources: %d VDD and %d VSS bumps at a %g um pitch on a %.1f x %.1f um die, feed points on %s at most %.1f um from a bump centre"
          % (len(points["VDD"]), len(points["VSS"]), args.pitch, die[2] - die[0], die[3] - die[1], args.layer, farthest))
    return 0


if __name__ == "__main__":
    sys.exit(main())
