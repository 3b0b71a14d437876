#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_compare.py           Timing views against flat timing, pin by pin
# ----------------------------------------------------------------------------

import argparse
import bisect
import math
import re
import sys

# ============================================================================
# Liberty
# ============================================================================

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.complex = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or g.args[:1] == [name])]


def parse_liberty(path):
    items = tokens(open(path).read())
    position = 0

    def strip(value):
        return value[1:-1] if value.startswith('"') else value

    def group_body(group):
        nonlocal position
        while position < len(items):
            item = items[position]
            if item == "}":
                position += 1
                return group
            name = item
            following = items[position + 1]
            if following == ":":
                value = items[position + 2]
                if items[position + 3] != ";":
                    raise SystemExit(f"view_compare: unparsed attribute {name} in {path}")
                group.attrs[name] = strip(value)
                position += 4
                continue
            if following != "(":
                raise SystemExit(f"view_compare: unparsed token {name} {following} in {path}")
            position += 2
            args = []
            while items[position] != ")":
                if items[position] != ",":
                    args.append(strip(items[position]))
                position += 1
            position += 1
            if position < len(items) and items[position] == "{":
                position += 1
                group.groups.append(group_body(Group(name, args)))
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                group.complex.setdefault(name, []).append(args)
        return group

    root = Group("root", [])
    group_body(root)
    libraries = root.find("library")
    if len(libraries) != 1:
        raise SystemExit(f"view_compare: {path} holds {len(libraries)} libraries")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.split(",") if value.strip()]


class Table:
    """One NLDM table with its template's axes."""

    def __init__(self, group, templates):
        self.variables = []
        self.axes = []
        template = templates.get(group.args[0]) if group.args else None
        for index in (1, 2):
            axis = group.complex.get(f"index_{index}")
            variable = None
            if template is not None:
                variable = template.attrs.get(f"variable_{index}")
                if axis is None:
                    axis = template.complex.get(f"index_{index}")
            if axis is not None:
                self.axes.append(numbers(axis[0][0]))
                self.variables.append(variable)
        rows = [numbers(row) for row in group.complex["values"][0]]
        self.values = rows
        if not self.axes:
            self.values = rows
        elif len(self.axes) == 1:
            self.values = [value for row in rows for value in row]

    def at(self, coordinates):
        """Bilinear interpolation as a timer does, extrapolating at the ends."""
        if not self.axes:
            return self.values[0][0]

        def bracket(axis, value):
            if len(axis) == 1:
                return 0, 0, 0.0
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            low, high = axis[index], axis[index + 1]
            return index, index + 1, (value - low) / (high - low)

        values = [coordinates[variable] for variable in self.variables]
        if len(self.axes) == 1:
            low, high, fraction = bracket(self.axes[0], values[0])
            return self.values[low] + fraction * (self.values[high] - self.values[low])
        low1, high1, fraction1 = bracket(self.axes[0], values[0])
        low2, high2, fraction2 = bracket(self.axes[1], values[1])
        rows = self.values
        first = rows[low1][low2] + fraction2 * (rows[low1][high2] - rows[low1][low2])
        second = rows[high1][low2] + fraction2 * (rows[high1][high2] - rows[high1][low2])
        return first + fraction1 * (second - first)

    def interpolation_bound(self, coordinates):
        """Bound of the linear interpolation error at a point, (x-a)(b-x)/2 |f''|
        on each axis, with f'' from the second differences at the interval's ends."""
        if not self.axes:
            return 0.0
        bound = 0.0
        values = [coordinates[variable] for variable in self.variables]
        for dimension, axis in enumerate(self.axes):
            value = values[dimension]
            if len(axis) < 3 or value <= axis[0] or value >= axis[-1] or value in axis:
                continue
            index = bisect.bisect_right(axis, value) - 1
            low, high = axis[index], axis[index + 1]
            curvature = 0.0
            for centre in (index, index + 1):
                if 0 < centre < len(axis) - 1:
                    for line in self.lines(dimension):
                        left = (line[centre] - line[centre - 1]) / (axis[centre] - axis[centre - 1])
                        right = (line[centre + 1] - line[centre]) / (axis[centre + 1] - axis[centre])
                        second = 2 * (right - left) / (axis[centre + 1] - axis[centre - 1])
                        curvature = max(curvature, abs(second))
            bound += (value - low) * (high - value) / 2 * curvature
        return bound

    def lines(self, dimension):
        if len(self.axes) == 1:
            return [self.values]
        if dimension == 1:
            return self.values
        return [list(column) for column in zip(*self.values)]


