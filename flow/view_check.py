#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_check.py             Timing views against flat timing, and bad inputs
# ----------------------------------------------------------------------------

import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
COMPARE = os.path.join(HERE, "view_compare.py")
SESSION = os.path.join(HERE, "view_timing.tcl")

CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
MODES = ("func", "shift", "capture")

# The chip's nominal input slew and output load. The load is the block's own
# port load; the slew lies between the views' table points, so that their
# interpolation is tested too.
NOMINAL_SLEW = 0.2
NOMINAL_LOAD = 0.020

# Delay calculation of a port net that a view lumps into its arc, measured at
# the views' table points, where no interpolation enters: 7.7 ps at most on
# release 2.4's views, so 10 ps stands
TOLERANCE = 0.010

# The block's on-chip variation, which the chip gives the instance's delay arcs
DERATE = ("0.95", "1.05")

RESET_BOUND = 6.0

# Largest load of each output, written by the points step
LOADS = [None]


def view_lib(views, corner, mode):
    name = f"wfp_{corner}.lib" if mode == "func" else f"wfp_{mode}_{corner}.lib"
    return os.path.join(views, name)


def run(command, log, env=None):
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    text = open(log).read()
    return status, text


def session(args, side, corner, mode, lib, out, points):
    env = dict(os.environ)
    env.update(VIEW_SIDE=side, VIEW_CORNER=corner, VIEW_MODE=mode, VIEW_POINTS=points,
               VIEW_OUT=out, VIEW_WORK=os.path.dirname(out), VIEW_CORE_PERIOD=str(args.core_period),
               VIEW_INSTANCE_DERATE=" ".join(DERATE), VIEW_LOADS=args.loads)
    if side == "flat":
        env.update(VIEW_DB=args.db, VIEW_SPEF=os.path.join(args.parasitics, f"{corner}.spef"))
    else:
        env.update(VIEW_LIB=lib, VIEW_WRAPPER=args.wrapper)
    log = out[:-4] + ".log"
    status, text = run(shlex.split(args.pnr) + [SESSION], log, env)
    if status != 0 or not re.search(r"^PASS view_timing", text, re.M):
        tail = "\n".join(text.splitlines()[-5:])
        raise SystemExit(f"FAIL view_check: {side} session {corner} {mode} failed, log {log}:\n{tail}")
    return out


def frame_points(args, libs):
    command = [sys.executable, COMPARE, "points", "--nominal-slew", str(NOMINAL_SLEW),
               "--nominal-load", str(NOMINAL_LOAD), "--loads-out", args.loads]
    for lib in libs:
        command += ["--lib", lib]
    text = subprocess.check_output(command, text=True)
    points = [line.split() for line in text.splitlines() if line.strip()]
    if [point[0] for point in points] != ["nominal", "smallest", "largest"]:
        raise SystemExit(f"FAIL view_check: unparsed points {text}")
    return points


def tcl_points(points):
    return " ".join("{" + " ".join(point) + "}" for point in points)


def compare_command(points, flats, views, libs, report, accepted, exceptions):
    command = [sys.executable, COMPARE, "compare", "--tolerance", str(TOLERANCE),
               "--derate", *DERATE, "--accepted", accepted, "--exceptions", exceptions,
               "--report", report, "--loads", LOADS[0]]
    for name, slew, load in points:
        command += ["--point", f"{name}:{slew}:{load}"]
    for path in flats:
        command += ["--flat", path]
    for path in views:
        command += ["--view", path]
    for key, path in libs.items():
        command += ["--lib", f"{key[0]}:{key[1]}={path}"]
    return command


# ============================================================================
# Check of the views
# ============================================================================

def fresh(folder):
    """An empty work folder, so that no session of an earlier run is read."""
    if os.path.isdir(folder):
        for name in os.listdir(folder):
            os.remove(os.path.join(folder, name))
    os.makedirs(folder, exist_ok=True)


