#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# since21_equivalence.py    Final netlist against release 2.1's netlist
# ----------------------------------------------------------------------------

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from equivalence import CLOCKS, LIBRARIES, quoted, without_scan_output, without_spares  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="release 2.1's synthesized netlist")
    parser.add_argument("--final", required=True, help="netlist of the layout")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    options = parser.parse_args()

    # The checker refuses paths through a link and inputs in its own folder
    work = Path(options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "in"
    inputs.mkdir(parents=True)

    # Scan output ports and unused spare cells are all that the layout adds
    # beyond clock gates, their copies, scan flip-flops and repair cells
    without_scan_output(Path(options.golden), inputs / "golden.v")
    without_scan_output(Path(options.final), inputs / "final.v")
    text, dropped, bypassed = without_spares((inputs / "final.v").read_text())
    (inputs / "final.v").write_text(text)
    print(f"spare cells left out of the final netlist: {dropped}, {bypassed} of them flip-flops", flush=True)

    job = [
        "input_paths: ['in/golden.v', 'in/final.v']",
        "verilog_design1_top: 'wfp'",
        "verilog_design2_top: 'wfp'",
        f"liberty_files: {quoted(LIBRARIES)}",
        "registers: paired",
        "clock_gates: as_enables",
        "cloned_gates: allow",
        f"clock: {quoted(CLOCKS)}",
        "constants: {scan_en: 0}",
        "control_rule: off",
        f"budget_wall_s: {options.wall}",
        f"threads: {options.threads}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")
    code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work).returncode
    verdict = "PASS" if code == 0 else "FAIL"
    print(f"{verdict} since21_equivalence: eqcheck exit {code} "
          f"({'equivalent' if code == 0 else 'not proved'}), {work / 'check.log'}", flush=True)
    sys.exit(code)


if __name__ == "__main__":
    main()
