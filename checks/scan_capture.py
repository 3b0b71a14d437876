#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_capture.py           Scan capture of every register against the RTL
# ----------------------------------------------------------------------------

import argparse
import json
import os
import random
import re
import shlex
import subprocess
import sys
import time
from collections import Counter

CHECKS_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(os.path.dirname(CHECKS_DIR), "tools"))

from scan_shift import (SCAN_FLOPS, chain_problems, kit_models, passes, plain,  # noqa: E402
                        read_chain_list, read_netlist, trace_chain)
from register_pairing import read_pairing  # noqa: E402

INPUT_BITS = 78
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}
TIES = {"sg13g2_tiehi": ("L_HI", 1), "sg13g2_tielo": ("L_LO", 0)}
CLOCK_GATE = re.compile(r"sg13g2_slgcp_\d")
MACRO = re.compile(r"^\s*(RM_IHPSG13_\w+)\s+(\\\S+\s|\w+)\s*\(([^;]*)\);", re.M)
BUS = re.compile(r"\.A_DOUT\(\{([^}]*)\}\)")
MODEL_ARRAY = "i_SRAM_1P_behavioral_bm_bist.memory"


def fail(text):
    print(f"FAIL scan_capture: {text}", flush=True)
    sys.exit(1)


def hierarchical(instance):
    """An instance name as a hierarchical path element, escaped where needed."""
    return instance if re.fullmatch(r"\w+", instance) else f"\\{instance} "


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def drivers_of(cells):
    drivers = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (instance, pin)
    return drivers


def trace_back(cells, drivers, net, inverters):
    """The cell that drives a net through buffers (and inverters if allowed), and the parity."""
    parity = 0
    for _ in range(64):
        if net not in drivers:
            return None, None, parity
        instance, pin = drivers[net]
        master, pins = cells[instance]
        output, flips = passes(master, pins)
        if output != pin or (flips and not inverters):
            return instance, pin, parity
        parity ^= flips
        net = pins["A"]
    return None, None, parity


def macro_outputs(path):
    """Master and read data nets of every SRAM macro, by macro instance."""
    with open(path) as source:
        text = source.read()
    macros = {}
    for master, instance, body in MACRO.findall(text):
        bus = BUS.search(body)
        if not bus:
            raise ValueError(f"{plain(instance)} ({master}) has no A_DOUT bus")
        macros[plain(instance)] = (master, [plain(net) for net in bus.group(1).split(",")])
    return macros


def read_data_groups(cells, loads, drivers, macros):
    """Flops whose data pin takes a macro output, with the flop whose value opens their clock gate."""
    groups = []
    for macro, (_, nets) in sorted(macros.items()):
        flops = set()
        pending = list(nets)
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in loads.get(net, []):
                master, pins = cells[instance]
                if SCAN_FLOPS.match(master) and pin == "D":
                    flops.add(instance)
                output, _ = passes(master, pins)
                if output and pin == "A" and output in pins:
                    pending.append(pins[output])
        conditions = set()
        for flop in flops:
            gate, pin, _ = trace_back(cells, drivers, cells[flop][1]["CLK"], inverters=False)
            condition = None
            if gate and CLOCK_GATE.match(cells[gate][0]) and pin == "GCLK":
                source, pin, parity = trace_back(cells, drivers, cells[gate][1]["GATE"], inverters=True)
                if source and SCAN_FLOPS.match(cells[source][0]) and pin == "Q":
                    condition = (source, parity)
            conditions.add(condition)
        condition = conditions.pop() if len(conditions) == 1 else None
        groups.append({"macro": macro, "flops": sorted(flops), "condition": condition})
    return groups


# ----------------------------------------------------------------------------
# Testbench inputs
# ----------------------------------------------------------------------------

