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
    "reader": "the ten bits reversed, the depth unit's copy of bit 1 left on the old net",
    "same": "release 2.2's netlist unchanged",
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

    def move(self, cell, pin, net):
        self.moves.append((cell, pin, net))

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
                old = self.cells[cell][1][pin]
                spelled = net + " " if net.startswith("\\") else net
                body, count = re.subn(rf"\.{pin}\(\s*{re.escape(old)}\s*\)", lambda _: f".{pin}({spelled})", body)
                if count != 1:
                    sys.exit(f"{cell}: pin {pin} on {old} found {count} times")
            text = text[:start] + body + text[end:]
        return text


def reverse(netlist, bit, keep_depth_copy=False):
    """Move the bit's own inverter across its flip-flop, pins only."""
    name = next((cell for cell in netlist.cells
                 if re.fullmatch(rf"\\u_reg_bank\.range_scale\[{bit}\]\$_DFFE_PP[01]P_", cell)), None)
    if name is None:
        sys.exit(f"no flip-flop of range_scale[{bit}]")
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
    parser.add_argument("source", help="release 2.2's final netlist")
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
    for bit in bits:
        reverse(netlist, bit, keep_depth_copy=(options.case == "reader" and bit == 1))
    text = netlist.edited()

    # Metal only: the same cells in the same order
    after = Netlist(text)
    if [(name, cell[0], sorted(cell[1])) for name, cell in after.cells.items()] != \
            [(name, cell[0], sorted(cell[1])) for name, cell in netlist.cells.items()]:
        sys.exit("the cells differ from the source's")
    changed = {net for net in set(netlist.loads) | set(after.loads)
               if sorted(netlist.loads.get(net, [])) != sorted(after.loads.get(net, []))}
    Path(options.target).write_text(text)
    print(f"{options.target}: {CASES[options.case]}, {len(netlist.moves)} pins moved, {len(changed)} nets changed")


if __name__ == "__main__":
    main()
