#!/usr/bin/env python3
"""Metal-only ECO on a routed DEF: change table, scratch layout for the router, splice and checks."""

import argparse
import collections
import os
import re
import sys

ECO_METALS = ("M1", "M2", "M3", "M4")
ECO_CUTS = ("V1", "V2", "V3")
CUT_METALS = ("M1", "M2", "M3")
ROUTED_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


# technology and cell views

class Library:
    def __init__(self, tech_lef, cell_lefs, units=1000):
        self.units = units
        self.widths = {}
        self.layer_order = []
        self.vias = {}
        self.macros = {}
        self.read_tech(tech_lef)
        for path in cell_lefs:
            self.read_cells(path)

    def dbu(self, value):
        return int(round(float(value) * self.units))

    def read_tech(self, path):
        layer = None
        via = None
        via_layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
                self.layer_order.append(layer)
            elif words[0] == "WIDTH" and layer and layer not in self.widths and via is None:
                self.widths[layer] = self.dbu(words[1])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                self.vias[via] = []
                layer = None
            elif via and words[0] == "LAYER":
                via_layer = words[1]
            elif via and words[0] == "RECT":
                x1, y1, x2, y2 = (self.dbu(v) for v in words[1:5])
                self.vias[via].append((via_layer, (x1, y1, x2, y2)))
            elif via and words[0] == "END" and words[1] == via:
                via = None

    def read_cells(self, path):
        macro = None
        pin = None
        layer = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                self.macros[macro] = {"size": (0, 0), "pins": collections.defaultdict(list)}
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                self.macros[macro]["size"] = (self.dbu(words[1]), self.dbu(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                x1, y1, x2, y2 = (self.dbu(v) for v in words[1:5])
                self.macros[macro]["pins"][pin].append((layer, (x1, y1, x2, y2)))
            elif words[0] == "END" and len(words) == 2 and words[1] == macro:
                macro = None

    def level(self, layer):
        return self.layer_order.index(layer)


def transform(box, size, x, y, orient):
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        points = ((x1, y1), (x2, y2))
    elif orient == "S":
        points = ((width - x1, height - y1), (width - x2, height - y2))
    elif orient == "FN":
        points = ((width - x1, y1), (width - x2, y2))
    elif orient == "FS":
        points = ((x1, height - y1), (x2, height - y2))
    else:
        raise ValueError(f"orientation {orient} is not handled")
    (ax, ay), (bx, by) = points
    return (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# routed DEF

class Element:
    """One path statement of a net's wiring: a wire, a via or a patch."""

    def __init__(self, text):
        self.text = text.strip()
        tokens = self.text.replace("(", " ( ").replace(")", " ) ").split()
        self.layer = tokens[0]
        self.taper = "TAPER" in tokens
        self.points = []
        self.via = None
        self.rect = None
        i = 1
        last = None
        while i < len(tokens):
            token = tokens[i]
            if token == "(" and (i < 2 or tokens[i - 1] != "RECT"):
                values = []
                i += 1
                while tokens[i] != ")":
                    values.append(tokens[i])
                    i += 1
                x = last[0] if values[0] == "*" else int(values[0])
                y = last[1] if values[1] == "*" else int(values[1])
                if len(values) > 2:
                    raise ValueError(f"wire extension is not handled: {self.text}")
                last = (x, y)
                self.points.append(last)
            elif token == "RECT":
                self.rect = tuple(int(v) for v in tokens[i + 2:i + 6])
                i += 6
            elif token in ("MASK", "VIRTUAL", "STYLE", "TAPERRULE"):
                raise ValueError(f"{token} in wiring is not handled: {self.text}")
            elif token not in (")", "TAPER"):
                self.via = token
            i += 1

    def shapes(self, library, ndr_widths, vias=True):
        """(layer, box) of every shape that the statement draws."""
        result = []
        width = library.widths[self.layer] if self.taper else ndr_widths.get(self.layer, library.widths[self.layer])
        half = width // 2
        for (ax, ay), (bx, by) in zip(self.points, self.points[1:]):
            result.append((self.layer, (min(ax, bx) - half, min(ay, by) - half, max(ax, bx) + half, max(ay, by) + half)))
        x, y = self.points[-1]
        if self.rect:
            dx1, dy1, dx2, dy2 = self.rect
            result.append((self.layer, (x + dx1, y + dy1, x + dx2, y + dy2)))
        if self.via and vias:
            for layer, (x1, y1, x2, y2) in library.vias[self.via]:
                result.append((layer, (x + x1, y + y1, x + x2, y + y2)))
        return result


class Net:
    def __init__(self, name, text):
        self.name = name
        self.text = text
        self.changed = False
        text = text.rstrip().rstrip(";")
        match = re.search(r"\+\s+(" + "|".join(ROUTED_KEYWORDS) + r")\b", text)
        head = text[:match.start()] if match else text
        wiring = text[match.end():] if match else ""
        self.pins = [tuple(pin) for pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head.split("+")[0])]
        self.properties = ["+ " + part.strip() for part in head.split("+")[1:] if part.strip()]
        self.ndr = None
        self.use = "SIGNAL"
        for prop in self.properties:
            words = prop.split()
            if words[1] == "NONDEFAULTRULE":
                self.ndr = words[2]
            if words[1] == "USE":
                self.use = words[2]
        self.elements = [Element(part) for part in re.split(r"\bNEW\b", wiring) if part.strip()] if wiring.strip() else []

    def write(self):
        if not self.changed:
            return self.text
        lines = [f"    - {self.name}" + "".join(f" ( {i} {p} )" for i, p in self.pins) + " " + " ".join(self.properties)]
        for index, element in enumerate(self.elements):
            lines.append(("      + ROUTED " if index == 0 else "      NEW ") + element.text)
        return "\n".join(lines) + " ;"


class Design:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        self.head, rest = text.split("\nCOMPONENTS ", 1)
        components, rest = rest.split("\nEND COMPONENTS", 1)
        self.between, rest = rest.split("\nNETS ", 1)
        nets, self.tail = rest.split("\nEND NETS", 1)
        self.component_text = components
        self.components = {}
        for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", components, re.M | re.S):
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
            self.components[match.group(1)] = (match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
        self.nets = collections.OrderedDict()
        body = nets.split("\n", 1)[1]
        for statement in re.findall(r"^\s*- .*?;\s*$", body, re.M | re.S):
            name = statement.split()[1]
            self.nets[name] = Net(name, statement.rstrip())
        self.pin_net = {}
        for net in self.nets.values():
            for pin in net.pins:
                self.pin_net[pin] = net.name
        self.ndrs = {}
        for rule, body in re.findall(r"^\s*- (\S+)\s*\n(.*?)\n\s*;", self.between + self.head, re.M | re.S):
            self.ndrs[rule] = {layer: int(width) for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", body)}

    def ndr_widths(self, net):
        return self.ndrs.get(net.ndr, {}) if net.ndr else {}

    def write(self, path, nets=None, special=None):
        nets = self.nets.values() if nets is None else nets
        with open(path, "w") as out:
            out.write(self.head + "\nCOMPONENTS " + self.component_text + "\nEND COMPONENTS")
            between = self.between
            if special:
                count = int(re.search(r"\nSPECIALNETS (\d+) ;", between).group(1))
                between = between.replace(f"\nSPECIALNETS {count} ;", f"\nSPECIALNETS {count + len(special)} ;")
                between = between.replace("\nEND SPECIALNETS", "\n" + "\n".join(special) + "\nEND SPECIALNETS")
            out.write(between + f"\nNETS {len(nets)} ;\n")
            for net in nets:
                out.write(net.write() + "\n")
            out.write("END NETS" + self.tail)

    def pin_shapes(self, library, instance, pin):
        master, x, y, orient = self.components[instance]
        macro = library.macros[master]
        return [(layer, transform(box, macro["size"], x, y, orient)) for layer, box in macro["pins"][pin]]


def special_statement(design, library, net):
    """The net as a special net, each shape a rectangle or a via, so that the router holds it."""
    rects = []
    vias = []
    widths = design.ndr_widths(net)
    for element in net.elements:
        for layer, (x1, y1, x2, y2) in element.shapes(library, widths, vias=False):
            rects.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
        if element.via:
            x, y = element.points[-1]
            vias.append(f"{element.layer} 0 ( {x} {y} ) {element.via}")
    parts = rects
    if vias:
        parts = parts + ["+ ROUTED " + "\n        NEW ".join(vias)]
    pins = "".join(f" ( {i} {p} )" for i, p in net.pins)
    return f"    - {net.name}{pins} + USE {net.use}\n      " + "\n      ".join(parts) + " ;"


# change table

def def_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_table(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 5:
            raise SystemExit(f"{path}:{number}: expected action, instance, pin, net, was and a reason")
        action, instance, pin, net, was = (field.strip() for field in fields[:5])
        if action not in ("branch", "new", "move", "cut"):
            raise SystemExit(f"{path}:{number}: unknown action {action}")
        if (action == "cut") != (net == "-"):
            raise SystemExit(f"{path}:{number}: a cut names no net, and only a cut")
        rows.append({"line": number, "action": action, "instance": def_name(instance), "pin": pin,
                     "net": def_name(net) if net != "-" else None, "was": def_name(was) if was != "-" else None,
                     "reason": fields[5].strip() if len(fields) > 5 else ""})
    return rows


def on_pin(design, library, net, instance, pin):
    """Indices of the net's statements whose metal overlaps the pin."""
    pin_shapes = design.pin_shapes(library, instance, pin)
    widths = design.ndr_widths(net)
    found = set()
    for index, element in enumerate(net.elements):
        if any(layer == pin_layer and overlaps(box, pin_box) for layer, box in element.shapes(library, widths)
               for pin_layer, pin_box in pin_shapes):
            found.add(index)
    return found


def cut_pin(design, library, net, instance, pin, log):
    """Removes the net's shapes that lie on a pin that leaves it; the wire behind them stays."""
    metal = [[(layer, box) for layer, box in element.shapes(library, design.ndr_widths(net)) if layer.startswith("M")]
             for element in net.elements]
    if not net.elements:
        # an open output of one pin, with no wire (a revision tie cell's other output)
        log.append(f"{net.name}\t{instance}/{pin}\t(no wire)")
        net.pins = [p for p in net.pins if p != (instance, pin)]
        net.changed = True
        return
    removed = on_pin(design, library, net, instance, pin)
    if not removed:
        # A shape that an earlier cut of this net took may have served this pin too.
        pin_shapes = design.pin_shapes(library, instance, pin)
        earlier = getattr(net, "cut_shapes", [])
        if any(layer == pin_layer and overlaps(box, pin_box) for layer, box in earlier for pin_layer, pin_box in pin_shapes):
            log.append(f"{net.name}\t{instance}/{pin}\t(its shape went with an earlier cut of this net)")
            net.pins = [p for p in net.pins if p != (instance, pin)]
            net.changed = True
            return
        raise SystemExit(f"meco: no shape of {net.name} lies on {instance}/{pin}")
    net.cut_shapes = getattr(net, "cut_shapes", []) + [shape for index in removed for shape in metal[index]]
    for index in removed:
        if any(layer not in CUT_METALS for layer, _ in metal[index]):
            raise SystemExit(f"meco: the shape of {net.name} on {instance}/{pin} reaches above M3: {net.elements[index].text}")
    # A via onto the pin goes. On a signal net its upper pad stays as a patch where it
    # touches no metal of the pin, so that the wire behind it keeps its area and line ends;
    # a tie net's pad would shut in the spare pin that leaves it.
    pin_shapes = design.pin_shapes(library, instance, pin)
    pads = []
    for index in sorted(removed):
        element = net.elements[index]
        log.append(f"{net.name}\t{instance}/{pin}\t{element.text}")
        if not element.via or len(element.points) != 1 or tie_net(design, net):
            continue
        x, y = element.points[0]
        layers = [layer for layer, _ in library.vias[element.via] if layer.startswith("M")]
        upper = max(layers, key=library.level)
        for layer, (x1, y1, x2, y2) in library.vias[element.via]:
            box = (x + x1, y + y1, x + x2, y + y2)
            if layer == upper and not any(pin_layer == layer and touches(box, pin_box) for pin_layer, pin_box in pin_shapes):
                pads.append(Element(f"{upper} ( {x} {y} ) RECT ( {x1} {y1} {x2} {y2} )"))
                log.append(f"{net.name}\t(patch)\t{pads[-1].text}")
    net.elements = [element for index, element in enumerate(net.elements) if index not in removed] + pads
    net.pins = [p for p in net.pins if p != (instance, pin)]
    net.changed = True


def prune_stub(design, library, net, log):
    """Removes the dead end that a cut leaves on a net that still joins two pins or more.

    The router counts such an end as a violation. Only M1-M3 shapes go, from the open end
    back to the first junction or pin."""
    widths = design.ndr_widths(net)
    metal = [[(layer, box) for layer, box in element.shapes(library, widths) if layer.startswith("M")]
             for element in net.elements]
    pins = [shape for pin in net.pins if pin[0] != "PIN" for shape in design.pin_shapes(library, *pin)]
    neighbours = collections.defaultdict(set)
    for a in range(len(metal)):
        for b in range(a + 1, len(metal)):
            if any(la == lb and touches(ba, bb) for la, ba in metal[a] for lb, bb in metal[b]):
                neighbours[a].add(b)
                neighbours[b].add(a)
    removed = set()
    changed = True
    while changed:
        changed = False
        for index, shapes in enumerate(metal):
            if index in removed or any(layer not in CUT_METALS for layer, _ in shapes):
                continue
            if any(layer == pin_layer and overlaps(box, pin_box) for layer, box in shapes for pin_layer, pin_box in pins):
                continue
            if len(neighbours[index] - removed) <= 1:
                removed.add(index)
                changed = True
    for index in sorted(removed):
        log.append(f"{net.name}\t-\t{net.elements[index].text}")
    net.elements = [element for index, element in enumerate(net.elements) if index not in removed]


def tie_net(design, net):
    return any(i != "PIN" and design.components[i][0].startswith(("TIEHI", "TIELO")) for i, _ in net.pins)


def apply_table(design, library, rows):
    """Netlist changes and cuts; returns the nets that gain pins, the new nets and the cut log."""
    cuts = []
    grown = collections.OrderedDict()
    new_nets = set()
    for row in rows:
        where = f"line {row['line']}"
        instance, pin = row["instance"], row["pin"]
        if instance not in design.components:
            raise SystemExit(f"meco: {where}: no instance {instance}")
        master = design.components[instance][0]
        if pin not in library.macros[master]["pins"]:
            raise SystemExit(f"meco: {where}: {master} has no pin {pin}")
        old = design.pin_net.get((instance, pin))
        if old != row["was"]:
            raise SystemExit(f"meco: {where}: {instance}/{pin} is on {old or 'no net'}, the table says {row['was'] or 'none'}")
        if old:
            # A spare's input leaves its tie net; a moved pin (action move) leaves a signal net,
            # whose driver and other pins keep their wire.
            if row["action"] != "move" and not tie_net(design, design.nets[old]) and old not in new_nets:
                raise SystemExit(f"meco: {where}: {instance}/{pin} is on {old}, which is no tie net; only tie stubs are cut")
            cut_pin(design, library, design.nets[old], instance, pin, cuts)
            del design.pin_net[(instance, pin)]
        target = row["net"]
        if target is None:
            continue
        if row["action"] in ("new", "move"):
            if target not in design.nets:
                design.nets[target] = Net(target, f"    - {target} + USE SIGNAL ;")
                new_nets.add(target)
            elif target not in new_nets:
                raise SystemExit(f"meco: {where}: new net {target} exists in the base")
        elif target not in design.nets or target in new_nets:
            raise SystemExit(f"meco: {where}: branch to {target}, which is not in the base")
        net = design.nets[target]
        net.pins.append((instance, pin))
        net.changed = True
        design.pin_net[(instance, pin)] = target
        grown.setdefault(target, []).append((instance, pin))
    # A net that keeps no pin goes with its wire: the timer reads a net without connections
    # in the parasitics as a syntax error.
    for name in sorted({line.split("\t")[0] for line in cuts}):
        if name not in design.nets or design.nets[name].pins:
            continue
        net = design.nets.pop(name)
        for element in net.elements:
            if not all(layer in CUT_METALS for layer, _ in element.shapes(library, design.ndr_widths(net))
                       if layer.startswith("M")):
                raise SystemExit(f"meco: {name} keeps no pin, and its wire reaches above M3")
            cuts.append(f"{name}\t-\t{element.text}")
    # A net that loses a pin keeps its wire, and the via's pad on the pin stays as a patch
    # (cut_pin). Where the rule check of the result still names such a net (a piece left
    # too small, or a line end too near a new branch), and it lies wholly on M1-M4 (a spare
    # group's tie net, a revision pair's bit net), the next round routes it again over its
    # pins. A net with wire on M5 or above always keeps it.
    rerouted = set()
    for name in sorted({line.split("\t")[0] for line in cuts}):
        if name not in design.nets or name in new_nets:
            continue
        net = design.nets[name]
        local = all(layer in ECO_METALS or layer in ECO_CUTS
                    for element in net.elements for layer, _ in element.shapes(library, design.ndr_widths(net)))
        wanted = name.replace("\\", "") in design.reroute_names
        held_pins = [pin for pin in net.pins if pin not in grown.get(name, [])]
        if not wanted and net.elements and len(held_pins) >= 2 and len(pin_groups(design, library, net, held_pins)) > 1:
            # the cut took a via that also joined the net's own wire to other pins
            if not local:
                raise SystemExit(f"meco: the cuts open {name}, whose wire reaches above M4")
            wanted = True
        if local and net.elements and wanted:
            for element in net.elements:
                cuts.append(f"{name}\t(routed again)\t{element.text}")
            net.elements = []
            net.changed = True
            if len(net.pins) >= 2:
                rerouted.add(name)
        # else: the wire stays whole, with the via's pad kept as a patch (cut_pin)
    design.rerouted = rerouted
    # A new net of one pin is the open output of a revision tie cell whose bit moved.
    for name in new_nets:
        if not design.nets[name].pins:
            raise SystemExit(f"meco: new net {name} has no pin")
    return grown, new_nets, cuts


# router scratch layout

def box_gap(a, b):
    return max(0, a[0] - b[2], b[0] - a[2]) + max(0, a[1] - b[3], b[1] - a[3])


def nearest_pin(design, library, net, new_pins, avoid):
    """The net's own pin that lies nearest the new ones, where the branch starts."""
    targets = [box for pin in new_pins for _, box in design.pin_shapes(library, *pin)]
    best = None
    for pin in net.pins:
        if pin in new_pins or pin[0] == "PIN" or f"{pin[0]}/{pin[1]}".replace("\\", "") in avoid:
            continue
        gap = min(box_gap(box, target) for _, box in design.pin_shapes(library, *pin) for target in targets)
        if best is None or gap < best[0]:
            best = (gap, pin)
    if best is None:
        raise SystemExit(f"meco: {net.name} has no cell pin to branch from")
    return best[1]


def prepare(args, library):
    design = Design(args.base)
    rows = read_table(args.table)
    # Pins that the held metal shut in on the last try: a branch's start pin is avoided; a
    # new pin of the table gets the net that it left routed again, which frees its access.
    if args.avoid and args.log and os.path.exists(args.log):
        shut = re.findall(r"No access point for (\S+)", open(args.log, errors="replace").read())
        left = {f"{row['instance']}/{row['pin']}".replace("\\", ""): row["was"] for row in rows if row["was"]}
        with open(args.avoid, "a") as out:
            out.write("".join(pin + "\n" for pin in shut if pin.replace("\\", "") not in left))
        if args.reroute:
            with open(args.reroute, "a") as out:
                out.write("".join(left[pin.replace("\\", "")].replace("\\", "") + "\n"
                                  for pin in shut if pin.replace("\\", "") in left))
    design.reroute_names = set()
    if args.reroute and os.path.exists(args.reroute):
        design.reroute_names = {line.strip() for line in open(args.reroute) if line.strip()}
    grown, new_nets, cuts = apply_table(design, library, rows)
    avoid = set()
    if args.avoid and os.path.exists(args.avoid):
        avoid = {line.strip().replace("\\", "") for line in open(args.avoid) if line.strip()}
    os.makedirs(args.out, exist_ok=True)
    design.write(os.path.join(args.out, "patched.def"))

    # Each branch is a two-pin net from the new pin to the nearest pin of its net, because
    # the router routes every pin of a net anew and never starts from a held wire.
    routes = []
    route_nets = []
    held = []
    for name, net in design.nets.items():
        if name in new_nets or name in design.rerouted:
            if len(net.pins) < 2:
                continue
            routes.append((name, name, "-", net.pins))
            route_nets.append(net)
            continue
        if name in grown:
            anchor = nearest_pin(design, library, net, grown[name], avoid)
            branch = f"meco_branch_{len(routes)}"
            pins = grown[name] + [anchor]
            routes.append((branch, name, f"{anchor[0]}/{anchor[1]}", grown[name]))
            tap = Net(branch, f"    - {branch} + USE SIGNAL ;")
            tap.pins = pins
            tap.changed = True
            route_nets.append(tap)
            # The net's vias on that pin stay out of the scratch layout, or they shut the
            # pin to the branch (DRT-0073); the patched layout keeps them.
            rest = Net(name, net.text)
            rest.elements = [net.elements[index] for index in range(len(net.elements))
                             if index not in on_pin(design, library, net, *anchor)]
            rest.pins = [pin for pin in net.pins if pin not in pins]
            held.append(special_statement(design, library, rest))
            continue
        held.append(special_statement(design, library, net))
    design.write(os.path.join(args.out, "scratch.def"), nets=route_nets, special=held)

    with open(os.path.join(args.out, "routes.tsv"), "w") as out:
        out.write("# route net\tnet\tbranch from\tnew pins\n")
        for branch, name, anchor, pins in routes:
            out.write(f"{branch}\t{name}\t{anchor}\t{' '.join(f'{i}/{p}' for i, p in pins)}\n")
    with open(os.path.join(args.out, "cuts.tsv"), "w") as out:
        out.write("# net\tpin\tshape removed\n")
        out.write("".join(line + "\n" for line in cuts))
    print(f"meco: {len(rows)} table rows, {len(grown) - len(new_nets)} nets branch, {len(new_nets)} new nets, "
          f"{len(design.rerouted)} local nets routed again, "
          f"{len(cuts)} shapes cut")


def read_routes(path):
    routes = []
    for line in open(path):
        if line.startswith("#") or not line.strip():
            continue
        branch, name, anchor, pins = line.rstrip("\n").split("\t")
        routes.append((branch, name, anchor, pins.split()))
    return routes


def eco_layer(library, element):
    """True where the statement draws on M1-M4 and V1-V3 alone."""
    for layer, _ in element.shapes(library, {}):
        if layer not in ECO_METALS and layer not in ECO_CUTS:
            return False
    return True


def splice(args, library):
    patched = Design(args.patched)
    routed = Design(args.routed)
    for branch, name, anchor, pins in read_routes(args.routes):
        wire = routed.nets[branch].elements
        if not wire:
            raise SystemExit(f"meco: the router left {branch} ({name}) without wire")
        for element in wire:
            if not eco_layer(library, element):
                raise SystemExit(f"meco: {branch} ({name}) has wire outside M1-M4: {element.text}")
        # The branch often lands on the anchor through the very via that the net has there,
        # which the scratch layout left out; a second copy would be a cut short.
        net = patched.nets[name]
        widths = patched.ndr_widths(net)
        present = {tuple(element.shapes(library, widths)) for element in net.elements}
        wire = [element for element in wire if tuple(element.shapes(library, widths)) not in present]
        net.elements = net.elements + wire
        net.changed = True
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for e in wire for a, b in zip(e.points, e.points[1:]))
        vias = sum(1 for e in wire if e.via)
        layers = sorted({e.layer for e in wire if len(e.points) > 1 or e.rect}, key=library.level)
        print(f"meco: {name} gets {' '.join(pins)} from {anchor}, {length / library.units:.2f} um on "
              f"{' '.join(layers)}, {vias} vias")
    patched.write(args.out)


# checks of the result against the base

UPPER = ("M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9")


def net_shapes(design, library, net):
    widths = design.ndr_widths(net)
    return collections.Counter(shape for element in net.elements for shape in element.shapes(library, widths))


def special_text(design):
    start = design.between.index("\nSPECIALNETS ")
    return " ".join(design.between[start:design.between.index("\nEND SPECIALNETS", start)].split())


def pin_groups(design, library, net, pins=None):
    """Pins of the net (or those given) grouped by the metal that joins them."""
    widths = design.ndr_widths(net)
    metal = [[(layer, box) for layer, box in element.shapes(library, widths) if layer.startswith("M")]
             for element in net.elements]
    pins = [pin for pin in (net.pins if pins is None else pins) if pin[0] != "PIN"]
    shapes = metal + [design.pin_shapes(library, *pin) for pin in pins]
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for a in range(len(shapes)):
        for b in range(a + 1, len(shapes)):
            if root(a) != root(b) and any(la == lb and touches(ba, bb) for la, ba in shapes[a] for lb, bb in shapes[b]):
                parent[root(a)] = root(b)
    groups = collections.defaultdict(list)
    for offset, pin in enumerate(pins):
        groups[root(len(metal) + offset)].append(f"{pin[0]}/{pin[1]}")
    return list(groups.values())


def compare(args, library):
    base = Design(args.base)
    final = Design(args.final)
    rows = read_table(args.table)
    faults = []

    # cells, places and fill
    if base.components != final.components:
        moved = [name for name in base.components if final.components.get(name) != base.components[name]]
        added = [name for name in final.components if name not in base.components]
        faults.append(f"cells: {len(moved)} changed or removed, {len(added)} added, first {(moved + added)[:3]}")
    if special_text(base) != special_text(final):
        faults.append("special nets: the supply wiring differs")

    # connections
    expected = dict(base.pin_net)
    for row in rows:
        key = (row["instance"], row["pin"])
        if row["net"]:
            expected[key] = row["net"]
        else:
            expected.pop(key, None)
    changed = {key for key in set(expected) | set(base.pin_net) if expected.get(key) != base.pin_net.get(key)}
    for key in sorted(set(expected) | set(final.pin_net)):
        if expected.get(key) != final.pin_net.get(key):
            faults.append(f"netlist: {key[0]}/{key[1]} is on {final.pin_net.get(key)}, expected {expected.get(key)}")

    # the written netlists, cell by cell
    if args.base_netlist and args.final_netlist:
        from eco_patch import Netlist
        before = Netlist(args.base_netlist).insts
        after = Netlist(args.final_netlist).insts
        plain = {(instance.replace("\\", ""), pin): net for (instance, pin), net in expected.items()}
        differ = 0
        for name in sorted(set(before) | set(after)):
            if name not in before or name not in after or before[name][0] != after[name][0]:
                faults.append(f"netlist: cell {name} differs between the written netlists")
                continue
            for pin in sorted(set(before[name][1]) | set(after[name][1])):
                old_net, new_net = before[name][1].get(pin), after[name][1].get(pin)
                if old_net != new_net:
                    differ += 1
                    want = plain.get((name, pin))
                    if new_net != (want.replace("\\", "") if want else None):
                        faults.append(f"netlist: {name}/{pin} is on {new_net} in the written netlist, expected {want}")
        if differ != len(changed):
            faults.append(f"netlist: {differ} pins differ in the written netlists, the table changes {len(changed)}")

    # wires and vias
    cut = collections.defaultdict(collections.Counter)
    kept = collections.defaultdict(collections.Counter)
    rerouted = set()
    for line in open(args.cuts):
        if line.startswith("#") or not line.strip():
            continue
        name, what, text = line.rstrip("\n").split("\t")
        if text.startswith("("):
            continue  # a pin whose shape went with an earlier cut, or an open output with no wire
        net = base.nets[name]
        shapes = Element(text).shapes(library, base.ndr_widths(net))
        if what == "(patch)":
            kept[name].update(shapes)
            continue
        if what == "(routed again)":
            rerouted.add(name)
        cut[name].update(shapes)
    for name in kept:
        cut[name] = cut[name] - kept[name]
    upper_count = 0
    eco_count = 0
    for name in sorted(set(base.nets) | set(final.nets)):
        old = net_shapes(base, library, base.nets[name]) if name in base.nets else collections.Counter()
        new = net_shapes(final, library, final.nets[name]) if name in final.nets else collections.Counter()
        old_upper = collections.Counter({s: n for s, n in old.items() if s[0] in UPPER})
        new_upper = collections.Counter({s: n for s, n in new.items() if s[0] in UPPER})
        upper_count += sum(old_upper.values())
        if old_upper != new_upper:
            faults.append(f"M5-M9: {name} differs in {sum(((old_upper - new_upper) + (new_upper - old_upper)).values())} shapes")
        removed = old - new
        added = new - old
        if name in rerouted:
            # routed again on M1-M4: what it lost must be on the cut list; shapes that the new
            # route puts back where they were are not lost
            if removed - cut[name]:
                faults.append(f"wire: {name} lost {sum((removed - cut[name]).values())} shapes that the cut list does not name")
        elif removed != cut[name]:
            faults.append(f"wire: {name} lost {sum(removed.values())} shapes, the cut list names {sum(cut[name].values())}")
        if added:
            if name in base.nets and name not in rerouted and not any(final.pin_net.get(pin) == name for pin in changed):
                faults.append(f"wire: {name} gained {sum(added.values())} shapes, yet it has no new pin")
            outside = [s for s in added if s[0] not in ECO_METALS and s[0] not in ECO_CUTS]
            if outside:
                faults.append(f"wire: {name} gained shapes outside M1-M4 and V1-V3, first {outside[0]}")
            eco_count += sum(added.values())
    # every pin of a changed net on one tree of its metal
    for name in sorted({final.pin_net.get(key) for key in changed} - {None}):
        islands = pin_groups(final, library, final.nets[name])
        if len(islands) > 1:
            faults.append(f"open: {name} falls into {len(islands)} parts, " + " | ".join(" ".join(group) for group in islands))

    print(f"compare: {len(base.components)} cells, {len(changed)} pins change net, {upper_count} shapes on M5-M9 and V4-V9, "
          f"{eco_count} new shapes, {sum(sum(c.values()) for c in cut.values())} shapes cut")
    for fault in faults:
        print(f"compare: FAIL {fault}")
    print(f"compare: {'FAIL' if faults else 'PASS'}, {len(faults)} faults")
    return 1 if faults else 0


def avoid(args):
    """Start pins of the branches that the result's rule check names: the next try starts
    those branches from another pin of their nets. Exit 1 if there is none to add."""
    routes = {name: anchor for branch, name, anchor, pins in read_routes(args.routes) if anchor != "-"}
    named = set()
    for line in open(args.drc):
        if line.strip().startswith("srcs:"):
            named.update(word[4:] for word in line.split() if word.startswith("net:"))
    known = set()
    if os.path.exists(args.avoid):
        known = {line.strip() for line in open(args.avoid) if line.strip()}
    added = sorted({routes[name].replace("\\", "") for name in named if name in routes} - known)
    with open(args.avoid, "a") as out:
        out.write("".join(pin + "\n" for pin in added))
    print(f"meco: {len(added)} branch start pins to avoid: {' '.join(added) or 'none'}")
    # held nets that lost pins and that the check names: routed again in the next round
    cut_nets = {line.split("\t")[0].replace("\\", "") for line in open(args.cuts) if not line.startswith("#")}
    listed = set()
    if os.path.exists(args.reroute):
        listed = {line.strip() for line in open(args.reroute) if line.strip()}
    more = sorted({name.replace("\\", "") for name in named} & cut_nets - listed)
    with open(args.reroute, "a") as out:
        out.write("".join(name + "\n" for name in more))
    print(f"meco: {len(more)} nets to route again: {' '.join(more) or 'none'}")
    return 0 if added or more else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef-dir", default=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7") + "/lef")
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("prepare", help="patched DEF, router scratch DEF, route and cut lists")
    step.add_argument("--base", required=True)
    step.add_argument("--table", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--avoid", help="file of INSTANCE/PIN that no branch may start from")
    step.add_argument("--log", help="log of the last routing try, whose shut pins join the avoid file")
    step.add_argument("--reroute", help="file of nets that lose pins and are routed again on M1-M4")
    step = commands.add_parser("splice", help="new wiring of the scratch route into the patched DEF")
    step.add_argument("--patched", required=True)
    step.add_argument("--routed", required=True)
    step.add_argument("--routes", required=True)
    step.add_argument("--out", required=True)
    step = commands.add_parser("avoid", help="start pins of the branches that the rule check names")
    step.add_argument("--drc", required=True)
    step.add_argument("--routes", required=True)
    step.add_argument("--avoid", required=True)
    step.add_argument("--cuts", required=True)
    step.add_argument("--reroute", required=True)
    step = commands.add_parser("compare", help="result against the base: cells, netlist, wires")
    step.add_argument("--base", required=True)
    step.add_argument("--final", required=True)
    step.add_argument("--table", required=True)
    step.add_argument("--cuts", required=True)
    step.add_argument("--base-netlist", help="Verilog of the base, compared with --final-netlist")
    step.add_argument("--final-netlist")
    args = parser.parse_args()

    lef = args.lef_dir
    library = Library(f"{lef}/asap7_tech_1x_201209.lef",
                      [f"{lef}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
                      + [f"{lef}/fakeram_256x128.lef", f"{lef}/fakeram7_256x32.lef"])
    if args.command == "prepare":
        prepare(args, library)
    elif args.command == "splice":
        splice(args, library)
    elif args.command == "avoid":
        return avoid(args)
    else:
        return compare(args, library)
    return 0


if __name__ == "__main__":
    sys.exit(main())