def write_memories(path, paths, words, hex_files):
    with open(path, "w") as out:
        out.write("// Written by checks/scan_capture.py: SRAM contents loaded and read back\n")
        out.write("task automatic load_memories();\n")
        for array, hex_file in zip(paths, hex_files):
            out.write(f'  $readmemh("{hex_file}", {array});\n')
        out.write("endtask\n\n")
        out.write("task automatic dump_memories();\n")
        for index, (array, size) in enumerate(zip(paths, words)):
            out.write(f"  for (int address = 0; address < {size}; address++) begin\n")
            out.write(f'    $display("MEMORY {index} %0d %h", address, {array}[address]);\n')
            out.write("  end\n")
        out.write("endtask\n")


def write_registers(path, paired_bits, removed_bits):
    with open(path, "w") as out:
        out.write("// Written by checks/scan_capture.py: RTL register bits in pairing order\n")
        out.write("task automatic deposit(input logic [STATE_BITS-1:0] state);\n")
        for index, bit in enumerate(paired_bits):
            out.write(f"  u_wfp.{bit} = state[{index}];\n")
        for bit in removed_bits:
            out.write(f"  u_wfp.{bit} = 1'b0;\n")
        out.write("endtask\n\n")
        out.write("task automatic sample(output logic [STATE_BITS-1:0] state);\n")
        for index, bit in enumerate(paired_bits):
            out.write(f"  state[{index}] = u_wfp.{bit};\n")
        out.write("endtask\n")


def write_file_list(path, models, sources, include, defines):
    with open(path, "w") as out:
        out.write("+define+FUNCTIONAL\n")
        for define in defines:
            out.write(f"+define+{define}\n")
        out.write(f"+incdir+{include}\n+incdir+{CHECKS_DIR}\n")
        for source in [*models, *sources]:
            out.write(f"{os.path.abspath(source)}\n")


# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

def read_results(log_path, patterns, chains, longest, state_bits, memory_words, side):
    """Unloads, next states and memory words printed by one testbench; any bad line is a problem."""
    formats = {
        "UNLOAD": re.compile(r"UNLOAD (\d+) (\d+) ([01xzXZ]+)"),
        "NEXT": re.compile(r"NEXT (\d+) ([01xzXZ]+)"),
        "MEMORY": re.compile(r"MEMORY (\d+) (\d+) ([0-9a-fA-FxzXZ]+)"),
        "CAPTURE": re.compile(rf"CAPTURE DONE {side} (\d+) patterns"),
    }
    unloads, states, memories, problems, done = {}, {}, {}, [], False
    with open(log_path, errors="replace") as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip("\n")
            keyword = line.split(" ", 1)[0]
            if keyword not in formats:
                continue
            match = formats[keyword].fullmatch(line)
            if not match:
                problems.append(f"{side} log line {number} unparsed: {line[:60]}")
                continue
            if keyword == "UNLOAD":
                pattern, chain, bits = int(match.group(1)), int(match.group(2)), match.group(3)
                if len(bits) != longest or (pattern, chain) in unloads:
                    problems.append(f"{side} log line {number}: unload of pattern {pattern} chain {chain} "
                                    f"repeated or {len(bits)} bits long")
                unloads[(pattern, chain)] = bits
            elif keyword == "NEXT":
                pattern, bits = int(match.group(1)), match.group(2)
                if len(bits) != state_bits or pattern in states:
                    problems.append(f"{side} log line {number}: next state of pattern {pattern} "
                                    f"repeated or {len(bits)} bits long")
                states[pattern] = bits[::-1]
            elif keyword == "MEMORY":
                memories[(int(match.group(1)), int(match.group(2)))] = match.group(3).lower()
            else:
                done = int(match.group(1)) == patterns
    if not done:
        problems.append(f"the {side} run did not finish its {patterns} patterns")
    if side == "netlist" and len(unloads) != patterns * chains:
        problems.append(f"{len(unloads)} unloads printed, {patterns * chains} expected")
    if side == "reference" and len(states) != patterns:
        problems.append(f"{len(states)} next states printed, {patterns} expected")
    if len(memories) != memory_words:
        problems.append(f"{len(memories)} {side} memory words printed, {memory_words} expected")
    return unloads, states, memories, problems


