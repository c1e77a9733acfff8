#!/usr/bin/env python3
"""File list of the port reset bench: the design file's RTL, with copies of the files
that a planted-fault patch changes, the macro and cell models and the bench."""
import argparse
import glob
import json
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
HERE = os.path.dirname(os.path.abspath(__file__))


def fail(message):
    sys.exit("ports: FAIL: %s" % message)


def hunks(patch):
    """Yields (file, old lines, new lines) of each hunk of a unified diff."""
    name = None
    old = new = None
    for line in open(patch).read().splitlines():
        if line.startswith("+++ "):
            name = line[4:].split("\t")[0]
            if name.startswith("b/"):
                name = name[2:]
            continue
        if line.startswith("--- "):
            continue
        if line.startswith("@@"):
            if old is not None:
                yield name, old, new
            old, new = [], []
            continue
        if old is None:
            continue
        if line.startswith("-"):
            old.append(line[1:])
        elif line.startswith("+"):
            new.append(line[1:])
        elif line.startswith(" ") or line == "":
            old.append(line[1:])
            new.append(line[1:])
        else:
            fail("%s: unparsed line %r" % (patch, line))
    if old is None:
        fail("%s holds no hunk" % patch)
    yield name, old, new


def apply(patch, work):
    """Copies each file that the patch changes into work and applies its hunks there;
    each hunk's old text must occur exactly once."""
    copies = {}
    for name, old, new in hunks(patch):
        if name not in copies:
            copies[name] = open(os.path.join(ROOT, name)).read().split("\n")
        lines = copies[name]
        places = [i for i in range(len(lines) - len(old) + 1) if lines[i:i + len(old)] == old]
        if len(places) != 1:
            fail("%s: a hunk of %s matches %d places, one expected" % (patch, name, len(places)))
        lines[places[0]:places[0] + len(old)] = new
    replaced = {}
    for name, lines in copies.items():
        target = os.path.join(work, os.path.basename(name))
        with open(target, "w") as handle:
            handle.write("\n".join(lines))
        replaced[name] = target
    return replaced


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("work", help="folder for the copies and the file list")
    parser.add_argument("--design", required=True, help="design file of the block")
    parser.add_argument("--patch", help="planted fault to apply to a copy of the RTL")
    args = parser.parse_args()

    design = json.load(open(os.path.join(ROOT, args.design)))
    os.makedirs(args.work, exist_ok=True)
    replaced = apply(os.path.join(ROOT, args.patch), args.work) if args.patch else {}
    missing = [name for name in replaced if name not in design["files"]]
    if missing:
        fail("%s lists no %s" % (args.design, ", ".join(missing)))

    files = [replaced.get(name, os.path.join(ROOT, name)) for name in design["files"]]
    files += sorted(glob.glob(os.path.join(ROOT, "tests/models/*.v")))
    files.append(os.path.join(HERE, "tb_mar_port_reset.sv"))
    lines = ["+define+PORT_DUT=%s" % design["top"]]
    # the base drives the ports from its output unit, with no slice between
    if design["top"] == "mar_top":
        lines.append("+define+PORT_NO_SLICE")
    lines += ["+incdir+" + os.path.join(ROOT, folder) for folder in design.get("inc", [])]
    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join(lines + files) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
