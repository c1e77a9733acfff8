#!/usr/bin/env python3
"""Check the spare cell groups and the revision tie pairs of the routed block."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "flow"))
import check_floorplan as floorplan  # noqa: E402

SUFFIX = "_ASAP7_75t_R"
RECIPE = {"sdfh": ("SDFHx1", 2), "inv": ("INVx1", 3), "buf": ("BUFx2", 2), "nand": ("NAND2x1", 3),
          "nor": ("NOR2x1", 3), "aoi": ("AOI22x1", 1), "oai": ("OAI22x1", 1), "xor": ("XOR2x1", 1),
          "tiehi": ("TIEHIx1", 1), "tielo": ("TIELOx1", 1)}
LOW_PINS = {"CLK", "D", "SE", "SI", "A", "A1", "A2"}
HIGH_PINS = {"B", "B1", "B2"}
OUTPUT_PINS = {"Y", "QN", "H", "L"}
TIE_PINS = {"tiehi": ("H", "high"), "tielo": ("L", "low")}

# targets
REACH = 30.0
DECODE_GROUPS = 4
SHARE = (0.5, 1.2)
GROUP_SPREAD = 5.0
REVISION_BITS = 12
DECODE_REGISTERS = re.compile(r"u_regs\.(width|height|threshold|epsilon|alpha_core)_reg\b")
CLOCK_PORTS = ("clk_isp", "clk_cfg", "tck")
CLOCK_PASSING = re.compile(r"(BUF|INV|CKINV|HB|ICG)")
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")


class Unreadable(Exception):
    pass


def read_netlist(path):
    """Instances of the routed netlist: name -> (master, {pin: net})."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", body.strip(), re.S):
            pins[pin.group(1)] = pin.group(2).replace("\\", "").strip() or None
        cells[name.replace("\\", "")] = (master, pins)
    if not cells:
        raise Unreadable(f"{path}: no cell instances found")
    return cells


def read_chains(path):
    names = set()
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or fields[5] not in ("flop", "lockup"):
            raise Unreadable(f"{path} line {number}: not understood: {line.strip()}")
        names.add(fields[2])
    if not names:
        raise Unreadable(f"{path}: no chain elements")
    return names


