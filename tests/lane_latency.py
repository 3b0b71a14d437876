#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lane_latency.py           Lane latency probe set-up and verdict
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

MACRO           = "RM_IHPSG13_1P_512x16_c2_bm_bist"
MEMORIES        = ("u_raw_g0_0", "u_raw_g0_1")
DESKEW          = "u_lane_deskew"
ALIGNED_FIRST   = "al_first"
LIMIT           = 10
LANES           = 4

# Word 1 is aligned one edge after the marker word at the earliest, the shot
# writer presents its write at the next edge and the macro takes it at the one
# after, so the raw write of address 0 comes at least 3 edges after al_first
WRITE_EDGES     = 3

START_EDGE      = "the lane clock edge at which the last lane's port register samples its marker word"
END_EDGE        = "the core clock edge after which al_first is high (aligned four-lane marker word)"

IDENTIFIER      = r"(?:\\\S+|[A-Za-z_][\w$]*)"
PARAMETERS      = r"(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?"

# ----------------------------------------------------------------------------
# Hierarchy
# ----------------------------------------------------------------------------


def read_modules(paths):
    """Module name to body, over every file given."""
    found = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for match in re.finditer(r"\bmodule\s+(" + IDENTIFIER + r")(.*?)\bendmodule\b",
                                 text, flags=re.S):
            found[match.group(1).strip()] = match.group(2)
    return found


def children(body, types):
    """(type, instance) pairs in a module body, for the given module types."""
    result = []
    for kind in types:
        pattern = (r"(?<![\w$\\])" + re.escape(kind) + r"\s+" + PARAMETERS
                   + r"(" + IDENTIFIER + r")\s*\(")
        for match in re.finditer(pattern, body):
            result.append((kind, match.group(1).strip()))
    return result


def macro_paths(modules, top):
    """Instance paths from the top to every macro of the raw green memories."""
    types = set(modules) | {MACRO}
    paths = []
    stack = [(top, [])]
    while stack:
        name, path = stack.pop()
        for kind, instance in children(modules.get(name, ""), types):
            if kind == MACRO:
                paths.append(path + [instance])
            elif kind in modules and kind != name:
                stack.append((kind, path + [instance]))
    return paths


def aligned_path(modules, top):
    """Instance path of al_first, as a flat netlist name or an RTL port."""
    body = modules.get(top, "")
    flat = "\\" + DESKEW + "." + ALIGNED_FIRST
    if re.search(re.escape(flat) + r"\s", body):
        return [flat]
    for kind, instance in children(body, set(modules)):
        if instance == DESKEW and re.search(r"\b" + ALIGNED_FIRST + r"\b", modules[kind]):
            return [instance, ALIGNED_FIRST]
    return None


def reference(path):
    """A hierarchical name, with escaped identifiers closed by a space."""
    parts = ["dut"]
    for name in path:
        parts.append(name + " " if name.startswith("\\") else name)
    return ".".join(parts)


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------


def prepare(arguments):
    if arguments.netlist:
        design = [arguments.netlist]
    else:
        with open(os.path.join(ROOT, "design.json")) as handle:
            design = [os.path.join(ROOT, path) for path in json.load(handle)["files"]]

    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("FAIL lane_latency: cannot run, PDK_ROOT names no kit")
    cells = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog")
    memories = os.path.join(pdk, "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    models = [os.path.join(memories, name + ".v") for name in
              (MACRO, "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
               "RM_IHPSG13_1P_core_behavioral_bm_bist")]

    modules = read_modules(design)
    found = {}
    for path in macro_paths(modules, arguments.top):
        for index, memory in enumerate(MEMORIES):
            if any(memory in name for name in path):
                found[index] = path
    if len(found) != len(MEMORIES):
        sys.exit(f"FAIL lane_latency: cannot run, no {MACRO} found under {' and '.join(MEMORIES)}")
    aligned = aligned_path(modules, arguments.top)
    if not aligned:
        sys.exit(f"FAIL lane_latency: cannot run, no {DESKEW}.{ALIGNED_FIRST} found")

    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "lane_latency_paths.svh"), "w") as handle:
        handle.write("// Generated by tests/lane_latency.py, do not edit\n")
        for index, path in sorted(found.items()):
            for pin in ("MEN", "WEN", "ADDR"):
                handle.write(f"`define RAW{index}_{pin} {reference(path)}.A_{pin}\n")
        handle.write(f"`define ALIGNED_FIRST {reference(aligned)}\n")

    lines = ["-DFUNCTIONAL", "--timescale 1ns/1ps", f"+incdir+{arguments.out}",
             "-v " + os.path.join(cells, "sg13g2_stdcell.v"),
             "-v " + os.path.join(cells, "sg13g2_udp.v")]
    lines += models + design + [os.path.join(ROOT, "tests", "lane_latency_tb.sv"),
                                f"+period_ns={arguments.period_ns}"]
    if arguments.port_delay:
        lines.append(f"+port_delay={arguments.port_delay}")
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for index, path in sorted(found.items()):
        print(f"lane latency: raw memory {index} at {reference(path)}")
    print(f"lane latency: aligned word at {reference(aligned)}")


