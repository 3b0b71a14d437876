#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# size_table.py             Cell counts by unit and placed kind
# ----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

# ============================================================================
# Units of the top level
# ============================================================================

# Row, module and the top-level instances that it holds. A star stands for a
# generate index or part of a name.
UNITS = [
    ("u_deconv",                "deconv",          ["u_deconv"]),
    ("u_echo_fitter",           "echo_fitter",     ["u_echo_fitter"]),
    ("g_lane[*].u_lane_fifo",   "lane_fifo",       ["g_lane[*].u_lane_fifo"]),
    ("u_lane_deskew",           "lane_deskew",     ["u_lane_deskew"]),
    ("u_shot_writer",           "shot_writer",     ["u_shot_writer"]),
    ("u_surface_finder",        "surface_finder",  ["u_surface_finder"]),
    ("u_depth_unit",            "depth_unit",      ["u_depth_unit"]),
    ("u_shot_sequencer",        "shot_sequencer",  ["u_shot_sequencer"]),
    ("u_record_out",            "record_out",      ["u_record_out"]),
    ("u_reg_bank",              "reg_bank",        ["u_reg_bank"]),
    ("u_ring_station",          "ring_station",    ["u_ring_station"]),
    ("memory wrappers",         "sram_*",          ["u_raw_g*", "u_irtx_*", "u_dcv_*", "u_surf"]),
    ("clock muxes",             "clock_mux",       ["u_core_clk_mux", "g_lane_clk[*].u_lane_clk_mux",
                                                    "u_ring_clk_mux"]),
    ("synchronizers",           "reset_sync, sync_2ff",
                                                   ["u_core_rst_sync", "u_ring_rst_sync", "g_lane_rst[*].*",
                                                    "u_ring_in_reset_sync", "u_core_in_reset_sync",
                                                    "u_req_sync", "u_ack_sync"]),
]
TOP_ROW = "top level and ports"

# First size budget, made at 12 MAC columns before the RTL was written
BUDGETS = [
    ("MAC array and window",                     12500, ["u_deconv"]),
    ("Fitter",                                   7000,  ["u_echo_fitter"]),
    ("Lane receive",                             4000,  ["g_lane[*].u_lane_fifo", "u_lane_deskew",
                                                         "u_shot_writer"]),
    ("Register bank and ring",                   2000,  ["u_reg_bank", "u_ring_station"]),
    ("Depth",                                    2500,  ["u_depth_unit"]),
    ("Surface finder",                           1600,  ["u_surface_finder"]),
    ("Sequencer, record FIFO, memory registers", 1700,  ["u_shot_sequencer", "u_record_out",
                                                         "memory wrappers"]),
    ("Clock muxes, synchronizers, ports",        None,  ["clock muxes", "synchronizers", TOP_ROW]),
]

# ============================================================================
# Kinds of placed instance
# ============================================================================

# Names that the layout stages give the cells they add, tried in order after
# the cells kept from synthesis
ADDED_KINDS = [
    ("Scan chain-end buffers",       "``scan_out[*]_buffer``", r"scan_out\[\d+\]_buffer"),
    ("Clock trunk",                  "``clock_trunk_*``",      r"clock_trunk_\w+"),
    ("Clock tree buffers",           "``clkbuf_*``",           r"clkbuf_\w+"),
    ("Repair, slew buffers",         "``load_slew*``",         r"load_slew\d+"),
    ("Repair, capacitance buffers",  "``max_cap*``",           r"max_cap\d+"),
    ("Repair, fanout buffers",       "``fanout*``",            r"fanout\d+"),
    ("Repair, rebuffering",          "``rebuffer*``",          r"rebuffer\d+"),
    ("Repair, remapped gates",       "``remap*``",             r"remap\d+"),
    ("Hold buffers",                 "``hold*``",              r"hold\d+"),
    ("Port buffers",                 "``port_buffer_*``",      r"port_buffer_\w+"),
    ("Spare cells",                  "``spare_*``",            r"spare_\w+"),
]
TIE_MASTER = re.compile(r"sg13g2_tie(hi|lo)$")
ANTENNA_MASTER = re.compile(r"sg13g2_antennanp$")
FILL_MASTER = re.compile(r"sg13g2_fill")
FLOP_MASTER = re.compile(r"sg13g2_s?dfrbpq?_\d+$")
SCAN_MASTER = re.compile(r"sg13g2_sdf")
NUMBERED = re.compile(r"_\d+_$")


class SizeError(Exception):
    pass


def number(value):
    return f"{value:,.0f}"


