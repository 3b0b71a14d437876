#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unit_equivalence.py       One unit against its release 2.1 RTL
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from equivalence import LIBRARIES, quoted, run  # noqa: E402


def release_files(commit, folder):
    """Write the RTL of a commit, as its design description lists it."""
    design = json.loads(subprocess.check_output(["git", "show", f"{commit}:design.json"], text=True))
    folder.mkdir(parents=True)
    paths = []
    for name in design["files"]:
        path = folder / Path(name).name
        path.write_bytes(subprocess.check_output(["git", "show", f"{commit}:{name}"]))
        paths.append(path)
    return paths


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True)
    parser.add_argument("--golden-commit", default="307a8f5")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--replace", action="append", default=[],
                        help="a file that takes the place of the tree's file of the same name (a bad input)")
    options = parser.parse_args()

    # The checker refuses paths through a link and inputs in its own folder
    work = Path(options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # Both sides synthesized alone by the same script: the release's unit,
    # whose RTL the release proved against its netlist, and this tree's
    golden_rtl = release_files(options.golden_commit, work / "golden_rtl")
    # Units that had no clock gate in the release took no scan enable; their
    # copy gets it as an unread input, so that both sides have one port list
    source = work / "golden_rtl" / f"{options.unit}.sv"
    text = source.read_text()
    header = re.search(rf"module\s+{options.unit}\b.*?\);", text, re.S)
    if not header:
        sys.exit(f"{source}: no module {options.unit}")
    if not re.search(r"\bscan_en\b", header.group(0)):
        text, count = re.subn(r"(\n\s*input\s+logic\s+rst_n,)", r"\1\n  input  logic scan_en,", text, count=1)
        if count != 1:
            sys.exit(f"{source}: no rst_n port to add scan_en after")
        source.write_text(text)

    sdc = work / "unit.sdc"
    sdc.write_text("create_clock -name clk -period 8.0 [get_ports clk]\n")
    design = json.loads(Path("design.json").read_text())
    candidate_rtl = [Path(name).resolve() for name in design["files"]]
    for replacement in map(Path, options.replace):
        matches = [index for index, path in enumerate(candidate_rtl) if path.name == replacement.name]
        if len(matches) != 1:
            sys.exit(f"{replacement}: no single file of that name in design.json")
        candidate_rtl[matches[0]] = replacement.resolve()
    for side, files in (("golden", golden_rtl), ("candidate", candidate_rtl)):
        synthesis = ["gatesyn", "tools/synth.tcl", inputs / side, sdc] + files
        with open(work / f"synth_{side}.log", "w") as log:
            code = subprocess.run(list(map(str, synthesis)), stdout=log, stderr=subprocess.STDOUT,
                                  env={**os.environ, "SYNTH_TOP": options.unit}).returncode
        if code:
            sys.exit(f"synthesis failed, see {work / f'synth_{side}.log'}")

    # Register by register, each clock gate taken as its registers' enable
    job = [
        f"input_paths: ['in/golden/{options.unit}.v', 'in/candidate/{options.unit}.v']",
        f"verilog_design1_top: '{options.unit}'",
        f"verilog_design2_top: '{options.unit}'",
        f"liberty_files: {quoted(LIBRARIES)}",
        "registers: paired",
        # A register whose reset value is 1 is kept as its complement by a
        # reset flip-flop, on either side
        "polarity: either",
        "controls: plain",
        "clock_gates: as_enables",
        "clock: ['clk']",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    job.append("constants: {scan_en: 0}")
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode
    verdict = "PASS" if code == 0 else "FAIL"
    print(f"{verdict} unit_equivalence {options.unit}: eqcheck exit {code} against {options.golden_commit}"
          f" ({'equivalent' if code == 0 else 'not proved'}), {work / 'check.log'}", flush=True)
    sys.exit(code)


if __name__ == "__main__":
    main()
