#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# correlation.py            Flow against sign-off slack, endpoint by endpoint
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import sys

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
CHECKS = [("func", "slow", "max"), ("func", "fast", "min"), ("shift", "slow", "max"), ("shift", "fast", "min"),
          ("capture", "slow", "max"), ("capture", "fast", "min")]


def fail(message):
    print(f"FAIL correlation: {message}")
    sys.exit(1)


def read_flow(path):
    slack = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        mode, corner, delay, clock, endpoint, value = fields
        key = (mode, corner, delay, endpoint)
        if key not in slack or float(value) < slack[key][1]:
            slack[key] = (clock, float(value))
    return slack


# Sign-off's own table of every endpoint's slack and of the clocks' periods
def read_signoff(folder, mode, corner, side):
    path = folder / "timing" / mode / CORNERS[corner] / "sta.tsv"
    if not path.is_file():
        fail(f"no sign-off timing table {path}")
    slack, periods = {}, {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == side:
            slack[fields[5]] = min(float(fields[4]), slack.get(fields[5], float("inf")))
        elif fields[0] == "clock":
            periods[fields[1]] = float(fields[2])
    if not slack:
        fail(f"{path} holds no {side} slack")
    return slack, periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flow", type=pathlib.Path, help="endpoint table of correlation.tcl")
    parser.add_argument("signoff", type=pathlib.Path, help="sign-off's output folder of the same layout")
    parser.add_argument("--count", type=int, default=20, help="worst endpoints of each clock")
    parser.add_argument("--limit", type=float, default=2.0, help="largest difference, percent of the period")
    parser.add_argument("--title", default="Flow against sign-off")
    arguments = parser.parse_args()

    flow = read_flow(arguments.flow)
    rows, over = [], []
    for mode, corner, delay in CHECKS:
        if not any(key[:3] == (mode, corner, delay) for key in flow):
            fail(f"the flow's table has no {mode} {corner} {delay} endpoints")
        signoff, periods = read_signoff(arguments.signoff, mode, corner, delay)
        by_clock = collections.defaultdict(list)
        for (flow_mode, flow_corner, flow_delay, endpoint), (clock, value) in flow.items():
            if (flow_mode, flow_corner, flow_delay) == (mode, corner, delay) and endpoint in signoff:
                by_clock[clock].append((signoff[endpoint], value, endpoint))
        missing = [key[3] for key in flow if key[:3] == (mode, corner, delay) and key[3] not in signoff]
        if missing:
            fail(f"{len(missing)} endpoints of the flow are missing from sign-off's {mode} {corner} table, "
                 f"first {missing[0]}")
        for clock in sorted(by_clock):
            worst = sorted(by_clock[clock])[: arguments.count]
            period = periods.get(clock, periods.get("core_clk"))
            if period is None:
                fail(f"sign-off's {mode} table gives no period for {clock}")
            differences = [value - reference for reference, value, _ in worst]
            largest = max(differences, key=abs)
            percent = 100.0 * abs(largest) / period
            rows.append((mode, corner, "setup" if delay == "max" else "hold", clock, len(worst),
                         worst[0][0], worst[0][1], largest, percent))
            if percent > arguments.limit:
                over.append(f"{mode} {corner} {clock}")

    header = ("Mode", "Corner", "Check", "Clock", "Ends", "Sign-off WNS", "Flow", "Largest diff", "% period")
    table = [header] + [(m, c, k, clock if clock != "-" else "none", str(n), f"{s:.3f}", f"{f:.3f}",
                         f"{d:+.3f}", f"{p:.1f}") for m, c, k, clock, n, s, f, d, p in rows]
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(arguments.title)
    print()
    print(rule)
    for index, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            print(rule)
    print(rule)
    print()
    if over:
        fail(f"{len(over)} clocks read beyond {arguments.limit}% of the period: {', '.join(over)}")
    print(f"PASS correlation: the {arguments.count} worst endpoints of every clock within "
          f"{arguments.limit}% of the period of sign-off")


if __name__ == "__main__":
    main()
