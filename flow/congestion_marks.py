#!/usr/bin/env python3
"""Marks the global router's congested edges on a picture of the placed layout.

Usage: congestion_marks.py PICTURE CONGESTION_REPORT DEF OUT [WIDTH]
The picture is flow/picture.tcl's (0.1 um a pixel, even margin); each edge of the report
is drawn as a red box, and a line gives the count by layer direction.
"""
import re
import subprocess
import sys


def main():
    picture, report, def_file, out = sys.argv[1:5]
    width = sys.argv[5] if len(sys.argv) > 5 else None
    size = subprocess.run(["identify", "-format", "%w %h", picture], check=True, capture_output=True, text=True).stdout
    pixels_x, pixels_y = map(int, size.split())
    text = open(def_file).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die_x, die_y = (int(die.group(3)) - int(die.group(1))) / units, (int(die.group(4)) - int(die.group(2))) / units
    margin_x, margin_y = (pixels_x - 10 * die_x) / 2, (pixels_y - 10 * die_y) / 2
    if abs(margin_x - margin_y) > 2 or margin_x < 0:
        sys.exit("congestion_marks: the picture is not the die at 0.1 um a pixel with an even margin")

    boxes = []
    kinds = {}
    kind = None
    for line in open(report):
        found = re.match(r"violation type: (\w+) congestion", line.strip())
        if found:
            kind = found.group(1)
            continue
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and kind:
            boxes.append(tuple(float(value) for value in found.groups()))
            kinds[kind] = kinds.get(kind, 0) + 1
    draw = []
    for x1, y1, x2, y2 in boxes:
        # a congested edge is a gcell wide; draw it at least 2 um so it shows at the documents' width
        cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
        half = max(1.0, (x2 - x1) / 2)
        left, right = margin_x + 10 * (cx - half), margin_x + 10 * (cx + half)
        top, bottom = pixels_y - margin_y - 10 * (cy + half), pixels_y - margin_y - 10 * (cy - half)
        draw += ["-draw", "rectangle %d,%d %d,%d" % (left, top, right, bottom)]
    command = ["convert", picture, "-fill", "none", "-stroke", "red", "-strokewidth", "6"] + draw
    if width:
        command += ["-resize", "%sx" % width, "-colors", "256"]
    subprocess.run(command + (["PNG8:" + out] if width else [out]), check=True)
    print("congestion_marks: %d congested edges (%s) marked in %s"
          % (len(boxes), ", ".join("%d %s" % (count, name.lower()) for name, count in sorted(kinds.items())) or "none",
             out))


if __name__ == "__main__":
    main()
