#!/usr/bin/env python3
"""Maps a metal-only ECO, written as gates of the spare kinds, onto the spare cells and
revision tie cells of a routed base.

The logic file names each gate, its kind and its pins. A pin's signal is one of:
  NAME          a new net of the ECO (written eco_NAME)
  port:P        the net that input port P's buffer drives
  qn:INST       the net on the QN pin of base flop INST
  clock:INST    a leaf of the clock of base flop INST: the one with a sink nearest the flop
  leaf:INST     the leaf on the CLK pin of base flop INST itself (a port register's clock
                must arrive near the mean of the port registers)
  old:INST/PIN  the net that INST/PIN had in the base (a pin that the ECO moves)
  find:NAME     a base net whose function equals the expression NAME of the script
                (or its complement, as find:~NAME), found by simulating the base's
                combinational logic on random values of its flops and ports
  tie:low       the group's tie-low net (the pin stays as it is in the base)
Lines `move INST PIN NET` put a base pin on a net of the ECO, and `revision UNIT BIT
high|low` moves a revision bit's net to the cell of that value.

Each gate takes the free spare of its kind whose position is nearest to the pins it
connects (sum of Manhattan distances), in the file's order, then once more with the
other gates placed. The table lists every pin whose net changes, with the base's net.
"""
import argparse
import gzip
import random
import re
import sys

KINDS = {"SDFH": "SDFHx1_ASAP7_75t_R", "INV": "INVx1_ASAP7_75t_R", "BUF": "BUFx2_ASAP7_75t_R",
         "NAND2": "NAND2x1_ASAP7_75t_R", "NOR2": "NOR2x1_ASAP7_75t_R", "AOI22": "AOI22x1_ASAP7_75t_R",
         "OAI22": "OAI22x1_ASAP7_75t_R", "XOR2": "XOR2x1_ASAP7_75t_R"}
OUTPUTS = {"SDFH": "QN", "INV": "Y", "BUF": "Y", "NAND2": "Y", "NOR2": "Y", "AOI22": "Y", "OAI22": "Y", "XOR2": "Y"}
WIDTH = 4096
MASK = (1 << WIDTH) - 1


def fail(message):
    sys.exit("meco_map: " + message)


def unescape(name):
    return name[1:].rstrip() if name.startswith("\\") else name


# Liberty: the output functions of the combinational cells
def read_liberty(paths):
    functions = {}
    for path in paths:
        text = (gzip.open(path, "rt") if path.endswith(".gz") else open(path)).read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end(): end if end > 0 else len(text)]
            if re.search(r"\b(ff|latch|statetable)\s*\(", body) or "clock_gating_integrated_cell" in body:
                functions[name] = None
                continue
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                chunk = body[pin.end(): pin.end() + 600]
                found = re.search(r"^\s*function\s*:\s*\"([^\"]+)\"", chunk, re.M)
                direction = re.search(r"direction\s*:\s*(\w+)", chunk)
                if found and direction and direction.group(1) == "output":
                    pins[pin.group(1)] = found.group(1)
            functions[name] = pins
    return functions


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression).strip()


# Verilog netlist of one flat module
def read_netlist(path):
    text = open(path).read()
    cells = {}
    nets_of_port = {}
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]+\]\s*)?([^;]+);", text, re.M):
        width = match.group(2)
        for name in match.group(3).split(","):
            name = name.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    nets_of_port["%s[%d]" % (name, bit)] = match.group(1)
            else:
                nets_of_port[name] = match.group(1)
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in instance.finditer(text):
        master, name, body = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^\s()]*)\s*\)", body):
            if pin.group(2):
                pins[pin.group(1)] = unescape(pin.group(2))
        cells[name] = (master, pins)
    assigns = [(unescape(a), unescape(b)) for a, b in
               re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M)]
    return cells, nets_of_port, assigns


