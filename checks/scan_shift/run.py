#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist: flush, load, capture and unload of every chain."""
import argparse
import glob
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
REPOSITORY = os.path.dirname(os.path.dirname(HERE))
CLOCK_CODES = {"clk_isp": 0, "clk_cfg": 1}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "L", "H", "CON", "SN", "rd_out"}


def fail(message):
    print(f"scan shift: FAIL, {message}")
    sys.exit(1)


def read_chains(path):
    chains = {}
    for number, line in enumerate(open(path).read().splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6 or fields[3] not in CLOCK_CODES or fields[4] not in ("yes", "no") \
                or fields[5] not in ("flop", "lockup"):
            fail(f"{path} line {number} not understood: {line}")
        chain, position = int(fields[0]), int(fields[1])
        elements = chains.setdefault(chain, [])
        if position != len(elements):
            fail(f"{path} line {number}: chain {chain} position {position} out of order")
        elements.append({"name": fields[2], "clock": fields[3], "inverting": fields[4] == "yes",
                         "kind": fields[5]})
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path} lists chains {sorted(chains)}")
    return [chains[index] for index in range(len(chains))]


def read_netlist(path):
    """Cells of the netlist as {instance: (master, {pin: [nets]})}, and the assigns."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = {}
    assigns = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        match = re.match(r"assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)", statement)
        if match:
            assigns.append((match.group(2).strip(), match.group(1).strip()))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "wire", "inout"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(([^()]*)\)", match.group(3)):
            connection = connection.strip()
            if connection.startswith("{"):
                nets = [net.strip() for net in connection.strip("{}").split(",")]
            else:
                nets = [connection]
            pins[pin] = [net for net in nets if net]
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    return cells, assigns


def macro_fed_flops(cells, assigns):
    """Flops whose D comes from a macro's read data through buffers alone."""
    loads = {}
    for name, (master, pins) in cells.items():
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for net in nets:
                    loads.setdefault(net, []).append((name, pin))
    aliases = {}
    for source, target in assigns:
        aliases.setdefault(source, []).append(target)
    pending = [net for name, (master, pins) in cells.items() if master.startswith("fakeram")
               for net in pins.get("rd_out", [])]
    seen = set()
    fed = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        pending.extend(aliases.get(net, []))
        for name, pin in loads.get(net, []):
            master = cells[name][0]
            if re.match(r"(BUF|HB)", master):
                pending.extend(cells[name][1].get("Y", []))
            elif master.startswith("SDFH") and pin == "D":
                fed.add(name)
    return fed


def write_cell_models(masters, platform, own_models, path):
    """The kit's RVT models, renamed for the other thresholds the netlist uses."""
    sources = sorted(glob.glob(os.path.join(platform, "verilog/stdcell/asap7sc7p5t_*.v")))
    sources.append(os.path.join(platform, "verilog/stdcell/empty.v"))
    if len(sources) < 6 or not all(os.path.exists(source) for source in sources):
        fail(f"no ASAP7 cell models under {platform}")
    modules = {}
    primitives = {}
    for source in sources:
        text = open(source).read()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.S | re.M):
            modules[match.group(1)] = match.group(0)
    wanted = sorted(master for master in masters if master not in own_models and not master.startswith("fakeram"))
    missing = []
    with open(path, "w") as handle:
        handle.write("`timescale 1ns/10ps\n\n")
        for text in primitives.values():
            handle.write(text + "\n\n")
        for master in wanted:
            match = re.match(r"(.*_ASAP7_75t_)(R|L|SL)$", master)
            base = match.group(1) + "R" if match else master
            if base not in modules:
                missing.append(master)
                continue
            handle.write("`celldefine\n" + modules[base].replace(base, master, 1) + "\n`endcelldefine\n\n")
    if missing:
        fail(f"no cell model for {', '.join(missing[:8])}")


