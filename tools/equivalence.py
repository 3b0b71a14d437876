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


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def run(command, log):
    print("+", " ".join(map(str, command)), flush=True)
    with open(log, "w") as stream:
        return subprocess.run(list(map(str, command)), stdout=stream, stderr=subprocess.STDOUT).returncode


def without_scan_output(source, target):
    """Copy a netlist with the scan output port turned into a plain wire."""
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


INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)[ \t]*\(([^;]*)\);[ \t]*\n", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SPARE = re.compile(r"spare_\w+$")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "L_HI", "L_LO"}


def without_spares(text):
    """Drop the spare cells that nothing reads, closing each chain around a spare flip-flop.

    A spare gate goes if its output drives no net. A spare flip-flop goes if
    its output reaches, through buffers, only scan inputs and scan-out ports,
    and its output net then takes its scan input's net. Any other spare is
    kept, and must pair with a register of the synthesized netlist.
    """
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        cells[name] = (master, pins, match.span())
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, pin))

    def chain_only(net, seen=()):
        if net.startswith(SCAN_OUTPUT + "["):
            return True
        for name, pin in loads.get(net, []):
            master, pins, _ = cells[name]
            if pin in OUTPUT_PINS or pin == "SCD":
                continue
            if pin == "A" and set(pins) == {"A", "X"} and pins["X"] not in seen:
                if not chain_only(pins["X"], seen + (net,)):
                    return False
                continue
            return False
        return True

    # Gates and flip-flops first, then the ties whose every load has gone
    dropped = set()
    bypasses = []
    for name, (master, pins, span) in cells.items():
        if not SPARE.match(name) or master.startswith("sg13g2_tie"):
            continue
        if "SCD" in pins:
            if "Q" not in pins or not chain_only(pins["Q"]):
                continue
            bypasses.append(f"  assign {pins['Q']} = {pins['SCD']} ;\n")
        elif any(pin in OUTPUT_PINS for pin in pins):
            continue
        dropped.add(name)
    for name, (master, pins, span) in cells.items():
        if SPARE.match(name) and master.startswith("sg13g2_tie") and all(
                load in dropped for net in pins.values() for load, pin in loads[net] if load != name):
            dropped.add(name)
    for start, end in sorted((cells[name][2] for name in dropped), reverse=True):
        text = text[:start] + text[end:]
    end = text.rindex("endmodule")
    return text[:end] + "".join(bypasses) + text[end:], len(dropped), len(bypasses)


def prove(folder, job, wall, threads):
    """Run one job in its own folder; only exit code 0 is a proof."""
    job += [
        f"liberty_files: {quoted(LIBRARIES)}",
        f"clock: {quoted(CLOCKS)}",
        "constants: {scan_en: 0}",
        "control_rule: off",
        f"budget_wall_s: {wall}",
        f"threads: {threads}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder).returncode
    print(f"equivalence {folder.name}: exit {code} ({'equivalent' if code == 0 else 'not proved'})", flush=True)
    return code


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("--synthesized", required=True)
    parser.add_argument("--placed", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("rtl", nargs="+")
    options = parser.parse_args()

    # The checker refuses paths through a link and inputs in its own folder
    work = Path(options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)

    # RTL against the synthesized netlist, guided by the synthesis stages
    first = work / "rtl_synthesized"
    inputs = first / "in"
    inputs.mkdir(parents=True)
    reference = ["gatesyn", "ref", "--top", "wfp", "--remove-port", SCAN_OUTPUT,
                 "--findings", inputs / "findings.txt", "-o", inputs / "ref.v", "--threads", options.threads]
    for library in LIBRARIES:
        reference += ["--lib", library]
    reference += [Path(file).resolve() for file in options.rtl]
    if run(reference, first / "ref.log"):
        sys.exit(f"reference failed, see {first / 'ref.log'}")
    findings = {line.split()[0] for line in (inputs / "findings.txt").read_text().splitlines() if line.strip()}
    without_scan_output(Path(options.synthesized), inputs / "synthesized.v")
    shutil.copytree(Path(options.stages).resolve(), inputs / "stages")
    code = prove(first, [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/synthesized.v', 'in/ref.v.boxes']",
        "verilog_design1_top: 'wfp'",
        "verilog_design2_top: 'wfp'",
        "mode: replace",
        "reset: {" + ", ".join(f"{port}: 0" for port in RESETS) + "}",
        "reset_cycles: 4",
        f"golden_x: {'dont_care' if findings & X_KINDS else 'free'}",
        "coarse_cells: true",
        "hints: ['in/stages']",
    ], options.wall, options.threads)

    # Synthesized against placed netlist, register by register. Scan flip-flops,
    # chains, repair buffers, copies of clock gates and spare cells are all
    # that the layout adds. A
    # spare flip-flop has no partner, which stops a paired proof, so the spares
    # that nothing reads leave the copy of the placed netlist.
    second = work / "synthesized_placed"
    inputs = second / "in"
    inputs.mkdir(parents=True)
    without_scan_output(Path(options.synthesized), inputs / "synthesized.v")
    without_scan_output(Path(options.placed), inputs / "placed.v")
    text, dropped, bypassed = without_spares((inputs / "placed.v").read_text())
    (inputs / "placed.v").write_text(text)
    print(f"spare cells left out of the placed netlist: {dropped}, {bypassed} of them flip-flops "
          "that the chain now passes by", flush=True)
    code = code or prove(second, [
        "input_paths: ['in/synthesized.v', 'in/placed.v']",
        "verilog_design1_top: 'wfp'",
        "verilog_design2_top: 'wfp'",
        "registers: paired",
        # The layout copies a clock gate whose registers are spread
        "cloned_gates: allow",
    ], options.wall, options.threads)

    sys.exit(code)


if __name__ == "__main__":
    main()