def run_simulations(commands, runs, work, wall):
    """Both runs side by side; a run that overruns its wall time is stopped and fails."""
    started = []
    for name, file_list, top in runs:
        log_path = os.path.join(work, f"{name}.log")
        log = open(log_path, "w")
        process = subprocess.Popen(commands[name].format(files=shlex.quote(os.path.abspath(file_list)), top=top),
                                   shell=True, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        started.append((name, process, log, log_path))
    results = {}
    deadline = time.time() + wall
    for name, process, log, log_path in started:
        try:
            code = f"exit {process.wait(timeout=max(1, deadline - time.time()))}"
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            code = f"stopped after {wall} s"
        log.close()
        results[name] = (code, log_path)
    return results


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def register_of(bit):
    return re.sub(r"\[\d+\]$", "", bit)


def main():
    parser = argparse.ArgumentParser(description="Scan capture of a netlist against its RTL")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the stitching's chain list")
    parser.add_argument("--pairing", required=True, help="synthesis record of RTL bit to flip-flop")
    parser.add_argument("--complement", action="append", default=[],
                        help="RTL bit whose flip-flop holds the complement of the pairing's polarity")
    parser.add_argument("--undefined", action="append", default=[],
                        help="RTL register whose next state the RTL leaves X in states that the design never "
                             "reaches; masked where the reference gives X")
    parser.add_argument("--design", help="design description whose files and defines give the RTL")
    parser.add_argument("--define", action="append", default=[], help="RTL define, NAME or NAME=VALUE")
    parser.add_argument("--patterns", type=int, default=16, help="capture patterns, a reset pattern follows")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=17, help="scan chains")
    parser.add_argument("--wall", type=int, default=3600, help="seconds allowed for the simulations")
    parser.add_argument("--work", default="build/checks/scan_capture")
    parser.add_argument("rtl", nargs="*", help="RTL files, in place of --design")
    options = parser.parse_args()
    started = time.time()

    commands = {"netlist": os.environ.get("SIM_CMD", ""), "reference": os.environ.get("REFERENCE_SIM_CMD", "")}
    for variable, command in zip(("SIM_CMD", "REFERENCE_SIM_CMD"), commands.values()):
        if "{files}" not in command or "{top}" not in command:
            fail(f"cannot run: {variable} must give the simulator's command with {{files}} and {{top}}")
    rtl_files, defines = list(options.rtl), list(options.define)
    if options.design:
        try:
            with open(options.design) as source:
                design = json.load(source)
        except (OSError, ValueError) as error:
            fail(f"cannot run: design description {options.design}: {error}")
        rtl_files += design.get("files") or []
        defines += [f"{name}={value}" for name, value in (design.get("defines") or {}).items()]
    for path in [options.netlist, options.chains, options.pairing, *rtl_files]:
        if not os.path.isfile(path):
            fail(f"cannot run: no file {path}")
    if not rtl_files:
        fail("cannot run: no RTL files")
    if options.patterns < 1:
        fail("cannot run: no capture patterns")
    work = os.path.abspath(options.work)
    for side in ("netlist", "reference"):
        os.makedirs(os.path.join(work, side), exist_ok=True)

    # ------------------------------------------------------------------------
    # Chains, pairing and read data registers
    # ------------------------------------------------------------------------

    try:
        cells, loads = read_netlist(options.netlist)
        traced = [trace_chain(cells, loads, chain) for chain in range(options.count)]
        listed = read_chain_list(options.chains)
        pairs, removed = read_pairing(options.pairing)
        macros = macro_outputs(options.netlist)
        models = kit_models(options.netlist)
    except (ValueError, KeyError) as error:
        fail(f"cannot run: {error}")

    # The list names the flops and the trace gives each position's inversions.
    # A list that differs from the trace fails, and is still simulated so that
    # the captures show what it breaks.
    problems = chain_problems(traced, listed)
    if any(len(listed.get(chain, [])) != len(order) for chain, (order, _, _, _) in enumerate(traced)):
        fail("cannot run: " + "; ".join(problems[:3]))
    chains = [listed[chain] for chain in range(options.count)]
    parities = [parity for _, _, _, parity in traced]
    totals = [inversion for _, _, inversion, _ in traced]
    lengths = [len(names) for names in chains]
    longest = max(lengths)
    in_chains = [name for names in chains for name in names]
    flops = sorted(name for name, (master, _) in cells.items() if SCAN_FLOPS.match(master))
    if len(set(in_chains)) != len(in_chains) or sorted(in_chains) != flops:
        outside = sorted(set(flops) - set(in_chains))
        fail(f"cannot run: {len(outside)} scan flops outside the chain list ({', '.join(outside[:3])}), "
             f"{len(in_chains) - len(set(in_chains))} listed twice")
    missing = sorted(set(pairs) - set(flops))
    if missing:
        fail(f"cannot run: {len(missing)} paired flip-flops are not in the netlist ({', '.join(missing[:3])})")
    complements = set(options.complement)
    unknown = complements - {bit for bit, _ in pairs.values()}
    if unknown:
        fail(f"cannot run: complement names no paired RTL bit: {', '.join(sorted(unknown))}")
    undefined = set(options.undefined)
    unknown = undefined - {register_of(bit) for bit, _ in pairs.values()}
    if unknown:
        fail(f"cannot run: undefined names no paired RTL register: {', '.join(sorted(unknown))}")

    # Each flop's reference: its RTL bit, else its tied data pin (spare cells,
    # whose reset pin is tied inactive)
    paired = sorted(pairs)
    index_of = {flop: index for index, flop in enumerate(paired)}
    inverted = {flop: pairs[flop][1] ^ (pairs[flop][0] in complements) for flop in paired}
    ties = {cells[name][1][TIES[master][0]]: TIES[master][1]
            for name, (master, _) in cells.items() if master in TIES}
    tied = {}
    for flop in flops:
        if flop not in pairs:
            tied[flop] = ties.get(cells[flop][1].get("D"))
            if tied[flop] is None or ties.get(cells[flop][1].get("RESET_B")) != 1:
                fail(f"cannot run: {flop} has no RTL bit, and no tied data pin or no reset pin tied high")

    groups = read_data_groups(cells, loads, drivers_of(cells), macros)
    group_of = {flop: group for group in groups for flop in group["flops"]}

    # ------------------------------------------------------------------------
    # Patterns
    # ------------------------------------------------------------------------

    # The last pattern pulses every reset port in place of the capture, which
    # holds each reset flop's pairing polarity against the RTL's reset value
    patterns = options.patterns + 1
    reset_pattern = options.patterns
    draw = random.Random(options.seed)
    loaded = [{flop: draw.getrandbits(1) for flop in flops} for _ in range(patterns)]
    stimuli = [draw.getrandbits(INPUT_BITS) for _ in range(patterns)]

    # Memory contents, loaded alike into both sides' SRAM models
    macro_names = sorted(macros)
    shapes = []
    for macro in macro_names:
        master, nets = macros[macro]
        size = re.search(r"_(\d+)x(\d+)_", master)
        if not size or int(size.group(2)) != len(nets):
            fail(f"cannot run: {macro} has {len(nets)} read data pins for {master}")
        shapes.append((int(size.group(1)), int(size.group(2))))
    hex_files = []
    for index, (words, width) in enumerate(shapes):
        hex_files.append(os.path.join(work, f"memory_{index}.hex"))
        with open(hex_files[-1], "w") as out:
            for _ in range(words):
                out.write(f"{draw.getrandbits(width):0{(width + 3) // 4}x}\n")

    # Scan input of each shift cycle: the bit for position i goes in
    # longest - 1 - i cycles ahead of the capture, through the inversions in
    # front of that position
    load_file = os.path.join(work, "load.mem")
    with open(load_file, "w") as out:
        for phase in range(patterns + 1):
            for cycle in range(longest):
                position = longest - 1 - cycle
                word = []
                for chain in reversed(range(options.count)):
                    bit = 0
                    if phase < patterns and position < lengths[chain]:
                        bit = loaded[phase][chains[chain][position]] ^ parities[chain][position]
                    word.append(str(bit))
                out.write("".join(word) + "\n")
    stimulus_file = os.path.join(work, "stimulus.mem")
    with open(stimulus_file, "w") as out:
        for stimulus in stimuli:
            out.write(f"{stimulus:0{INPUT_BITS}b}\n")
    state_file = os.path.join(work, "state.mem")
    with open(state_file, "w") as out:
        for pattern in range(patterns):
            bits = [str(loaded[pattern][flop] ^ inverted[flop]) for flop in paired]
            out.write("".join(reversed(bits)) + "\n")

    # ------------------------------------------------------------------------
    # Testbench inputs
    # ------------------------------------------------------------------------

    setup_file = os.path.join(work, "scan_capture_setup.sv")
    with open(setup_file, "w") as out:
        out.write("// Written by checks/scan_capture.py: sizes and data files of one run\n")
        out.write("package scan_capture_setup;\n")
        out.write(f"  localparam int    CHAINS        = {options.count};\n")
        out.write(f"  localparam int    LONGEST       = {longest};\n")
        out.write(f"  localparam int    PATTERNS      = {patterns};\n")
        out.write(f"  localparam int    RESET_PATTERN = {reset_pattern};\n")
        out.write(f"  localparam int    STATE_BITS    = {len(paired)};\n")
        out.write(f"  localparam int    INPUT_BITS    = {INPUT_BITS};\n")
        out.write(f'  localparam string LOAD_FILE     = "{load_file}";\n')
        out.write(f'  localparam string STIMULUS_FILE = "{stimulus_file}";\n')
        out.write(f'  localparam string STATE_FILE    = "{state_file}";\n')
        out.write("endpackage\n")

    words = [words for words, _ in shapes]
    for side, paths in (("netlist", [f"u_wfp.{hierarchical(macro)}.{MODEL_ARRAY}" for macro in macro_names]),
                        ("reference", [f"u_wfp.{macro}.{MODEL_ARRAY}" for macro in macro_names])):
        write_memories(os.path.join(work, side, "scan_capture_memories.svh"), paths, words, hex_files)
    write_registers(os.path.join(work, "reference", "scan_capture_registers.svh"),
                    [pairs[flop][0] for flop in paired], removed)
    file_lists = {"netlist": os.path.join(work, "netlist", "files.f"),
                  "reference": os.path.join(work, "reference", "files.f")}
    write_file_list(file_lists["netlist"], models,
                    [options.netlist, setup_file, os.path.join(CHECKS_DIR, "scan_capture_tb.sv")],
                    os.path.join(work, "netlist"), [])
    write_file_list(file_lists["reference"], models,
                    [*rtl_files, setup_file, os.path.join(CHECKS_DIR, "scan_capture_reference_tb.sv")],
                    os.path.join(work, "reference"), defines)

    print(f"Netlist {options.netlist}: {len(flops)} scan flops in {options.count} chains "
          f"({min(lengths)} to {longest}), {len(paired)} paired with RTL bits ({len(complements)} complemented), "
          f"{len(tied)} with tied data; RTL of {len(rtl_files)} files"
          + (f", defines {' '.join(defines)}" if defines else ""), flush=True)

    # ------------------------------------------------------------------------
    # Simulation
    # ------------------------------------------------------------------------

    runs = run_simulations(commands, [("netlist", file_lists["netlist"], "scan_capture_tb"),
                                      ("reference", file_lists["reference"], "scan_capture_reference_tb")],
                           work, options.wall)
    memory_words = sum(words)
    unloads, _, netlist_memories, netlist_problems = read_results(
        runs["netlist"][1], patterns, options.count, longest, len(paired), memory_words, "netlist")
    _, states, reference_memories, reference_problems = read_results(
        runs["reference"][1], patterns, options.count, longest, len(paired), memory_words, "reference")
    cannot = [f"{name} simulation {code}, see {log_path}"
              for name, (code, log_path) in runs.items() if code != "exit 0"]
    cannot += netlist_problems + reference_problems
    if cannot:
        fail("; ".join(problems + cannot[:4]))

    # ------------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------------

    differences = []
    unknown_reference = []
    masked_flops = set()
    compared = 0
    masked = {"read data": 0, "undefined": 0}
    read_masks = {group["macro"]: 0 for group in groups}
    undefined_masks = Counter()
    for pattern in range(patterns):
        for group in groups:
            condition = group["condition"]
            group["open"] = pattern != reset_pattern and (
                condition is None or loaded[pattern][condition[0]] ^ condition[1] == 1)
            read_masks[group["macro"]] += group["open"]
        for chain in range(options.count):
            bits = unloads[(pattern, chain)]
            for position, flop in enumerate(chains[chain]):
                if flop in group_of and group_of[flop]["open"]:
                    masked["read data"] += 1
                    masked_flops.add(flop)
                    continue
                sample = bits[lengths[chain] - 1 - position].lower()
                got = int(sample) ^ totals[chain] ^ parities[chain][position] if sample in "01" else None
                if flop in tied:
                    expected = loaded[pattern][flop] if pattern == reset_pattern else tied[flop]
                else:
                    reference = states[pattern][index_of[flop]].lower()
                    if reference not in "01":
                        register = register_of(pairs[flop][0])
                        if register in undefined and got is not None:
                            masked["undefined"] += 1
                            masked_flops.add(flop)
                            undefined_masks[(register, pattern)] += 1
                        else:
                            unknown_reference.append((pattern, flop))
                        continue
                    expected = int(reference) ^ inverted[flop]
                compared += 1
                if got != expected:
                    differences.append((pattern, chain, position, flop, expected, got))

    memory_differences = [key for key in sorted(netlist_memories)
                          if netlist_memories[key] != reference_memories.get(key)
                          or not re.fullmatch(r"[0-9a-f]+", netlist_memories[key])]
    changed_words = 0
    for index, path in enumerate(hex_files):
        with open(path) as source:
            for address, word in enumerate(source):
                changed_words += netlist_memories.get((index, address)) != word.strip()

    # ------------------------------------------------------------------------
    # Report
    # ------------------------------------------------------------------------

    def name_of(flop):
        return pairs[flop][0] if flop in pairs else f"{flop} (tied data)"

    report_path = os.path.join(work, "report.txt")
    with open(report_path, "w") as report:
        report.write(f"netlist     {os.path.abspath(options.netlist)}\n")
        report.write(f"chains      {os.path.abspath(options.chains)}\n")
        report.write(f"pairing     {os.path.abspath(options.pairing)}\n")
        report.write(f"rtl         {' '.join(rtl_files)}\n")
        report.write(f"defines     {' '.join(defines) or '-'}\n")
        report.write(f"patterns    {options.patterns} captures and 1 reset pulse, from seed {options.seed}\n")
        report.write(f"flops       {len(flops)}: {len(paired)} against the RTL, {len(tied)} spares against "
                     "their tied data pin\n")
        report.write(f"complements {' '.join(sorted(complements)) or '-'}\n")
        report.write(f"removed     {len(removed)} RTL bits without a flop (removed by synthesis), deposited 0\n\n")

        report.write("Masked: SRAM read data. The flops whose data pin takes a macro's read data are masked in the "
                     "captures that open their clock gate, because that data comes from an access that the chains "
                     "do not set.\n")
        for group in groups:
            condition = group["condition"]
            opener = "in every capture (no gate found)"
            if condition and condition[0] in pairs:
                bit, polarity = pairs[condition[0]]
                opener = f"when {bit} is loaded {1 ^ condition[1] ^ polarity ^ (bit in complements)}"
            elif condition:
                opener = f"when {condition[0]} is loaded {1 ^ condition[1]}"
            report.write(f"  {group['macro']:18s} {len(group['flops']):3d} flops, masked in "
                         f"{read_masks[group['macro']]:2d} of {options.patterns} captures, {opener}\n")
        report.write("\nMasked: next state undefined in the RTL. Registers named by --undefined are masked where "
                     "the reference gives X and the netlist a value.\n")
        for register in sorted(undefined):
            cases = sorted((pattern, count) for (name, pattern), count in undefined_masks.items() if name == register)
            report.write(f"  {register}: {sum(count for _, count in cases)} bits in {len(cases)} patterns "
                         f"({', '.join(str(pattern) for pattern, _ in cases) or 'none'})\n")

        report.write(f"\nflops compared in every pattern {len(flops) - len(masked_flops)}, masked in some "
                     f"{len(masked_flops)}\n")
        report.write(f"captured bits compared {compared}, masked {masked['read data']} (SRAM read data), "
                     f"{masked['undefined']} (undefined in the RTL)\n")
        report.write(f"memory words compared  {len(netlist_memories)}, {changed_words} written by the captures, "
                     f"{len(memory_differences)} differ\n")
        report.write(f"differences            {len(differences)}\n")
        for pattern, chain, position, flop, expected, got in differences:
            report.write(f"  pattern {pattern:2d} chain {chain:2d} position {position:3d} {name_of(flop)}: "
                         f"expected {expected}, got {'X' if got is None else got}\n")
        for pattern, flop in unknown_reference:
            report.write(f"  pattern {pattern:2d} {name_of(flop)}: the reference gives X\n")
        for index, address in memory_differences[:200]:
            report.write(f"  memory {macro_names[index]} word {address}: netlist "
                         f"{netlist_memories[(index, address)]}, reference "
                         f"{reference_memories.get((index, address))}\n")
        report.write("\nflops with tied data\n")
        for flop in sorted(tied):
            report.write(f"  {flop} {tied[flop]}\n")
        report.write("\nread data flops\n")
        for group in groups:
            for flop in group["flops"]:
                report.write(f"  {group['macro']} {name_of(flop)}\n")

    for pattern, chain, position, flop, expected, got in differences[:8]:
        print(f"  pattern {pattern} chain {chain} position {position}: {name_of(flop)} expected {expected}, "
              f"got {'X' if got is None else got}")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    summary = (f"{options.patterns} captures and 1 reset pulse from seed {options.seed}, {len(flops)} flops in "
               f"{options.count} chains ({len(paired)} against the RTL, {len(tied)} spares against their tied data), "
               f"{len(flops) - len(masked_flops)} compared in every pattern; {compared} bits compared, masked "
               f"{masked['read data']} SRAM read data and {masked['undefined']} undefined in the RTL; "
               f"{len(netlist_memories)} memory words compared ({changed_words} written); "
               f"{time.time() - started:.0f} s; {report_path}")
    findings = list(problems)
    if differences:
        wrong = Counter(flop for _, _, _, flop, _, _ in differences)
        always = [name_of(flop) for flop, count in wrong.most_common() if count == patterns]
        unknowns = sum(1 for difference in differences if difference[5] is None)
        chains_hit = sorted({difference[1] for difference in differences})
        text = (f"{len(differences)} bits differ ({unknowns} X) in {len(wrong)} flops of chains "
                f"{', '.join(map(str, chains_hit))}")
        if always:
            text += f"; wrong in every pattern: {', '.join(always[:3])}"
            text += f" and {len(always) - 3} more" if len(always) > 3 else ""
        pattern, chain, position, flop, expected, got = differences[0]
        text += (f"; first: pattern {pattern} chain {chain} position {position} {name_of(flop)} expected {expected}, "
                 f"got {'X' if got is None else got}")
        findings.append(text)
    if unknown_reference:
        pattern, flop = unknown_reference[0]
        findings.append(f"the reference gives X for {len(unknown_reference)} bits, first {name_of(flop)} in "
                        f"pattern {pattern}")
    if memory_differences:
        index, address = memory_differences[0]
        findings.append(f"{len(memory_differences)} memory words differ after the captures, first "
                        f"{macro_names[index]} word {address}")
    if findings:
        fail("; ".join(findings) + f"; {summary}")
    print(f"PASS scan_capture: every compared flop took its RTL next state; {summary}")


if __name__ == "__main__":
    main()
