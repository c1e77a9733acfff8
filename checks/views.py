#!/usr/bin/env python3
"""Agreement of the hand-off views of a block: abstract, netlist, timing models, parasitics, GDS, SDC of each grade and scan chains."""

import argparse
import fnmatch
import math
import os
import re
import struct
import sys

CORNERS = ["SS", "TT", "FF"]
MODES = ["func", "mbist", "tap", "shift", "capture"]
GRADES = ["1060", "1200"]
# modes that run clk_isp at the grade's period; scan runs it at the tester's
GRADE_MODES = ["func", "mbist", "tap"]
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = {"clk_isp", "clk_cfg", "tck"}
LEF_DIRECTION = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SPEF_DIRECTION = {"I": "input", "O": "output", "B": "inout"}
CHAIN_COUNT = 12
SEQUENTIAL = re.compile(r"^(S?DFF|SDF|DHL|DLL)")
PASSING = re.compile(r"^(BUF|HB|INV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN"}
# Flops kept off the chains with SE tied low: the TAP's, and the registers that drive
# these handshake outputs directly, which test mode clears at every clock.
OFF_CHAIN_PREFIX = "u_tap."
# Spare flops have every input on a tie-low cell and belong on no chain.
SPARE_PREFIX = "spare_"
HELD_OUTPUTS = ["m_axis_tvalid", "s_axis_tready", "stats_out_valid"]


class Failure(Exception):
    pass


def read(path, mode="r"):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure("%s is missing or empty" % path)
    with open(path, mode) as handle:
        return handle.read()


def bits(name, msb, lsb):
    if msb is None:
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return ["%s[%d]" % (name, index) for index in range(low, high + 1)]


# abstract

def lef_macro(path, top):
    text = read(path)
    found = re.search(r"^MACRO\s+%s\s*$(.*?)^END\s+%s\s*$" % (re.escape(top), re.escape(top)), text, re.M | re.S)
    if not found:
        raise Failure("%s: no MACRO %s" % (path, top))
    body = found.group(1)
    macro = {"class": None, "size": None, "pins": {}}
    found = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
    macro["class"] = found.group(1) if found else None
    found = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
    if not found:
        raise Failure("%s: MACRO %s has no SIZE" % (path, top))
    macro["size"] = (float(found.group(1)), float(found.group(2)))

    for name, pin in re.findall(r"^  PIN\s+(\S+)\s*$(.*?)^  END\s+\1\s*$", body, re.M | re.S):
        direction = re.search(r"DIRECTION\s+(\w+)", pin)
        use = re.search(r"USE\s+(\w+)", pin)
        shapes = []
        layer = None
        for line in pin.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.append((layer, [float(value) for value in words[1:5]]))
            elif words[:1] in (["POLYGON"], ["VIA"]) and layer:
                shapes.append((layer, None))
        macro["pins"][name] = {
            "direction": direction.group(1) if direction else None,
            "use": use.group(1) if use else "SIGNAL",
            "shapes": shapes,
        }
    pin_count = len(re.findall(r"^  PIN\s", body, re.M))
    if pin_count != len(macro["pins"]) or not pin_count:
        raise Failure("%s: read %d of %d pins" % (path, len(macro["pins"]), pin_count))
    return macro


def check_lef(macro, problems):
    width, height = macro["size"]
    if macro["class"] != "BLOCK":
        problems.append("LEF: class is %s, not BLOCK" % macro["class"])
    if width <= 0 or height <= 0:
        problems.append("LEF: size %g by %g" % (width, height))
    uses = {pin["use"] for pin in macro["pins"].values()}
    for use in ("POWER", "GROUND"):
        if use not in uses:
            problems.append("LEF: no %s pin" % use)
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        rects = [box for layer, box in pin["shapes"] if re.fullmatch(r"M\d+", layer) and box]
        if not rects:
            problems.append("LEF: pin %s has no shape on a metal layer" % name)
            continue
        # signal pins sit on the outline, where the chip's wires reach them
        edge = 1e-3
        if not any(x0 <= edge or y0 <= edge or x1 >= width - edge or y1 >= height - edge
                   for x0, y0, x1, y1 in rects):
            problems.append("LEF: pin %s does not reach the outline" % name)


# netlist

