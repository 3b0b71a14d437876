#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_copy.py               Patched copy of the tree for a part or ECO
# ----------------------------------------------------------------------------
"""Copy the tracked files into a folder, apply the patches there, generate
the part's cases with the patched generators, and write a design description
whose paths lead from the repository's root into the copy, so that sign-off
can judge the copy from the root."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys


def tracked_files():
    result = subprocess.run(["git", "ls-files", "-z"], check=True, capture_output=True)
    return [name for name in result.stdout.decode().split("\0") if name]


def copy_tree(destination):
    if destination.exists():
        shutil.rmtree(destination)
    for name in tracked_files():
        source = pathlib.Path(name)
        if not source.is_file():
            continue
        target = destination / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target, follow_symlinks=False)


# The layout is made by the tree's own scripts, so a patch changes the design
# and its verification alone. The end of a patch's name says which part.
PATCH_SCOPES = {
    "rtl":   ("rtl/",),
    "model": ("model/", "tests/gen_cases.py"),
    "bench": ("tb/", "tests/"),
}


def patch_scope(patch):
    kind = pathlib.Path(patch).stem.rsplit("_", 1)[-1]
    if kind not in PATCH_SCOPES:
        raise SystemExit(f"eco_copy: {patch} is not named *_rtl, *_model or *_bench")
    return PATCH_SCOPES[kind]


def patched_files(patch):
    names = []
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ "):
                name = line.split()[1]
                names.append(name[2:] if name.startswith("b/") else name)
    if not names:
        raise SystemExit(f"eco_copy: {patch} changes no file")
    return names


def apply_patches(destination, patches):
    for patch in patches:
        scope = patch_scope(patch)
        for name in patched_files(patch):
            if not name.startswith(scope):
                raise SystemExit(f"eco_copy: {patch} changes {name}, outside {', '.join(scope)}")
        with open(patch, "rb") as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch",
                                     "-d", str(destination)],
                                    stdin=handle, capture_output=True, text=True)
        sys.stdout.write(result.stdout)
        if result.returncode != 0:
            sys.stderr.write(result.stderr)
            raise SystemExit(f"eco_copy: {patch} does not apply")
        rejects = list(destination.rglob("*.rej"))
        if rejects:
            raise SystemExit(f"eco_copy: {patch} left {rejects[0]}")


# Both generators write into the copy's case folder, side by side
CASE_GENERATORS = ("tests/gen_cases.py", "tests/gen_kernel_edge.py")


def generate_cases(destination, case_folder, part, log_folder):
    runs = []
    for generator in CASE_GENERATORS:
        log = open(log_folder / f"{pathlib.Path(generator).stem}.log", "w")
        command = [sys.executable, generator, "--part", str(part), "--out", case_folder]
        runs.append((generator, log, subprocess.Popen(command, cwd=destination, stdout=log,
                                                      stderr=subprocess.STDOUT)))
    failed = []
    for generator, log, run in runs:
        if run.wait() != 0:
            failed.append(f"{generator} (see {log.name})")
        log.close()
    if failed:
        raise SystemExit(f"eco_copy: {', '.join(failed)} failed")


def rooted(prefix, value):
    if isinstance(value, list):
        return [rooted(prefix, item) for item in value]
    if value is None:
        return None
    return f"{prefix}/{value}"


# Every path of the description but the flow's, and the bench's case folder
# as a plusarg. The layout is made by the tree's own flow scripts and
# constraints, which the patches leave as they are.
def rooted_design(source, destination, output, case_folder, defines):
    design = json.loads(source.read_text())
    prefix = destination.as_posix()
    for key in ("files", "inc", "spec", "model"):
        design[key] = rooted(prefix, design[key])
    for key in ("files", "inc", "data"):
        design["bench"][key] = rooted(prefix, design["bench"][key])
    cases = f"+cases={prefix}/{case_folder}"
    design["bench"]["plusargs"] = [f"{run} {cases}" for run in design["bench"]["plusargs"]]
    if defines:
        design["defines"] = dict(defines)
        design["bench"]["defines"] = dict(defines)
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"eco_copy: {path} is named by the design but missing")
    output.write_text(json.dumps(design, indent=2) + "\n")


def define(text):
    name, _, value = text.partition("=")
    if not name or not value:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=VALUE")
    return name, value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--source", type=pathlib.Path, default=pathlib.Path("design.json"),
                        help="design description to root in the copy, with the grade's clock")
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("--part", type=int, help="regenerate the cases for this part")
    parser.add_argument("--define", type=define, action="append", default=[],
                        help="Verilog define of the design and bench, as NAME=VALUE")
    parser.add_argument("patches", nargs="*")
    arguments = parser.parse_args()

    if arguments.copy.is_absolute():
        raise SystemExit("eco_copy: the copy is named from the repository's root")
    copy_tree(arguments.copy)
    apply_patches(arguments.copy, arguments.patches)
    if arguments.part is not None:
        generate_cases(arguments.copy, arguments.cases, arguments.part, arguments.design.parent)
    rooted_design(arguments.source, arguments.copy, arguments.design, arguments.cases,
                  arguments.define)
    print(f"eco_copy: {len(arguments.patches)} patches applied in {arguments.copy}, "
          f"design in {arguments.design}")


if __name__ == "__main__":
    main()