class Logic:
    """The combinational logic of the netlist, evaluated bit-parallel on Python integers."""

    def __init__(self, cells, functions, assigns):
        self.cells, self.functions = cells, functions
        self.drivers, self.compiled, self.constants = {}, {}, {}
        for name, (master, pins) in cells.items():
            table = functions.get(master)
            if master.startswith("TIEHI") or master.startswith("TIELO"):
                for net in pins.values():
                    self.constants[net] = master.startswith("TIEHI")
                continue
            outputs = [pin for pin in pins if table and pin in table] if table else []
            for pin in outputs:  # flops, latches, clock gates and macros have none: their outputs are free
                self.drivers[pins[pin]] = (name, pin)
                self.compiled.setdefault(master + "/" + pin, compile(python_expression(table[pin]), master, "eval"))
        for target, source in assigns:
            self.drivers.setdefault(target, ("assign", source))
        self.nets = set(self.drivers)
        for master, pins in cells.values():
            self.nets.update(pins.values())
        self.free = sorted(n for n in self.nets if n not in self.drivers and n not in self.constants)
        sys.setrecursionlimit(200000)

    def inputs_of(self, net):
        name, pin = self.drivers[net]
        if name == "assign":
            return [pin]
        master, pins = self.cells[name]
        return [n for p, n in pins.items() if p not in self.functions[master]]

    def support(self, net, limit=40):
        seen, stack, free = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in self.drivers:
                stack.extend(self.inputs_of(current))
            elif current not in self.constants:
                free.add(current)
                if len(free) > limit:
                    return None
        return free

    def evaluate(self, free_values, mask, nets=None):
        value = dict(free_values)
        for net, high in self.constants.items():
            value[net] = mask if high else 0
        state = {}

        def get(net):
            if net in value:
                return value[net]
            if net not in self.drivers:
                fail("net %s has no value" % net)
            if state.get(net):
                fail("combinational loop at net %s" % net)
            state[net] = True
            name, pin = self.drivers[net]
            if name == "assign":
                result = get(pin)
            else:
                master, pins = self.cells[name]
                inputs = {p: get(n) for p, n in pins.items() if p not in self.functions[master]}
                result = eval(self.compiled[master + "/" + pin], {}, {"v": inputs}) & mask
            value[net] = result
            return result

        for net in (nets if nets is not None else list(self.drivers)):
            get(net)
        return value


def exhaustive(variables):
    """Values of each variable over all 2^n combinations, as integers of 2^n bits."""
    count = 1 << len(variables)
    mask = (1 << count) - 1
    values = {}
    for index, variable in enumerate(variables):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, count, 2 << index):
            pattern |= block << start
        values[variable] = pattern
    return values, mask


