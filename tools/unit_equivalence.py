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


ADDED_OUTPUTS = {("reg_bank", "starting"): "!settle[0]"}
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:\[[^\]]*\]\s*)?(\w+)\s*[,)]?", re.M)


def header(text, unit, path):
    match = re.search(rf"module\s+{unit}\b.*?\n\);", text, re.S)
    if not match:
        sys.exit(f"{path}: no module {unit}")
    return match


def ports_added(golden, candidate_path, unit):
    """Ports of the tree's unit that the release's unit lacks, in order."""
    old = {name for _, name in PORT.findall(header(golden, unit, "release").group(0))}
    new = PORT.findall(header(candidate_path.read_text(), unit, candidate_path).group(0))
    return [(direction, name) for direction, name in new if name not in old]


def add_port(text, declaration):
    """Add a port after rst_n in the module header."""
    text, count = re.subn(r"(\n\s*input\s+logic\s+rst_n,)", rf"\1\n  {declaration},", text, count=1)
    if count != 1:
        sys.exit(f"no rst_n port to add '{declaration}' after")
    return text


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
    parser.add_argument("--golden-patch", action="append", default=[],
                        help="a mend made since the release, applied to the release's RTL")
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
    # A mend of the function made since the release goes into the release's
    # copy too, so that the proof still compares clocking alone
    for patch in map(Path, options.golden_patch):
        targets = re.findall(r"^\+\+\+ b/\S*?([^/\s]+)$", patch.read_text(), re.M)
        if not targets:
            sys.exit(f"{patch}: names no file")
        for name in targets:
            code = subprocess.run(["patch", "--batch", "--silent", "--forward", str(work / "golden_rtl" / name),
                                   str(patch.resolve())]).returncode
            if code:
                sys.exit(f"{patch}: does not apply to the release's {name}")
        print(f"mend applied to the release's RTL: {patch}", flush=True)

    # Release 2.2 gave units ports that release 2.1's lack: the scan enable
    # and the core start window as unread inputs, and the register bank's
    # start window as an output of its existing settle[0] register. The
    # release's copy gets them, so that both sides have one port list.
    source = work / "golden_rtl" / f"{options.unit}.sv"
    text = source.read_text()
    added = ports_added(text, Path("rtl") / f"{options.unit}.sv", options.unit)
    for direction, name in added:
        if direction == "input":
            text = add_port(text, f"input  logic {name}")
        elif (options.unit, name) in ADDED_OUTPUTS:
            text = add_port(text, f"output logic {name}")
            end = text.rindex("endmodule")
            text = text[:end] + f"  assign {name} = {ADDED_OUTPUTS[(options.unit, name)]};\n\n" + text[end:]
        else:
            sys.exit(f"{options.unit}: output {name} is new and has no stand-in in the release")
    source.write_text(text)
    if added:
        print(f"ports added to the release's {options.unit}: {', '.join(name for _, name in added)}", flush=True)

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
    # The release's unit does not read the start window, so the checker
    # cannot take a gate that it opens for an enable under its control rule.
    # That rule looks for pulses on clocks alone; the full design, where the
    # window is the register bank's settle[0], is proved with the rule by
    # sign-off's equiv against release 2.1 (signoff/wfp_since21.toml).
    if ("input", "starting") in added:
        job.append("control_rule: off")
        print("control rule off: the release's unit does not read the start window", flush=True)
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode
    verdict = "PASS" if code == 0 else "FAIL"
    print(f"{verdict} unit_equivalence {options.unit}: eqcheck exit {code} against {options.golden_commit}"
          f" ({'equivalent' if code == 0 else 'not proved'}), {work / 'check.log'}", flush=True)
    sys.exit(code)


if __name__ == "__main__":
    main()
