#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# abstract_access.py        Test floorplan and verdict of the pin access test
# ----------------------------------------------------------------------------

import argparse
import collections
import json
import os
import re
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import abstract_openings as openings  # noqa: E402
import power_sources  # noqa: E402

SCALE = openings.SCALE
um = openings.um


def fail(message):
    print(f"FAIL abstract_access: {message}")
    sys.exit(1)


def edge_of(rect, size):
    """Nearest edge of the block to a pin rectangle."""
    x1, y1, x2, y2 = rect
    distances = {"west": x1, "east": size[0] - x2, "south": y1, "north": size[1] - y2}
    return min(distances, key=lambda edge: (distances[edge], edge))


def signal_pins(abstract):
    pins = {}
    for name, (use, shapes) in sorted(abstract["pins"].items()):
        if use in ("POWER", "GROUND"):
            continue
        if len(shapes) != 1:
            fail(f"pin {name} has {len(shapes)} shapes, one is read")
        pins[name] = shapes[0]
    return pins


# ============================================================================
# Test floorplan
# ============================================================================


def write_floorplan(abstract, margin, path):
    """DEF of the test die: the block at (margin, margin) and one IO pin a net."""
    width, height = abstract["size"]
    die = (width + 2 * margin, height + 2 * margin)
    pins = signal_pins(abstract)

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN wfp_access ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( 0 0 ) ( {die[0]} {die[1]} ) ;",
             "COMPONENTS 1 ;", f"    - wfp {abstract['name']} + FIXED ( {margin} {margin} ) N ;",
             "END COMPONENTS", f"PINS {len(pins)} ;"]
    for name, (layer, (x1, y1, x2, y2)) in pins.items():
        edge = edge_of((x1, y1, x2, y2), abstract["size"])
        x1, y1, x2, y2 = x1 + margin, y1 + margin, x2 + margin, y2 + margin
        # Same shape as the block's pin, moved across the margin to the die edge
        if edge == "west":
            x1, x2 = 0, x2 - x1
        elif edge == "east":
            x1, x2 = die[0] - (x2 - x1), die[0]
        elif edge == "south":
            y1, y2 = 0, y2 - y1
        else:
            y1, y2 = die[1] - (y2 - y1), die[1]
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        lines += [f"    - {name} + NET {name} + DIRECTION INOUT + USE SIGNAL",
                  f"      + PORT + LAYER {layer} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )",
                  f"      + FIXED ( {cx} {cy} ) N ;"]
    lines += ["END PINS", "SPECIALNETS 2 ;",
              "    - VDD ( wfp VDD ) + USE POWER ;",
              "    - VSS ( wfp VSS ) + USE GROUND ;",
              "END SPECIALNETS", f"NETS {len(pins)} ;"]
    for name in pins:
        lines.append(f"    - {name} ( PIN {name} ) ( wfp {name} ) + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN"]
    open(path, "w").write("\n".join(lines) + "\n")
    print(f"abstract_access: {len(pins)} nets on a die of {um(die[0])} x {um(die[1])} um, "
          f"block at ({um(margin)}, {um(margin)})")


# ============================================================================
# Routes
# ============================================================================


def layer_order(tech_lef):
    """Routing and cut layers of the technology LEF, bottom up."""
    text = open(tech_lef).read()
    return [name for name, kind in re.findall(r"^LAYER (\S+)\s+TYPE\s+(\w+)", text, re.M)
            if kind in ("ROUTING", "CUT")]


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(a, b):
    return b[0] <= a[0] and a[2] <= b[2] and b[1] <= a[1] and a[3] <= b[3]


def clip(a, b):
    return (max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3]))


def connected(shapes, order):
    """Whether every port and pin of one net lies in one group of touching shapes."""
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    level = {layer: index for index, layer in enumerate(order)}
    for i, (kind_a, layer_a, rect_a) in enumerate(shapes):
        for j in range(i + 1, len(shapes)):
            kind_b, layer_b, rect_b = shapes[j]
            step = abs(level.get(layer_a, -9) - level.get(layer_b, -9))
            if (layer_a == layer_b and touches(rect_a, rect_b)) or (step == 1 and overlaps(rect_a, rect_b)):
                parent[root(i)] = root(j)
    kinds = {kind for kind, layer, rect in shapes}
    ends = {root(index) for index, (kind, layer, rect) in enumerate(shapes) if kind in ("port", "pin")}
    return "port" in kinds and "pin" in kinds and len(ends) == 1


