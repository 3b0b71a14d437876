#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_top_metal2.py        Small GDS cases for the TopMetal2 check
# ----------------------------------------------------------------------------

import os
import sys

import klayout.db as db

# GDS layer and datatype pairs of the kit
METAL1 = (8, 0)
TOP_METAL1 = (126, 0)
TOP_METAL2 = (134, 0)


def write_case(folder, name, rectangles):
    """One top cell with the given rectangles, in um: (layer, x0, y0, x1, y1)."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("wfp")
    for layer, x0, y0, x1, y1 in rectangles:
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    path = os.path.join(folder, f"{name}.gds")
    layout.write(path)
    print(path)


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else "."
    os.makedirs(folder, exist_ok=True)

    # A block as it must be: cells and straps below TopMetal2 only
    clean = [(METAL1, 0, 0, 100, 0.44), (TOP_METAL1, 20, 0, 26, 200), (TOP_METAL1, 100, 0, 106, 200)]
    write_case(folder, "clean", clean)

    # A 6 um strap and a 2 um line 4 um away beside it for 60 um: TM2.bR
    write_case(folder, "close", clean + [(TOP_METAL2, 0, 0, 6, 100), (TOP_METAL2, 10, 20, 12, 80)])

    # Two 6 um straps 3 um apart, one gap
    write_case(folder, "straps", clean + [(TOP_METAL2, 0, 0, 6, 100), (TOP_METAL2, 9, 0, 15, 100)])

    # One strap folded back on itself, its legs 4 um apart for 60 um
    write_case(folder, "notch", clean + [(TOP_METAL2, 0, 0, 6, 70), (TOP_METAL2, 10, 0, 16, 70),
                                         (TOP_METAL2, 0, 0, 16, 10)])

    # The same lines 5 um apart, or side by side for only 40 um: shapes on
    # TopMetal2, but no TM2.bR
    write_case(folder, "spaced", clean + [(TOP_METAL2, 0, 0, 6, 100), (TOP_METAL2, 11, 20, 13, 80),
                                          (TOP_METAL2, 40, 0, 46, 100), (TOP_METAL2, 50, 30, 52, 70)])


if __name__ == "__main__":
    main()
