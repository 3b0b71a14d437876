#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# capture_bad.py            Bad netlist and chain list for the capture check
# ----------------------------------------------------------------------------

import argparse
import re
import sys

CASES = {
    "clock": "the first flop of chain 0 clocked from the core_clk port, ahead of the test mux",
    "swap": "two neighbouring flops of chain 0 exchanged in the chain list",
}
SWAP_CHAIN = 0
SWAP_FROM = 1


def first_flop(chains, chain):
    with open(chains) as source:
        for line in source:
            fields = line.split()
            if not line.startswith("#") and len(fields) == 3 and fields[:2] == [str(chain), "0"]:
                return fields[2]
    sys.exit(f"chain {chain} has no position 0 in {chains}")


def functional_clock(netlist, chains, target):
    flop = first_flop(chains, 0)
    with open(netlist) as source:
        text = source.read()
    spelled = flop if re.fullmatch(r"\w+", flop) else "\\" + flop
    found = re.search(re.escape(spelled) + r"\s+\(", text)
    if not found:
        sys.exit(f"no instance {flop} in {netlist}")
    end = text.index(";", found.end())
    cell, count = re.subn(r"\.CLK\([^)]*\)", ".CLK(core_clk)", text[found.end():end], count=1)
    if count != 1:
        sys.exit(f"{flop} has no CLK pin")
    with open(target, "w") as out:
        out.write(text[:found.end()] + cell + text[end:])
    return flop


def swapped_chains(source, target):
    with open(source) as chains:
        lines = chains.readlines()
    rows = [(index, line.split()) for index, line in enumerate(lines) if not line.startswith("#") and line.strip()]
    chain = [(index, fields) for index, fields in rows
             if int(fields[0]) == SWAP_CHAIN and int(fields[1]) >= SWAP_FROM and not fields[2].startswith("spare")]
    chain.sort(key=lambda row: int(row[1][1]))
    pair = next((first, second) for first, second in zip(chain, chain[1:])
                if int(second[1][1]) == int(first[1][1]) + 1)
    (first_index, first), (second_index, second) = pair
    lines[first_index] = f"{first[0]} {first[1]} {second[2]}\n"
    lines[second_index] = f"{second[0]} {second[1]} {first[2]}\n"
    with open(target, "w") as chains:
        chains.writelines(lines)
    return f"positions {first[1]} and {second[1]}, {first[2]} and {second[2]}"


def main():
    parser = argparse.ArgumentParser(description="Bad inputs of the scan capture check")
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--chains", required=True, help="the chain list of the final netlist")
    parser.add_argument("--netlist", help="the final netlist, for the clock case")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    if options.case == "clock":
        if not options.netlist:
            sys.exit("the clock case needs --netlist")
        detail = functional_clock(options.netlist, options.chains, options.out)
    else:
        detail = swapped_chains(options.chains, options.out)
    print(f"{options.out}: {CASES[options.case]} ({detail})")


if __name__ == "__main__":
    main()
