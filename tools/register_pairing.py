#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# register_pairing.py       Netlist flip-flops paired with RTL register bits
# ----------------------------------------------------------------------------

# gatesyn writes stages/ladder.txt beside its netlist: one row for each RTL
# register bit, with the flip-flop that holds it and whether it holds the
# complement. eqcheck takes the stages folder as its hints for the RTL proof,
# and the placed and final netlists keep the synthesized flip-flop names,
# which the proof of the placed netlist pairs one to one.

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from part_equivalence import PART_BITS  # noqa: E402

HEADINGS = {"stage", "array"}


def read_pairing(path):
    """Flip-flop instance -> (RTL bit, inverted), and the RTL bits that synthesis removed."""
    pairs = {}
    removed = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.rstrip("\n").split("\t")
            if not line.strip() or fields[0].startswith("#") or fields[0] in HEADINGS:
                continue
            if len(fields) != 6:
                raise ValueError(f"{path}:{number}: {len(fields)} fields, not 6")
            bit, fate, instance, pin, polarity, _ = fields
            if fate == "removed":
                removed.append(bit)
                continue
            if fate != "kept" or pin != "Q" or polarity not in ("same", "inverted"):
                raise ValueError(f"{path}:{number}: {fate} {pin} {polarity} is not a flip-flop's Q")
            if instance in pairs:
                raise ValueError(f"{path}:{number}: {instance} holds two RTL bits")
            pairs[instance] = (bit, polarity == "inverted")
    if not pairs:
        raise ValueError(f"{path}: no register kept")
    return pairs, removed


def part_complements():
    """RTL bits that the 125 MHz part stores as the complement of release 2.2's flip-flop."""
    return [f"u_reg_bank.range_scale[{bit}]" for bit in PART_BITS]


def main():
    parser = argparse.ArgumentParser(description="Register pairing of a netlist with its RTL")
    parser.add_argument("--part-complements", action="store_true",
                        help="print the part's complemented RTL bits, one a line")
    parser.add_argument("--pairing", help="print the pairing read from this file")
    options = parser.parse_args()
    if options.part_complements:
        print("\n".join(part_complements()))
    if options.pairing:
        pairs, removed = read_pairing(options.pairing)
        for instance, (bit, inverted) in sorted(pairs.items()):
            print(f"{instance}\t{bit}\t{'inverted' if inverted else 'same'}")
        print(f"{len(pairs)} flip-flops paired, {len(removed)} RTL bits removed", file=sys.stderr)


if __name__ == "__main__":
    main()