def clock_nets(design, masters):
    """Nets reached from the clock ports through buffers, inverters and clock gates."""
    loads, outputs = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = design["components"].get(inst, (None,))[0]
            if masters.get(master, {"pins": {}})["pins"].get(pin) == "OUTPUT":
                outputs.setdefault(inst, []).append(net)
            else:
                loads.setdefault(net, []).append(inst)
    ports = {pin: net for net, pins in design["nets"].items() for inst, pin in pins if inst == "PIN"}
    pending = [ports[port] for port in CLOCK_PORTS if port in ports]
    found = set()
    while pending:
        net = pending.pop()
        if net in found:
            continue
        found.add(net)
        for inst in loads.get(net, []):
            if CLOCK_PASSING.match(design["components"][inst][0] or ""):
                pending.extend(outputs.get(inst, []))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", default="build/flow/final.def")
    parser.add_argument("--netlist", default="build/flow/final.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--decode-flops", type=int, default=53,
                        help="flops of the width, height, threshold, epsilon and alpha core registers")
    args = parser.parse_args()

    failures = []

    def check(condition, message):
        if not condition:
            failures.append(message)

    try:
        settings = floorplan.read_settings(args.settings)
        prefix = settings.get("spare_prefix")
        if not prefix:
            raise Unreadable(f"{args.settings} sets no spare_prefix")
        sizes = floorplan.read_lef_sizes(floorplan.CELL_LEFS + floorplan.MACRO_LEFS)
        masters = floorplan.read_lef_pins(floorplan.CELL_LEFS + floorplan.MACRO_LEFS)
        design = floorplan.read_def(args.def_file)
        if design["unparsed_nets"]:
            raise Unreadable(f"{args.def_file}: {len(design['unparsed_nets'])} nets not understood, "
                             f"such as {design['unparsed_nets'][0]}")
        if not design["nets"]:
            raise Unreadable(f"{args.def_file}: no NETS section")
        netlist = read_netlist(args.netlist)
        chained = read_chains(args.chains)
    except (OSError, Unreadable, AttributeError, KeyError, ValueError) as error:
        print(f"spares: cannot read the inputs: {error}")
        print("spares: FAIL")
        return 1

    dbu = design["dbu"]
    components = design["components"]
    unplaced = [name for name, value in components.items() if value[0] is None]
    check(not unplaced, f"{len(unplaced)} instances unplaced or not understood, such as {', '.join(unplaced[:3])}")
    components = {name: value for name, value in components.items() if value[0] is not None}
    missing_lef = sorted({value[0] for value in components.values() if value[0] not in sizes})
    check(not missing_lef, f"masters without a LEF size: {', '.join(missing_lef[:3])}")

    def centre(name):
        master, x, y, _ = components[name]
        width, height = sizes.get(master, (0.0, 0.0))
        return x / dbu + width / 2, y / dbu + height / 2

    pins_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pins_of.setdefault(inst, {})[pin] = net

    # groups: kinds and counts
    groups = {}
    for name, (master, *_) in components.items():
        if not name.startswith(prefix):
            continue
        match = re.fullmatch(re.escape(prefix) + r"(g\d+)_([a-z]+?)(\d*)", name)
        if not match:
            failures.append(f"{name}: name does not follow {prefix}g<NN>_<kind><k>")
            continue
        groups.setdefault(match.group(1), []).append((name, match.group(2), master))
    check(groups, f"no spare cells with the prefix {prefix}")
    for group, cells in sorted(groups.items()):
        counts = {}
        for name, kind, master in cells:
            counts[kind] = counts.get(kind, 0) + 1
            if kind not in RECIPE:
                failures.append(f"{name}: kind {kind} is not in a spare group")
            elif master != RECIPE[kind][0] + SUFFIX:
                failures.append(f"{name}: master {master}, expected {RECIPE[kind][0] + SUFFIX}")
        for kind, (cell, count) in RECIPE.items():
            if counts.get(kind, 0) != count:
                failures.append(f"{group}: {counts.get(kind, 0)} {kind} cells, expected {count}")

    # ties, inputs and outputs
    spare_names = {name for cells in groups.values() for name, _, _ in cells}
    loaded_outputs = []
    for group, cells in sorted(groups.items()):
        tie_nets = {}
        for kind, (pin, level) in TIE_PINS.items():
            net = pins_of.get(f"{prefix}{group}_{kind}", {}).get(pin)
            check(net, f"{group}: {kind} output is not connected")
            tie_nets[level] = net
        for name, kind, master in cells:
            for pin, direction in masters.get(master, {"pins": {}})["pins"].items():
                net = pins_of.get(name, {}).get(pin)
                if direction == "OUTPUT":
                    if kind in TIE_PINS:
                        continue
                    others = [item for item in design["nets"].get(net, []) if item != (name, pin)]
                    if others:
                        loaded_outputs.append(f"{name}/{pin} drives {' '.join('/'.join(item) for item in others[:2])}")
                elif pin in LOW_PINS or pin in HIGH_PINS:
                    level = "low" if pin in LOW_PINS else "high"
                    if net is None or net != tie_nets.get(level):
                        failures.append(f"{name}/{pin} is on {net or 'no net'}, not the group's tie-{level} net")
                else:
                    failures.append(f"{name}/{pin}: input pin outside the tie rule")
        for level, net in tie_nets.items():
            if net is None:
                continue
            strangers = [item for item in design["nets"].get(net, []) if item[0] not in spare_names
                         or not item[0].startswith(f"{prefix}{group}_")]
            check(not strangers, f"{group}: tie-{level} net {net} also reaches "
                  f"{', '.join('/'.join(item) for item in strangers[:2])}")
    check(not loaded_outputs, f"{len(loaded_outputs)} spare outputs drive a load, such as {'; '.join(loaded_outputs[:2])}")

    # the netlist agrees with the layout
    for name in sorted(spare_names):
        master = components[name][0]
        if name not in netlist:
            failures.append(f"{name} is in the DEF but not in {os.path.basename(args.netlist)}")
            continue
        listed_master, listed_pins = netlist[name]
        placed_pins = {pin: net for pin, net in pins_of.get(name, {}).items()}
        listed = {pin: net for pin, net in listed_pins.items() if net}
        if listed_master != master or listed != placed_pins:
            failures.append(f"{name}: {os.path.basename(args.netlist)} has {listed_master} {listed}, the DEF {master} {placed_pins}")
    extra = sorted(name for name in netlist if name.startswith(prefix) and name not in spare_names)
    check(not extra, f"{len(extra)} spare cells in the netlist are not placed, such as {', '.join(extra[:2])}")

    # scan chains and clocks
    on_chains = sorted(name for name in chained if name.startswith(prefix))
    check(not on_chains, f"{len(on_chains)} spare cells are on a scan chain, such as {', '.join(on_chains[:2])}")
    clocks = clock_nets(design, masters)
    on_clocks = sorted(f"{name}/{pin}" for name in spare_names for pin, net in pins_of.get(name, {}).items()
                       if net in clocks)
    check(not on_clocks, f"{len(on_clocks)} spare pins are on a clock net, such as {', '.join(on_clocks[:2])}")

    # positions: the centre of a group is the mean of its cells' centres
    positions = {}
    for group, cells in sorted(groups.items()):
        points = [centre(name) for name, _, _ in cells]
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        positions[group] = (x, y)
        spread = max(abs(point[0] - x) + abs(point[1] - y) for point in points)
        check(spread <= GROUP_SPREAD, f"{group}: a cell lies {spread:.1f} um from the group's centre, "
              f"over {GROUP_SPREAD} um")

    # (a) every logic cell within reach of a group
    worst = (0.0, None)
    logic = [name for name, (master, *_) in components.items()
             if master in sizes and not master.startswith("fakeram") and not PHYSICAL.match(master)]
    if positions:
        for name in logic:
            x, y = components[name][1] / dbu, components[name][2] / dbu
            distance = min(abs(x - gx) + abs(y - gy) for gx, gy in positions.values())
            if distance > worst[0]:
                worst = (distance, name)
    check(worst[0] <= REACH, f"{worst[1]} lies {worst[0]:.1f} um from the nearest spare group, over {REACH:.0f} um")

    # (b) groups near the register file's write decode
    decode_flops = [name for name, (master, *_) in components.items() if DECODE_REGISTERS.match(name)]
    check(len(decode_flops) == args.decode_flops,
          f"{len(decode_flops)} register file flops found, {args.decode_flops} expected")
    near = []
    if decode_flops:
        points = [centre(name) for name in decode_flops]
        decode = (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))
        near = sorted((abs(gx - decode[0]) + abs(gy - decode[1]), group) for group, (gx, gy) in positions.items())
        near = [(distance, group) for distance, group in near if distance <= REACH]
        check(len(near) >= DECODE_GROUPS, f"{len(near)} groups within {REACH:.0f} um of the write decode, "
              f"at least {DECODE_GROUPS} needed")
    else:
        decode = (float("nan"), float("nan"))

    # (c) area share
    area = lambda names: sum(sizes[components[name][0]][0] * sizes[components[name][0]][1] for name in names)
    spare_area = area(spare_names)
    cell_area = area(logic)
    share = 100.0 * spare_area / cell_area if cell_area else 0.0
    check(SHARE[0] <= share <= SHARE[1], f"spares are {share:.2f}% of the standard-cell area, "
          f"outside {SHARE[0]}% to {SHARE[1]}%")

    # revision tie pairs
    pairs = 0
    for high in sorted(name for name in components if re.fullmatch(r"u_\w+\.u_revision\.g_bit\[\d+\]\.u_high", name)):
        low = high[:-len("high")] + "low"
        pairs += 1
        if low not in components:
            failures.append(f"{high} has no {low}")
            continue
        (high_master, hx, hy, horient), (low_master, lx, ly, lorient) = components[high], components[low]
        check(high_master == "TIEHIx1" + SUFFIX and low_master == "TIELOx1" + SUFFIX,
              f"{high}: masters {high_master} and {low_master}")
        high_width = round(sizes.get(high_master, (0, 0))[0] * dbu)
        low_width = round(sizes.get(low_master, (0, 0))[0] * dbu)
        check(hy == ly and horient == lorient and (hx + high_width == lx or lx + low_width == hx),
              f"{high} and {low} are not abutted: ({hx / dbu:.3f}, {hy / dbu:.3f}) {horient} and "
              f"({lx / dbu:.3f}, {ly / dbu:.3f}) {lorient}")
        loaded = []
        for name, pin in ((high, "H"), (low, "L")):
            net = pins_of.get(name, {}).get(pin)
            if net and [item for item in design["nets"].get(net, []) if item != (name, pin)]:
                loaded.append(net)
        check(len(loaded) == 1, f"{high[:-len('.u_high')]}: the bit net is on {len(loaded)} of the pair's cells")
    check(pairs == REVISION_BITS, f"{pairs} revision tie pairs, {REVISION_BITS} expected")

    cells = len(spare_names)
    print(f"spares: {len(groups)} groups, {cells} cells, {spare_area:.1f} um2, {share:.2f}% of "
          f"{cell_area:.1f} um2 of standard cells")
    if worst[1]:
        x, y = components[worst[1]][1] / dbu, components[worst[1]][2] / dbu
        print(f"spares: worst coverage {worst[0]:.1f} um (limit {REACH:.0f}) at {worst[1]} ({x:.1f}, {y:.1f}) "
              f"over {len(logic)} cells")
    print(f"spares: write decode at ({decode[0]:.1f}, {decode[1]:.1f}), {len(near)} groups within {REACH:.0f} um: "
          + ", ".join(f"{group} {distance:.1f} um" for distance, group in near))
    print(f"spares: {pairs} revision tie pairs checked")
    for message in failures[:20]:
        print(f"spares: {message}")
    print("spares: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