def write_chain_data(chains, exempt, path):
    longest = max(sum(element["kind"] == "flop" for element in chain) for chain in chains)
    lines = [f"localparam int CHAINS = {len(chains)};", f"localparam int MAX_LENGTH = {longest};",
             "logic probe [CHAINS][MAX_LENGTH];", "int length [CHAINS];",
             "logic [MAX_LENGTH-1:0] flop_parity [CHAINS];", "logic [MAX_LENGTH-1:0] on_cfg [CHAINS];",
             "logic [MAX_LENGTH-1:0] exempt [CHAINS];", "", "task automatic load_chain_data();"]
    probes = []
    for index, chain in enumerate(chains):
        flops = []
        parity = 0
        for element in chain:
            parity ^= element["inverting"]
            if element["kind"] == "flop":
                flops.append((element, parity))
        lines.append(f"  length[{index}] = {len(flops)};")
        for field, values in (("flop_parity", [parity for _, parity in flops]),
                              ("on_cfg", [CLOCK_CODES[element["clock"]] for element, _ in flops]),
                              ("exempt", [element["name"] in exempt for element, _ in flops])):
            bits = "".join(str(int(value)) for value in reversed(values)) or "0"
            lines.append(f"  {field}[{index}] = {longest}'b{bits};")
        for position, (element, _) in enumerate(flops):
            probes.append(f"assign probe[{index}][{position}] = dut.\\{element['name']} .QN;")
    lines.append("endtask")
    with open(path, "w") as handle:
        handle.write("\n".join(lines + [""] + probes) + "\n")
    return longest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default="build/flow/placed.v")
    parser.add_argument("--chains", default="build/flow/scan_chains.txt")
    parser.add_argument("--work", default="build/scan/sim")
    parser.add_argument("--simulate", default=os.environ.get("SIMULATE", ""),
                        help="simulator command that runs WORK/files.f with top scan_tb")
    parser.add_argument("--top", help="module of the netlist (default: its one module)")
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    if not args.simulate:
        fail("no simulator command (--simulate or SIMULATE)")
    for path in (args.netlist, args.chains):
        if not os.path.exists(path):
            fail(f"missing {path}")
    os.makedirs(args.work, exist_ok=True)
    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7")

    top = args.top
    if not top:
        modules = re.findall(r"^\s*module\s+(\w+)", open(args.netlist).read(), re.M)
        if len(modules) != 1:
            fail(f"{args.netlist} has {len(modules)} modules; name the top with --top")
        top = modules[0]

    chains = read_chains(args.chains)
    cells, assigns = read_netlist(args.netlist)
    listed = [element["name"] for chain in chains for element in chain]
    absent = [name for name in listed if name not in cells]
    if absent:
        fail(f"{len(absent)} chain elements are not in the netlist, such as {absent[0]}")
    exempt = macro_fed_flops(cells, assigns)

    models = sorted(glob.glob(os.path.join(REPOSITORY, "tests/models", "*.v")))
    if not models:
        fail("no models in tests/models")
    own_models = {os.path.splitext(os.path.basename(model))[0] for model in models}
    cell_models = os.path.join(args.work, "cells.v")
    write_cell_models({master for master, _ in cells.values()}, platform, own_models, cell_models)
    longest = write_chain_data(chains, exempt, os.path.join(args.work, "scan_chains.svh"))

    with open(os.path.join(args.work, "files.f"), "w") as handle:
        handle.write("\n".join([f"+incdir+{args.work}", f"+define+SCAN_MARGIN={args.margin}", f"+define+MAR_DUT={top}",
                                cell_models] + models
                               + [args.netlist, os.path.join(HERE, "scan_tb.sv")]) + "\n")

    print(f"scan shift: {top}, {len(chains)} chains, longest {longest} flops, {len(exempt)} read registers "
          f"behind macros may capture X, simulating")
    log_path = os.path.join(args.work, "sim.log")
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(args.simulate, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran over {args.timeout} s, see {log_path}")
    elapsed = time.time() - start
    log = open(log_path).read().splitlines()
    for line in log:
        if line.startswith("scan shift:") or "mismatch" in line:
            print(line)
    verdict = [line for line in log if line.startswith("scan shift: pass") or line.startswith("scan shift: FAIL")]
    if result.returncode != 0 or not verdict or not verdict[-1].startswith("scan shift: pass"):
        print("\n".join(line for line in log[-15:] if not line.startswith("scan shift")))
        fail(f"simulator exit {result.returncode} after {elapsed:.0f} s, see {log_path}")
    print(f"scan shift: simulated in {elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
