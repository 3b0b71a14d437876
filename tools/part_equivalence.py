#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# part_equivalence.py       125 MHz part against release 2.2, final netlists
# ----------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from equivalence import (CLOCKS, CONNECTION, INSTANCE, LIBRARIES, quoted,  # noqa: E402
                         without_scan_output, without_spares)

# Bits of RANGE_SCALE that the part stores as the complement of release 2.2's
PART_BITS = (1, 4, 6, 8, 9, 10, 11, 12, 13, 14)
RANGE_SCALE = re.compile(r"\\?u_reg_bank\.range_scale\[(\d+)\]\$_DFFE_PP[01]P_")
SCAN_FLOP = re.compile(r"sg13g2_sdfrbpq_\d")
FLOP_PINS = {"Q", "CLK", "RESET_B", "SCD", "D", "SCE"}


def spelled(net):
    return net + " " if net.startswith("\\") else net


def complement_view(text, with_preset):
    """Turn the ten flip-flops of the part so that each holds release 2.2's value.

    Data and scan inputs go through an inverter and the output comes from Q_N.
    With with_preset the flop presets where the part's clears, which is the
    part exactly. Without it the flop clears as release 2.2's does.

    The checker's own "polarity: either" would pair them as complements, but it
    wants "controls: plain", which the test-mode clock and reset muxes and the
    lane reset synchronizers (cleared by two inputs) do not meet.
    """
    pieces, last, found = [], 0, {}
    for match in INSTANCE.finditer(text):
        master, name = match.group(1), match.group(2).strip()
        bit = RANGE_SCALE.fullmatch(name)
        if not bit or int(bit.group(1)) not in PART_BITS:
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
        if not SCAN_FLOP.fullmatch(master) or set(pins) != FLOP_PINS:
            sys.exit(f"FAIL part_equivalence: {name} is {master} with pins {sorted(pins)}, "
                     "not release 2.2's scan flip-flop")
        index = int(bit.group(1))
        data, scan = f"range_scale_view_d{index}", f"range_scale_view_scd{index}"
        cells = [
            f" sg13g2_inv_1 range_scale_view_dinv{index} (.A({spelled(pins['D'])}), .Y({data}));\n",
            f" sg13g2_inv_1 range_scale_view_scdinv{index} (.A({spelled(pins['SCD'])}), .Y({scan}));\n",
        ]
        common = (f".Q_N({spelled(pins['Q'])}), .CLK({spelled(pins['CLK'])}), .SCD({scan}), .D({data}), "
                  f".SCE({spelled(pins['SCE'])})")
        if with_preset:
            cells.append(f" sg13g2_sdfbbp_1 {spelled(name)} ({common}, "
                         f".RESET_B(1'b1), .SET_B({spelled(pins['RESET_B'])}));\n")
        else:
            cells.append(f" sg13g2_sdfrbp_1 {spelled(name)} ({common}, .RESET_B({spelled(pins['RESET_B'])}));\n")
        pieces += [text[last:match.start()], "".join(cells)]
        last = match.end()
        found[index] = name
    pieces.append(text[last:])
    if sorted(found) != sorted(PART_BITS):
        sys.exit(f"FAIL part_equivalence: range_scale flip-flops found for bits {sorted(found)}")

    text = "".join(pieces)
    header = text.index(";", text.index("module wfp")) + 1
    wires = "".join(f"\n  wire range_scale_view_d{index};\n  wire range_scale_view_scd{index};"
                    for index in PART_BITS)
    return text[:header] + wires + text[header:]


def run_job(folder, golden, part, options):
    inputs = folder / "in"
    inputs.mkdir(parents=True)
    (inputs / "golden.v").write_text(golden)
    (inputs / "part.v").write_text(part)
    job = [
        "input_paths: ['in/golden.v', 'in/part.v']",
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
        "max_reported_differences: 64",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")
    try:
        code = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder,
                              timeout=options.wall + 300).returncode
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, {}, f"{folder.name}: the checker did not run ({error})"
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        return code, {}, f"{folder.name}: exit {code}, no report ({error})"
    if report.get("exit_code") != code:
        return code, report, f"{folder.name}: exit {code}, report says {report.get('exit_code')}"
    return code, report, ""


def judge_next_state(code, report):
    """The view that clears like release 2.2: a certified pass, no register turned."""
    registers = report.get("registers") or {}
    comparison = report.get("comparison") or {}
    diagnosis = report.get("diagnosis") or {}
    opened = report.get("opened") or [[], []]
    problems = []
    if code != 0 or report.get("verdict") != "EQUIVALENT" or report.get("end") != "pass":
        problems.append(f"exit {code}, {report.get('verdict')}: {report.get('why')}")
    if not str(report.get("claim", "")).startswith("the Lean checker accepted the certificate of mode strict"):
        problems.append("no accepted certificate of mode strict")
    if comparison.get("differences_found") != 0 or comparison.get("sat_result") != "UNSAT":
        problems.append(f"{comparison.get('differences_found')} differences, {comparison.get('sat_result')}")
    if registers and (registers.get("turned_count") != 0 or registers.get("turned")):
        problems.append(f"{registers.get('turned_count')} registers paired as complements by the checker")
    left = [name for side in opened for name in side if RANGE_SCALE.fullmatch(name)]
    if left:
        problems.append(f"range_scale without partner: {', '.join(left)}")
    differing = diagnosis.get("failing_found", comparison.get("differences_found"))
    return problems, (f"next states with the ten as complements: exit {code}, "
                      f"{comparison.get('compare_points_compared', 0)} points, {differing} differ, "
                      f"{registers.get('paired', 'no')} registers paired")


