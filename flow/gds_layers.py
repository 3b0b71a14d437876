#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_layers.py             Layers in which two GDS files differ
# ----------------------------------------------------------------------------

import argparse
import collections
import sys

import klayout.db as db


def layer_names(map_file):
    names = {}
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 4 or words[0].startswith("#") or not words[2].isdigit():
                continue
            number, datatype = int(words[2]), int(words[3])
            if words[0] == "NAME":
                continue
            names.setdefault((number, 0), words[0])
    return names


def label(names, number, datatype):
    base = names.get((number, 0), f"{number}")
    suffix = {0: "", 2: ".pin", 25: ".text"}.get(datatype, f"/{datatype}")
    return f"{base}{suffix}" if (number, 0) in names else f"{number}/{datatype}"


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"gds_layers: {path} has {len(tops)} top cells")
    return layout, tops[0]


def shapes_by_layer(layout, cell):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        shapes = collections.Counter(str(shape.polygon if not shape.is_text() else shape.text)
                                     for shape in cell.shapes(index).each())
        if shapes:
            found[(info.layer, info.datatype)] = shapes
    return found


def instances(layout, cell):
    placed = collections.defaultdict(collections.Counter)
    for instance in cell.each_inst():
        placed[layout.cell(instance.cell_index).name][str(instance.cplx_trans)] += 1
    return placed


def cell_layers(layout, name):
    """Every layer that a cell or its children draw on."""
    cell = layout.cell(name)
    layers = set()
    for index in layout.layer_indexes():
        if not cell.bbox_per_layer(index).empty():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    return layers


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one block layer by layer.")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--map", required=True, help="the kit's stream layer map, for layer names")
    parser.add_argument("--allowed", nargs="*",
                        help="layer names that may differ; any other that differs fails")
    arguments = parser.parse_args()

    names = layer_names(arguments.map)
    first, first_top = read(arguments.first)
    second, second_top = read(arguments.second)
    if first_top.name != second_top.name:
        raise SystemExit(f"gds_layers: top cells {first_top.name} and {second_top.name}")

    differing = collections.Counter()
    reasons = collections.defaultdict(set)

    # Child cells: the kit's cells, the SRAMs and the vias
    first_cells = {cell.name for cell in first.each_cell() if cell.cell_index() != first_top.cell_index()}
    second_cells = {cell.name for cell in second.each_cell() if cell.cell_index() != second_top.cell_index()}
    for name in sorted(first_cells ^ second_cells):
        layout = first if name in first_cells else second
        for key in cell_layers(layout, name):
            differing[key] += 1
            reasons[key].add(f"cell {name} in one file only")
    for name in sorted(first_cells & second_cells):
        one = shapes_by_layer(first, first.cell(name))
        two = shapes_by_layer(second, second.cell(name))
        for key in set(one) | set(two):
            if one.get(key) != two.get(key):
                differing[key] += 1
                reasons[key].add(f"cell {name} drawn otherwise")

    # Instances in the top cell: a changed placement counts on every layer
    # of its cell, so a moved via shows on its metals and cut
    placed_first = instances(first, first_top)
    placed_second = instances(second, second_top)
    instance_changes = 0
    for name in sorted(set(placed_first) | set(placed_second)):
        one = placed_first.get(name, collections.Counter())
        two = placed_second.get(name, collections.Counter())
        if one == two:
            continue
        changed = sum(((one - two) + (two - one)).values())
        instance_changes += changed
        layout = first if name in first_cells else second
        for key in cell_layers(layout, name):
            differing[key] += changed
            reasons[key].add(f"instances of {name}")

    # The top cell's own shapes: wires, pins and labels
    one = shapes_by_layer(first, first_top)
    two = shapes_by_layer(second, second_top)
    for key in set(one) | set(two):
        before = one.get(key, collections.Counter())
        after = two.get(key, collections.Counter())
        if before != after:
            differing[key] += sum(((before - after) + (after - before)).values())
            reasons[key].add("wires of the top cell")

    every = set(one) | set(two)
    for layout in (first, second):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            every.add((info.layer, info.datatype))

    print(f"{'layer':<16} {'gds':>7}  {'shapes':>8}  differs in")
    for key in sorted(every):
        name = label(names, *key)
        count = differing.get(key, 0)
        where = ", ".join(sorted(reasons[key]))[:80] if count else "equal"
        print(f"{name:<16} {key[0]:>4}/{key[1]:<2}  {count:8d}  {where}")
    changed = [label(names, *key) for key in sorted(differing)]
    print(f"layers that differ: {' '.join(changed) if changed else 'none'}")
    print(f"top-cell instances that differ: {instance_changes}")

    if arguments.allowed is not None:
        outside = [name for name in changed if name.split(".")[0].split("/")[0] not in arguments.allowed]
        if outside:
            print(f"FAIL gds_layers: {', '.join(outside)} differ outside {', '.join(arguments.allowed)}")
            return 1
        print("PASS gds_layers: " + (f"the files differ only in {', '.join(changed)}" if changed else "the files are equal on every layer"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
