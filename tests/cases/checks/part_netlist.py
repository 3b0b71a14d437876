#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# part_netlist.py           Stand-in 125 MHz part netlists and bad ones
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# Bits of RANGE_SCALE whose reset value differs between the two parts
PART_BITS = (1, 4, 6, 8, 9, 10, 11, 12, 13, 14)

CASES = {
    "part": "the ten bits reversed",
    "eleventh": "the ten bits and bit 2 reversed",
    "nine": "bits 1, 4, 6, 8, 9, 10, 11, 12 and 13 reversed, bit 14 left as it was",
    "reader": "the ten bits reversed, one reader of bit 1 left on the old net",
    "same": "the 115 MHz part's netlist unchanged",
}

INSTANCE = re.compile(r"^[ \t]*(\w+)[ \t]+(\\\S+[ \t]|\w+)[ \t]*\(([^;]*)\);", re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.loads = {}
        self.drivers = {}
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), match.group(2).strip()
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[name] = (master, pins, match.span(3))
            for pin, net in pins.items():
                if pin in ("Q", "Y", "X"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.moves = []
        self.wires = []

    def move(self, cell, pin, net):
        self.moves.append((cell, pin, net))

    def add_wire(self, net):
        self.wires.append(net)

    def edited(self):
        """Text with every moved pin on its new net; cells and their order stay."""
        by_cell = {}
        for cell, pin, net in self.moves:
            by_cell.setdefault(cell, []).append((pin, net))
        text = self.text
        for cell in sorted(by_cell, key=lambda name: self.cells[name][2][0], reverse=True):
            start, end = self.cells[cell][2]
            body = text[start:end]
            for pin, net in by_cell[cell]:
                spelled = net + " " if net.startswith("\\") else net
                if pin not in self.cells[cell][1]:
                    # An open output of a spare cell gets its first connection
                    body = body.rstrip() + f",\n    .{pin}({spelled})"
                    continue
                old = self.cells[cell][1][pin]
                body, count = re.subn(rf"\.{pin}\(\s*{re.escape(old)}\s*\)", lambda _: f".{pin}({spelled})", body)
                if count != 1:
                    sys.exit(f"{cell}: pin {pin} on {old} found {count} times")
            text = text[:start] + body + text[end:]
        if self.wires:
            first = re.search(r"^[ \t]*wire\b", text, re.M)
            if first is None:
                sys.exit("no wire declaration to add the new nets beside")
            declared = "".join(f" wire {net};\n" for net in self.wires)
            text = text[:first.start()] + declared + text[first.start():]
        return text


def flip_flop(netlist, bit):
    name = next((cell for cell in netlist.cells
                 if re.fullmatch(rf"\\u_reg_bank\.range_scale\[{bit}\]\$_DFFE_PP[01]P_", cell)), None)
    if name is None:
        sys.exit(f"no flip-flop of range_scale[{bit}]")
    return name


def free_spare_inverters(netlist):
    return sorted(name for name, (master, pins, _) in netlist.cells.items()
                  if name.startswith("spare_") and master.startswith("sg13g2_inv") and "Y" not in pins)


def reverse_with_spares(netlist, bit, spares, keep_reader=False):
    """Put a spare inverter ahead of the data pin and one between the output
    and its readers, pins only."""
    name = flip_flop(netlist, bit)
    _, pins, _ = netlist.cells[name]
    data, output = pins["D"], pins["Q"]
    if len(netlist.loads[data]) != 1:
        sys.exit(f"range_scale[{bit}]: {data} has other loads than the data pin")
    readers = sorted(load for load in netlist.loads[output] if load[1] != "SCD")
    if len(spares) < 2:
        sys.exit(f"range_scale[{bit}]: no two free spare inverters left")
    ahead, behind = spares.pop(0), spares.pop(0)
    data_net, read_net = f"part_spare_d_{bit}", f"part_spare_q_{bit}"
    netlist.add_wire(data_net)
    netlist.add_wire(read_net)
    netlist.move(ahead, "A", data)
    netlist.move(ahead, "Y", data_net)
    netlist.move(name, "D", data_net)
    netlist.move(behind, "A", output)
    netlist.move(behind, "Y", read_net)
    for cell, pin in readers[1:] if keep_reader else readers:
        netlist.move(cell, pin, read_net)


def reverse(netlist, bit, keep_depth_copy=False):
    """Move the bit's own inverter across its flip-flop, pins only."""
    name = flip_flop(netlist, bit)
    _, pins, _ = netlist.cells[name]
    stored_inverted = name.endswith("PP1P_")
    data, output = pins["D"], pins["Q"]
    scan_loads = [load for load in netlist.loads[output] if load[1] == "SCD"]
    if len(scan_loads) != 1:
        sys.exit(f"range_scale[{bit}]: {len(scan_loads)} scan loads on {output}")

    if stored_inverted:
        # Inverter after the output: it goes between the gate and the data pin
        others = [load for load in netlist.loads[output] if load[1] != "SCD"]
        if len(others) != 1 or not netlist.cells[others[0][0]][0].startswith("sg13g2_inv"):
            sys.exit(f"range_scale[{bit}]: no lone inverter on {output}")
        inverter = others[0][0]
        true_net = netlist.cells[inverter][1]["Y"]
        readers = netlist.loads[true_net]
        netlist.move(inverter, "A", data)
        netlist.move(name, "D", true_net)
        new_reader_net = output
    else:
        # Inverter before the data pin: it goes between the output and the readers
        inverter, _ = netlist.drivers[data]
        if not netlist.cells[inverter][0].startswith("sg13g2_inv") or len(netlist.loads[data]) != 1:
            sys.exit(f"range_scale[{bit}]: {data} is not an inverter's net to the data pin alone")
        gate_net = netlist.cells[inverter][1]["A"]
        if len(netlist.loads[gate_net]) != 1:
            sys.exit(f"range_scale[{bit}]: {gate_net} has other loads than the inverter")
        readers = [load for load in netlist.loads[output] if load[1] != "SCD"]
        netlist.move(name, "D", gate_net)
        netlist.move(inverter, "A", output)
        new_reader_net = data

    if len(readers) != 3:
        sys.exit(f"range_scale[{bit}]: {len(readers)} readers, not 3")
    for cell, pin in readers:
        if keep_depth_copy and cell.startswith("\\u_depth_unit.range_scale["):
            continue
        netlist.move(cell, pin, new_reader_net)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", choices=CASES, default="part")
    parser.add_argument("--spare-bits", default="", help="bits that take two spare inverters each")
    parser.add_argument("source", help="the 115 MHz part's final netlist")
    parser.add_argument("target")
    options = parser.parse_args()

    netlist = Netlist(Path(options.source).read_text())
    bits = list(PART_BITS)
    if options.case == "eleventh":
        bits.append(2)
    elif options.case == "nine":
        bits.remove(14)
    elif options.case == "same":
        bits = []
    spare_bits = {int(bit) for bit in options.spare_bits.split()}
    if options.case == "eleventh":
        # Spares reverse a bit whatever its structure
        spare_bits.add(2)
    spares = free_spare_inverters(netlist)
    for bit in bits:
        keep = options.case == "reader" and bit == 1
        if bit in spare_bits:
            reverse_with_spares(netlist, bit, spares, keep_reader=keep)
        else:
            reverse(netlist, bit, keep_depth_copy=keep)
    text = netlist.edited()

    # Metal only: the same cells in the same order, and no pin taken off a cell
    after = Netlist(text)
    if [(name, cell[0]) for name, cell in after.cells.items()] != \
            [(name, cell[0]) for name, cell in netlist.cells.items()] or \
            any(not set(netlist.cells[name][1]) <= set(cell[1]) for name, cell in after.cells.items()):
        sys.exit("the cells differ from the source's")
    changed = {net for net in set(netlist.loads) | set(after.loads)
               if sorted(netlist.loads.get(net, [])) != sorted(after.loads.get(net, []))}
    Path(options.target).write_text(text)
    print(f"{options.target}: {CASES[options.case]}, {len(netlist.moves)} pins moved, {len(changed)} nets changed")


if __name__ == "__main__":
    main()
