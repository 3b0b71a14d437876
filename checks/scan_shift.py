#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py             Scan shift simulation of every chain
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))

SCAN_FLOPS = re.compile(r"sg13g2_sdf")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1"}


def fail(text):
    print(f"FAIL scan_shift: {text}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_netlist(path):
    """Cells by instance, as (master, {pin: net}), and the loads of each net."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    cells = {}
    loads = {}
    for number, statement in enumerate(text.split(";")):
        # A plain assign joins two nets, and is traced as a buffer
        alias = re.match(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", statement)
        if alias:
            target, driver = plain(alias.group(1)), plain(alias.group(2))
            cells[f"assign {number}"] = ("assign", {"A": driver, "X": target})
            loads.setdefault(driver, []).append((f"assign {number}", "A"))
            continue
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, instance, body = match.groups()
        pins = {pin: plain(net) for pin, net in CONNECTION.findall(body) if net.strip()}
        cells[plain(instance)] = (master, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((plain(instance), pin))
    return cells, loads


def passes(master, pins):
    """Output pin and inversion of a one-input cell that only repeats its input."""
    if set(pins) == {"A", "X"}:
        return "X", 0
    if set(pins) == {"A", "Y"} and master.startswith("sg13g2_inv"):
        return "Y", 1
    return None, 0


def trace_chain(cells, loads, chain):
    """Scan flops from scan_in[chain] to a scan_out port, and the inversion on the way.

    The parities give the inversion from scan_in to each flop's scan input.
    """
    net = f"scan_in[{chain}]"
    order = []
    parities = []
    inversion = 0
    while True:
        # Every cell that the net reaches through buffers and inverters
        reached = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                reached.append(("port", current, parity))
            for instance, pin in loads.get(current, []):
                master, pins = cells[instance]
                if SCAN_FLOPS.match(master):
                    if pin == "SCD":
                        reached.append(("flop", instance, parity))
                    continue
                output, flips = passes(master, pins)
                if output and pin == "A" and output in pins:
                    pending.append((pins[output], parity ^ flips))
        if len(reached) != 1:
            found = ", ".join(name for _, name, _ in reached) or "nothing"
            after = order[-1] if order else f"scan_in[{chain}]"
            raise ValueError(f"chain {chain} after {after} reaches {found}")
        kind, name, parity = reached[0]
        inversion ^= parity
        if kind == "port":
            return order, name, inversion, parities
        if name in order:
            raise ValueError(f"chain {chain} loops at {name}")
        order.append(name)
        parities.append(inversion)
        net = cells[name][1].get("Q")
        if net is None:
            raise ValueError(f"chain {chain}: {name} drives the chain from no Q pin")


def read_chain_list(path):
    chains = {}
    with open(path) as source:
        for line in source:
            if line.startswith("#") or not line.strip():
                continue
            chain, position, flop = line.split(None, 2)
            chains.setdefault(int(chain), []).append((int(position), flop.strip()))
    return {chain: [flop for _, flop in sorted(flops)] for chain, flops in chains.items()}


def chain_problems(traced, listed):
    """Chains that end on another port, and chains that differ from the list."""
    problems = []
    for chain, (order, port, _, _) in enumerate(traced):
        if port != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {port}")
    if listed is None:
        return problems
    if sorted(listed) != list(range(len(traced))):
        problems.append(f"the chain list holds chains {sorted(listed)}")
    for chain, (order, _, _, _) in enumerate(traced):
        names = listed.get(chain, [])
        if names != order:
            position = next((index for index, (traced_name, listed_name) in enumerate(zip(order, names))
                             if traced_name != listed_name), min(len(order), len(names)))
            problems.append(f"chain {chain} has {len(order)} flops in the netlist and {len(names)} listed, "
                            f"first different at position {position}")
    return problems


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def kit_models(netlist):
    """The kit's cell models and the models of the SRAM macros that the netlist holds."""
    if "PDK_ROOT" not in os.environ:
        raise ValueError("PDK_ROOT names no kit folder")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref")
    models = [os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_udp.v"),
              os.path.join(kit, "sg13g2_stdcell/verilog/sg13g2_stdcell.v"),
              os.path.join(kit, "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    with open(netlist) as source:
        masters = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", source.read(), re.M)))
    models += [os.path.join(kit, "sg13g2_sram/verilog", f"{master}.v") for master in masters]
    for model in models:
        if not os.path.isfile(model):
            raise ValueError(f"no cell model {model}")
    return models


def write_inputs(work, netlist, lengths, inversions, margin, seed):
    chains_file = os.path.join(work, "scan_shift_chains.sv")
    with open(chains_file, "w") as out:
        out.write("// Written by checks/scan_shift.py: chain lengths traced in the netlist\n")
        out.write("package scan_shift_chains;\n")
        out.write(f"  localparam int CHAINS = {len(lengths)};\n")
        out.write(f"  localparam int MARGIN = {margin};\n")
        out.write(f"  localparam int SEED   = {seed};\n")
        out.write(f"  localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        out.write(f"  localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inversions))}}};\n")
        out.write("endpackage\n")

    models = kit_models(netlist)
    file_list = os.path.join(work, "files.f")
    with open(file_list, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for path in [*models, os.path.abspath(netlist), chains_file, os.path.join(CHECKS_DIR, "scan_shift_tb.sv")]:
            out.write(f"{path}\n")
    return file_list


def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", help="the stitching's chain list, held against the trace")
    parser.add_argument("--work", default="build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=17)
    options = parser.parse_args()

    command = os.environ.get("SIM_CMD", "")
    if "{files}" not in command or "{top}" not in command:
        fail("cannot run: SIM_CMD must give the simulator's command with {files} and {top}")
    if not os.path.isfile(options.netlist):
        fail(f"cannot run: no netlist {options.netlist}")
    os.makedirs(options.work, exist_ok=True)

    # ------------------------------------------------------------------------
    # Chains traced in the netlist
    # ------------------------------------------------------------------------

    try:
        cells, loads = read_netlist(options.netlist)
        traced = [trace_chain(cells, loads, chain) for chain in range(options.count)]
    except (ValueError, KeyError) as error:
        fail(f"cannot trace the chains: {error}")
    listed = None
    if options.chains:
        if not os.path.isfile(options.chains):
            fail(f"cannot run: no chain list {options.chains}")
        listed = read_chain_list(options.chains)
    problems = chain_problems(traced, listed)
    lengths = [len(order) for order, _, _, _ in traced]
    inversions = [inversion for _, _, inversion, _ in traced]
    instances = sum(1 for master, _ in cells.values() if master != "assign")
    print(f"Netlist {options.netlist}: {instances} cells, chain lengths {' '.join(map(str, lengths))}")
    if problems:
        more = f" and {len(problems) - 3} more" if len(problems) > 3 else ""
        fail("; ".join(problems[:3]) + more)

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    try:
        file_list = write_inputs(options.work, options.netlist, lengths, inversions, options.margin, options.seed)
    except ValueError as error:
        fail(f"cannot run: {error}")
    command = command.format(files=shlex.quote(os.path.abspath(file_list)), top="scan_shift_tb")
    log_path = os.path.join(options.work, "simulation.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, shell=True, stdout=log, stderr=subprocess.STDOUT)
    with open(log_path) as log:
        output = log.read()

    results = dict(re.findall(r"^SCAN chain (\d+) (length .*)$", output, re.M))
    for chain in range(options.count):
        print(f"  chain {chain:2d} {results.get(str(chain), 'no result')}")
    passed = [chain for chain in range(options.count)
              if "bits out after exactly" in results.get(str(chain), "")]
    summary = (f"{len(passed)} of {options.count} chains shift {options.margin + 1} or more bits out after exactly "
               f"their length ({min(lengths)} to {max(lengths)} flops)")
    if result.returncode != 0 or len(passed) != options.count or "SCAN PASS" not in output:
        fail(f"{summary}; simulator exit {result.returncode}, see {log_path}")
    print(f"PASS scan_shift: {summary}")


if __name__ == "__main__":
    main()