def markers(path):
    try:
        return sum(1 for line in open(path) if line.startswith("violation type:"))
    except OSError:
        return None


def judge_routes(abstract, margin, shapes, order, drc_file):
    """Report lines and failures of the signal routes."""
    lines, failures = [], []
    width, height = abstract["size"]
    outline = (margin, margin, margin + width, margin + height)
    blocked = {layer for layer, rect in abstract["obstructions"]}
    level = {layer: index for index, layer in enumerate(order)}

    # Pins by edge and layer
    pins = signal_pins(abstract)
    counts = collections.Counter((edge_of(rect, abstract["size"]), layer) for layer, rect in pins.values())
    lines.append("Signal pins by edge and layer:")
    for (edge, layer), count in sorted(counts.items()):
        lines.append(f"  {edge:<6} {layer:<10} {count:4d}")
    lines.append(f"  {'total':<17} {sum(counts.values()):4d}")

    by_net = collections.defaultdict(list)
    for kind, net, layer, rect in shapes:
        by_net[net].append((kind, layer, rect))

    # Opens
    opens = [name for name in pins if not connected(by_net.get(name, []), order)]
    wired = sum(1 for name in pins if any(kind == "wire" for kind, layer, rect in by_net.get(name, [])))
    lines.append(f"Nets routed: {wired} of {len(pins)}; open: {len(opens)}")
    for name in opens[:20]:
        lines.append(f"  open {name}")
    if opens:
        failures.append(f"{len(opens)} open nets")

    # Markers
    count = markers(drc_file)
    if count is None:
        failures.append(f"no router violation report {drc_file}")
        lines.append("Router markers: no report")
    else:
        lines.append(f"Router markers: {count}")
        if count:
            failures.append(f"{count} router markers")

    # Test wiring within the block's outline, on a layer that the block uses,
    # must lie on a pin of its own net
    strays = []
    for net, items in sorted(by_net.items()):
        own = [(layer, rect) for kind, layer, rect in items if kind == "pin"]
        for kind, layer, rect in items:
            if kind not in ("wire", "via", "swire") or not overlaps(rect, outline):
                continue
            below = order[level[layer] - 1] if layer in level and level[layer] > 0 else None
            metal = layer if layer in blocked else below if below in blocked else None
            if metal is None:
                continue
            part = clip(rect, outline)
            if not any(pin_layer == metal and inside(part, pin) for pin_layer, pin in own):
                strays.append(f"{kind} of {net} on {layer} at ({' '.join(um(v - margin) for v in part)}) "
                              f"off its pin")
    lines.append(f"Test shapes inside the outline off a pin: {len(strays)}")
    lines += [f"  {line}" for line in strays[:20]]
    if strays:
        failures.append(f"{len(strays)} test shapes inside the outline off a pin")
    return lines, failures


# ============================================================================
# Feed from the chip straps
# ============================================================================


