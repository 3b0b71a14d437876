#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# top_metal2.py             TopMetal2 left empty, and its wide-line spacing
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as db

# The kit's TM2.bR: lines at least this far apart where one is wider than
# the width and they run side by side for longer than the run, in um
SPACE_UM = 5.0
WIDE_UM = 5.0
RUN_UM = 50.0

SHOWN_SHAPES = 40


def fail(text):
    print(f"FAIL top_metal2: {text}")
    sys.exit(1)


def map_layers(path, name):
    """GDS layer and datatype pairs of a layer name in a stream layer map."""
    pairs = set()
    drawing = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if len(words) != 4 or line.startswith("#"):
                continue
            layer_name, kinds, number, datatype = words
            if layer_name == "NAME" and kinds.split("/")[0] == name or layer_name == name:
                pairs.add((int(number), int(datatype)))
                if layer_name == name and "NET" in kinds.split(","):
                    drawing = (int(number), int(datatype))
    return pairs, drawing


def main():
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT names no kit folder")
    kit_map = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
    parser = argparse.ArgumentParser(description="TopMetal2 shapes and the TM2.bR spacing of a GDS")
    parser.add_argument("gds")
    parser.add_argument("--layer-map", default=kit_map)
    options = parser.parse_args()

    # ------------------------------------------------------------------------
    # Layers from the kit's map
    # ------------------------------------------------------------------------

    if not os.path.isfile(options.layer_map):
        fail(f"cannot run: no layer map {options.layer_map}")
    metal_pairs, metal_drawing = map_layers(options.layer_map, "TopMetal2")
    via_pairs, _ = map_layers(options.layer_map, "TopVia2")
    if not metal_pairs or metal_drawing is None or not via_pairs:
        fail(f"cannot run: TopMetal2 or TopVia2 is missing from {options.layer_map}")

    # Every datatype of these layer numbers counts, pins, labels and fill too.
    # A TopVia2 shape counts as well, since it lands on TopMetal2.
    numbers = {number: "TopMetal2" for number, _ in metal_pairs}
    numbers.update({number: "TopVia2" for number, _ in via_pairs})
    print(f"Layer map {options.layer_map}: TopMetal2 on "
          f"{', '.join(f'{n}/{d}' for n, d in sorted(metal_pairs))}, drawing {metal_drawing[0]}/{metal_drawing[1]}; "
          f"TopVia2 on {', '.join(f'{n}/{d}' for n, d in sorted(via_pairs))}")

    # ------------------------------------------------------------------------
    # Shapes on TopMetal2 and TopVia2
    # ------------------------------------------------------------------------

    if not os.path.isfile(options.gds):
        fail(f"cannot run: no GDS {options.gds}")
    layout = db.Layout()
    try:
        layout.read(options.gds)
    except RuntimeError as error:
        fail(f"cannot run: {error}")
    tops = layout.top_cells()
    if not tops:
        fail(f"cannot run: {options.gds} has no top cell")
    dbu = layout.dbu
    print(f"GDS {options.gds}: top cell {', '.join(top.name for top in tops)}, "
          f"{layout.cells()} cells, {layout.layers()} layers, dbu {dbu} um")

    found = []
    for top in tops:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in numbers:
                continue
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                box = shapes.shape().bbox().transformed(shapes.trans())
                found.append((numbers[info.layer], info.layer, info.datatype,
                              layout.cell(shapes.cell_index()).name, box))
                shapes.next()
    print(f"Shapes on TopMetal2 or TopVia2: {len(found)}")
    for layer_name, number, datatype, cell, box in found[:SHOWN_SHAPES]:
        print(f"  {layer_name:9s} {number}/{datatype:<3d} in {cell:24s} "
              f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
    if len(found) > SHOWN_SHAPES:
        print(f"  and {len(found) - SHOWN_SHAPES} more")

    # ------------------------------------------------------------------------
    # TM2.bR on the drawing layer
    # ------------------------------------------------------------------------

    metal = db.Region()
    drawing_index = layout.find_layer(*metal_drawing)
    if drawing_index is not None:
        for top in tops:
            metal.insert(top.begin_shapes_rec(drawing_index))
    metal.merge()

    # An opening by half the width keeps the lines wider than the width
    half_width = round(WIDE_UM / 2 / dbu)
    wide = metal.sized(-half_width).sized(half_width)
    space = round(SPACE_UM / dbu)
    run = round(RUN_UM / dbu) + 1
    # Shielding is off, because a wide line's own edge in the wide layer would
    # otherwise shield it from its neighbour. Two wide lines are then found
    # once from each side, so the gaps are counted as merged areas.
    pairs = metal.separation_check(wide, space, metrics=db.Metrics.Projection, min_projection=run,
                                   shielded=False)
    gaps = pairs.polygons().merged()
    print(f"TM2.bR: {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM} um, "
          f"{gaps.count()} gaps under {SPACE_UM} um over more than {RUN_UM} um")
    for pair in list(pairs.each())[:SHOWN_SHAPES]:
        box = pair.bbox()
        print(f"  TM2.bR {pair.distance() * dbu:.3f} um at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
              f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")

    # ------------------------------------------------------------------------
    # Verdict
    # ------------------------------------------------------------------------

    summary = (f"{len(found)} shapes on TopMetal2 or TopVia2, {gaps.count()} TM2.bR violations "
               f"in {os.path.basename(options.gds)}")
    if found or gaps.count():
        fail(f"{summary}; the block must draw nothing on TopMetal2")
    print(f"PASS top_metal2: {summary}")


if __name__ == "__main__":
    main()