def check(args):
    fresh(args.work)
    libs = {}
    for corner in CORNERS:
        for mode in MODES:
            path = view_lib(args.views, corner, mode)
            if not os.path.isfile(path):
                raise SystemExit(f"FAIL view_check: no view {path}")
            libs[(corner, mode)] = path
    for path in (args.db, args.wrapper_netlist):
        if not os.path.isfile(path):
            raise SystemExit(f"FAIL view_check: no {path}")
    for corner in CORNERS:
        spef = os.path.join(args.parasitics, f"{corner}.spef")
        if not os.path.isfile(spef):
            raise SystemExit(f"FAIL view_check: no sign-off parasitics {spef}")

    subprocess.check_call([sys.executable, COMPARE, "wrapper", "--netlist", args.wrapper_netlist,
                           "--out", args.wrapper])
    points = frame_points(args, [libs[(corner, "func")] for corner in CORNERS])
    tcl = tcl_points(points)
    print("frame points: " + ", ".join(" ".join(point) for point in points))

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for corner in CORNERS:
            for mode in MODES:
                for side in ("flat", "view"):
                    out = os.path.join(args.work, f"{side}_{mode}_{corner}.tsv")
                    jobs.append(pool.submit(session, args, side, corner, mode, libs[(corner, mode)], out, tcl))
        results = [job.result() for job in jobs]
    flats = [path for path in results if os.path.basename(path).startswith("flat_")]
    views = [path for path in results if os.path.basename(path).startswith("view_")]

    status = subprocess.call(compare_command(points, flats, views, libs, args.report,
                                             args.accepted, args.exceptions))

    command = [sys.executable, COMPARE, "exceptions", "--bound", str(RESET_BOUND), "--loads", args.loads,
               "--exceptions", args.exceptions, "--report", args.exceptions_report]
    for name, slew, load in points:
        command += ["--point", f"{name}:{slew}:{load}"]
    for path in flats:
        command += ["--flat", path]
    for key, path in libs.items():
        command += ["--lib", f"{key[0]}:{key[1]}={path}"]
    for corner in CORNERS:
        command += ["--corner", corner]
    status = subprocess.call(command) or status
    return status


# ============================================================================
# Bad inputs
# ============================================================================

def move_arc(source, target, pin, clock, shift):
    """Copy of a view with one clock-to-output arc moved, its early and late groups alike."""
    text = open(source).read()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise SystemExit(f"FAIL view_check_bad: no pin {pin} in {source}")
    moved = 0
    position = start
    while True:
        at = text.find("timing()", position)
        close = text.find(f'pin("', position + 1)
        if at < 0 or (close >= 0 and at > close):
            break
        end = text.find("\n      }\n", at)
        group = text[at:end]
        position = end
        if f'related_pin : "{clock}";' not in group or "timing_type : rising_edge;" not in group:
            continue

        def shifted(match):
            values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(1).split(","))
            return f'"{values}"'

        new_group = re.sub(r'"([-0-9.,eE+]+)"', shifted, group)
        text = text[:at] + new_group + text[end:]
        moved += 1
    if moved != 2:
        raise SystemExit(f"FAIL view_check_bad: {moved} groups of the arc of {pin} from {clock} in {source}")
    open(target, "w").write(text)