def read_sources(path):
    """{net: {(x, y)}} in database units of sign-off's power.sources."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    section = re.search(r"^\[power\.sources\]\n(.*?)(?=^\[|\Z)", text, re.M | re.S)
    if not section:
        fail(f"no [power.sources] in {path}")
    points = {}
    net = None
    for line in section.group(1).splitlines():
        line = line.strip()
        start = re.match(r"^(\w+) = \[$", line)
        point = re.match(r'^\["(\w+)", (-?[\d.]+), (-?[\d.]+)\],$', line)
        if start:
            net = start.group(1)
            points[net] = set()
        elif point and net:
            if point.group(1) != power_sources.STRAP_LAYER:
                fail(f"source on {point.group(1)} in {path}")
            points[net].add((openings.dbu(point.group(2)), openings.dbu(point.group(3))))
        elif line == "]":
            net = None
        elif line and not line.startswith("#"):
            fail(f"cannot read '{line}' in {path}")
    return points


def rule_values(path):
    rules = json.load(open(path))["drc_rules"]
    return {name: openings.dbu(rules[name]) for name in ("TM2_b", "TM2_bR", "TM2_bR_w", "TM2_bR_cr")}


def judge_feed(abstract, margin, shapes, arrays, sources, rules):
    lines, failures = [], []
    width, height = abstract["size"]
    chip = power_sources.CHIP_LAYER
    block = power_sources.STRAP_LAYER
    strap_width = openings.dbu(power_sources.CHIP_WIDTH_UM)

    # Straps against the definition
    straps = {"VDD": [], "VSS": []}
    for kind, net, layer, rect in shapes:
        if kind == "swire" and layer == chip and rect[2] - rect[0] > 10 * (rect[3] - rect[1]):
            straps.setdefault(net, []).append(rect)
    lines.append(f"Chip straps on {chip}: {power_sources.CHIP_WIDTH_UM:g} um wide, each net every "
                 f"{power_sources.CHIP_PITCH_UM:g} um, first VDD at {power_sources.FIRST_VDD_UM:g} um "
                 f"(flow/power_sources.py)")
    for net in ("VDD", "VSS"):
        rows = sorted((rect[1] + rect[3]) // 2 - margin for rect in straps.get(net, []))
        # The grid tool draws only the straps that join something, those
        # that cross the block
        wanted = [openings.dbu(y) for y in power_sources.chip_rows(net, -margin / SCALE, (height + margin) / SCALE)
                  if openings.dbu(y) - strap_width // 2 < height and openings.dbu(y) + strap_width // 2 > 0]
        widths = {rect[3] - rect[1] for rect in straps.get(net, [])}
        lines.append(f"  {net}: {len(rows)} straps at y " + " ".join(um(y) for y in rows))
        if rows != wanted or widths != {strap_width}:
            failures.append(f"{net} straps at {[um(y) for y in rows]}, the definition gives {[um(y) for y in wanted]}")

    # Crossings of same-net straps, and the arrays that join them
    pins = {net: [rect for layer, rect in abstract["pins"][net][1]
                  if layer == block and rect[3] - rect[1] > rect[2] - rect[0] and rect[3] - rect[1] >= height]
            for net in ("VDD", "VSS")}
    crossings = {}
    for net in ("VDD", "VSS"):
        for strap in straps.get(net, []):
            for pin in pins[net]:
                moved = (pin[0] + margin, pin[1] + margin, pin[2] + margin, pin[3] + margin)
                if overlaps(strap, moved):
                    point = ((pin[0] + pin[2]) // 2, (strap[1] + strap[3]) // 2 - margin)
                    crossings[(net, point)] = {"rect": clip(strap, moved), "arrays": 0, "cuts": 0}
    stray = []
    for net, via, x, y, layers in arrays:
        if "TopVia2" not in layers:
            continue
        hit = [key for key, crossing in crossings.items()
               if key[0] == net and inside((x, y, x, y), crossing["rect"])]
        if len(hit) != 1:
            stray.append(f"{via} of {net} at ({um(x - margin)}, {um(y - margin)}) on no crossing of its net")
            continue
        crossings[hit[0]]["arrays"] += 1
    for kind, net, layer, rect in shapes:
        if kind == "swire" and layer == "TopVia2":
            for key, crossing in crossings.items():
                if key[0] == net and inside(rect, crossing["rect"]):
                    crossing["cuts"] += 1

    lines.append("Crossings against power.sources:")
    lines.append(f"  {'net':<5} {'sources':>8} {'crossings':>10} {'joined':>7} {'missing':>8} {'extra':>6} "
                 f"{'arrays':>7} {'cuts per array':>15}")
    for net in ("VDD", "VSS"):
        joined = {point for (crossing_net, point), crossing in crossings.items()
                  if crossing_net == net and crossing["arrays"] > 0}
        every = {point for crossing_net, point in crossings if crossing_net == net}
        wanted = sources.get(net, set())
        missing = sorted(wanted - joined)
        extra = sorted(joined - wanted)
        multiple = [point for (crossing_net, point), crossing in crossings.items()
                    if crossing_net == net and crossing["arrays"] > 1]
        arrays_count = sum(crossing["arrays"] for (crossing_net, point), crossing in crossings.items()
                           if crossing_net == net)
        cuts = sorted({crossing["cuts"] // max(crossing["arrays"], 1)
                       for (crossing_net, point), crossing in crossings.items() if crossing_net == net})
        lines.append(f"  {net:<5} {len(wanted):8d} {len(every):10d} {len(joined):7d} {len(missing):8d} "
                     f"{len(extra):6d} {arrays_count:7d} {' '.join(str(c) for c in cuts):>15}")
        for point in (missing + extra)[:10]:
            lines.append(f"    {'missing' if point in wanted else 'extra'} {net} ({um(point[0])}, {um(point[1])})")
        if missing or extra or multiple:
            failures.append(f"{net}: {len(missing)} crossings missing, {len(extra)} extra, "
                            f"{len(multiple)} with more than one array")
    lines.append(f"  arrays on no crossing of their net: {len(stray)}")
    lines += [f"    {line}" for line in stray[:10]]
    if stray:
        failures.append(f"{len(stray)} arrays on no crossing of their net")

    # TopMetal2 spacing: TM2.b everywhere, TM2.bR where a line is wider than
    # its width and runs beside the other for more than its length
    metal = [rect for kind, net, layer, rect in shapes if layer == chip and kind == "swire"]
    least = least_wide = None
    for i, a in enumerate(metal):
        for b in metal[i + 1:]:
            if overlaps(a, b) or touches(a, b):
                continue
            dx = max(b[0] - a[2], a[0] - b[2], 0)
            dy = max(b[1] - a[3], a[1] - b[3], 0)
            gap = max(dx, dy) if min(dx, dy) == 0 else int((dx * dx + dy * dy) ** 0.5)
            least = gap if least is None else min(least, gap)
            run = (min(a[2], b[2]) - max(a[0], b[0])) if dx == 0 else (min(a[3], b[3]) - max(a[1], b[1]))
            wide = max(min(a[2] - a[0], a[3] - a[1]), min(b[2] - b[0], b[3] - b[1])) > rules["TM2_bR_w"]
            if wide and run > rules["TM2_bR_cr"]:
                least_wide = gap if least_wide is None else min(least_wide, gap)
    lines.append(f"{chip} spacing: least {um(least) if least is not None else 'none'} um against TM2.b "
                 f"{um(rules['TM2_b'])} um; least between lines wider than {um(rules['TM2_bR_w'])} um over a "
                 f"parallel run of more than {um(rules['TM2_bR_cr'])} um "
                 f"{um(least_wide) if least_wide is not None else 'none'} um against TM2.bR {um(rules['TM2_bR'])} um")
    if least_wide is None:
        failures.append("no pair of straps to measure TM2.bR on")
    elif least_wide < rules["TM2_bR"]:
        failures.append(f"TM2.bR: {um(least_wide)} um between wide straps")
    if least is not None and least < rules["TM2_b"]:
        failures.append(f"TM2.b: {um(least)} um")
    lines.append("The chip grid's own drop from its upper metals down to these TopMetal2 straps is the chip's,")
    lines.append("and this test does not model it.")
    return lines, failures


# ============================================================================
# Bad inputs
# ============================================================================


def move_pin(abstract, pin, depth, path):
    """Copy of the abstract with one pin moved into the die."""
    layer, rect = signal_pins(abstract)[pin]
    step = {"west": (depth, 0), "east": (-depth, 0), "south": (0, depth), "north": (0, -depth)}
    dx, dy = step[edge_of(rect, abstract["size"])]
    old = f"RECT  {' '.join(um(v) for v in rect)} ;"
    new = f"RECT  {' '.join(um(v) for v in (rect[0] + dx, rect[1] + dy, rect[2] + dx, rect[3] + dy))} ;"
    text = abstract["text"]
    start = text.index(f"  PIN {pin}\n")
    end = text.index(f"  END {pin}\n", start)
    if text[start:end].count(old) != 1:
        fail(f"pin {pin} has no single shape '{old}'")
    open(path, "w").write(text[:start] + text[start:end].replace(old, new) + text[end:])
    print(f"abstract_access: {pin} moved {um(depth)} um into the die, {old} to {new}")


def foreign_wire(def_path, abstract, pin, pitch, path):
    """Copy of the DEF with a wire of a new net on the track beside one pin."""
    layer, (x1, y1, x2, y2) = signal_pins(abstract)[pin]
    text = open(def_path).read()
    count = re.search(r"^NETS (\d+) ;$", text, re.M)
    end = text.find("\nEND NETS")
    if not count or end < 0:
        fail(f"no NETS section in {def_path}")
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    scale = units / SCALE
    edge = edge_of((x1, y1, x2, y2), abstract["size"])
    # Along the pin's own direction, one track aside and two pin lengths long
    if edge in ("west", "east"):
        y = (y1 + y2) // 2 + pitch
        start, stop = (x1, x2 + (x2 - x1)) if edge == "west" else (x1 - (x2 - x1), x2)
        points = f"( {round(start * scale)} {round(y * scale)} ) ( {round(stop * scale)} * )"
    else:
        x = (x1 + x2) // 2 + pitch
        start, stop = (y1, y2 + (y2 - y1)) if edge == "south" else (y1 - (y2 - y1), y2)
        points = f"( {round(x * scale)} {round(start * scale)} ) ( * {round(stop * scale)} )"
    net = f"    - foreign_beside_{re.sub(r'[^A-Za-z0-9]', '_', pin)}\n      + ROUTED {layer} {points} ;"
    text = text[:end] + "\n" + net + text[end:]
    text = text[:count.start()] + f"NETS {int(count.group(1)) + 1} ;" + text[count.end():]
    open(path, "w").write(text)
    print(f"abstract_access: {layer} wire {points} of a new net beside {pin} in {path}")


def offset_straps(source, offset, path):
    """Copy of the strap definition with every strap moved up."""
    text = open(source).read()
    for name in ("chip_first_power", "chip_first_ground"):
        match = re.search(rf"^set {name}\s+(\S+)$", text, re.M)
        if not match:
            fail(f"no {name} in {source}")
        text = text.replace(match.group(0), f"set {name} {float(match.group(1)) + offset:g}")
    open(path, "w").write(text)
    print(f"abstract_access: chip straps moved {offset:g} um up in {path}")


# ============================================================================
# Summary
# ============================================================================


def verdict(path, name):
    """Last PASS or FAIL line of the named check in a report, or None."""
    try:
        lines = [line for line in open(path).read().splitlines() if re.match(rf"^(PASS|FAIL) {name}\b", line)]
    except OSError:
        return None
    return lines[-1] if lines else None


def summarize(args):
    work = args.work
    written = verdict(os.path.join(work, "written", "judge.rpt"), "abstract_access")
    opened = verdict(os.path.join(work, "opened", "judge.rpt"), "abstract_access")
    cut = verdict(os.path.join(work, "openings.rpt"), "abstract_openings")
    status = {}
    for name in ("written", "opened"):
        try:
            status[name] = int(open(os.path.join(work, name, "status")).read())
        except (OSError, ValueError):
            status[name] = None
    written_pass = bool(written) and written.startswith("PASS") and status["written"] == 0
    opened_pass = bool(opened) and opened.startswith("PASS") and status["opened"] == 0
    cut_pass = bool(cut) and cut.startswith("PASS")

    failures = []
    if not opened_pass:
        failures.append("the opened abstract fails the route test")
    if not cut_pass:
        failures.append("the openings or pins fail against the final DEF")
    handed = args.abstract if written_pass else os.path.join(work, "wfp_opened.lef")
    if not failures and (not os.path.exists(args.install) or
                         open(handed).read() != open(args.install).read()):
        shutil.copyfile(handed, args.install)
    if args.base:
        try:
            same = open(args.install).read() == open(args.base).read()
        except OSError as error:
            same = False
            failures.append(f"cannot compare with {args.base}: {error}")
        if not same:
            failures.append(f"the abstract differs from {args.base}")

    lines = ["Pin access and chip feed of the abstract", "",
             "1 Written abstract", ""]
    lines += open(os.path.join(work, "written", "judge.rpt")).read().splitlines()
    route_log = os.path.join(work, "written", "route.log")
    messages = [line for line in open(route_log).read().splitlines()
                if re.match(r"^\[(WARNING|ERROR) DRT", line)] if os.path.exists(route_log) else []
    lines.append(f"Router warnings and errors in the detailed route: {len(messages)}")
    lines += [f"  {line}" for line in messages[:20]]
    lines += ["", "2 Openings and the final DEF", ""]
    lines += open(os.path.join(work, "openings.rpt")).read().splitlines()
    lines += ["", "3 Opened abstract", ""]
    lines += open(os.path.join(work, "opened", "judge.rpt")).read().splitlines()
    lines += ["", "4 Hand-over", ""]
    if written_pass:
        lines.append("Abstract handed over: as written, because the router reached every pin through it; "
                     "no opening is needed")
    else:
        lines.append("Abstract handed over: opened, because the written abstract failed as above")
    if args.base:
        lines.append(f"Abstract compared with {args.base}: {'equal' if not failures or same else 'different'}")
    lines.append(f"Run time: {args.seconds} s")
    lines += [f"  {line}" for line in failures]
    lines.append(f"FAIL abstract_access: {'; '.join(failures)}" if failures else
                 f"PASS abstract_access: {'written' if written_pass else 'opened'} abstract handed over, "
                 f"every pin reached, every crossing joined")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if re.match(r"^(PASS|FAIL|Abstract|  [A-Z]|Run|Nets|Router m|Test)", line)))
    sys.exit(1 if failures else 0)


# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("command", choices=("floorplan", "judge", "move-pin", "foreign-wire", "offset-straps",
                                            "summary"))
    parser.add_argument("abstract")
    parser.add_argument("--margin", type=float, default=50.4)
    parser.add_argument("--out")
    parser.add_argument("--tech-lef")
    parser.add_argument("--work", help="folder of the routed test floorplan")
    parser.add_argument("--sources", help="sign-off's power sources")
    parser.add_argument("--rules", help="the kit's DRC rule values (JSON)")
    parser.add_argument("--feed-only", action="store_true", help="judge the straps alone")
    parser.add_argument("--title", default="")
    parser.add_argument("--pin", default="core_clk")
    parser.add_argument("--depth", type=float, default=5.0)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--straps")
    parser.add_argument("--offset", type=float, default=30.0)
    parser.add_argument("--install", help="hand-over path of the abstract")
    parser.add_argument("--base", help="abstract that the handed-over one must equal")
    parser.add_argument("--seconds", default="?")
    args = parser.parse_args()

    if args.command == "summary":
        summarize(args)

    if args.command == "offset-straps":
        offset_straps(args.straps, args.offset, args.out)
        return

    abstract = openings.read_abstract(args.abstract)
    margin = openings.dbu(args.margin)
    if args.command == "floorplan":
        write_floorplan(abstract, margin, args.out)
        return
    if args.command == "move-pin":
        move_pin(abstract, args.pin, openings.dbu(args.depth), args.out)
        return
    if args.command == "foreign-wire":
        # The track pitch of the pin's layer, from the technology LEF
        text = open(args.tech_lef).read()
        layer = signal_pins(abstract)[args.pin][0]
        pitch = re.search(rf"^LAYER {layer}\s*$.*?^\s*PITCH\s+([\d.]+)", text, re.M | re.S)
        foreign_wire(args.def_file, abstract, args.pin, openings.dbu(pitch.group(1)), args.out)
        return

    if not (args.tech_lef and args.work and args.sources and args.rules and args.out):
        fail("judge needs --tech-lef, --work, --sources, --rules and --out")
    shapes, arrays = openings.read_dump(os.path.join(args.work, "shapes.txt"))
    die = (0, 0, abstract["size"][0] + 2 * margin, abstract["size"][1] + 2 * margin)
    lines = [f"Abstract {args.abstract}" + (f" ({args.title})" if args.title else ""),
             f"Test die {um(die[2])} x {um(die[3])} um, block at ({um(margin)}, {um(margin)})", ""]
    failures = []
    error = os.path.join(args.work, "router_error.txt")
    if os.path.exists(error):
        message = open(error).read().strip()
        lines += [f"Router stopped: {message}", ""]
        failures.append(f"the router stopped ({message.splitlines()[0][:80]})")
    if not args.feed_only:
        route_lines, route_failures = judge_routes(abstract, margin, shapes, layer_order(args.tech_lef),
                                                   os.path.join(args.work, "route_drc.rpt"))
        lines += route_lines + [""]
        failures += route_failures
    feed_lines, feed_failures = judge_feed(abstract, margin, shapes, arrays, read_sources(args.sources),
                                           rule_values(args.rules))
    lines += feed_lines + [""]
    failures += feed_failures
    lines += [f"  {line}" for line in failures]
    verdict = (f"FAIL abstract_access: {'; '.join(failures)}" if failures
               else "PASS abstract_access: every net joined, no marker, no test shape off a pin inside the "
                    "outline, every crossing joined")
    lines.append(verdict)
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
