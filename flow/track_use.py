#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# track_use.py              Routed track use by tile and layer from a DEF
# ----------------------------------------------------------------------------

import argparse
import collections
import pathlib
import re
import sys

PITCH = {"Metal2": 0.48, "Metal3": 0.42, "Metal4": 0.48, "Metal5": 0.42}
HORIZONTAL = {"Metal3", "Metal5"}
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")


def fail(message):
    print(f"FAIL track_use: {message}")
    sys.exit(1)


# Length of signal wire on each layer within each square tile, in um
def wire_use(path, tile):
    use = collections.defaultdict(float)
    unit = None
    in_nets = False
    segments = 0
    with path.open() as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                unit = float(line.split()[3])
            elif line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if not in_nets:
                continue
            match = re.search(r"(?:ROUTED|NEW)\s+(\S+)\s+(.*)", line)
            if not match or match.group(1) not in PITCH:
                continue
            if unit is None:
                fail(f"{path} gives no distance unit before its nets")
            layer = match.group(1)
            points, last = [], None
            for x, y in POINT.findall(match.group(2).split("RECT")[0]):
                last = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)) if last else (int(x), int(y))
                points.append(last)
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                horizontal = layer in HORIZONTAL
                if (y1 != y2) if horizontal else (x1 != x2):
                    continue
                low, high = sorted((x1, x2) if horizontal else (y1, y2))
                low, high, across = low / unit, high / unit, (y1 if horizontal else x1) / unit
                index = int(low // tile)
                while low < high:
                    edge = min(high, (index + 1) * tile)
                    key = (layer, index, int(across // tile)) if horizontal else (layer, int(across // tile), index)
                    use[key] += edge - low
                    low, index = edge, index + 1
                segments += 1
    if segments == 0:
        fail(f"{path} holds no routed signal wire")
    return use


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=pathlib.Path)
    parser.add_argument("--tile", type=float, default=28.8, help="tile edge in um")
    parser.add_argument("--window", type=float, nargs=4, metavar=("X0", "X1", "Y0", "Y1"), required=True)
    parser.add_argument("--layers", nargs="+", default=["Metal3", "Metal5"])
    arguments = parser.parse_args()
    if not arguments.def_file.is_file():
        fail(f"no DEF {arguments.def_file}")
    for layer in arguments.layers:
        if layer not in PITCH:
            fail(f"no routing layer {layer}")

    use = wire_use(arguments.def_file, arguments.tile)
    capacity = {layer: arguments.tile * arguments.tile / pitch for layer, pitch in PITCH.items()}
    x0, x1, y0, y1 = arguments.window
    columns = range(int(x0 // arguments.tile), int(x1 // arguments.tile) + 1)
    rows = range(int(y1 // arguments.tile), int(y0 // arguments.tile) - 1, -1)
    for layer in arguments.layers:
        print(f"{layer}: tracks used in each {arguments.tile} um tile, percent, rows from the north")
        print("y \\ x  " + " ".join(f"{column * arguments.tile:5.0f}" for column in columns))
        for row in rows:
            print(f"{row * arguments.tile:5.0f}  " + " ".join(
                f"{100 * use[(layer, column, row)] / capacity[layer]:5.0f}" for column in columns))
        print()
    for layer in PITCH:
        values = sorted(100 * length / capacity[layer] for (name, _, _), length in use.items() if name == layer)
        print(f"{layer}: {len(values)} tiles, median {values[len(values) // 2]:.0f}%, "
              f"99th percentile {values[99 * len(values) // 100]:.0f}%, largest {values[-1]:.0f}%")


if __name__ == "__main__":
    main()
