#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# power_by_unit.py          Workload power by unit and by cell class
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys
from collections import defaultdict

CLASSES = ["flip-flops", "clock-tree cells", "clock gates", "SRAMs", "other logic", "spare cells"]
FLIP_FLOP = re.compile(r"sg13g2_(s?df|dl)")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp")
SRAM = re.compile(r"RM_IHPSG13_")
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|clock_)")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|tap|antenna)")

# Lane instances carry their index; a memory wrapper its own name
UNIT_NAMES = {
    "u_surf": "surface_finder (model memory)",
    "u_irtx_0": "SRAM wrappers", "u_irtx_1": "SRAM wrappers",
    "u_dcv_0": "SRAM wrappers", "u_dcv_1": "SRAM wrappers",
}


def cell_class(instance, cell):
    if instance.startswith("spare_"):
        return "spare cells"
    if SRAM.match(cell):
        return "SRAMs"
    if CLOCK_GATE.match(cell):
        return "clock gates"
    if FLIP_FLOP.match(cell):
        return "flip-flops"
    if CLOCK_TREE.match(instance):
        return "clock-tree cells"
    return "other logic"


def unit_of(instance):
    """The top-level instance that a cell sits in, or the flat remainder."""
    if instance.startswith("spare_"):
        return "spare cells"
    if CLOCK_TREE.match(instance):
        return "clock trees"
    if "." not in instance:
        return "top level (flattened logic, repair and port buffers)"
    head = instance.split(".")[0]
    head = re.sub(r"\[\d+\]$", "[*]", head)
    if head.startswith("u_raw_"):
        return "SRAM wrappers"
    return UNIT_NAMES.get(head, head)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", help="instances.tsv of sign-off's power check")
    parser.add_argument("--csv", help="write the unit by class table as CSV too")
    options = parser.parse_args()

    power = defaultdict(lambda: defaultdict(float))
    count = defaultdict(lambda: defaultdict(int))
    with open(options.table) as stream:
        reader = csv.DictReader(stream, delimiter="\t")
        expected = {"instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"}
        if not reader.fieldnames or not expected <= set(reader.fieldnames):
            sys.exit(f"{options.table}: columns {reader.fieldnames}, expected {sorted(expected)}")
        for line, row in enumerate(reader, 2):
            try:
                total = float(row["total_w"])
            except (TypeError, ValueError):
                sys.exit(f"{options.table}:{line}: unreadable power {row.get('total_w')!r}")
            if PHYSICAL.match(row["cell"]) and total == 0.0:
                continue
            kind = cell_class(row["instance"], row["cell"])
            unit = unit_of(row["instance"])
            power[unit][kind] += total * 1e3
            count[unit][kind] += 1

    if not power:
        sys.exit(f"{options.table}: no instances")

    units = sorted(power, key=lambda unit: -sum(power[unit].values()))
    width = max(len(unit) for unit in units) + 2
    header = f"{'unit':<{width}}" + "".join(f"{kind:>18}" for kind in CLASSES) + f"{'total':>10}"
    print("Power in mW (flip-flop and clock gate counts in parentheses)")
    print(header)
    totals = defaultdict(float)
    for unit in units:
        cells = []
        for kind in CLASSES:
            value = power[unit].get(kind, 0.0)
            totals[kind] += value
            if kind in ("flip-flops", "clock gates") and count[unit].get(kind):
                cells.append(f"{value:9.3f} ({count[unit][kind]:5d})")
            else:
                cells.append(f"{value:18.3f}" if value else f"{'':18}")
        print(f"{unit:<{width}}" + "".join(f"{cell:>18}" for cell in cells) + f"{sum(power[unit].values()):10.3f}")
    print(f"{'total':<{width}}" + "".join(f"{totals[kind]:18.3f}" for kind in CLASSES)
          + f"{sum(totals.values()):10.3f}")

    if options.csv:
        with open(options.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["unit"] + CLASSES + ["flip-flops_count", "clock_gates_count", "total_mw"])
            for unit in units:
                writer.writerow([unit] + [f"{power[unit].get(kind, 0.0):.4f}" for kind in CLASSES]
                                + [count[unit].get("flip-flops", 0), count[unit].get("clock gates", 0),
                                   f"{sum(power[unit].values()):.4f}"])


if __name__ == "__main__":
    main()
