#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# grade_design.py           Design description of a speed grade
# ----------------------------------------------------------------------------

"""Write design.json with the core clock at a speed grade's period.

The bench takes its core period from the first clock of the design
description, so each grade's sign-off reads a copy whose core clock has that
grade's period and target, and whose flow reads that grade's functional
constraints and the common ones. Everything else is the tree's design.json.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ns", type=float, required=True)
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--sdc", required=True, nargs="+",
                        help="the grade's functional constraints, then the common ones")
    parser.add_argument("--files-in", help="folder that the RTL paths are taken from, for an earlier release")
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit(f"grade_design: {args.clock} is not the first clock of {args.source}")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    design["flow"]["sdc"] = args.sdc
    if args.files_in:
        design["files"] = [f"{args.files_in.rstrip('/')}/{name}" for name in design["files"]]

    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