def read_def_positions(path):
    text = open(path).read()
    start, end = text.index("\nCOMPONENTS "), text.index("\nEND COMPONENTS")
    places = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", text[start:end], re.M | re.S):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--logic", required=True)
    parser.add_argument("--spare-prefix", default="spare_")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--find-only", nargs="+", help="print the base nets of these find: names and stop")
    args = parser.parse_args()

    cells, ports, assigns = read_netlist(args.netlist)
    places, units = read_def_positions(args.def_file)
    functions = read_liberty(args.lib)
    for name in [n for n, (m, pins) in cells.items() if not pins]:
        del cells[name]  # fill, decap and tap cells
    missing = sorted({m for m, _ in cells.values() if m not in functions and not m.startswith("fakeram")})
    if missing:
        fail("no Liberty function for %s" % ", ".join(missing[:5]))
    for master in {m for m, _ in cells.values() if m.startswith("fakeram")}:
        functions[master] = None
    logic = Logic(cells, functions, assigns)
    generator = random.Random(args.seed)
    values = logic.evaluate({net: generator.getrandbits(WIDTH) for net in logic.free}, MASK)

    pin_net = {(name, pin): net for name, (master, pins) in cells.items() for pin, net in pins.items()}
    net_pins = {}
    for (name, pin), net in pin_net.items():
        net_pins.setdefault(net, []).append((name, pin))

    def qn_net(inst):
        net = pin_net.get((inst, "QN"))
        if net is None:
            fail("no flop %s with a QN pin" % inst)
        return net

    # The base's RTL signals as functions of its flops and ports; v holds net values.
    def signal(key, v, mask):
        def q(inst):
            return ~v[qn_net(inst)] & mask
        req, wr = v["cfg_req"], v["cfg_write"]
        addr = [v["cfg_addr[%d]" % k] for k in range(8)]
        ack = q("u_regs.ack_q$_DFF_P_")
        idle = ~q("u_regs.commit_state[0]$_DFFE_PP_") & ~q("u_regs.commit_state[1]$_DFFE_PP_") & mask
        rst = ~q("u_cfg_reset_sync.stage2_n$_DFF_P_") & mask
        accept = req & ~ack & idle & mask
        if key == "write_accept":
            return accept & wr
        upper = ~addr[7] & ~addr[6] & ~addr[5] & ~addr[4] & mask
        if key == "write_accept_upper":
            return accept & wr & upper
        if key == "address_upper":
            return upper
        if key == "read_select_upper":
            return accept & ~wr & ~rst & upper & mask
        if key == "read_select":
            return accept & ~wr & ~rst & mask
        if key == "commit_write":
            return accept & wr & ~addr[7] & ~addr[6] & ~addr[5] & ~addr[4] & addr[3] & ~addr[2] & ~addr[1] & ~addr[0] & mask
        fail("unknown signal %s" % key)

    # enables of a base flop of the same stage: (flop, flop whose value it loads)
    enables = {
        "send_start": ("u_regs.send_data[52]$_DFFE_PP_", "u_regs.committed_alpha_core[6]$_DFFE_PP_"),
        "start_frame": ("u_linebuf.alpha_core_q[0]$_DFFE_PP_", "u_regs.isp_alpha_core[0]$_DFF_P_"),
    }

    def relation(key, net, inverted, v, mask):
        """True if net (inverted or not) computes the signal key on the values v."""
        e = v[net] if not inverted else ~v[net] & mask
        if key in enables:
            flop, source = enables[key]
            d = v[pin_net[(flop, "D")]]
            qv, dv = ~v[qn_net(flop)] & mask, ~v[qn_net(source)] & mask
            return ((e & dv) | (~e & qv)) & mask == d
        return e == signal(key, v, mask) & mask

    class Recorder(dict):
        def __missing__(self, key):
            self.setdefault("__used__", set()).add(key)
            return 0

    def variables_of(key):
        if key in enables:
            flop, source = enables[key]
            return {qn_net(flop), qn_net(source)}
        recorder = Recorder()
        signal(key, recorder, 1)
        return recorder["__used__"]

    def verified(key, net, inverted):
        support = logic.support(net, limit=24)
        if key in enables:
            d_support = logic.support(pin_net[(enables[key][0], "D")], limit=24)
            support = None if support is None or d_support is None else support | d_support
        if support is None:
            return False
        variables = sorted(support | variables_of(key))
        if len(variables) > 24:
            return False
        free, mask = exhaustive(variables)
        wanted = [net] + ([pin_net[(enables[key][0], "D")]] if key in enables else [])
        v = logic.evaluate(free, mask, wanted)
        return relation(key, net, inverted, v, mask)

    found = {}

    def find(name):
        inverted = name.startswith("~")
        key = name.lstrip("~")
        if key not in found:
            candidates = []
            for net in values:
                for polarity in (False, True):
                    if relation(key, net, polarity, values, MASK) and values[net] not in (0, MASK):
                        candidates.append((net, polarity))
            # prefer the net with most readers (the trunk), then by name
            candidates.sort(key=lambda item: (-len(net_pins.get(item[0], [])), item[0]))
            found[key] = [c for c in candidates[:20] if verified(key, *c)]
            if not found[key] and not args.find_only:
                fail("no base net computes %s (%d candidates on random values)" % (key, len(candidates)))
        wanted = [c for c in found[key] if c[1] == inverted]
        return wanted[0][0] if wanted else None

    # the logic file
    gates = []
    moves = []
    revisions = []
    for number, line in enumerate(open(args.logic), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "move":
            moves.append((words[1], words[2], words[3], number))
        elif words[0] == "revision":
            revisions.append((words[1], int(words[2]), words[3], number))
        else:
            name, kind = words[0], words[1]
            if kind not in KINDS:
                fail("line %d: unknown kind %s" % (number, kind))
            pins = dict(word.split("=", 1) for word in words[2:])
            gates.append((name, kind, pins, number))

    def resolve(signal, number):
        if signal.startswith("port:"):
            port = signal[5:]
            buffered = [pin_net[(n, "Y")] for n, p in net_pins.get(port, []) if (n, "Y") in pin_net]
            if len(buffered) != 1:
                fail("line %d: port %s has %d buffers" % (number, port, len(buffered)))
            return buffered[0]
        if signal.startswith("qn:"):
            return pin_net.get((signal[3:], "QN")) or fail("line %d: no flop %s" % (number, signal[3:]))
        if signal.startswith("clock:"):
            return pin_net.get((signal[6:], "CLK")) or fail("line %d: no flop %s" % (number, signal[6:]))
        if signal.startswith("leaf:"):
            exact_leaf.add(number)
            return pin_net.get((signal[5:], "CLK")) or fail("line %d: no flop %s" % (number, signal[5:]))
        if signal.startswith("old:"):
            inst, pin = signal[4:].rsplit("/", 1)
            return pin_net.get((inst, pin)) or fail("line %d: no pin %s" % (number, signal[4:]))
        if signal.startswith("find:"):
            net = find(signal[5:])
            if net is None:
                fail("line %d: no base net of the polarity of %s" % (number, signal))
            return net
        if signal == "tie:low":
            return None
        return "eco_" + signal

    # the spare cells and their positions
    spares = {}
    for name, (master, pins) in cells.items():
        if name.startswith(args.spare_prefix) and master in KINDS.values():
            if name not in places:
                fail("spare %s has no place in the DEF" % name)
            spares[name] = (master, places[name][1], places[name][2])
    if args.find_only:
        for wanted in args.find_only:
            print("meco_map: %s = %s" % (wanted, find(wanted)))
        return 0
    if not spares:
        fail("no spare cells with the prefix %s" % args.spare_prefix)

    # Leaves of one clock: the nets that reach the same root (a port or a clock gate's output)
    # through clock buffers alone. A new flop may hang on any leaf of its stage's clock.
    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in ("Y", "GCLK") or (master.startswith("BUF") and pin == "Y"):
                drivers[net] = (name, master)

    def clock_root(net):
        seen = 0
        while net in drivers and drivers[net][1].startswith("BUF") and seen < 64:
            net = pin_net[(drivers[net][0], "A")]
            seen += 1
        return net

    leaves_of_root = {}
    for net, members in net_pins.items():
        if any(cells[name][0].startswith(("SDFH", "DFF", "ICG")) and pin == "CLK" for name, pin in members):
            leaves_of_root.setdefault(clock_root(net), []).append(net)

    def clock_leaves(net):
        return sorted(leaves_of_root.get(clock_root(net), [net]))

    def sinks(nets):
        return [places[name][1:] for net in nets for name, pin in net_pins.get(net, []) if name in places and pin == "CLK"]

    gate_signals = {}
    exact_leaf = set()
    for name, kind, pins, number in gates:
        gate_signals[name] = {pin: resolve(signal, number) for pin, signal in pins.items()}
    move_rows = []
    for inst, pin, signal, number in moves:
        old = pin_net.get((inst, pin)) or fail("line %d: no pin %s/%s" % (number, inst, pin))
        move_rows.append((inst, pin, old, resolve(signal, number)))
    moved_pins = {(inst, pin) for inst, pin, old, net in move_rows}
    leaf_choices = {}
    for name, kind, pins, number in gates:
        if kind == "SDFH" and "CLK" in gate_signals[name]:
            leaf = gate_signals[name]["CLK"]
            leaf_choices[name] = [leaf] if number in exact_leaf else clock_leaves(leaf)

    def manhattan(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    # Cost of a gate at a place: for a base net, the distance to its nearest pin, where the
    # branch starts (the nearest sink of the flop's leaf counts six times, since a branch
    # on a clock leaf adds skew); for a new net, the distance to each other gate on it and
    # twice that to each moved pin that joins it (the gate that drives it sits near it).
    def cost(name, where, chosen):
        total = 0
        for pin, net in gate_signals[name].items():
            if net is None:
                continue
            if net.startswith("eco_"):
                for gate, instance in chosen.items():
                    if gate != name and net in gate_signals[gate].values():
                        total += manhattan(where, spares[instance][1:])
                total += 2 * sum(manhattan(where, places[i][1:]) for i, p, o, n in move_rows if n == net and i in places)
            elif pin == "CLK" and name in leaf_choices:
                total += 6 * min(manhattan(where, point) for point in sinks(leaf_choices[name]))
            else:
                # a pin that the ECO moves off this net is no place to branch from
                points = [places[n][1:] for n, p in net_pins.get(net, []) if n in places and (n, p) not in moved_pins]
                total += min(manhattan(where, point) for point in points) if points else 0
        return total

    chosen = {}
    for sweep in range(3):
        for name, kind, pins, number in gates:
            taken = {instance for gate, instance in chosen.items() if gate != name}
            best = None
            for instance, (master, x, y) in spares.items():
                if master != KINDS[kind] or instance in taken:
                    continue
                value = cost(name, (x, y), chosen)
                if best is None or value < best[0] or (value == best[0] and instance < best[1]):
                    best = (value, instance)
            if best is None:
                fail("no free spare of kind %s for %s" % (kind, name))
            chosen[name] = best[1]
    # each new flop hangs on the leaf of its clock that has a sink nearest to it
    for name, leaves in leaf_choices.items():
        where = spares[chosen[name]][1:]
        gate_signals[name]["CLK"] = min(leaves, key=lambda net: (min(manhattan(where, p) for p in sinks([net])), net))

    # rows of the metal-only ECO stage (flow/meco_route.py): action, instance, pin, net, was, reason
    rows = []
    for name, kind, pins, number in gates:
        instance = chosen[name]
        for pin, net in gate_signals[name].items():
            if net is None:
                continue
            old = pin_net.get((instance, pin), "-")
            action = "new" if net.startswith("eco_") else "branch"
            rows.append((action, instance, pin, net, old, "%s %s %s" % (name, kind, pin)))
    for inst, pin, old, net in move_rows:
        rows.append(("move", inst, pin, net, old, "moved to the ECO's logic"))
    for unit, bit, value, number in revisions:
        prefix = "%s.u_revision.g_bit[%d]" % (unit, bit)
        high, low = prefix + ".u_high", prefix + ".u_low"
        net_high, net_low = pin_net.get((high, "H")), pin_net.get((low, "L"))
        if net_high is None or net_low is None:
            fail("line %d: revision pair %s incomplete" % (number, prefix))
        readers_high = len(net_pins.get(net_high, [])) > 1
        if readers_high == (len(net_pins.get(net_low, [])) > 1):
            fail("line %d: revision pair %s: the bit net is not on exactly one cell" % (number, prefix))
        bit_net, open_net = (net_high, net_low) if readers_high else (net_low, net_high)
        if ("high" if readers_high else "low") == value:
            fail("line %d: revision %s already on its %s cell" % (number, prefix, value))
        to_cell, to_pin, from_cell, from_pin = (high, "H", low, "L") if value == "high" else (low, "L", high, "H")
        tag = "eco_rev_%s_%d_open" % (unit.replace("u_", ""), bit)
        rows.append(("new", from_cell, from_pin, tag, bit_net, "revision %s %d: its net leaves this cell" % (unit, bit)))
        rows.append(("branch", to_cell, to_pin, bit_net, open_net, "revision %s %d: its net moves to this cell" % (unit, bit)))

    with open(args.out, "w") as handle:
        handle.write("# Metal-only ECO of release 1.3: each pin whose net changes. Written by flow/meco_map.py\n")
        handle.write("# from eco/bypass_gates.txt and the routed base; new nets start with eco_.\n")
        handle.write("# action\tinstance\tpin\tnet\twas\treason\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    for key, candidates in sorted(found.items()):
        print("meco_map: %s: %s" % (key, ", ".join("%s%s" % ("~" if inv else "", net) for net, inv in candidates[:4])))
    for name, kind, pins, number in gates:
        master, x, y = spares[chosen[name]]
        print("meco_map: %-14s %-5s %-22s at (%.2f, %.2f)" % (name, kind, chosen[name], x / units, y / units))
    print("meco_map: %d gates, %d moved pins, %d revision bits, %d rows in %s"
          % (len(gates), len(moves), len(revisions), len(rows), args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())
