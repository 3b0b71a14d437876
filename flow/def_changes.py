#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_changes.py            Cells and nets changed between two layouts
# ----------------------------------------------------------------------------
"""Compare the components and the routed nets of two DEF files of one block
and list the cells added, removed, resized and moved, fill apart, and every
net whose wiring differs."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def sections(path):
    components = {}
    nets = {}
    section = None
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                section = "components"
                continue
            if line.startswith("NETS "):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            if line.lstrip().startswith("- "):
                current = line.split()[1]
                lines = [line]
            else:
                lines.append(line)
            if current is not None and line.rstrip().endswith(";"):
                text = "".join(lines)
                if section == "components":
                    match = COMPONENT.match(text.replace("\n", " "))
                    placed = PLACEMENT.search(text)
                    if match is None or placed is None:
                        raise SystemExit(f"def_changes: unread component {current} in {path}")
                    components[current] = (match.group(2), placed.group(2, 3, 4))
                else:
                    nets[current] = text
                current = None
    if not components or not nets:
        raise SystemExit(f"def_changes: {path} has no components or no nets")
    return components, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--fill", default="sg13g2_fill_")
    arguments = parser.parse_args()

    start_cells, start_nets = sections(arguments.start)
    final_cells, final_nets = sections(arguments.final)

    def is_fill(master):
        return master.startswith(arguments.fill)

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    resized = sorted(name for name in final_cells
                     if name in start_cells and start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in final_cells
                   if name in start_cells and start_cells[name][1] != final_cells[name][1])
    rerouted = sorted(name for name in final_nets
                      if name not in start_nets or start_nets[name] != final_nets[name])
    lost_nets = sorted(name for name in start_nets if name not in final_nets)

    def listing(title, names, cells):
        logic = [name for name in names if not is_fill(cells[name][0])]
        fill = [name for name in names if is_fill(cells[name][0])]
        print(f"{title:<16} {len(logic):6d} cells, {len(fill):6d} fill")
        for name in logic:
            master, (x, y, orient) = cells[name]
            print(f"  {name:<44} {master:<20} {x:>9} {y:>8} {orient}")
        for name in fill:
            print(f"  {name:<44} {cells[name][0]}")

    listing("cells added", added, final_cells)
    listing("cells removed", removed, start_cells)
    listing("cells resized", resized, final_cells)
    listing("cells moved", moved, final_cells)
    print(f"{'nets rerouted':<16} {len(rerouted):6d}")
    for name in rerouted:
        print(f"  {name}{'' if name in start_nets else '  (new)'}")
    print(f"{'nets removed':<16} {len(lost_nets):6d}")
    for name in lost_nets:
        print(f"  {name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
