#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence.py            Placed netlist against the RTL, scan held off
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref"
LIBRARIES = [KIT / "sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"] + [
    KIT / f"sg13g2_sram/lib/RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib"
    for size in ("512x16", "256x32", "512x32")
]
CLOCKS = ["core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3", "ring_clk", "test_clk"]
RESETS = ["core_rst_n", "lane_rst_n0", "lane_rst_n1", "lane_rst_n2", "lane_rst_n3", "ring_rst_n"]
SCAN_OUTPUT = "scan_out"
X_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def run(command, log):
    print("+", " ".join(map(str, command)), flush=True)
    with open(log, "w") as stream:
        return subprocess.run(list(map(str, command)), stdout=stream, stderr=subprocess.STDOUT).returncode


def without_scan_output(source, target):
    """Copy the netlist with the scan output port turned into a plain wire."""
    text = source.read_text()
    header = re.search(r"module\s+wfp\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module wfp")
    ports = [port.strip() for port in header.group(1).split(",")]
    if SCAN_OUTPUT not in ports:
        sys.exit(f"{source}: no port {SCAN_OUTPUT}")
    kept = ", ".join(port for port in ports if port != SCAN_OUTPUT)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(rf"\boutput\s+(\[[^\]]*\]\s*){SCAN_OUTPUT}\s*;", rf"wire \1{SCAN_OUTPUT};", text)
    if count != 1:
        sys.exit(f"{source}: {count} declarations of {SCAN_OUTPUT}")
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages")
    parser.add_argument("--parameter", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    # The checker refuses paths through a link and inputs in its own folder
    work = Path(options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # Reference
    reference = ["gatesyn", "ref", "--top", "wfp", "--remove-port", SCAN_OUTPUT,
                 "--findings", inputs / "findings.txt", "-o", inputs / "ref.v", "--threads", options.threads]
    for library in LIBRARIES:
        reference += ["--lib", library]
    for parameter in options.parameter:
        reference += ["-G", parameter]
    reference += [Path(file).resolve() for file in options.rtl]
    if run(reference, work / "ref.log"):
        sys.exit(f"reference failed, see {work / 'ref.log'}")
    findings = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}

    # Candidate
    without_scan_output(Path(options.netlist), inputs / "net.v")
    hints = []
    if options.stages:
        shutil.copytree(Path(options.stages).resolve(), inputs / "stages")
        hints = ["in/stages"]

    # Job
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'wfp'",
        "verilog_design2_top: 'wfp'",
        f"liberty_files: {quoted(LIBRARIES)}",
        "mode: replace",
        f"golden_x: {'dont_care' if findings & X_KINDS else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        "reset: {" + ", ".join(f"{port}: 0" for port in RESETS) + "}",
        "reset_cycles: 4",
        "constants: {scan_en: 0}",
        "control_rule: off",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    if hints:
        job.append(f"hints: {quoted(hints)}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Only a proof passes; no answer (2) fails like a difference
    code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode
    print(f"equivalence: exit {code} ({'equivalent' if code == 0 else 'not proved'})", flush=True)
    sys.exit(code)


if __name__ == "__main__":
    main()