def templates_of(library):
    return {group.args[0]: group for group in library.find("lu_table_template")}


def view_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise SystemExit(f"view_compare: the view holds {len(cells)} cells")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.args[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.args[0]] = pin
    return pins


# ============================================================================
# Wrapper netlist
# ============================================================================

def wrapper(args):
    text = open(args.netlist).read()
    header = re.search(r"\bmodule\s+(\w+)\s*\((.*?)\);", text, re.S)
    if not header or header.group(1) != args.cell:
        raise SystemExit(f"view_compare: no module {args.cell} in {args.netlist}")
    body = text[header.end():text.index("endmodule", header.end())]
    ports = [name.strip() for name in header.group(2).split(",") if name.strip()]
    declared = {}
    for direction, width, names in re.findall(
            r"^\s*(input|output|inout)\s*(\[[^\]]+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            declared[name.strip()] = (direction, width or "")
    missing = [port for port in ports if port not in declared]
    if missing:
        raise SystemExit(f"view_compare: ports without a declaration: {missing[:5]}")
    lines = ["// Generated by flow/view_compare.py wrapper from the hand-over netlist; do not edit",
             f"module {args.top} ({', '.join(ports)});"]
    for port in ports:
        direction, width = declared[port]
        lines.append(f"  {direction} {width + ' ' if width else ''}{port};")
    connections = ",\n".join(f"    .{port}({port})" for port in ports)
    lines += [f"  {args.cell} {args.instance} (", connections, "  );", "endmodule", ""]
    open(args.out, "w").write("\n".join(lines))
    print(f"wrapper: {len(ports)} ports of {args.cell} written to {args.out}")


# ============================================================================
# Frame points
# ============================================================================

TRANSITIONS = ("input_net_transition", "related_pin_transition", "constrained_pin_transition")


def axis_range(library, variables):
    """Largest first and smallest last breakpoint of some variables over the
    templates, so that no table is extrapolated between them."""
    firsts, lasts = [], []
    for template in library.find("lu_table_template"):
        for index in (1, 2):
            if template.attrs.get(f"variable_{index}") in variables:
                axis = numbers(template.complex[f"index_{index}"][0][0])
                firsts.append(axis[0])
                lasts.append(axis[-1])
    if not firsts:
        raise SystemExit(f"view_compare: no table on {variables}")
    return max(firsts), min(lasts)


def largest_loads(library):
    """{output pin: last load point of its clock-to-output tables}."""
    templates = templates_of(library)
    loads = {}
    for name, pin in view_pins(library).items():
        if pin.attrs.get("direction") != "output":
            continue
        for timing in pin.find("timing"):
            for group in timing.groups:
                if group.kind not in ("cell_rise", "cell_fall"):
                    continue
                table = Table(group, templates)
                for variable, axis in zip(table.variables, table.axes):
                    if variable == "total_output_net_capacitance":
                        loads[name] = min(loads.get(name, axis[-1]), axis[-1])
    return loads


def points(args):
    slews = []
    loads = {}
    for path in args.lib:
        library = parse_liberty(path)
        slews.append(axis_range(library, TRANSITIONS))
        for pin, load in largest_loads(library).items():
            loads[pin] = min(loads.get(pin, load), load)
    if not loads:
        raise SystemExit("view_compare: no output load table in the views")
    largest_slew = min(high for low, high in slews)
    with open(args.loads_out, "w") as handle:
        handle.write("# Generated by flow/view_compare.py points: largest load point of each output\n")
        for pin in sorted(loads):
            handle.write(f"{pin} {loads[pin]:g}\n")
    print(f"nominal {args.nominal_slew:g} {args.nominal_load:g}")
    print(f"smallest 0 0")
    print(f"largest {math.floor(largest_slew * 1000) / 1000:g} table")


def read_loads(path):
    loads = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 2:
            raise SystemExit(f"view_compare: unparsed line {number} of {path}")
        loads[fields[0]] = float(fields[1])
    return loads


# ============================================================================
# Comparison
# ============================================================================

ARC_TYPES = {
    "setup": "setup_rising",
    "hold": "hold_rising",
    "output_late": "rising_edge",
    "output_early": "rising_edge",
    "insertion_early": "min_clock_tree_path",
    "insertion_late": "max_clock_tree_path",
}

# The sign of the difference, view less flat, that makes the view optimistic
OPTIMISTIC = {
    "setup": -1,            # a smaller setup lets late data through
    "hold": -1,             # a smaller hold lets early data through
    "output_late": -1,      # an earlier late output hides setup misses outside
    "output_early": +1,     # a later early output hides hold misses outside
    "insertion_early": 0,   # the tree builder balances on both, so either sign misleads it
    "insertion_late": 0,
}

# Rounding of the writer: five decimals of a nanosecond in every table value
WRITER_ROUNDING = 0.000005


def read_rows(paths):
    rows = {}
    for path in paths:
        with open(path) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            if header[:8] != ["side", "corner", "mode", "point", "kind", "pin", "clock", "value"]:
                raise SystemExit(f"view_compare: unparsed header in {path}")
            for number, line in enumerate(handle, 2):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != len(header):
                    raise SystemExit(f"view_compare: unparsed line {number} of {path}")
                row = dict(zip(header, fields))
                float(row["value"])
                key = (row["corner"], row["mode"], row["point"], row["kind"], row["pin"], row["clock"])
                if key in rows:
                    raise SystemExit(f"view_compare: {key} twice in {path}")
                rows[key] = row
    if not rows:
        raise SystemExit(f"view_compare: no timing in {paths}")
    return rows


def arc_tables(pin_group, clock, arc_type, early, templates):
    tables = []
    for timing in pin_group.find("timing"):
        if timing.attrs.get("timing_type") != arc_type:
            continue
        if arc_type not in ("min_clock_tree_path", "max_clock_tree_path") and \
                timing.attrs.get("related_pin") != clock:
            continue
        if arc_type == "rising_edge" and (("sdf_cond" in timing.attrs) != early):
            continue
        for group in timing.groups:
            if group.kind in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                tables.append(Table(group, templates))
    return tables


def read_views(items):
    views = {}
    for item in items:
        name, path = item.split("=", 1)
        corner, mode = name.split(":")
        library = parse_liberty(path)
        views[(corner, mode)] = (library, templates_of(library), view_pins(library))
    return views


def read_frame(items, loads_path=None):
    """{point: (slew, load or {pin: load})}."""
    frame = {}
    for item in items:
        name, slew, load = item.split(":")
        if load == "table":
            if not loads_path:
                raise SystemExit("view_compare: a point takes its loads from the table, and no --loads is given")
            frame[name] = (float(slew), read_loads(loads_path))
        else:
            frame[name] = (float(slew), float(load))
    return frame


def read_list(path, fields_wanted):
    entries = []
    if not path:
        return entries
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, fields_wanted - 1)
        if len(fields) < fields_wanted:
            raise SystemExit(f"view_compare: unparsed line {number} of {path}: {line}")
        entries.append(fields)
    return entries