def listed(items, limit=5):
    items = sorted(items)
    more = f" and {len(items) - limit} more" if len(items) > limit else ""
    return ", ".join(items[:limit]) + more


def glob_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\*", r"[^.]*") + "$")


# ============================================================================
# LEF
# ============================================================================

def read_lef(path, masters):
    """Adds {name: (class, area um2, {pin: direction})} from one LEF."""
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.S | re.M):
        name, body = match.groups()
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
        kind = re.search(r"^\s*CLASS (\w+)", body, re.M)
        pins = {}
        for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
            direction = re.search(r"DIRECTION (\w+)", pin.group(2))
            pins[re.sub(r"\[\d+\]$", "", pin.group(1))] = direction.group(1) if direction else "INOUT"
        masters[name] = (kind.group(1), float(size.group(1)) * float(size.group(2)), pins)


def load_masters(names, lefs, macro_dir):
    masters = {}
    for path in lefs:
        read_lef(path, masters)
    for name in sorted(set(names) - set(masters)):
        path = os.path.join(macro_dir, name + ".lef") if macro_dir else ""
        if not os.path.isfile(path):
            raise SizeError(f"no LEF for master {name}")
        read_lef(path, masters)
    return masters


# ============================================================================
# Netlist
# ============================================================================

STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_netlist(path):
    """Cells as {name: (master, [(pin, net)])} and the output ports."""
    with open(path) as source:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", source.read(), flags=re.S)
    cells = {}
    outputs = set()
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "output":
            outputs.update(plain(word) for word in words[1:] if not word.startswith("["))
            continue
        if words[0] == "assign":
            raise SizeError("the netlist joins nets by assign, which the fan-out trace does not follow")
        match = STATEMENT.match(statement)
        if not match or match.group(1) in KEYWORDS:
            continue
        master, instance, body = match.groups()
        pins = []
        for pin, value in CONNECTION.findall(body):
            for net in value.strip("{} \n").split(","):
                if net.strip() and "'" not in net:
                    pins.append((pin, plain(net)))
        cells[plain(instance)] = (master, pins)
    if not cells:
        raise SizeError(f"no cells in {path}")
    return cells, outputs


# ============================================================================
# Unit of every synthesized cell
# ============================================================================

def top_instance(name):
    """Top-level instance of a hierarchical cell name, or None for the top's own."""
    match = re.match(r"((?:g_\w+\[\d+\]\.)?\w+)\.", name)
    return match.group(1) if match else None


def assign_units(cells, outputs, masters):
    """{cell: row}. A named cell goes by its top-level instance. A cell that
    synthesis numbered goes to the unit whose named cells its output reaches
    through the fewest cells, and where units are as near, to the one with
    the most loads there."""
    patterns = [(row, pattern, glob_regex(pattern)) for row, _, group in UNITS for pattern in group]
    used = collections.Counter()
    unit = {}
    strangers = []
    for name in cells:
        if NUMBERED.match(name):
            continue
        instance = top_instance(name)
        if instance is None:
            unit[name] = TOP_ROW
            continue
        for row, pattern, regex in patterns:
            if regex.match(instance):
                unit[name] = row
                used[pattern] += 1
                break
        else:
            strangers.append(name)
    if strangers:
        raise SizeError(f"cells of no unit: {listed(strangers)}")
    unmatched = [pattern for _, pattern, _ in patterns if used[pattern] == 0]
    if unmatched:
        raise SizeError(f"unit pattern matches no cell: {listed(unmatched)}")

    drivers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        directions = masters[master][2]
        for pin, net in pins:
            if directions.get(pin) == "OUTPUT":
                drivers[net].append(name)

    # Fan-out levels, walked back from the named cells one cell at a time
    frontier = list(unit)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            master, pins = cells[name]
            for pin, net in pins:
                if masters[master][2].get(pin) == "OUTPUT":
                    continue
                for driver in drivers.get(net, []):
                    if driver not in unit:
                        votes[driver][unit[name]] += 1
        for driver, count in votes.items():
            unit[driver] = max(count.items(), key=lambda item: (item[1], item[0]))[0]
        frontier = list(votes)

    # What is left reaches the output ports alone
    port_nets = [net for net in drivers if re.sub(r"\[\d+\]$", "", net) in outputs]
    frontier = [driver for net in port_nets for driver in drivers[net] if driver not in unit]
    while frontier:
        for name in frontier:
            unit[name] = TOP_ROW
        found = set()
        for name in frontier:
            master, pins = cells[name]
            for pin, net in pins:
                if masters[master][2].get(pin) != "OUTPUT":
                    found.update(driver for driver in drivers.get(net, []) if driver not in unit)
        frontier = list(found)

    loose = [name for name in cells if name not in unit]
    if loose:
        raise SizeError(f"synthesized cells that reach no unit and no port: {listed(loose)}")
    return unit