SHOT_LINE    = re.compile(r"LATENCY shot (\d+) last_lane (\d+) edges (\d+) aligned (\d+)")
NO_ALIGNED   = re.compile(r"LATENCY shot (\d+) last_lane (\d+) edges (\d+) no aligned word")
NO_WRITE     = re.compile(r"LATENCY shot (\d+) last_lane (\d+) no write")
SETTING_LINE = re.compile(r"LATENCY period_ns ([\d.]+) port_delay (\d+)")
COUNT_LINE   = re.compile(r"LATENCY measured (\d+) of (\d+)")


def judge(arguments):
    shots = []
    problems = []
    setting = None
    count = None
    with open(arguments.log, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            position = line.find("LATENCY")
            if position < 0:
                continue
            text = line[position:].strip()
            if match := SHOT_LINE.fullmatch(text):
                shot, lane, edges, aligned = map(int, match.groups())
                shots.append((shot, lane, aligned, edges - aligned))
            elif match := NO_ALIGNED.fullmatch(text):
                problems.append(f"shot {match.group(1)} wrote address 0 with no aligned word seen")
            elif match := NO_WRITE.fullmatch(text):
                problems.append(f"shot {match.group(1)} gave no raw write")
            elif match := SETTING_LINE.fullmatch(text):
                setting = (float(match.group(1)), int(match.group(2)))
            elif match := COUNT_LINE.fullmatch(text):
                count = (int(match.group(1)), int(match.group(2)))
            else:
                problems.append(f"unparsed line {number}: {text}")

    # Each lane in turn trails the others, so each lane's row holds the shots
    # in which its marker was the last one sampled
    if count is None:
        problems.append("no count of measured shots, the bench did not finish")
    elif count[0] != len(shots) or count[0] != count[1]:
        problems.append(f"{count[0]} of {count[1]} shots measured, {len(shots)} figures read")
    if setting is None:
        problems.append("no core period in the log")
    for shot, lane, latency, gap in shots:
        if gap < WRITE_EDGES:
            problems.append(f"shot {shot} wrote address 0 {gap} edges after the aligned word, "
                            f"fewer than {WRITE_EDGES}")
    empty = [lane for lane in range(LANES) if not any(last == lane for _, last, _, _ in shots)]
    if empty:
        problems.append(f"no shot with lane {', '.join(map(str, empty))} last")

    period = f"{setting[0]:.3f} ns" if setting else "an unknown core period"
    lines = [f"Bench: tests/lane_latency_tb.sv on {arguments.netlist or 'the netlist of the simulation log'}",
             f"Log: {arguments.log}",
             f"Core period: {period}" + (f", with {setting[1]} lane cycles of delay inserted before the ports"
                                         if setting and setting[1] else ""),
             f"Latency in core cycles from {START_EDGE}",
             f"to {END_EDGE}, limit {LIMIT}",
             "",
             f"{'lane':<5} {'least':>6} {'most':>6} {'shots':>6}  shot numbers"]
    for lane in range(LANES):
        own = [(shot, latency) for shot, last, latency, _ in shots if last == lane]
        if own:
            values = [latency for _, latency in own]
            lines.append(f"{lane:<5} {min(values):>6} {max(values):>6} {len(own):>6}  "
                         + " ".join(str(shot) for shot, _ in own))

    if shots:
        latencies = [latency for _, _, latency, _ in shots]
        gaps = [gap for _, _, _, gap in shots]
        worst = max(latencies)
        if worst > LIMIT:
            problems.append(f"{worst} core cycles over the limit of {LIMIT}")
        summary = (f"{worst} core cycles at most, {min(latencies)} at least, over {len(shots)} shots "
                   f"at {period}, limit {LIMIT}; raw write of address 0 {min(gaps)} to {max(gaps)} "
                   f"edges after the aligned word")
    else:
        problems.append("no shot measured")
        summary = f"no shot measured at {period}"
    verdict = "FAIL" if problems else "PASS"
    lines += [""] + problems + [f"{verdict} lane_latency: {summary}"]
    print("\n".join(lines[3:]))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description="Lane latency probe of the block.")
    steps = parser.add_subparsers(dest="step", required=True)

    setup = steps.add_parser("prepare", help="write the file list and the pin paths")
    setup.add_argument("--out", default=os.path.join(ROOT, "build", "lane_latency"))
    setup.add_argument("--netlist", help="a netlist of the block instead of its RTL")
    setup.add_argument("--top", default="wfp")
    setup.add_argument("--period-ns", dest="period_ns", required=True)
    setup.add_argument("--port-delay", dest="port_delay", type=int, default=0,
                       help="lane cycles of delay before the ports, a bad input that must fail")

    verdict = steps.add_parser("judge", help="read the simulation log")
    verdict.add_argument("log")
    verdict.add_argument("--netlist", help="the netlist that the log simulated, for the report")
    verdict.add_argument("--report", help="file for the verdict with a row per lane")

    arguments = parser.parse_args()
    if arguments.step == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
