#!/usr/bin/env python3
"""Marks the spare groups (and the revision tie pairs) on a picture of the routed layout.

flow/picture.tcl draws the layout at 0.1 um a pixel with a margin of 75 pixels; the
marks come from the table of spare cells that the layout stages write (spares.tsv).
Usage: picture_marks.py PICTURE SPARES_TSV DEF OUT [WIDTH]
"""
import re
import subprocess
import sys


def main():
    picture, table, def_file, out = sys.argv[1:5]
    width = sys.argv[5] if len(sys.argv) > 5 else None
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True).stdout
    pixels_x, pixels_y = map(int, size.split())
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", open(def_file).read())
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", open(def_file).read()).group(1))
    die_x, die_y = (int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units
    margin_x, margin_y = (pixels_x - 10 * die_x) / 2, (pixels_y - 10 * die_y) / 2
    if abs(margin_x - margin_y) > 2 or margin_x < 0:
        sys.exit("picture_marks: the picture is not the die at 0.1 um a pixel with an even margin")
    groups = {}
    for line in open(table):
        if line.startswith("#") or line.startswith("group\t") or not line.strip():
            continue
        group, instance, master, x, y = line.split("\t")[:5]
        groups.setdefault(group, []).append((float(x), float(y)))
    if not groups:
        sys.exit("picture_marks: no spare cells in %s" % table)
    draw = []
    for group, points in sorted(groups.items()):
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        px, py = margin_x + 10 * x, pixels_y - margin_y - 10 * y
        if "revision" in group:
            draw += ["-stroke", "magenta", "-draw", "rectangle %d,%d %d,%d" % (px - 14, py - 14, px + 14, py + 14)]
        else:
            draw += ["-stroke", "yellow", "-draw", "circle %d,%d %d,%d" % (px, py, px + 40, py)]
    command = ["convert", picture, "-fill", "none", "-strokewidth", "8"] + draw
    if width:
        command += ["-resize", "%sx" % width, "-colors", "256"]
    subprocess.run(command + (["PNG8:" + out] if width else [out]), check=True)
    print("picture_marks: %d spare groups and %d revision pairs marked in %s"
          % (sum("revision" not in g for g in groups), sum("revision" in g for g in groups), out))


if __name__ == "__main__":
    main()