# ============================================================================
# DEF
# ============================================================================

def read_def(path):
    """Placed instances as {name: master}."""
    with open(path) as source:
        text = source.read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise SizeError(f"no COMPONENTS section in {path}")
    instances = {}
    for statement in section.group(1).split(";"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            instances[plain(words[1])] = words[2]
    if not instances:
        raise SizeError(f"no instances in {path}")
    return instances


def classify(instances, synthesized, masters):
    """{kind: [names]}, fill and macros included."""
    kinds = collections.defaultdict(list)
    unknown = []
    added = [(kind, re.compile(pattern + "$")) for kind, _, pattern in ADDED_KINDS]
    for name, master in instances.items():
        if masters[master][0] == "BLOCK":
            kinds["macro"].append(name)
        elif FILL_MASTER.match(master):
            kinds["fill"].append(name)
        elif name in synthesized:
            if SCAN_MASTER.match(master) and not SCAN_MASTER.match(synthesized[name]):
                kinds["logic, scan"].append(name)
            elif master == synthesized[name]:
                kinds["logic"].append(name)
            else:
                kinds["logic, resized"].append(name)
        elif TIE_MASTER.match(master):
            kinds["tie"].append(name)
        elif ANTENNA_MASTER.match(master):
            kinds["antenna"].append(name)
        else:
            for kind, regex in added:
                if regex.match(name):
                    kinds[kind].append(name)
                    break
            else:
                unknown.append(f"{name} ({master})")
    if unknown:
        raise SizeError(f"placed instances of no known kind: {listed(unknown)}")
    return kinds


def summary_count(path):
    with open(path) as source:
        match = re.search(r"^cells without fill\s+(\d+)", source.read(), re.M)
    if not match:
        raise SizeError(f"no count of cells without fill in {path}")
    return int(match.group(1))


# ============================================================================
# Tables
# ============================================================================

def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def unit_tables(cells, unit, masters):
    area = collections.Counter()
    count = collections.Counter()
    flops = collections.Counter()
    copies = collections.defaultdict(set)
    macros = {name for name, (master, _) in cells.items() if masters[master][0] == "BLOCK"}
    for name, (master, _) in cells.items():
        if name in macros:
            continue
        row = unit[name]
        count[row] += 1
        area[row] += masters[master][1]
        flops[row] += bool(FLOP_MASTER.match(master))
        if top_instance(name):
            copies[row].add(top_instance(name))

    rows = []
    for row, module, _ in UNITS + [(TOP_ROW, "wfp", [])]:
        rows.append([f"``{row}``" if row.startswith(("u_", "g_")) else row.capitalize(),
                     ", ".join(f"``{name}``" for name in module.split(", ")) if row != TOP_ROW else "--",
                     len(copies[row]) or "--", number(count[row]), number(flops[row]), number(area[row])])
    standard = sum(count.values())
    macro_area = sum(masters[cells[name][0]][1] for name in macros)
    rows.append(["Standard cells", "", "", number(standard), number(sum(flops.values())),
                 number(sum(area.values()))])
    rows.append(["SRAM macros", "``RM_IHPSG13_1P_*``", len(macros), number(len(macros)), "--",
                 number(macro_area)])
    rows.append(["Netlist", "", "", number(len(cells)), number(sum(flops.values())),
                 number(sum(area.values()) + macro_area)])
    if standard + len(macros) != len(cells):
        raise SizeError(f"the units hold {standard + len(macros)} cells of the netlist's {len(cells)}")
    by_unit = table(["Unit", "Module", "Copies", "Cells", "Registers", "Area (um²)"], rows)

    budget_rows = []
    for part, budget, members in BUDGETS:
        cells_in_part = sum(count[member] for member in members)
        budget_rows.append([part, number(budget) if budget else "none", number(cells_in_part),
                            f"{cells_in_part / budget:.1f}" if budget else "--"])
    budget_rows.append(["Total", number(sum(budget for _, budget, _ in BUDGETS if budget)),
                        number(standard), ""])
    if sorted(member for _, _, members in BUDGETS for member in members) != sorted(
            [row for row, _, _ in UNITS] + [TOP_ROW]):
        raise SizeError("the budget parts do not hold every unit row exactly once")
    by_budget = table(["Part", "First budget", "Synthesized", "Ratio"], budget_rows)
    return by_unit, by_budget, standard


def placed_table(kinds, instances, masters, standard, expected):
    labels = [
        ("logic, scan",    "Synthesized flip-flops, as scan twins",  "netlist names"),
        ("logic",          "Synthesized logic, master kept",         "netlist names"),
        ("logic, resized", "Synthesized logic, resized",             "netlist names"),
    ] + [(kind, kind, names) for kind, names, _ in ADDED_KINDS] + [
        ("tie",            "Tie cells",                              "``sg13g2_tie*`` cells"),
        ("antenna",        "Antenna diodes",                         "``sg13g2_antennanp`` cells"),
    ]
    rows = []
    total = 0
    total_area = 0.0
    for kind, label, names_of_kind in labels:
        names = kinds.get(kind, [])
        area = sum(masters[instances[name]][1] for name in names)
        rows.append([label, names_of_kind, number(len(names)), number(area)])
        total += len(names)
        total_area += area
    if expected is not None and total != expected:
        raise SizeError(f"{total} placed instances counted against {expected} in the layout summary")
    kept = sum(len(kinds.get(kind, [])) for kind in ("logic", "logic, scan", "logic, resized"))
    rows.append(["Placed instances", "", number(total), number(total_area)])
    rows.append(["Synthesized cells removed", "", number(standard - kept), "--"])
    for kind, label, names_of_kind in [("fill", "Fill, not counted", "``sg13g2_fill*`` cells"),
                                       ("macro", "SRAM macros, not counted", "netlist names")]:
        names = kinds.get(kind, [])
        rows.append([label, names_of_kind, number(len(names)),
                     number(sum(masters[instances[name]][1] for name in names))])
    return table(["Kind", "Names", "Instances", "Area (um²)"], rows), total


# ============================================================================
# Main
# ============================================================================

def main():
    flow_home = os.environ.get("FLOW_HOME", "")
    pdk_root = os.environ.get("PDK_ROOT", "")
    parser = argparse.ArgumentParser(description="Cell counts by unit and placed kind, as reStructuredText")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--summary", help="layout summary whose count of cells without fill must match")
    parser.add_argument("--lef", action="append",
                        help="cell LEF, repeatable (default: the kit platform's cell LEF)")
    parser.add_argument("--macro-lef-dir", default=os.path.join(pdk_root, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
                        if pdk_root else "", help="folder of MASTER.lef for each macro")
    parser.add_argument("--output", help="file to write (default: standard output)")
    args = parser.parse_args()
    lefs = args.lef or ([os.path.join(flow_home, "platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef")]
                        if flow_home else [])

    try:
        for path in lefs + [args.netlist, args.def_file] + ([args.summary] if args.summary else []):
            if not os.path.isfile(path):
                raise SizeError(f"cannot read {path}")
        if not lefs:
            raise SizeError("no cell LEF: give --lef or set FLOW_HOME")

        cells, outputs = read_netlist(args.netlist)
        instances = read_def(args.def_file)
        masters = load_masters({master for master, _ in cells.values()} | set(instances.values()),
                               lefs, args.macro_lef_dir)
        unit = assign_units(cells, outputs, masters)
        by_unit, by_budget, standard = unit_tables(cells, unit, masters)

        synthesized = {name: master for name, (master, _) in cells.items()}
        kinds = classify(instances, synthesized, masters)
        expected = summary_count(args.summary) if args.summary else None
        by_kind, placed = placed_table(kinds, instances, masters, standard, expected)
    except (SizeError, OSError) as error:
        print(f"size_table: {error}", file=sys.stderr)
        sys.exit(1)

    inputs = [args.netlist, args.def_file] + ([args.summary] if args.summary else [])
    text = "\n".join([
        f".. generated by flow/size_table.py from {', '.join(inputs[:-1])} and {inputs[-1]}; do not edit",
        "",
        "The synthesized cells of each unit are given in the following table, with",
        "the area of the cells' LEF outlines. Registers are the flip-flops.",
        "",
        by_unit,
        "",
        "The units are set against the first size budget, which was estimated at",
        "12 MAC columns, in the following table.",
        "",
        by_budget,
        "",
        "The placed instances of the final layout are given by kind in the following",
        "table. Fill and macros are not counted, as in the layout's own summary.",
        "",
        by_kind,
        "",
    ])
    if args.output:
        with open(args.output, "w") as target:
            target.write(text)
    else:
        sys.stdout.write(text)
    print(f"size_table: {standard:,} synthesized cells, {placed:,} placed instances", file=sys.stderr)


if __name__ == "__main__":
    main()