def verilog_ports(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read(path), flags=re.S)
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not found:
        raise Failure("%s: no module %s" % (path, top))
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);",
            found.group(1), re.M):
        for name in names.split(","):
            for bit in bits(name.strip().lstrip("\\"), msb or None, lsb or None):
                ports[bit] = direction
    if not ports:
        raise Failure("%s: module %s declares no ports" % (path, top))
    return ports


# timing models

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def liberty_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def liberty_parse(path):
    tokens = liberty_tokens(read(path))
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group(kind, args):
        nonlocal position
        node = {"kind": kind, "args": args, "attrs": {}, "groups": []}
        while True:
            if position >= len(tokens):
                raise Failure("%s: file ends inside %s(%s)" % (path, kind, ",".join(args)))
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            mark = tokens[position] if position < len(tokens) else ""
            if mark == ":":
                words = []
                position += 1
                while tokens[position] not in (";", "}"):
                    words.append(value(tokens[position]))
                    position += 1
                if tokens[position] == ";":
                    position += 1
                node["attrs"][name] = " ".join(words)
            elif mark == "(":
                position += 1
                inner = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        inner.append(value(tokens[position]))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, inner))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"].setdefault(name, inner)
            else:
                raise Failure("%s: cannot read near token %d (%s %s)" % (path, position, name, mark))

    try:
        if tokens[:2] != ["library", "("]:
            raise Failure("%s: not a Liberty library" % path)
        position = 2
        name = value(tokens[position])
        position += 3
        library = group("library", [name])
    except IndexError:
        raise Failure("%s: file ends early" % path)
    if position != len(tokens):
        raise Failure("%s: text after the library group" % path)
    return library


def liberty_pins(library, top, path):
    cells = [cell for cell in library["groups"] if cell["kind"] == "cell" and cell["args"] == [top]]
    if len(cells) != 1:
        raise Failure("%s: expected one cell %s, found %d" % (path, top, len(cells)))
    types = {}
    for node in library["groups"]:
        if node["kind"] == "type":
            attrs = node["attrs"]
            types[node["args"][0]] = (int(attrs["bit_from"]), int(attrs["bit_to"]))
    pins = {}
    for node in cells[0]["groups"]:
        if node["kind"] == "pin":
            pins[node["args"][0]] = node
        elif node["kind"] == "bus":
            name = node["args"][0]
            members = [pin for pin in node["groups"] if pin["kind"] == "pin"]
            if not members:
                kind = node["attrs"].get("bus_type")
                if kind not in types:
                    raise Failure("%s: bus %s has no pins and no known type" % (path, name))
                for bit in bits(name, *types[kind]):
                    members.append({"kind": "pin", "args": [bit], "attrs": {}, "groups": []})
            for pin in members:
                pin["attrs"].setdefault("direction", node["attrs"].get("direction"))
                pins[pin["args"][0]] = pin
    if not pins:
        raise Failure("%s: cell %s has no pins" % (path, top))
    return cells[0], pins


def table_values(timing, tables):
    numbers = []
    for node in timing["groups"]:
        if node["kind"] in tables:
            for row in node["attrs"].get("values", []):
                numbers += [float(word) for word in row.split(",") if word.strip()]
    return numbers


def clock_to_output(pins, clock, prefix):
    """Latest and earliest clock-to-output delay over the outputs whose names start with prefix."""
    numbers = []
    for name, pin in pins.items():
        if not name.startswith(prefix):
            continue
        for timing in pin["groups"]:
            if (timing["kind"] == "timing" and timing["attrs"].get("related_pin") == clock
                    and timing["attrs"].get("timing_type") in ("rising_edge", "falling_edge")):
                numbers += table_values(timing, ("cell_rise", "cell_fall"))
    return (max(numbers), min(numbers)) if numbers else None


def clock_tree(pins, clock):
    found = {}
    for timing in pins[clock]["groups"]:
        kind = timing["attrs"].get("timing_type")
        if timing["kind"] == "timing" and kind in ("min_clock_tree_path", "max_clock_tree_path"):
            numbers = table_values(timing, ("cell_rise", "cell_fall"))
            if numbers:
                found[kind] = max(numbers)
    return found


# parasitics and layout