def judge_reset_state(code, report):
    """The exact view: only the clear and preset of the ten may differ."""
    diagnosis = report.get("diagnosis") or {}
    comparison = report.get("comparison") or {}
    failing = diagnosis.get("failing") or []
    problems, points, others = [], set(), 0
    if code != 1 or report.get("verdict") != "NOT-EQUIVALENT" or report.get("end") != "fail":
        problems.append(f"exit {code}, {report.get('verdict')}, not the expected difference: {report.get('why')}")
    if diagnosis.get("undecided") != 0 or diagnosis.get("failing_found") != len(failing):
        problems.append(f"diagnosis lists {len(failing)} of {diagnosis.get('failing_found')} points, "
                        f"{diagnosis.get('undecided')} undecided")
    expected_values = {"clear": [1, 0], "preset": [0, 1]}
    for point in failing:
        name, _, kind = str(point.get("golden", "")).rpartition(":")
        bit = RANGE_SCALE.fullmatch(name)
        if (not bit or int(bit.group(1)) not in PART_BITS or point.get("candidate") != point.get("golden")
                or point.get("values") != expected_values.get(kind)):
            problems.append(f"differs at {point.get('golden')} (values {point.get('values')})")
            others += 1
            continue
        points.add((int(bit.group(1)), kind))
    for difference in comparison.get("differences") or []:
        name, _, kind = str(difference.get("golden", "")).rpartition(":")
        bit = RANGE_SCALE.fullmatch(name)
        if not bit or int(bit.group(1)) not in PART_BITS or kind not in ("clear", "preset", "clear or preset"):
            problems.append(f"compare point {difference.get('golden')} differs")
    missing = sorted({(bit, kind) for bit in PART_BITS for kind in ("clear", "preset")} - points)
    if missing:
        problems.append("reset states not seen to differ: "
                        + ", ".join(f"range_scale[{bit}]:{kind}" for bit, kind in missing))
    return problems, (f"reset states: exit {code}, {len(points)} of {2 * len(PART_BITS)} clear and preset "
                      f"points of the ten differ, {others} other points differ")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--golden", required=True, help="release 2.2's final netlist")
    parser.add_argument("--final", required=True, help="the part's final netlist")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--wall", type=int, default=1800)
    options = parser.parse_args()

    # The checker refuses paths through a link and inputs in its own folder
    work = Path(options.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)
    for path in (options.golden, options.final):
        if not Path(path).is_file():
            print(f"FAIL part_equivalence: no netlist {path}", flush=True)
            sys.exit(1)

    # Copies without scan output and unused spares, on both sides alike
    texts = {}
    for side, source in (("golden", options.golden), ("part", options.final)):
        try:
            without_scan_output(Path(source), work / f"{side}.v")
        except SystemExit as error:
            print(f"FAIL part_equivalence: {error}", flush=True)
            sys.exit(1)
        texts[side], dropped, bypassed = without_spares((work / f"{side}.v").read_text())
        (work / f"{side}.v").unlink()
        print(f"spare cells left out of the {side} netlist: {dropped}, {bypassed} of them flip-flops", flush=True)

    # Two views of the part, each with the ten flip-flops turned to hold release
    # 2.2's value. The first clears them as release 2.2 does, so every next
    # state must be proved. The second presets them, as the part in fact
    # resets, so their clear and preset alone must differ.
    results = []
    for folder, with_preset, judge in (("next_state", False, judge_next_state),
                                       ("reset_state", True, judge_reset_state)):
        code, report, error = run_job(work / folder, texts["golden"],
                                      complement_view(texts["part"], with_preset), options)
        if error:
            results.append(([error], f"{folder}: no answer"))
            continue
        problems, summary = judge(code, report)
        wall = (report.get("resources") or {}).get("wall_s") or 0
        results.append((problems, f"{summary}, {wall:.1f} s"))

    summary = "; ".join(text for _, text in results)
    problems = [problem for found, _ in results for problem in found]
    if problems:
        print(f"FAIL part_equivalence: {summary}; " + "; ".join(problems[:6])
              + (f"; and {len(problems) - 6} more" if len(problems) > 6 else ""), flush=True)
        sys.exit(1)
    print(f"PASS part_equivalence: {summary}; {work}", flush=True)


if __name__ == "__main__":
    main()