def bad(args):
    fresh(args.work)
    corner, mode = "slow_1p08V_125C", "func"
    good_libs = {(c, m): view_lib(args.views, c, m) for c in CORNERS for m in MODES}
    subprocess.check_call([sys.executable, COMPARE, "wrapper", "--netlist", args.wrapper_netlist,
                           "--out", args.wrapper])
    points = frame_points(args, [good_libs[(c, "func")] for c in CORNERS])
    tcl = tcl_points(points)

    cases = []
    # Later, the arc is pessimistic on setup outside and optimistic on hold;
    # earlier, the other way round
    for shift, late, early in ((0.05, "FAIL pessimistic, not listed", "FAIL optimistic"),
                               (-0.05, "FAIL optimistic", "FAIL pessimistic, not listed")):
        lib = os.path.join(args.work, f"moved_{'later' if shift > 0 else 'earlier'}.lib")
        move_arc(good_libs[(corner, mode)], lib, "rec_valid", "core_clk", shift)
        cases.append((f"rec_valid's clock-to-output arc moved {shift * 1000:+.0f} ps", corner, lib,
                      [rf"^{re.escape(late)}\s+{corner}\s+{mode}\s+\S+\s+output_late\s+rec_valid\s",
                       rf"^{re.escape(early)}\s+{corner}\s+{mode}\s+\S+\s+output_early\s+rec_valid\s"]))
    cases.append(("the typical view against slow flat timing", corner, good_libs[("typ_1p20V_25C", mode)],
                  [rf"^FAIL optimistic\s+{corner}\s+{mode}\s"]))
    cases.append(("a fast view written from parasitics at the slow scale", "fast_1p32V_m40C", args.scaled_view,
                  [r"^FAIL (optimistic|pessimistic, not listed)\s+fast_1p32V_m40C\s+func\s"]))

    lines = []
    failures = 0
    for name, case_corner, lib, expected in cases:
        slug = re.sub(r"\W+", "_", name).strip("_")
        flat = os.path.join(args.work, f"flat_{mode}_{case_corner}.tsv")
        if not os.path.isfile(flat):
            session(args, "flat", case_corner, mode, None, flat, tcl)
        view = session(args, "view", case_corner, mode, lib, os.path.join(args.work, f"view_{slug}.tsv"), tcl)
        report = os.path.join(args.work, f"compare_{slug}.rpt")
        status, text = run(compare_command(points, [flat], [view], {(case_corner, mode): lib}, report,
                                           args.accepted, args.exceptions),
                           os.path.join(args.work, f"compare_{slug}.log"))
        found = [re.search(pattern, text, re.M) for pattern in expected]
        if status == 1 and all(found):
            count = len(re.findall(r"^FAIL", text, re.M))
            first = "; ".join(" ".join(match.group(0).split()) for match in found)
            lines.append(f"PASS bad input fails: {name}: {count} failing lines, among them '{first}'")
        else:
            missing = [pattern for pattern, match in zip(expected, found) if not match]
            lines.append(f"FAIL bad input not caught: {name}: exit {status}, no line matching {missing}")
            failures += 1

    verdict = "PASS" if failures == 0 else "FAIL"
    with open(args.report, "w") as report:
        report.write("Bad inputs of the view check\n")
        report.write("Generated by flow/view_check.py bad; do not edit\n\n")
        report.write("\n".join(lines) + f"\n\n{verdict} view_check_bad: {len(cases)} bad inputs\n")
    print("\n".join(lines))
    print(f"{verdict} view_check_bad: {len(cases)} bad inputs")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("check", "bad"))
    parser.add_argument("--views", required=True, help="folder of the hand-over views")
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--parasitics", required=True, help="sign-off's parasitics folder")
    parser.add_argument("--wrapper-netlist", required=True, help="hand-over netlist, for the ports")
    parser.add_argument("--work", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--exceptions-report")
    parser.add_argument("--accepted", required=True)
    parser.add_argument("--exceptions", required=True)
    parser.add_argument("--scaled-view", help="fast view from parasitics at the slow scale (bad)")
    parser.add_argument("--core-period", type=float, default=8.0)
    parser.add_argument("--pnr", required=True, help="command of the timing sessions")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    args.wrapper = os.path.join(args.work, "wrapper.v")
    args.loads = os.path.join(args.work, "loads.txt")
    LOADS[0] = args.loads
    if args.command == "check":
        if not args.exceptions_report:
            parser.error("check needs --exceptions-report")
        sys.exit(check(args))
    if not args.scaled_view:
        parser.error("bad needs --scaled-view")
    sys.exit(bad(args))


if __name__ == "__main__":
    main()
