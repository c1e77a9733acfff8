#!/usr/bin/env python3
"""Holds a placed mar_top or mar2k_top DEF and the flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import sys

# fan-out cones are traced by recursion
sys.setrecursionlimit(20000)

PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
CELL_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
MACRO_LEFS = [f"{PLATFORM}/lef/{name}.lef"
              for name in ("fakeram_256x128", "fakeram7_256x32", "fakeram7_256x256", "fakeram_256x64")]


def read_settings(path, block=None):
    """Plain values of the settings file for a block (mar or mar2k, by default FLOW_BLOCK, as
    the file itself takes it); a block's own section overrides the base's values."""
    block = block or os.environ.get("FLOW_BLOCK", "mar")
    settings = {}
    section = None
    for line in open(path):
        opened = re.match(r'if \{\$flow_block eq "(\w+)"\} \{\s*$', line)
        if opened:
            section = opened.group(1)
            continue
        if section is not None and line.startswith("}"):
            section = None
            continue
        if section is not None and section != block:
            continue
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            settings[name] = value[1:-1].split()
        elif not value.startswith("["):
            settings[name] = value
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_lef_pins(paths):
    """Signal pin directions of each master, whether it is a register, clock gate or macro
    (a CLASS BLOCK master or one with a clock pin)."""
    masters = {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                masters[macro] = {"pins": {}, "endpoint": False}
            elif macro and words[:2] == ["CLASS", "BLOCK"]:
                masters[macro]["endpoint"] = True
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
                masters[macro]["pins"][pin] = None
            elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                masters[macro]["pins"][pin] = words[1]
            elif macro and pin and len(words) >= 2 and words[0] == "USE":
                if words[1] in ("POWER", "GROUND"):
                    del masters[macro]["pins"][pin]
                elif words[1] == "CLOCK":
                    masters[macro]["endpoint"] = True
            elif macro and pin and words[:2] == ["END", pin]:
                pin = None
    return masters


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "pin_boxes": {}, "port_directions": {}, "blockages": [], "special_layers": set(),
              "rows": [], "nets": {}, "unparsed_nets": []}
    design["dbu"] = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(v) for v in die.groups())
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, nx, ny, sx, sy = (int(v) for v in row.groups())
        design["rows"].append((x, y, x + nx * sx, y))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", item, re.S)
        if match:
            name, master, _, x, y, orient = match.groups()
            design["components"][name.replace("\\", "")] = (master, int(x), int(y), orient)
        elif re.search(r"-\s+\S+\s+\S+", item):
            name = re.search(r"-\s+(\S+)", item).group(1)
            design["components"][name.replace("\\", "")] = (None, 0, 0, None)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for item in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", item)
        if not name:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", item)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        direction = re.search(r"\+\s+DIRECTION\s+(\S+)", item)
        port = name.group(1).replace("\\", "")
        design["pins"][port] = (
            layer.group(1) if layer else None,
            (int(place.group(1)), int(place.group(2))) if place else None)
        design["port_directions"][port] = direction.group(1) if direction else None
        rect = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        if rect and place:
            x, y = int(place.group(1)), int(place.group(2))
            x1, y1, x2, y2 = (int(value) for value in rect.groups())
            design["pin_boxes"][port] = (layer.group(1), x + x1, y + y1, x + x2, y + y2)
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    if blockages:
        for rect in re.finditer(r"PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", blockages.group(1)):
            design["blockages"].append(tuple(int(v) for v in rect.groups()))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if special:
        for layer in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", special.group(1)):
            design["special_layers"].add(layer.group(1))
    design["signal_route_layers"] = set()
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if nets:
        for layer in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", nets.group(1)):
            design["signal_route_layers"].add(layer.group(1))
        for item in nets.group(1).split(";"):
            words = item.split()
            if not words:
                continue
            if words[0] != "-" or len(words) < 2:
                design["unparsed_nets"].append(item.strip()[:60])
                continue
            head = re.split(r"\s\+\s", item, maxsplit=1)[0].split(None, 2)
            head = head[2] if len(head) > 2 else ""
            pairs = re.findall(r"\(([^()]*)\)", head)
            if re.sub(r"\([^()]*\)", "", head).strip() or any(len(pair.split()) != 2 for pair in pairs):
                design["unparsed_nets"].append(item.strip()[:60])
                continue
            design["nets"][words[1].replace("\\", "")] = [
                tuple(word.replace("\\", "") for word in pair.split()) for pair in pairs]
    return design


def fence_members(design, masters, modules, ports, scan_enable_pins):
    """Fence of every cell by the flow's rule: a register, clock gate or macro belongs to the
    module that starts its name, and any other cell to a fence when every register, macro
    and output port in its forward cone through such cells belongs to that fence. Scan
    enable pins belong to no fence."""
    problems = []
    loads, outputs = {}, {}
    for net, pins in design["nets"].items():
        sinks, drivers = [], []
        for inst, pin in pins:
            if inst == "PIN":
                if design["port_directions"].get(pin) in ("OUTPUT", "INOUT"):
                    sinks.append(("port", pin))
                continue
            master = design["components"].get(inst, (None,))[0]
            direction = masters.get(master, {"pins": {}})["pins"].get(pin)
            if direction is None:
                problems.append(f"net {net}: no signal pin {pin} on {inst} ({master})")
            elif direction == "OUTPUT":
                drivers.append(inst)
            elif pin in scan_enable_pins:
                sinks.append(("scan", inst))
            else:
                sinks.append(("cell", inst))
        for inst in drivers:
            outputs.setdefault(inst, []).append(net)
        loads[net] = sinks

    def owner(name, patterns):
        for fence, members in patterns.items():
            if any(fnmatch.fnmatch(name, pattern) for pattern in members):
                return fence
        return "other"

    module_patterns = {fence: [module + ".*" for module in members] for fence, members in modules.items()}
    reach = {}

    def cone(inst):
        if inst not in reach:
            reach[inst] = set()
            found = set()
            for net in outputs.get(inst, []):
                for kind, name in loads[net]:
                    if kind == "port":
                        found.add(owner(name, ports))
                    elif kind == "scan":
                        found.add("other")
                    elif masters[design["components"][name][0]]["endpoint"]:
                        found.add(owner(name, module_patterns))
                    else:
                        found |= cone(name)
            reach[inst] = found
        return reach[inst]

    fence_of = {}
    for inst, (master, *_) in design["components"].items():
        if master not in masters:
            problems.append(f"{inst}: master {master} has no LEF")
            continue
        if masters[master]["endpoint"]:
            fence_of[inst] = owner(inst, module_patterns)
            continue
        targets = cone(inst)
        fence_of[inst] = next(iter(targets)) if len(targets) == 1 else "other"
    return fence_of, problems


def netlist_cells(path):
    cells = {}
    for match in re.finditer(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+|fakeram\w+)\s+\S", open(path).read(), re.M):
        cells[match.group(1)] = cells.get(match.group(1), 0) + 1
    return cells


def netlist_registers(path, modules):
    """Names of the instances of the modules; only registers keep module names."""
    pattern = re.compile(r"^\s*\w+\s+\\?((?:%s)\.\S+)" % "|".join(map(re.escape, modules)), re.M)
    return set(pattern.findall(open(path).read()))


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else 99


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True, help="the synthesized netlist, before the scan swap")
    parser.add_argument("--settings", required=True)
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    settings = read_settings(args.settings)
    sizes = read_lef_sizes(CELL_LEFS + MACRO_LEFS)
    design = read_def(args.def_file)
    dbu = design["dbu"]
    um = lambda value: value / dbu

    # outline
    rows = design["rows"]
    check(rows, "no placement rows in the DEF")
    margin = float(settings["core_margin"])
    die = design["die"]
    core = (die[0] + margin * dbu, die[1] + margin * dbu, die[2] - margin * dbu, die[3] - margin * dbu)
    core_width, core_height = um(core[2] - core[0]), um(core[3] - core[1])
    planned_width, planned_height = (float(value) for value in settings["core_size"])
    check(abs(core_width - planned_width) < 0.001 and abs(core_height - planned_height) < 0.001,
          f"core {core_width:.3f} x {core_height:.3f} um, planned {planned_width:.3f} x {planned_height:.3f}")

    cells = netlist_cells(args.netlist)
    unknown = [name for name in cells if name not in sizes]
    check(not unknown, f"netlist cells without a LEF size: {unknown[:5]}")
    cell_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in cells.items()
                    if name in sizes and not name.startswith("fakeram"))
    macro_area = sum(count * sizes[name][0] * sizes[name][1] for name, count in cells.items()
                     if name.startswith("fakeram"))
    utilization = (cell_area + macro_area) / (core_width * core_height)
    target = float(settings["core_utilization"])
    check(utilization < target + 0.01,
          f"floorplan utilization {100 * utilization:.1f}% over the planned {100 * target:.0f}%")

    # The base's outline is 1.5:1. The derivative keeps the base's die height and takes its
    # width from the planned utilization at its first synthesis, whose cell area the settings record.
    rule, value = settings["outline"]
    die_width, die_height = um(die[2] - die[0]), um(die[3] - die[1])
    if rule == "aspect":
        check(abs(core_width / core_height - float(value)) < 0.005,
              f"core aspect {core_width / core_height:.3f}:1, planned {float(value)}:1")
        outline = f"aspect {core_width / core_height:.3f}:1"
    else:
        check(rule == "height", f"outline rule {rule} is neither aspect nor height")
        check(abs(die_height - float(value)) < 0.001, f"die height {die_height:.3f} um, planned {float(value):.3f}")
        first_area = float(settings["first_synthesis_area"])
        first = (first_area + macro_area) / (core_width * core_height)
        site = 0.054
        check(abs(first - target) <= (first_area + macro_area) * site / (core_width ** 2 * core_height) + 1e-6,
              f"utilization at the first synthesis ({first_area:.1f} um2 of cells) {100 * first:.2f}%, "
              f"planned {100 * target:.0f}%")
        outline = f"die height {die_height:.3f} um, {100 * first:.2f}% at the first synthesis"

    # macro row
    order = settings["macro_row"]
    macros = {name: value for name, value in design["components"].items()
              if value[0] and value[0].startswith("fakeram")}
    check(len(macros) == len(order), f"{len(macros)} macros placed, {len(order)} planned")
    row = sorted(macros.items(), key=lambda item: item[1][1])
    halo = float(settings["macro_halo"])
    channel = float(settings["pin_channel"])
    boxes = []
    for index, (name, (master, x, y, orient)) in enumerate(row):
        width, height = sizes[master]
        if index < len(order):
            check(name.startswith(order[index]),
                  f"macro {index} from the west is {name}, planned {order[index]}")
        top = um(y) + height
        check(abs(um(core[3]) - halo - top) < 0.3, f"{name} top edge at {top:.2f} um, not on the north row")
        want = "MY" if index % 2 == 0 else "N"
        check(orient in ({"MY", "FN"} if want == "MY" else {"N", "R0"}),
              f"{name} has orientation {orient}, planned {'mirrored' if want == 'MY' else 'R0'} (facing pairs)")
        box = (x, y, x + round(width * dbu), y + round(height * dbu))
        boxes.append(box)
        covered = any(b[0] <= box[0] - halo * dbu + 1 and b[1] <= box[1] - halo * dbu + 1
                      and b[2] >= box[2] + halo * dbu - 1 and b[3] >= box[3] + halo * dbu - 1
                      for b in design["blockages"])
        check(covered, f"{name} has no keep-out of {halo} um round it")
    for index in range(0, len(boxes) - 1, 2):
        gap = um(boxes[index + 1][0] - boxes[index][2])
        check(abs(gap - channel) < 0.1, f"pin channel after {row[index][0]} is {gap:.2f} um, planned {channel}")
    row_east = um(max(box[2] for box in boxes)) if boxes else 0.0

    # pins by edge
    edges = {"left": settings["west_ports"], "right": settings["east_ports"],
             "top": settings["north_ports"], "bottom": settings["south_ports"]}
    hor_layers, ver_layers = settings["pin_hor_layers"], settings["pin_ver_layers"]
    corridor_west = row_east + halo + float(settings["corridor_gap"])
    corridor_east = corridor_west + float(settings["corridor_width"])
    for name, (layer, place) in design["pins"].items():
        base = name.split("[")[0]
        side = [edge for edge, patterns in edges.items() if any(fnmatch.fnmatch(base, p) for p in patterns)]
        if name in ("VDD", "VSS"):
            continue
        check(len(side) == 1, f"pin {name} matches {len(side)} edges in the settings")
        check(place is not None, f"pin {name} is not placed")
        if len(side) != 1 or place is None:
            continue
        x, y = place
        found = {"left": abs(x - die[0]) < dbu, "right": abs(x - die[2]) < dbu,
                 "bottom": abs(y - die[1]) < dbu, "top": abs(y - die[3]) < dbu}
        check(found[side[0]], f"pin {name} at ({um(x):.2f}, {um(y):.2f}) is not on the {side[0]} edge")
        layers = hor_layers if side[0] in ("left", "right") else ver_layers
        check(layer in layers, f"pin {name} on {layer}, planned {layers}")
        if side[0] in ("top", "bottom"):
            check(corridor_west <= um(x) <= corridor_east,
                  f"pin {name} at x {um(x):.2f} is outside the statistics corridor "
                  f"({corridor_west:.2f} to {corridor_east:.2f} um)")

    # every pin where release 1.1 had it
    listed = {}
    for line in open(settings["pin_list"]):
        if line.startswith("#") or not line.strip():
            continue
        name, _, layer, x1, y1, x2, y2 = line.split()
        listed[name] = (layer, int(x1), int(y1), int(x2), int(y2))
    moved = sorted(name for name in listed if design["pin_boxes"].get(name) != listed[name])
    check(not moved, f"{len(moved)} pins differ from {settings['pin_list']}, such as {moved[:3]}")
    extra = sorted(set(design["pin_boxes"]) - set(listed) - {"VDD", "VSS"})
    check(not extra, f"pins not in {settings['pin_list']}: {extra[:3]}")

    # statistics corridor
    check(design["nets"], "the DEF has no NETS section, so the fences cannot be traced")
    check(not design["unparsed_nets"],
          f"{len(design['unparsed_nets'])} nets not understood, such as {design['unparsed_nets'][:2]}")
    masters = read_lef_pins(CELL_LEFS + MACRO_LEFS)
    west_modules = settings["west_modules"]
    fences, problems = fence_members(
        design, masters, {"corridor": settings["corridor_modules"], "west": west_modules},
        {"corridor": settings["north_ports"] + settings["south_ports"], "east": settings["east_ports"]},
        settings["scan_enable_pins"])
    check(not problems, f"{len(problems)} cells or pins not traced, such as {problems[:2]}")

    def extent(name):
        master, x, _, _ = design["components"][name]
        return um(x), um(x) + sizes[master][0]

    stats_flops = [name for name, fence in fences.items()
                   if fence == "corridor" and masters[design["components"][name][0]]["endpoint"]]
    planned = netlist_registers(args.netlist, settings["corridor_modules"])
    missing = planned - set(stats_flops)
    check(planned and not missing, f"{len(missing)} of the netlist's {len(planned)} statistics flops are not "
          f"placed as such, such as {sorted(missing)[:3]}")
    outside = [name for name in stats_flops
               if extent(name)[0] < corridor_west - 1e-3 or extent(name)[1] > corridor_east + 1e-3]
    check(not outside, f"{len(outside)} statistics flops lie outside the corridor, such as "
          f"{[f'{name} at x {extent(name)[0]:.2f}' for name in sorted(outside)[:3]]}")
    west_cells = [name for name, fence in fences.items() if fence == "west"]
    check(west_cells, f"no cell of {' and '.join(west_modules)} found")
    east_of_edge = [name for name in west_cells if extent(name)[1] > corridor_west + 1e-3]
    check(not east_of_edge, f"{len(east_of_edge)} cells of {' and '.join(west_modules)} reach east of the "
          f"corridor's west edge at {corridor_west:.2f} um, such as {sorted(east_of_edge)[:3]}")
    # Taps, fill and decaps have no signal pins and may lie anywhere, and the spare groups
    # take the fence of their site.
    spare_prefix = settings["spare_prefix"]
    intruders = [name for name, (master, *_) in design["components"].items()
                 if master in masters and masters[master]["pins"] and fences.get(name) != "corridor"
                 and not name.startswith(spare_prefix)
                 and extent(name)[1] > corridor_west + 1e-3 and extent(name)[0] < corridor_east - 1e-3]
    check(not intruders, f"{len(intruders)} cells outside the statistics stages lie in the corridor, "
          f"such as {sorted(intruders)[:3]}")

    # layers
    check(settings.get("signal_layers") == "M1-M7", f"signal layers {settings.get('signal_layers')}, planned M1-M7")
    check(all(layer_number(layer) <= 7 for layer, _ in design["pins"].values() if layer),
          "a signal pin lies above M7")
    check(all(layer_number(layer) <= 7 for layer in design["signal_route_layers"]),
          f"signal wires on {sorted(design['signal_route_layers'])}")
    check({"M8", "M9"} <= design["special_layers"], "the power mesh has no M8 and M9 straps")

    # scan flops
    flops = {name: value for name, value in design["components"].items()
             if value[0] and re.match(r"DFFHQN|SDFH", value[0]) and not name.startswith(spare_prefix)}
    plain = [name for name, value in flops.items() if value[0].startswith("DFFHQN")]
    check(not plain, f"{len(plain)} DFFHQN flops left unswapped, such as {plain[:3]}")
    planned = sum(count for name, count in cells.items() if name.startswith("DFFHQN"))
    scan = len(flops) - len(plain)
    check(scan == planned, f"{scan} SDFH flops placed against {planned} DFFHQN in the netlist")
    unplaced = [name for name, value in design["components"].items() if value[0] is None]
    check(not unplaced, f"{len(unplaced)} instances unplaced, such as {unplaced[:3]}")

    print(f"die {die_width:.3f} x {die_height:.3f} um, {outline}")
    print(f"core {core_width:.2f} x {core_height:.2f} um, utilization {100 * utilization:.1f}%, "
          f"{len(macros)} macros, {len(design['pins'])} pins, {scan} scan flops")
    print(f"statistics corridor from x {corridor_west:.2f} to {corridor_east:.2f} um: {len(stats_flops)} flops "
          f"and {sum(1 for fence in fences.values() if fence == 'corridor')} cells of the statistics stages, "
          f"{len(west_cells)} cells of {' and '.join(settings['west_modules'])} west of it")
    for message in failures:
        print(f"FAIL: {message}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