def coordinates_at(frame, point, pin=None):
    slew, load = frame[point]
    if isinstance(load, dict):
        load = load.get(pin, 0.0)
    return {"input_net_transition": slew, "related_pin_transition": slew,
            "constrained_pin_transition": slew, "total_output_net_capacitance": load}


def tolerance_of(key, views, frame, fixed):
    corner, mode, point, kind, pin, clock = key
    bound = 0.0
    if (corner, mode) in views:
        library, templates, pins = views[(corner, mode)]
        if pin in pins:
            for table in arc_tables(pins[pin], clock, ARC_TYPES[kind], kind == "output_early", templates):
                bound = max(bound, table.interpolation_bound(coordinates_at(frame, point, pin)))
    return fixed + WRITER_ROUNDING + bound


def compare(args):
    flat = read_rows(args.flat)
    view = read_rows(args.view)
    views = read_views(args.lib)
    frame = read_frame(args.point, args.loads)
    early_derate, late_derate = args.derate

    accepted = {}
    for corner, mode, point, kind, pin, clock, figure, reason in read_list(args.accepted, 8):
        accepted[(corner, mode, point, kind, pin, clock)] = (float(figure), reason)
    excepted = {}
    for pin, mode, kind, reason in read_list(args.exceptions, 4):
        excepted[(pin, mode, kind)] = reason

    # Insertion through the view comes from its tables, as the chip's tree
    # builder reads it, with the derate that the chip gives the instance
    for key, row in flat.items():
        corner, mode, point, kind, pin, clock = key
        if not kind.startswith("insertion") or (corner, mode) not in views:
            continue
        library, templates, pins = views[(corner, mode)]
        if pin not in pins:
            continue
        tables = arc_tables(pins[pin], clock, ARC_TYPES[kind], False, templates)
        if not tables:
            continue
        # The block's registers take the rising edge, so the rise table stands
        value = tables[0].at(coordinates_at(frame, point, pin))
        value *= late_derate if kind == "insertion_late" else early_derate
        view[key] = dict(row, side="view", value=f"{value:.6f}", endpoint="-")

    lines = []
    failures = 0
    counts = {"ok": 0, "listed": 0, "excepted": 0}
    worst = {}
    keys = sorted(key for key in set(flat) | set(view) if key[3] in ARC_TYPES)
    for key in keys:
        corner, mode, point, kind, pin, clock = key
        if key not in flat or key not in view:
            side = "flat" if key not in flat else "view"
            if side == "view" and (pin, mode, kind) in excepted:
                counts["excepted"] += 1
                lines.append(f"{'excepted':30s} {corner:16s} {mode:8s} {point:9s} {kind:16s} {pin:18s} "
                             f"{clock:10s} no view arc: {excepted[(pin, mode, kind)]}")
                continue
            lines.append(f"{'FAIL no ' + side + ' timing':30s} {corner:16s} {mode:8s} {point:9s} {kind:16s} "
                         f"{pin:18s} {clock:10s}")
            failures += 1
            continue
        flat_value = float(flat[key]["value"])
        view_value = float(view[key]["value"])
        difference = view_value - flat_value
        tolerance = tolerance_of(key, views, frame, args.tolerance)
        sign = OPTIMISTIC[kind]
        optimistic = abs(difference) > tolerance if sign == 0 else sign * difference > tolerance
        pessimistic = sign != 0 and -sign * difference > tolerance
        group = (kind, clock, corner, mode)
        if group not in worst or abs(difference) > abs(worst[group][0]):
            worst[group] = (difference, pin, point)
        verdict = "ok"
        if optimistic:
            verdict = "FAIL optimistic" if sign else "FAIL beyond tolerance"
            failures += 1
        elif pessimistic:
            entry = accepted.get(key)
            if entry is None:
                verdict = "FAIL pessimistic, not listed"
                failures += 1
            elif abs(entry[0] - difference) > tolerance:
                verdict = f"FAIL pessimistic, listed {entry[0]:+.4f}"
                failures += 1
            else:
                verdict = "listed"
                counts["listed"] += 1
        else:
            counts["ok"] += 1
        lines.append(f"{verdict:30s} {corner:16s} {mode:8s} {point:9s} {kind:16s} {pin:18s} {clock:10s} "
                     f"flat {flat_value:9.4f} view {view_value:9.4f} diff {difference:+8.4f} tol {tolerance:.4f}")

    # Every listed figure must still be met, so that the list does not outlive the views
    stale = [key for key in accepted if key not in keys]
    for key in stale:
        lines.append(f"FAIL listed but not compared: {' '.join(key)}")
        failures += 1

    verdict = "PASS" if failures == 0 else "FAIL"
    summary = (f"{verdict} view_check: {len(keys)} comparisons, {counts['ok']} within tolerance, "
               f"{counts['listed']} listed, {counts['excepted']} excepted, {failures} failing")
    with open(args.report, "w") as report:
        report.write("View against flat timing, pin by pin, in the chip's frame\n")
        report.write("Generated by flow/view_compare.py compare; do not edit\n\n")
        report.write("Points (slew ns, load pF): " + ", ".join(
            f"{name} {slew:g}/{'last table point of each output' if isinstance(load, dict) else f'{load:g}'}"
            for name, (slew, load) in frame.items()) + "\n")
        report.write(f"Tolerance: {args.tolerance * 1000:g} ps, writer's rounding "
                     f"{WRITER_ROUNDING * 1000:g} ps, and the interpolation bound of each arc at its point\n")
        report.write(f"Derate of the view's delay arcs: early {early_derate:g}, late {late_derate:g}\n\n")
        report.write("Worst difference, view less flat (ns), by arc kind, clock, corner and mode\n\n")
        report.write(f"{'kind':16s} {'clock':10s} {'corner':16s} {'mode':8s} {'diff':>8s}  pin, point\n")
        for group in sorted(worst):
            difference, pin, point = worst[group]
            report.write(f"{group[0]:16s} {group[1]:10s} {group[2]:16s} {group[3]:8s} {difference:+8.4f}  "
                         f"{pin}, {point}\n")
        report.write("\nEvery comparison\n\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"\n{summary}\n")
    for line in lines:
        if line.startswith("FAIL"):
            print(line)
    print(f"{summary}; report {args.report}")
    return 1 if failures else 0


# ============================================================================
# Ports under an exception
# ============================================================================

def exceptions(args):
    flat = read_rows(args.flat)
    views = read_views(args.lib)
    frame = read_frame(args.point, args.loads)
    entries = read_list(args.exceptions, 4)
    if not entries:
        raise SystemExit("view_compare: no exception listed")
    point = args.at_point
    lines = []
    failures = 0
    for pin, mode, kind, reason in entries:
        for corner in args.corner:
            if (corner, mode) not in views:
                raise SystemExit(f"view_compare: no {mode} view at {corner}")
            library, templates, pins = views[(corner, mode)]
            if pin not in pins:
                raise SystemExit(f"view_compare: no pin {pin} in the {mode} view at {corner}")
            arcs = {}
            for timing in pins[pin].find("timing"):
                arc_type = timing.attrs.get("timing_type")
                clock = timing.attrs.get("related_pin")
                for group in timing.groups:
                    if group.kind in ("rise_constraint", "fall_constraint"):
                        value = Table(group, templates).at(coordinates_at(frame, point, pin))
                        arcs.setdefault((arc_type, clock), []).append(value)
            delays = [float(row["value"]) for key, row in flat.items()
                      if key[:5] == (corner, mode, point, "path_delay", pin)]
            if not delays:
                lines.append(f"FAIL {pin} {mode} {corner}: no flat path delay")
                failures += 1
                continue
            worst = max(delays)
            shown = ", ".join(f"{arc_type} {clock} {max(values):+.3f}"
                              for (arc_type, clock), values in sorted(arcs.items()))
            has_kind = any(arc_type.startswith(kind) for arc_type, clock in arcs)
            if has_kind:
                lines.append(f"FAIL {pin} {mode} {corner}: the view has {kind} arcs, which the list says it has not")
                failures += 1
            if worst > args.bound:
                lines.append(f"FAIL {pin} {mode} {corner}: flat path delay {worst:.3f} ns over the bound "
                             f"{args.bound:g} ns")
                failures += 1
            lines.append(f"{pin:12s} {mode:8s} {corner:16s} flat {worst:6.3f} ns (bound {args.bound:g}) "
                         f"view: {shown or 'no arc'}; no {kind} arc: {reason}")
    verdict = "PASS" if failures == 0 else "FAIL"
    with open(args.report, "w") as report:
        report.write("Ports under an exception of the block's constraints, against their views\n")
        report.write("Generated by flow/view_compare.py exceptions; do not edit\n\n")
        report.write(f"Point {point}; flat path delay from the pin to its worst endpoint, with the derate; "
                     f"view arcs in ns at the same point\n\n")
        report.write("\n".join(lines) + "\n")
        report.write(f"\n{verdict} view_exceptions: {len(entries)} entries\n")
    print("\n".join(line for line in lines if line.startswith("FAIL")))
    print(f"{verdict} view_exceptions: {len(entries)} entries; report {args.report}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("wrapper")
    command.add_argument("--netlist", required=True)
    command.add_argument("--cell", default="wfp")
    command.add_argument("--top", default="wfp_view")
    command.add_argument("--instance", default="u_wfp")
    command.add_argument("--out", required=True)

    command = commands.add_parser("points")
    command.add_argument("--lib", action="append", required=True)
    command.add_argument("--nominal-slew", type=float, required=True)
    command.add_argument("--nominal-load", type=float, required=True)
    command.add_argument("--loads-out", required=True)

    command = commands.add_parser("compare")
    command.add_argument("--flat", action="append", required=True)
    command.add_argument("--view", action="append", required=True)
    command.add_argument("--lib", action="append", required=True, help="CORNER:MODE=view Liberty")
    command.add_argument("--point", action="append", required=True, help="NAME:SLEW:LOAD")
    command.add_argument("--tolerance", type=float, required=True, help="fixed part in ns")
    command.add_argument("--derate", type=float, nargs=2, required=True,
                         help="early and late derate that the chip gives the instance's delay arcs")
    command.add_argument("--loads", help="largest load of each output")
    command.add_argument("--accepted", required=True)
    command.add_argument("--exceptions", required=True)
    command.add_argument("--report", required=True)

    command = commands.add_parser("exceptions")
    command.add_argument("--flat", action="append", required=True)
    command.add_argument("--lib", action="append", required=True, help="CORNER:MODE=view Liberty")
    command.add_argument("--point", action="append", required=True, help="NAME:SLEW:LOAD")
    command.add_argument("--at-point", default="nominal")
    command.add_argument("--corner", action="append", required=True)
    command.add_argument("--bound", type=float, required=True)
    command.add_argument("--loads", help="largest load of each output")
    command.add_argument("--exceptions", required=True)
    command.add_argument("--report", required=True)

    args = parser.parse_args()
    if args.command == "wrapper":
        wrapper(args)
    elif args.command == "points":
        points(args)
    elif args.command == "compare":
        sys.exit(compare(args))
    else:
        sys.exit(exceptions(args))


if __name__ == "__main__":
    main()
