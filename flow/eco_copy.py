#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_copy.py               Patched copy of the tree for a functional ECO
# ----------------------------------------------------------------------------
"""Copy the tracked files into a folder, apply the ECO's patches there, and
write a design description whose paths lead from the repository's root into
the copy, so that sign-off can judge the copy from the root."""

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


# The layout is made by the tree's own scripts, so a patch may change the
# design and its verification alone
PATCHED_FOLDERS = ("rtl/", "model/", "tb/", "tests/", "design.json")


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
        for name in patched_files(patch):
            if not name.startswith(PATCHED_FOLDERS):
                raise SystemExit(f"eco_copy: {patch} changes {name}, outside {', '.join(PATCHED_FOLDERS)}")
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


def rooted(prefix, value):
    if isinstance(value, list):
        return [rooted(prefix, item) for item in value]
    if value is None:
        return None
    return f"{prefix}/{value}"


# Every path of the description but the flow's, and the bench's case folder
# as a plusarg. The ECO's layout is made by the tree's own flow scripts and
# constraints, which the patches leave as they are.
def rooted_design(destination, output, case_folder):
    design = json.loads((destination / "design.json").read_text())
    prefix = destination.as_posix()
    for key in ("files", "inc", "spec", "model"):
        design[key] = rooted(prefix, design[key])
    for key in ("files", "inc", "data"):
        design["bench"][key] = rooted(prefix, design["bench"][key])
    cases = f"+cases={prefix}/{case_folder}"
    design["bench"]["plusargs"] = [f"{run} {cases}" for run in design["bench"]["plusargs"]]
    for path in design["files"] + design["bench"]["files"]:
        if not pathlib.Path(path).is_file():
            raise SystemExit(f"eco_copy: {path} is named by the design but missing")
    output.write_text(json.dumps(design, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--copy", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True, type=pathlib.Path)
    parser.add_argument("--cases", default="tests/cases")
    parser.add_argument("patches", nargs="*")
    arguments = parser.parse_args()

    if arguments.copy.is_absolute():
        raise SystemExit("eco_copy: the copy is named from the repository's root")
    copy_tree(arguments.copy)
    apply_patches(arguments.copy, arguments.patches)
    rooted_design(arguments.copy, arguments.design, arguments.cases)
    print(f"eco_copy: {len(arguments.patches)} patches applied in {arguments.copy}, "
          f"design in {arguments.design}")


if __name__ == "__main__":
    main()
