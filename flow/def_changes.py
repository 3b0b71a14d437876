#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# def_changes.py            Cells, nets and layers changed between layouts
# ----------------------------------------------------------------------------

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROUTE_START = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(\s+-?\d+)?\s*\)")
SECTIONS = {"COMPONENTS": "components", "NETS": "nets", "SPECIALNETS": "special", "PINS": "pins"}


def cut_layer(via):
    """The cut layer of a via, from its name."""
    match = re.match(r"(?i)^via(\d)_(\d)", via)
    if match:
        lower = int(match.group(1))
        return f"Via{lower}" if lower <= 4 else "TopVia1" if lower == 5 else "TopVia2"
    match = re.match(r"^(Via\d|TopVia\d)", via)
    if match:
        return match.group(1)
    match = re.match(r"^via(\d)Array$", via)
    if match:
        return f"Via{match.group(1)}"
    match = re.match(r"^viagen(\d)(\d)$", via)
    if match:
        lower = int(match.group(1))
        return f"Via{lower}" if lower <= 4 else "TopVia1" if lower == 5 else "TopVia2"
    raise SystemExit(f"def_changes: via {via} has no cut layer that its name gives")


def wiring(text, name):
    """The net's wiring as a multiset of (layer, element) for each layer."""
    layers = collections.defaultdict(collections.Counter)
    parts = ROUTE_START.split(text)
    # split keeps the ROUTED/FIXED keyword groups; pieces after them are statements
    statements = []
    for piece in parts[1:]:
        if piece is None or piece in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            continue
        statements.append(piece)
    for statement in statements:
        statement = re.sub(r"\+\s*(SHAPE|MASK|STYLE)\s+\S+", " ", statement.split(";")[0])
        statement = re.split(r"\s\+\s*[A-Z]", " " + statement)[0]
        tokens = statement.split()
        if not tokens:
            continue
        layer = tokens[0]
        rest = " ".join(tokens[1:])
        points = tuple(POINT.findall(rest))
        tail = POINT.sub(" ", rest).split()
        numbers = [token for token in tail if re.match(r"^-?\d+$", token)]
        names = [token for token in tail if not re.match(r"^-?\d+$", token) and token != "TAPER"]
        if names[:1] == ["RECT"]:
            layers[layer][("rect", rest)] += 1
            continue
        vias = names
        if len(vias) > 1 or not points:
            raise SystemExit(f"def_changes: unread wiring statement '{statement.strip()}' of net {name}")
        if vias:
            layers[cut_layer(vias[0])][("via", vias[0], points[-1], tuple(numbers))] += 1
        if len(points) > 1 or not vias:
            layers[layer][("segment", points, tuple(numbers))] += 1
    return layers


def sections(path):
    found = {key: {} for key in SECTIONS.values()}
    section = None
    current = None
    lines = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] in SECTIONS and len(words) >= 2 and words[-1] == ";":
                section = SECTIONS[words[0]]
                continue
            if words and words[0] == "END" and len(words) == 2 and words[1] in SECTIONS:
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
                found[section][current] = "".join(lines)
                current = None
    for key in ("components", "nets"):
        if not found[key]:
            raise SystemExit(f"def_changes: {path} has no {key}")
    return found


def components(texts, path):
    cells = {}
    for name, text in texts.items():
        match = COMPONENT.match(text.replace("\n", " "))
        placed = PLACEMENT.search(text)
        if match is None or placed is None:
            raise SystemExit(f"def_changes: unread component {name} in {path}")
        cells[name] = (match.group(2), placed.group(2, 3, 4))
    return cells


def connections(text):
    head = text.split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description="List what differs between two DEF files of one block.")
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--fill", default="sg13g2_fill_")
    parser.add_argument("--held", nargs="*", default=[],
                        help="layers on which nothing may differ; the script then fails on such a change, "
                             "a changed pin or any cell added, removed, resized or moved")
    arguments = parser.parse_args()

    start = sections(arguments.start)
    final = sections(arguments.final)
    start_cells = components(start["components"], arguments.start)
    final_cells = components(final["components"], arguments.final)

    added = sorted(name for name in final_cells if name not in start_cells)
    removed = sorted(name for name in start_cells if name not in final_cells)
    resized = sorted(name for name in final_cells
                     if name in start_cells and start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in final_cells
                   if name in start_cells and start_cells[name][1] != final_cells[name][1])

    def listing(title, names, cells):
        fill = [name for name in names if cells[name][0].startswith(arguments.fill)]
        print(f"{title:<20} {len(names) - len(fill):6d} cells, {len(fill):6d} fill")
        for name in names:
            master, (x, y, orient) = cells[name]
            print(f"  {name:<48} {master:<20} {x:>9} {y:>8} {orient}")

    listing("cells added", added, final_cells)
    listing("cells removed", removed, start_cells)
    listing("cells resized", resized, final_cells)
    listing("cells moved", moved, final_cells)

    changed_layers = collections.Counter()
    rerouted = []
    reconnected = []
    for kind in ("nets", "special"):
        names = sorted(set(start[kind]) | set(final[kind]))
        for name in names:
            before = start[kind].get(name, "")
            after = final[kind].get(name, "")
            if before == after:
                continue
            if kind == "nets" and connections(before) != connections(after):
                reconnected.append(name)
            old = wiring(before, name)
            new = wiring(after, name)
            layers = sorted(layer for layer in set(old) | set(new) if old.get(layer) != new.get(layer))
            if not layers and connections(before) == connections(after):
                continue
            for layer in layers:
                changed_layers[layer] += 1
            rerouted.append((("special " if kind == "special" else "") + name, layers))

    print(f"{'nets reconnected':<20} {len(reconnected):6d}")
    for name in reconnected:
        print(f"  {name}")
    print(f"{'nets rerouted':<20} {len(rerouted):6d}")
    for name, layers in rerouted:
        print(f"  {name:<48} {','.join(layers) if layers else 'pins only'}")
    print(f"{'layers changed':<20} {' '.join(f'{layer}:{count}' for layer, count in sorted(changed_layers.items())) or 'none'}")

    pins_changed = sorted(name for name in set(start["pins"]) | set(final["pins"])
                          if start["pins"].get(name) != final["pins"].get(name))
    print(f"{'pins changed':<20} {len(pins_changed):6d}")

    held = [layer for layer in arguments.held if changed_layers.get(layer)]
    failures = []
    cell_changes = len(added) + len(removed) + len(resized) + len(moved)
    if cell_changes:
        failures.append(f"{cell_changes} cells added, removed, resized or moved")
    if held:
        failures.append(f"held layers changed: {', '.join(held)}")
    if pins_changed:
        failures.append(f"{len(pins_changed)} pins changed")
    if arguments.held:
        if failures:
            print(f"FAIL def_changes: {'; '.join(failures)}")
            return 1
        print(f"PASS def_changes: no cell changed, no change on {', '.join(arguments.held)}, pins unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
