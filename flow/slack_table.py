#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slack_table.py            Worst slack by clock, mode and corner
# ----------------------------------------------------------------------------

"""Worst setup and hold slack of each clock, mode and corner, side by side.

Reads the endpoint tables that the correlation step writes (mode, corner,
max or min, clock, endpoint, slack; sign-off's extraction and Liberty) and
prints a reStructuredText table with one column a layout. Setup is read at
the slow corner and hold at the fast one. A table that holds no endpoint of
a clock, mode and corner that another has gives a dash.
"""

import argparse
import csv
import sys


def worst(path):
    found = {}
    with open(path) as handle:
        for line_number, row in enumerate(csv.reader(handle, delimiter="\t"), 1):
            if len(row) != 6:
                sys.exit(f"slack_table: {path}:{line_number}: {len(row)} fields, 6 expected")
            mode, corner, delay, clock, _, slack = row
            if clock == "-":
                continue
            check = {"max": "setup", "min": "hold"}.get(delay)
            if check is None:
                sys.exit(f"slack_table: {path}:{line_number}: path type {delay}")
            if (check, corner) not in (("setup", "slow"), ("hold", "fast")):
                continue
            key = (clock, mode, check)
            found[key] = min(found.get(key, float("inf")), float(slack))
    if not found:
        sys.exit(f"slack_table: no endpoint in {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", nargs=2, action="append", metavar=("NAME", "TSV"), required=True)
    args = parser.parse_args()

    tables = [(name, worst(path)) for name, path in args.layout]
    keys = sorted(set().union(*(table.keys() for _, table in tables)),
                  key=lambda key: (key[2], key[1], key[0]))
    width = max(len(name) for name, _ in tables) + 2
    rule = "  ".join(["=" * 10, "=" * 6, "=" * 6] + ["=" * width] * len(tables))
    print(rule)
    print("  ".join(["Clock".ljust(10), "Mode".ljust(6), "Check".ljust(6)] +
                    [name.ljust(width) for name, _ in tables]).rstrip())
    print(rule)
    for clock, mode, check in keys:
        cells = []
        for _, table in tables:
            value = table.get((clock, mode, check))
            cells.append(("-" if value is None else f"{value:+.3f}").ljust(width))
        print("  ".join([clock.ljust(10), mode.ljust(6), check.ljust(6)] + cells).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
