#!/usr/bin/env python3
"""Usage: python3 flow/eco_patch.py --old FINAL.v --new SYNTH.v --registers LIST --chains CHAINS --out DIR

Writes the functional patch of the ECO as layout commands (DIR/patch.tcl), the new scan
chain list (DIR/scan_chains.txt) and a summary (DIR/patch.txt)."""

import argparse
import collections
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L", "rd_out"}
SEQUENTIAL = ("DFF", "SDF", "DLL", "DHL", "ICG", "fakeram")


class Netlist:
    def __init__(self, path):
        self.insts = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        self.outputs = set()
        text = open(path).read()
        for kind, rng, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in (n.strip() for n in names.split(",")):
                bits = [name]
                if rng:
                    high, low = map(int, rng[1:-1].split(":"))
                    bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        cell_re = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
        for cell, name, body in cell_re.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = name[1:] if name.startswith("\\") else name
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\(((?:[^()]|\([^()]*\))*)\)", body):
                net = net.strip()
                if net.startswith("\\"):
                    net = net[1:]
                if net:
                    pins[pin] = net
            self.insts[name] = (cell, pins)
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))


def function(cell):
    return re.sub(r"(x(\d+|\d*p\d+)f?)?_ASAP7_75t_\w+$", "", cell)


def escaped(name):
    """Instance name as the database holds it, with the brackets of bus bits escaped."""
    return name.replace("[", "\\[").replace("]", "\\]")


def sequential(cell):
    return cell.startswith(SEQUENTIAL)


def buffer(cell):
    return function(cell) in ("BUF", "HB1", "HB2", "HB3", "HB4")


