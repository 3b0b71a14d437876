#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_openings.py      Pin openings in the abstract's obstructions
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

SCALE = 1000
MARKER = "# Pin openings cut by flow/abstract_openings.py"


def fail(message):
    print(f"FAIL abstract_openings: {message}")
    sys.exit(1)


def dbu(text):
    return round(float(text) * SCALE)


def um(value):
    return f"{value / SCALE:.3f}".rstrip("0").rstrip(".")


# ============================================================================
# Abstract
# ============================================================================

PIN_KEYWORDS = ("DIRECTION", "USE", "SHAPE", "ANTENNA")


def read_shapes(lines, where):
    """[(layer, rect)] of LAYER and RECT lines up to END."""
    shapes = []
    layer = None
    for line in lines:
        words = line.replace(";", " ; ").split()
        if words[:1] == ["LAYER"] and words[2:] == [";"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and words[5:] == [";"] and layer:
            shapes.append((layer, tuple(dbu(value) for value in words[1:5])))
        else:
            fail(f"cannot read '{line.strip()}' in {where}")
    return shapes


def read_abstract(path):
    """Size, pins {name: (use, [(layer, rect)])} and obstructions [(layer, rect)]."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1$", text, re.M | re.S)
    if not macro:
        fail(f"no macro in {path}")
    body = macro.group(2).splitlines()
    size = None
    pins = {}
    obstructions = None
    index = 0
    while index < len(body):
        words = body[index].split()
        index += 1
        if not words:
            continue
        if words[0] in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
            continue
        if words[0] == "SIZE":
            size = (dbu(words[1]), dbu(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            use = "SIGNAL"
            shapes = []
            while index < len(body) and body[index].split() != ["END", name]:
                words = body[index].split()
                index += 1
                if words[:1] == ["PORT"]:
                    start = index
                    while body[index].split() != ["END"]:
                        index += 1
                    shapes += read_shapes(body[start:index], f"pin {name}")
                    index += 1
                elif words[:1] == ["USE"]:
                    use = words[1]
                elif not words or not words[0].startswith(PIN_KEYWORDS):
                    fail(f"cannot read '{' '.join(words)}' in pin {name}")
            index += 1
            pins[name.replace("\\", "")] = (use, shapes)
        elif words[0] == "OBS":
            start = index
            while body[index].split() != ["END"]:
                index += 1
            obstructions = read_shapes(body[start:index], "the obstructions")
            index += 1
        else:
            fail(f"cannot read '{' '.join(words)}' in macro {macro.group(1)}")
    if not size or not pins or obstructions is None:
        fail(f"{path} lacks its size, pins or obstructions")
    return {"name": macro.group(1), "size": size, "pins": pins, "obstructions": obstructions,
            "text": text}


def min_spacing(tech_lef, layer):
    """Least spacing of a routing layer, the first entry of its table."""
    text = open(tech_lef).read()
    section = re.search(rf"^LAYER {layer}\s*$(.*?)^END {layer}", text, re.M | re.S)
    if not section:
        fail(f"no layer {layer} in {tech_lef}")
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH[\d.\s]+WIDTH\s+[\d.]+\s+([\d.]+)", section.group(1))
    plain = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", section.group(1), re.M)
    if table:
        return dbu(table.group(1))
    if plain:
        return dbu(plain.group(1))
    fail(f"no spacing for {layer} in {tech_lef}")


# ============================================================================
# Openings
# ============================================================================


def opening(rect, size, spacing):
    """The pin grown by the spacing sideways and toward the die inside."""
    x1, y1, x2, y2 = rect
    width, height = size
    if x1 <= 0:
        return (0, y1 - spacing, x2 + spacing, y2 + spacing)
    if x2 >= width:
        return (x1 - spacing, y1 - spacing, width, y2 + spacing)
    if y1 <= 0:
        return (x1 - spacing, 0, x2 + spacing, y2 + spacing)
    if y2 >= height:
        return (x1 - spacing, y1 - spacing, x2 + spacing, height)
    # A pin off the edge gets its own outline grown on every side, which
    # leaves it enclosed by the obstruction
    return (x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing)


def subtract(rect, holes):
    """Rectangles that cover rect less the holes, in horizontal bands."""
    x1, y1, x2, y2 = rect
    cuts = sorted({y1, y2} | {y for hole in holes for y in (hole[1], hole[3]) if y1 < y < y2})
    bands = []
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((max(hole[0], x1), min(hole[2], x2)) for hole in holes
                       if hole[1] < high and hole[3] > low and hole[0] < x2 and hole[2] > x1)
        left = x1
        pieces = []
        for start, end in spans:
            if start > left:
                pieces.append((left, start))
            left = max(left, end)
        if left < x2:
            pieces.append((left, x2))
        bands.append((low, high, pieces))

    # Bands of the same pieces one above the other become one rectangle
    merged = []
    for low, high, pieces in bands:
        if merged and merged[-1][2] == pieces and merged[-1][1] == low:
            merged[-1] = (merged[-1][0], high, pieces)
        else:
            merged.append((low, high, pieces))
    return [(start, low, end, high) for low, high, pieces in merged for start, end in pieces]


def area(rects):
    return sum((x2 - x1) * (y2 - y1) for x1, y1, x2, y2 in rects)


def union_area(rects):
    """Area of a union of rectangles, band by band."""
    cuts = sorted({y for rect in rects for y in (rect[1], rect[3])})
    total = 0
    for low, high in zip(cuts, cuts[1:]):
        spans = sorted((rect[0], rect[2]) for rect in rects if rect[1] < high and rect[3] > low)
        covered, right = 0, None
        for start, end in spans:
            if right is None or start > right:
                covered += end - start
                right = end
            elif end > right:
                covered += end - right
                right = end
        total += covered * (high - low)
    return total


def openings_of(abstract, tech_lef, depth=None):
    """{layer: [(pin, opening)]} and {layer: spacing} for every signal pin.
    A depth given in database units stands for every layer's spacing."""
    spacings = {}
    openings = {}
    for name, (use, shapes) in sorted(abstract["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        for layer, rect in shapes:
            if layer not in spacings:
                spacings[layer] = min_spacing(tech_lef, layer) if depth is None else depth
            openings.setdefault(layer, []).append((name, opening(rect, abstract["size"], spacings[layer])))
    return openings, spacings


def write_opened(abstract, openings, path):
    obstructions = {}
    for layer, rect in abstract["obstructions"]:
        obstructions.setdefault(layer, []).append(rect)

    lines = ["  OBS"]
    for layer, rects in obstructions.items():
        holes = [hole for name, hole in openings.get(layer, [])]
        pieces = [piece for rect in rects for piece in subtract(rect, holes)] if holes else rects
        # The pieces must cover exactly the obstruction less the openings
        clipped = [(max(h[0], r[0]), max(h[1], r[1]), min(h[2], r[2]), min(h[3], r[3]))
                   for r in rects for h in holes if h[0] < r[2] and h[2] > r[0] and h[1] < r[3] and h[3] > r[1]]
        if holes and area(pieces) != union_area(rects) - union_area(clipped):
            fail(f"pieces of {layer} do not cover its obstruction less the openings")
        lines.append(f"    LAYER {layer} ;")
        lines += [f"     RECT  {' '.join(um(value) for value in piece)} ;" for piece in pieces]
    lines.append("  END")

    text = abstract["text"]
    start = re.search(r"^  OBS\n", text, re.M).start()
    end = re.search(r"^  END\n", text[start:], re.M).end() + start
    head = text.index("\n") + 1 if text.startswith("#") else 0
    open(path, "w").write(text[:head] + MARKER + "\n" + text[head:start] + "\n".join(lines) + "\n" + text[end:])


# ============================================================================
# Check against the final DEF
# ============================================================================


def read_def_pins(path):
    """{name: (use, [(layer, rect)])} of the DEF's PINS section, N placement."""
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        fail(f"{path} lacks its units or pins")
    factor = SCALE / int(units.group(1))
    pins = {}
    for entry in section.group(1).split(";"):
        entry = " ".join(entry.split())
        if not entry:
            continue
        name = re.match(r"- (\S+) \+ NET \S+", entry)
        if not name:
            fail(f"cannot read pin entry '{entry[:60]}'")
        use = re.search(r"\+ USE (\S+)", entry)
        shapes = []
        for port in entry.split("+ PORT")[1:]:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place.group(3) != "N":
                fail(f"pin {name.group(1)} has a port without an N placement")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in box)
                shapes.append((layer, tuple(round(value * factor) for value in (x + x1, y + y1, x + x2, y + y2))))
            rest = re.sub(r"\+ (LAYER \S+|FIXED|PLACED|COVER) \([^)]*\) \([^)]*\)( N)?|"
                          r"\+ (FIXED|PLACED|COVER) \( -?\d+ -?\d+ \) N", "", port).strip()
            if rest:
                fail(f"cannot read '{rest[:60]}' in pin {name.group(1)}")
        pins[name.group(1).replace("\\", "")] = (use.group(1) if use else "SIGNAL", shapes)
    return pins


def compare_pins(abstract, def_pins):
    """Lines of difference between the abstract's pins and the DEF's."""
    differences = []
    for name in sorted(set(abstract["pins"]) | set(def_pins)):
        if name not in def_pins or name not in abstract["pins"]:
            differences.append(f"pin {name} only in the {'abstract' if name not in def_pins else 'DEF'}")
            continue
        lef_use, lef_shapes = abstract["pins"][name]
        def_use, def_shapes = def_pins[name]
        if lef_use != def_use:
            differences.append(f"pin {name}: use {lef_use} against {def_use}")
        if sorted(set(lef_shapes)) != sorted(set(def_shapes)):
            differences.append(f"pin {name}: shapes differ ({len(set(lef_shapes))} against {len(set(def_shapes))})")
    return differences


KINDS = ("wire", "via", "swire", "port", "pin", "obstruction", "fill")


def read_dump(path):
    """Shapes [(kind, net, layer, rect)] and via arrays [(net, via, x, y, layers)]
    of a shape dump."""
    shapes = []
    arrays = []
    done = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words == ["end", "of", "shapes"]:
            done = True
        elif len(words) == 7 and words[0] in KINDS:
            shapes.append((words[0], words[1], words[2], tuple(int(value) for value in words[3:7])))
        elif len(words) >= 6 and words[0] == "array":
            arrays.append((words[1], words[2], int(words[3]), int(words[4]), words[5:]))
        elif words and words[0] != "#":
            fail(f"cannot read '{line.strip()}' in {path}")
    if not done:
        fail(f"{path} ends before its last line")
    return shapes, arrays


def check_def(openings, spacings, shapes):
    """Lines of the shapes of another net within each grown opening."""
    hits = []
    for layer, entries in openings.items():
        spacing = spacings[layer]
        for pin, (x1, y1, x2, y2) in entries:
            grown = (x1 - spacing, y1 - spacing, x2 + spacing, y2 + spacing)
            for kind, net, shape_layer, rect in shapes:
                if shape_layer != layer or net == pin:
                    continue
                if rect[0] < grown[2] and rect[2] > grown[0] and rect[1] < grown[3] and rect[3] > grown[1]:
                    hits.append(f"{layer} opening of {pin} ({' '.join(um(v) for v in (x1, y1, x2, y2))}) "
                                f"meets {kind} of {net} at ({' '.join(um(v) for v in rect)})")
    return hits


def keep(abstract, openings, path):
    """Copy of the written abstract. One that an earlier run opened in place
    is replaced by the copy kept then, which must open to the same text."""
    if MARKER not in abstract["text"]:
        open(path, "w").write(abstract["text"])
        print(f"abstract_openings: written abstract kept as {path}")
        return
    if not os.path.exists(path):
        fail(f"the abstract was opened by an earlier run, and its written copy {path} is missing")
    kept = read_abstract(path)
    write_opened(kept, openings, path + ".check")
    if open(path + ".check").read() != abstract["text"]:
        fail(f"the opened abstract is not the opening of its written copy {path}")
    print(f"abstract_openings: opened abstract, its written copy {path} is used")


def found_openings(abstract, opened):
    """{layer: [rect]} of the area that the opened abstract no longer blocks."""
    holes = {}
    for layer in {layer for layer, rect in abstract["obstructions"]}:
        before = [r for l, r in abstract["obstructions"] if l == layer]
        after = [r for l, r in opened["obstructions"] if l == layer]
        if before == after:
            continue
        # Each band of the outline less the pieces that remain
        cuts = sorted({y for r in before + after for y in (r[1], r[3])})
        spans = []
        for low, high in zip(cuts, cuts[1:]):
            full = [(r[0], r[2]) for r in before if r[1] < high and r[3] > low]
            kept = sorted((r[0], r[2]) for r in after if r[1] < high and r[3] > low)
            for x1, x2 in full:
                left = x1
                for start, end in kept:
                    if start > left:
                        spans.append((left, low, min(start, x2), high))
                    left = max(left, end)
                if left < x2:
                    spans.append((left, low, x2, high))
        # Bands of one hole join again
        joined = []
        for span in sorted(spans, key=lambda r: (r[0], r[2], r[1])):
            if joined and joined[-1][0] == span[0] and joined[-1][2] == span[2] and joined[-1][3] == span[1]:
                joined[-1] = (span[0], joined[-1][1], span[2], span[3])
            else:
                joined.append(span)
        holes[layer] = joined
    return holes


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("open", "check", "layers", "keep"))
    parser.add_argument("abstract")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--shapes")
    parser.add_argument("--opened")
    parser.add_argument("--depth", type=float,
                        help="spacing in um taken for every layer, for a bad input only")
    args = parser.parse_args()

    abstract = read_abstract(args.abstract)
    openings, spacings = openings_of(abstract, args.tech_lef, None if args.depth is None else dbu(args.depth))

    if args.command == "keep":
        keep(abstract, openings, args.out)
        return

    if args.command == "layers":
        print(" ".join(sorted(openings)))
        return

    for layer in sorted(openings):
        sizes = sorted({(x2 - x1, y2 - y1) for name, (x1, y1, x2, y2) in openings[layer]})
        print(f"{layer}: spacing {um(spacings[layer])} um, {len(openings[layer])} openings of "
              + ", ".join(f"{um(w)} x {um(h)} um" for w, h in sizes))

    if args.command == "open":
        if not args.out:
            fail("open needs --out")
        write_opened(abstract, openings, args.out)
        opened = read_abstract(args.out)
        if opened["pins"] != abstract["pins"]:
            fail("the opened abstract's pins differ from the abstract's")
        before = {layer for layer, rect in abstract["obstructions"]}
        for layer in before - set(openings):
            if sorted(r for l, r in opened["obstructions"] if l == layer) != \
                    sorted(r for l, r in abstract["obstructions"] if l == layer):
                fail(f"obstruction of {layer} changed")
        print(f"PASS abstract_openings: {sum(len(v) for v in openings.values())} openings written to {args.out}")
        return

    if not args.def_file or not args.shapes:
        fail("check needs --def and --shapes")
    failures = compare_pins(abstract, read_def_pins(args.def_file))
    # The holes of the opened abstract must be exactly these openings, so
    # that the check judges the file that may be handed over
    if args.opened:
        opened = read_abstract(args.opened)
        if opened["pins"] != abstract["pins"]:
            failures.append("the opened abstract's pins differ from the abstract's")
        holes = found_openings(abstract, opened)
        for layer in sorted(set(openings) | set(holes)):
            wanted = sorted(rect for name, rect in openings.get(layer, []))
            if sorted(holes.get(layer, [])) != wanted:
                failures.append(f"{layer}: holes of the opened abstract are not the pins grown by the spacing")
    signal = sum(1 for use, shapes in abstract["pins"].values() if use not in ("POWER", "GROUND"))
    power = len(abstract["pins"]) - signal
    print(f"pins: {signal} signal and {power} power pins compared with {args.def_file}")
    hits = check_def(openings, spacings, read_dump(args.shapes)[0])
    failures += hits
    for line in failures:
        print(f"  {line}")
    count = sum(len(v) for v in openings.values())
    if failures:
        print(f"FAIL abstract_openings: {len(hits)} shapes of other nets within {count} grown openings, "
              f"{len(failures) - len(hits)} pin differences")
        sys.exit(1)
    print(f"PASS abstract_openings: no shape of another net within {count} grown openings, "
          f"pins equal to the DEF's")



if __name__ == "__main__":
    main()