def spef_ports(path, top):
    ports = {}
    names = {}
    design = None
    section = None
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise Failure("%s is missing or empty" % path)
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] in ("*NAME_MAP", "*PORTS"):
                section = words[0]
            elif words[0] in ("*D_NET", "*R_NET"):
                break
            elif section == "*NAME_MAP" and words[0].startswith("*"):
                names[words[0]] = words[1]
            elif section == "*PORTS":
                name = names.get(words[0], words[0]).replace("\\", "")
                ports[name] = SPEF_DIRECTION.get(words[1], words[1])
    if design != top:
        raise Failure("%s: design is %s, not %s" % (path, design, top))
    if not ports:
        raise Failure("%s: no *PORTS section" % path)
    return ports


def gds_has_structure(path, top):
    data = read(path, "rb")
    if data[:4] != b"\x00\x06\x00\x02":
        raise Failure("%s: no GDSII header" % path)
    name = top.encode()
    if len(name) % 2:
        name += b"\x00"
    return struct.pack(">HBB", 4 + len(name), 0x06, 0x06) + name in data


# scan chains

def netlist_cells(path, top):
    text = re.sub(r"/\*.*?\*/|//[^\n]*", "", read(path), flags=re.S)
    found = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule\b" % re.escape(top), text, re.S)
    if not found:
        raise Failure("%s: no module %s" % (path, top))
    cells = {}
    aliases = {}
    body = re.sub(r"^\s*\([^;]*\)\s*;", "", found.group(1), count=1)
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ("input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            match = re.fullmatch(r"assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]]+)", statement)
            if not match:
                raise Failure("%s: cannot read '%s'" % (path, statement[:80]))
            aliases[match.group(1).lstrip("\\")] = match.group(2).lstrip("\\")
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise Failure("%s: cannot read '%s'" % (path, statement[:80]))
        pins = {}
        connections = re.findall(r"\.(\w+)\s*\(\s*(\{[^{}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3))
        if len(connections) != len(re.findall(r"(?:^|[\s,(])\.\w+\s*\(", match.group(3))):
            raise Failure("%s: cannot read the pins of %s" % (path, match.group(2)))
        for pin, net in connections:
            if net.startswith("{"):
                for index, bit in enumerate(reversed(net.strip("{}").split(","))):
                    pins["%s[%d]" % (pin, index)] = bit.strip().lstrip("\\")
            elif net.strip():
                pins[pin] = net.strip().lstrip("\\")
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        raise Failure("%s: module %s has no cells" % (path, top))

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    drivers = {}
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            net = resolve(net)
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    ports_on = {}
    for port in aliases:
        ports_on.setdefault(resolve(port), []).append(port)
    return cells, drivers, loads, ports_on, resolve


def netlist_chains(cells, drivers, loads, ports_on, resolve):
    """Each chain as the netlist connects it from scan_in, with the clock port and the inversion of each element."""
    clock_cache = {}

    def clock_root(net):
        path = []
        while net not in clock_cache:
            path.append(net)
            driver = drivers.get(net)
            if driver is None:
                root = net
                break
            master, pins = cells[driver[0]]
            if master.startswith("ICG"):
                net = resolve(pins.get("CLK", ""))
            elif PASSING.match(master):
                net = resolve(pins.get("A", ""))
            else:
                root = driver[0]
                break
            if len(path) > 200:
                raise Failure("clock of %s cannot be traced" % path[0])
        else:
            root = clock_cache[net]
        for item in path:
            clock_cache[item] = root
        return root

    def next_elements(net, inversions, seen):
        found = []
        if net in seen:
            return found
        seen.add(net)
        for port in [net] + ports_on.get(net, []):
            if port.startswith("scan_out["):
                found.append(("out", port, inversions))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if master.startswith("SDFH") and pin == "SI":
                found.append(("flop", name, inversions))
            elif master.startswith("DLL") and pin == "D":
                found.append(("lockup", name, inversions))
            elif PASSING.match(master) and pin == "A" and "Y" in pins:
                found += next_elements(resolve(pins["Y"]), inversions + master.startswith("INV"), seen)
        return found

    chains = []
    for chain in range(CHAIN_COUNT):
        net = resolve("scan_in[%d]" % chain)
        inversions = 0
        elements = []
        visited = set()
        while True:
            found = next_elements(net, inversions, set())
            if len(found) != 1:
                raise Failure("netlist: chain %d position %d: %d chain elements behind net %s"
                              % (chain, len(elements), len(found), net))
            kind, name, inversions = found[0]
            inverted = "yes" if inversions % 2 else "no"
            if kind == "out":
                elements.append((name, "-", inverted, kind))
                break
            if name in visited:
                raise Failure("netlist: chain %d passes %s twice" % (chain, name))
            visited.add(name)
            master, pins = cells[name]
            elements.append((name, clock_root(resolve(pins.get("CLK", ""))), inverted, kind))
            if kind == "flop":
                net = resolve(pins.get("QN", ""))
                inversions += 1
            else:
                net = resolve(pins.get("Q", ""))
        chains.append(elements)
    return chains


def read_chain_view(path):
    chains = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or not fields[1].isdigit() \
                or fields[4] not in ("yes", "no") or fields[5] not in ("flop", "lockup", "out"):
            raise Failure("%s line %d: cannot read '%s'" % (path, number, line))
        elements = chains.setdefault(int(fields[0]), [])
        if int(fields[1]) != len(elements):
            raise Failure("%s line %d: chain %s position %s out of order" % (path, number, fields[0], fields[1]))
        if elements and elements[-1][3] == "out":
            raise Failure("%s line %d: chain %s goes on after its scan_out" % (path, number, fields[0]))
        elements.append(tuple(fields[2:]))
    if sorted(chains) != list(range(CHAIN_COUNT)):
        raise Failure("%s: chains %s, expected 0 to %d" % (path, sorted(chains), CHAIN_COUNT - 1))
    return [chains[chain] for chain in range(CHAIN_COUNT)]


def read_stitch_report(path):
    chains = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or not fields[0].isdigit() or fields[5] not in ("flop", "lockup"):
            raise Failure("%s line %d: cannot read '%s'" % (path, number, line))
        chains.setdefault(int(fields[0]), []).append((fields[2], fields[3], fields[5]))
    return chains


def check_chains(folder, top, stitch_path, problems, notes):
    label = top + ".scan_chains"
    view = read_chain_view(os.path.join(folder, label))
    cells, drivers, loads, ports_on, resolve = netlist_cells(os.path.join(folder, top + ".v"), top)
    traced = netlist_chains(cells, drivers, loads, ports_on, resolve)

    # order, clock and inversion against the netlist's own connections
    for chain, (listed, found) in enumerate(zip(view, traced)):
        for position in range(max(len(listed), len(found))):
            have = listed[position] if position < len(listed) else None
            want = found[position] if position < len(found) else None
            if have != want:
                problems.append("%s: chain %d position %d is %s, the netlist has %s there"
                                % (label, chain, position, " ".join(have) if have else "missing",
                                   " ".join(want) if want else "nothing"))
                break
        if listed[-1][3] != "out" or listed[-1][0] != "scan_out[%d]" % chain:
            problems.append("%s: chain %d does not end at scan_out[%d]" % (label, chain, chain))

    # every register on a chain but the TAP's and the held outputs'
    held = set()
    for port in HELD_OUTPUTS:
        net = resolve(port)
        driver = drivers.get(net)
        while driver and PASSING.match(cells[driver[0]][0]):
            driver = drivers.get(resolve(cells[driver[0]][1].get("A", "")))
        if not driver or not SEQUENTIAL.match(cells[driver[0]][0]):
            problems.append("%s: %s is not driven by a register" % (top + ".v", port))
        else:
            held.add(driver[0])
    on_chains = {}
    for chain, elements in enumerate(view):
        for name, clock, inverted, kind in elements:
            if kind != "out":
                on_chains[name] = on_chains.get(name, 0) + 1
    twice = sorted(name for name, count in on_chains.items() if count > 1)
    if twice:
        problems.append("%s: %d elements on two chains, such as %s" % (label, len(twice), twice[0]))
    registers = {name for name, (master, pins) in cells.items() if SEQUENTIAL.match(master)}
    tap = {name for name in registers if name.startswith(OFF_CHAIN_PREFIX)}
    spares = {name for name in registers if name.startswith(SPARE_PREFIX)}
    missing = sorted(registers - set(on_chains) - tap - held - spares)
    if missing:
        problems.append("%s: %d registers of the netlist are on no chain, such as %s"
                        % (label, len(missing), " ".join(missing[:3])))
    strays = sorted(name for name in on_chains
                    if name in tap or name in held or name in spares or name not in registers)
    if strays:
        problems.append("%s: %d elements should not be on a chain, such as %s" % (label, len(strays), strays[0]))

    # the stitch report of the same build
    stitched = read_stitch_report(stitch_path)
    for chain, elements in enumerate(view):
        listed = [(name, clock, kind) for name, clock, inverted, kind in elements if kind != "out"]
        reported = stitched.get(chain, [])
        flops = sum(kind == "flop" for _, _, kind in listed)
        if sum(kind == "flop" for _, _, kind in reported) != flops or len(reported) != len(listed):
            problems.append("%s: chain %d has %d flops and %d lockups, %s lists %d and %d"
                            % (label, chain, flops, len(listed) - flops, os.path.basename(stitch_path),
                               sum(kind == "flop" for _, _, kind in reported),
                               sum(kind == "lockup" for _, _, kind in reported)))
        elif listed != reported:
            position = next(index for index, pair in enumerate(zip(listed, reported)) if pair[0] != pair[1])
            problems.append("%s: chain %d position %d is %s, %s has %s"
                            % (label, chain, position, listed[position][0], os.path.basename(stitch_path),
                               reported[position][0]))
    if sorted(stitched) != list(range(CHAIN_COUNT)):
        problems.append("%s lists chains %s" % (os.path.basename(stitch_path), sorted(stitched)))

    lengths = [sum(element[3] == "flop" for element in elements) for elements in view]
    lockups = sum(element[3] == "lockup" for elements in view for element in elements)
    notes.append("%s: %d chains of %d to %d flops, %d lockup latches, %d registers off the chains (%d TAP, %d held), "
                 "%d spare flops" % (label, len(view), min(lengths), max(lengths), lockups, len(tap) + len(held),
                                     len(tap), len(held), len(spares)))


# reference registers of the port budgets

BUDGET = re.compile(r"^set_(?:input|output)_delay\b.*?-clock\s+\[get_clocks\s+\{?([\w]+)\}?\](.*)$", re.M)
REFERENCE = re.compile(r"-reference_pin\s+\[get_pins\s+(\{[^}]*\}|[^\s\]]+)\]")


def reference_registers(text, label, problems):
    """{clock: register clock pin} of the port budgets; every budget of a clock counts from one register."""
    found = {}
    for clock, rest in BUDGET.findall(text):
        match = REFERENCE.search(rest)
        found.setdefault(clock, set()).add(match.group(1).strip("{}") if match else None)
    registers = {}
    for clock in sorted(CLOCKS):
        pins = found.get(clock, set())
        if None in pins:
            problems.append("%s: a %s budget counts from the clock edge, not from a register" % (label, clock))
        pins.discard(None)
        if len(pins) != 1:
            problems.append("%s: %s budgets count from %d registers: %s" % (label, clock, len(pins), " ".join(sorted(pins))))
        else:
            registers[clock] = pins.pop()
    return registers


def check_references(references, signoff, problems, notes):
    """The registers that each file's budgets count from, against those of sign-off at the same
    grade, mode and corner (its timing folder holds the constraints as it read them)."""
    for corner in CORNERS:
        named = {}
        for (grade, mode, at), registers in references.items():
            if at == corner:
                for clock, pin in registers.items():
                    named.setdefault(clock, set()).add(pin)
        notes.append("budgets at %s count from %s" % (corner, "; ".join(
            "%s %s" % (clock, " or ".join(sorted(named[clock]))) for clock in sorted(named))))
    if not signoff:
        notes.append("reference registers not compared with sign-off: no sign-off folder given")
        return
    compared = 0
    for (grade, mode, corner), registers in sorted(references.items()):
        if grade not in signoff:
            continue
        path = os.path.join(signoff[grade], "timing", mode, corner, "effective.sdc")
        label = "mar%s_%s_%s.sdc" % (grade, mode, corner)
        theirs = reference_registers(read(path), path, problems)
        for clock in sorted(CLOCKS):
            if registers.get(clock) != theirs.get(clock):
                problems.append("%s: %s budgets count from %s, sign-off's from %s"
                                % (label, clock, registers.get(clock), theirs.get(clock)))
        compared += 1
    missing = sorted(set(grade for grade, _, _ in references) - set(signoff))
    if missing:
        problems.append("no sign-off folder for grade %s" % " ".join(missing))
    notes.append("reference registers of %d files compared with sign-off's (%s)"
                 % (compared, ", ".join("%s %s" % item for item in sorted(signoff.items()))))


# comparison

def compare_ports(reference, other, label, problems):
    for name in sorted(set(reference) - set(other)):
        problems.append("%s: no port %s" % (label, name))
    for name in sorted(set(other) - set(reference)):
        problems.append("%s: port %s is not in the abstract" % (label, name))
    for name in sorted(set(reference) & set(other)):
        if reference[name] != other[name]:
            problems.append("%s: %s is %s, the abstract has %s" % (label, name, other[name], reference[name]))


def grade_period(grade):
    path = os.path.join(ROOT, "constraints", "mar_grade_%s.sdc" % grade)
    found = re.search(r"^set\s+::isp_period_ps\s+([\d.]+)", read(path), re.M)
    if not found:
        raise Failure("%s sets no isp_period_ps" % path)
    return float(found.group(1))


def check(folder, top, stitch_path, grades, signoff):
    problems = []
    notes = []
    grade_periods = {grade: grade_period(grade) for grade in grades}

    macro = lef_macro(os.path.join(folder, top + ".lef"), top)
    check_lef(macro, problems)
    lef_ports = {name: LEF_DIRECTION.get(pin["direction"], pin["direction"])
                 for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    notes.append("abstract: %s, %g x %g um, %d signal pins, %d supply pins"
                 % (macro["class"], *macro["size"], len(lef_ports), len(macro["pins"]) - len(lef_ports)))

    netlist = verilog_ports(os.path.join(folder, top + ".v"), top)
    compare_ports(lef_ports, netlist, top + ".v", problems)

    parasitics = spef_ports(os.path.join(folder, top + ".spef"), top)
    compare_ports(lef_ports, parasitics, top + ".spef", problems)

    if not gds_has_structure(os.path.join(folder, top + ".gds"), top):
        problems.append("%s.gds: no structure %s" % (top, top))

    delays = {}
    trees = {}
    areas = {}
    for corner in CORNERS:
        path = os.path.join(folder, "%s_%s.lib" % (top, corner))
        label = os.path.basename(path)
        library = liberty_parse(path)
        cell, pins = liberty_pins(library, top, path)
        if library["args"] != ["%s_%s" % (top, corner)]:
            problems.append("%s: library is named %s" % (label, library["args"][0]))
        if library["attrs"].get("time_unit") != "1ps":
            problems.append("%s: time unit %s, not 1ps" % (label, library["attrs"].get("time_unit")))
        compare_ports(lef_ports, {name: pin["attrs"].get("direction") for name, pin in pins.items()},
                      label, problems)
        clocks = {name for name, pin in pins.items() if pin["attrs"].get("clock") == "true"}
        if clocks != CLOCKS:
            problems.append("%s: clocks are %s, expected %s" % (label, sorted(clocks), sorted(CLOCKS)))
        areas[corner] = float(cell["attrs"].get("area", "nan"))
        delays[corner] = clock_to_output(pins, "clk_isp", "m_axis_tdata")
        trees[corner] = clock_tree(pins, "clk_isp") if "clk_isp" in pins else {}
        if delays[corner] is None:
            problems.append("%s: no clk_isp to m_axis_tdata arc" % label)
        elif not all(math.isfinite(x) and x > 0 for x in delays[corner]):
            problems.append("%s: clk_isp to m_axis_tdata delay out of range %s" % (label, delays[corner]))
        if "max_clock_tree_path" not in trees[corner]:
            problems.append("%s: no clock tree delay on clk_isp" % label)
        if delays[corner]:
            notes.append("%s: clk_isp to m_axis_tdata %.1f to %.1f ps, clk_isp tree up to %.1f ps"
                         % (label, delays[corner][1], delays[corner][0],
                            trees[corner].get("max_clock_tree_path", float("nan"))))

    # The corners' writers round the same area in the last digit (18368.998 and 18368.999).
    if not areas or max(areas.values()) - min(areas.values()) > 0.01 or not all(area > 0 for area in areas.values()):
        problems.append("timing models: cell areas differ or are not positive: %s" % areas)
    # slow, typical and fast in that order, for the latest and the earliest arrival
    for index, side in enumerate(("latest", "earliest")):
        values = [delays[corner][index] for corner in CORNERS if delays[corner]]
        if len(values) == len(CORNERS) and not values[0] > values[1] > values[2]:
            problems.append("timing models: %s clk_isp to m_axis_tdata is not SS > TT > FF: %s"
                            % (side, ", ".join("%.1f" % value for value in values)))
    values = [trees[corner].get("max_clock_tree_path") for corner in CORNERS]
    if None not in values and not values[0] > values[1] > values[2]:
        problems.append("timing models: clk_isp tree delay is not SS > TT > FF: %s" % values)

    references = {}
    for grade, mode, corner in [(grade, mode, corner) for grade in grades for mode in MODES for corner in CORNERS]:
        path = os.path.join(folder, "mar%s_%s_%s.sdc" % (grade, mode, corner))
        text = read(path)
        label = os.path.basename(path)
        references[grade, mode, corner] = reference_registers(text, label, problems)
        clocks = set(re.findall(r"^create_clock\s+-name\s+(\S+)", text, re.M))
        if clocks != CLOCKS:
            problems.append("%s: clocks are %s" % (label, sorted(clocks)))
        if mode in GRADE_MODES:
            found = re.search(r"^create_clock\s+-name\s+clk_isp\s+-period\s+([\d.]+)", text, re.M)
            period = float(found.group(1)) if found else None
            if period is None or abs(period - grade_periods[grade]) > 1e-3:
                problems.append("%s: clk_isp period %s ps, the grade gives %g" % (label, period, grade_periods[grade]))
        named = set()
        for found in re.findall(r"get_ports\s+(\{[^}]*\}|[^\s\]]+)", text):
            named.update(found.strip("{}").split())
        unknown = sorted(name for name in named if name not in lef_ports
                         and not (re.search(r"[*?]", name) and fnmatch.filter(lef_ports, name)))
        if unknown:
            problems.append("%s: names %d ports that the abstract lacks, such as %s"
                            % (label, len(unknown), " ".join(unknown[:5])))
        if re.search(r"^set_driving_cell.*-library", text, re.M):
            problems.append("%s: set_driving_cell names a library of one corner" % label)

    check_references(references, signoff, problems, notes)
    check_chains(folder, top, stitch_path, problems, notes)
    return problems, notes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder of the views, such as build/views")
    parser.add_argument("--top", default="mar_top")
    parser.add_argument("--grades", nargs="+", default=GRADES, help="grades whose SDC sets the folder holds (default: %(default)s)")
    parser.add_argument("--stitch", help="stitch report of the same build (default: scan_chains.txt of the layout "
                        "folder beside the views, build/flow for build/views and build/flow2k for build/views2k)")
    parser.add_argument("--signoff", nargs="+", default=[], metavar="GRADE=FOLDER",
                        help="sign-off folder of each grade, such as 1060=build/signoff/mar, whose timing the "
                        "reference registers of the SDC files must match")
    args = parser.parse_args()
    signoff = {}
    for item in args.signoff:
        grade, _, path = item.partition("=")
        if not path:
            parser.error("--signoff takes GRADE=FOLDER, not %s" % item)
        signoff[grade] = path
    folder = os.path.abspath(args.folder)
    layout = re.sub(r"^views", "flow", os.path.basename(folder))
    stitch = args.stitch or os.path.join(os.path.dirname(folder), layout, "scan_chains.txt")
    try:
        problems, notes = check(args.folder, args.top, stitch, args.grades, signoff)
    except Failure as error:
        print("views: FAIL: cannot check: %s" % error)
        return 1
    except Exception as error:
        print("views: FAIL: cannot check: %s: %s" % (type(error).__name__, error))
        return 1
    for note in notes:
        print("views: " + note)
    for problem in problems:
        print("views: FAIL: " + problem)
    if problems:
        print("views: FAIL: %d mismatches in %s" % (len(problems), args.folder))
        return 1
    print("views: PASS: %s agree" % args.folder)
    return 0


if __name__ == "__main__":
    sys.exit(main())