def key(cell, pins, output):
    """Function and inputs of a gate; inputs of one letter group are interchangeable."""
    groups = collections.defaultdict(list)
    for pin, net in pins.items():
        if pin not in OUTPUT_PINS:
            groups[pin[0] if len(pin) <= 2 else pin].append(net)
    if all(len(pin) == 1 for pin in pins if pin not in OUTPUT_PINS):
        groups = {"*": [net for nets in groups.values() for net in nets]}
    return (function(cell), output, tuple(sorted((g, tuple(sorted(n))) for g, n in groups.items())))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--registers", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = Netlist(args.old)
    new = Netlist(args.new)
    patterns = [line.split("#")[0].strip() for line in open(args.registers)]
    patterns = [re.compile(p) for p in patterns if p]
    targets = sorted(n for n, (c, _) in new.insts.items()
                     if c.startswith("DFF") and any(p.search(n) for p in patterns))
    for pattern in patterns:
        if not any(pattern.search(n) for n in targets):
            sys.exit(f"eco patch: no register of the new netlist matches {pattern.pattern}")
    added = [n for n in targets if n not in old.insts]
    changed = [n for n in targets if n in old.insts]

    # old nets seen through buffers, and old gates by function and inputs
    def canonical(net):
        seen = 0
        while net in old.drivers and buffer(old.insts[old.drivers[net][0]][0]) and seen < 64:
            net = old.insts[old.drivers[net][0]][1]["A"]
            seen += 1
        return net

    index = {}
    for name, (cell, pins) in old.insts.items():
        if sequential(cell) or buffer(cell) or function(cell).startswith(("TAP", "FILL", "DECAP")):
            continue
        inputs = {p: canonical(n) for p, n in pins.items() if p not in OUTPUT_PINS}
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                index.setdefault(key(cell, inputs, pin), net)

    lines = []
    nets_made = []
    cells_made = []
    counter = collections.Counter()

    def new_net(base):
        counter["net"] += 1
        name = f"eco_{base}_{counter['net']}"
        nets_made.append(name)
        return name

    memo = {}
    ties = {}
    for name, (cell, pins) in old.insts.items():
        if function(cell) in ("TIEHI", "TIELO") and name != "scan_si_tie":
            ties.setdefault(function(cell), pins.get("H", pins.get("L")))

    # new registers: their outputs exist before their cones are built
    for name in added:
        memo[new.insts[name][1]["QN"]] = new_net("q")

    def port_net(net):
        loads = old.loads.get(net, [])
        buffers = [i for i, p in loads if buffer(old.insts[i][0])]
        if len(loads) == 1 and buffers:
            return old.insts[buffers[0]][1]["Y"]
        return net

    def resolve(net):
        if net in memo:
            return memo[net]
        driver = new.drivers.get(net)
        if driver is None:
            if net not in new.inputs:
                sys.exit(f"eco patch: net {net} of the new netlist has no driver")
            result = port_net(net)
        else:
            inst, pin = driver
            cell, pins = new.insts[inst]
            if sequential(cell):
                if inst not in old.insts:
                    sys.exit(f"eco patch: {inst} drives the patch but is neither in the 1.0 netlist nor listed")
                old_pins = old.insts[inst][1]
                if pin not in old_pins:
                    sys.exit(f"eco patch: {inst} has no pin {pin} in the 1.0 netlist")
                result = old_pins[pin]
            elif buffer(cell):
                result = resolve(pins["A"])
            elif function(cell) in ("TIEHI", "TIELO"):
                if function(cell) not in ties:
                    tie = f"eco_{function(cell).lower()}"
                    ties[function(cell)] = new_net("tie")
                    lines.append(f"eco_cell {tie} {cell} {{{'H' if cell.startswith('TIEHI') else 'L'} {ties[function(cell)]}}}")
                    cells_made.append(tie)
                result = ties[function(cell)]
            else:
                inputs = {p: resolve(n) for p, n in pins.items() if p not in OUTPUT_PINS}
                found = index.get(key(cell, {p: canonical(n) for p, n in inputs.items()}, pin))
                if found:
                    counter["reused"] += 1
                    result = found
                else:
                    counter["cell"] += 1
                    gate = f"eco_g{counter['cell']}"
                    outputs = {p: new_net("n") for p in pins if p in OUTPUT_PINS}
                    connections = " ".join(f"{p} {n}" for p, n in sorted({**inputs, **outputs}.items()))
                    lines.append(f"eco_cell {gate} {cell} {{{connections}}}")
                    cells_made.append(gate)
                    for p, n in outputs.items():
                        index[key(cell, {q: canonical(m) for q, m in inputs.items()}, p)] = n
                        memo[new.insts[inst][1][p]] = n
                    result = outputs[pin]
        memo[net] = result
        return result

    # registers
    register_lines = []
    rewired = {}
    for name in added:
        cell, pins = new.insts[name]
        match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
        if not match:
            sys.exit(f"eco patch: {name} is a {cell}, which has no scan twin here")
        clock = pins["CLK"]
        if clock not in new.inputs:
            sys.exit(f"eco patch: {name} is clocked by {clock}, not by a clock port")
        data = resolve(pins["D"])
        register_lines.append(f"eco_flop {{{escaped(name)}}} SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)} "
                              f"{clock} {data} {memo[pins['QN']]}")
    for name in changed:
        data = resolve(new.insts[name][1]["D"])
        before = old.insts[name][1]["D"]
        if canonical(data) == canonical(before):
            sys.exit(f"eco patch: {name} is listed but its data input does not change")
        rewired[name] = data
        register_lines.append(f"eco_rewire {{{escaped(name)}}} D {data}")

    # gates of 1.0 that nothing reads any more
    readers = collections.Counter()
    for net, loads in old.loads.items():
        readers[net] = len(loads) + (1 if net in old.outputs else 0)
    for name in rewired:
        readers[old.insts[name][1]["D"]] -= 1
    for line in lines:
        for net in re.findall(r"\{(.*)\}", line)[0].split()[1::2]:
            readers[net] += 1
    for name, data in rewired.items():
        readers[data] += 1
    removed = []
    queue = [old.insts[name][1]["D"] for name in rewired]
    while queue:
        net = queue.pop()
        if readers[net] > 0 or net not in old.drivers:
            continue
        inst, _ = old.drivers[net]
        cell, pins = old.insts[inst]
        if sequential(cell) or inst in removed:
            continue
        if any(readers[n] > 0 for p, n in pins.items() if p in OUTPUT_PINS):
            continue
        removed.append(inst)
        for pin, input_net in pins.items():
            if pin not in OUTPUT_PINS:
                readers[input_net] -= 1
                queue.append(input_net)

    # scan chains
    chains = collections.defaultdict(list)
    header = []
    for line in open(args.chains):
        if line.startswith("#"):
            header.append(line) if not line.startswith("# summary") else None
            continue
        chain, position, inst, clock, inverting, kind = line.split()
        chains[int(chain)].append([inst, clock, inverting, kind])
    lockup_chain = [c for c, flops in chains.items() if any(f[3] == "lockup" for f in flops)]
    if len(lockup_chain) != 1:
        sys.exit("eco patch: expected exactly one chain with a lockup latch")
    mixed = lockup_chain[0]
    before_lengths = {c: sum(1 for f in flops if f[3] == "flop") for c, flops in chains.items()}
    new_isp = [n for n in added if new.insts[n][1]["CLK"] == "clk_isp"]
    new_cfg = [n for n in added if new.insts[n][1]["CLK"] == "clk_cfg"]
    if len(new_isp) + len(new_cfg) != len(added):
        sys.exit("eco patch: a new register is on neither clk_isp nor clk_cfg")
    scan_lines = []

    # new clk_cfg flops behind the mixed chain's clk_cfg tail, the scan output moves to the last
    # The last flop drives scan_out across clocks. It stays a register-file flop, as in 1.0,
    # and never one of the send register, which the set crossing reads.
    new_cfg.sort(key=lambda n: ("send_data" not in n, "committed" not in n, n))
    tail = chains[mixed][-1][0]
    previous = tail
    for name in new_cfg:
        scan_lines.append(f"eco_scan_in {{{escaped(name)}}} {{{escaped(previous)}}}")
        chains[mixed].append([name, "clk_cfg", "yes", "flop"])
        previous = name
    scan_lines.append(f"eco_scan_out {{{escaped(tail)}}} {{{escaped(previous)}}}")

    # the mixed chain's first clk_isp flops and the new clk_isp flops go to the heads of the shortest chains
    total = sum(before_lengths.values()) + len(added)
    target = total // len(chains)
    lengths = {c: sum(1 for f in flops if f[3] == "flop") for c, flops in chains.items()}
    move = max(0, lengths[mixed] - target)
    moved = [f[0] for f in chains[mixed][:move]]
    if any(f[1] != "clk_isp" or f[3] != "flop" for f in chains[mixed][:move]):
        sys.exit("eco patch: the mixed chain's head holds other than clk_isp flops")
    if move:
        scan_lines.append(f"eco_scan_head {{{escaped(chains[mixed][move][0])}}} {{{escaped(chains[mixed][0][0])}}}")
        chains[mixed] = chains[mixed][move:]
    lengths[mixed] -= move
    # each receiving chain takes a run of neighbours, up to the target length
    incoming = moved + new_isp
    insert = collections.defaultdict(list)
    order = sorted((c for c in chains if c != mixed), key=lambda c: (lengths[c], c))
    for name in incoming:
        below = [c for c in order if lengths[c] < target]
        chain = below[0] if below else min(order, key=lambda c: (lengths[c], c))
        insert[chain].append(name)
        lengths[chain] += 1
    for chain, names in sorted(insert.items()):
        first = chains[chain][0][0]
        scan_lines.append(f"eco_scan_insert {{{escaped(first)}}} {' '.join('{' + escaped(n) + '}' for n in names)}")
        chains[chain] = [[n, "clk_isp", "yes", "flop"] for n in names] + chains[chain]

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "patch.tcl"), "w") as out:
        out.write("# generated by flow/eco_patch.py from the 1.0 netlist and the resynthesized netlist\n\n")
        out.write("# gates of the new logic\n")
        out.write("\n".join(lines) + "\n\n")
        out.write("# registers\n")
        out.write("\n".join(register_lines) + "\n\n")
        out.write("# scan chains\n")
        out.write("\n".join(scan_lines) + "\n\n")
        out.write("# gates that nothing reads any more\n")
        out.write("\n".join(f"eco_remove {{{escaped(name)}}}" for name in removed) + "\n")
    with open(os.path.join(args.out, "scan_chains.txt"), "w") as out:
        out.write("".join(header))
        for chain in sorted(chains):
            for position, (inst, clock, inverting, kind) in enumerate(chains[chain]):
                out.write(f"{chain} {position} {inst} {clock} {inverting} {kind}\n")
        final = [sum(1 for f in chains[c] if f[3] == "flop") for c in sorted(chains)]
        spread = 100.0 * (max(final) - min(final)) / min(final)
        out.write(f"# summary: chains {len(chains)}, lengths {','.join(map(str, final))}, max {max(final)}, "
                  f"min {min(final)}, spread {spread:.2f}%, lockups 1\n")
    summary = [
        f"eco patch: {len(added)} new registers ({len(new_isp)} clk_isp, {len(new_cfg)} clk_cfg), "
        f"{len(changed)} registers with new data",
        f"eco patch: {len(cells_made)} gates added, {counter['reused']} gates of 1.0 reused, "
        f"{len(removed)} gates of 1.0 removed",
        f"eco patch: chain {mixed} gives {move} clk_isp flops to other chains, lengths {','.join(map(str, final))}, "
        f"spread {spread:.2f}%",
    ]
    with open(os.path.join(args.out, "patch.txt"), "w") as out:
        out.write("\n".join(summary) + "\n")
        out.write("".join(f"removed {name}\n" for name in removed))
    print("\n".join(summary))


if __name__ == "__main__":
    main()
