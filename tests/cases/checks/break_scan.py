#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# break_scan.py             Bad netlist for the scan shift check
# ----------------------------------------------------------------------------

# Ties the scan enable of the first flop of chain 5 low, so that it takes its
# functional input and chain 5 no longer shifts

import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as netlist:
    text = netlist.read()

first = re.search(r"\.SCD\(scan_in\[5\]\)", text)
if not first:
    sys.exit("no flop takes scan_in[5]")
start = text.rfind(";", 0, first.start()) + 1
end = text.index(";", first.end())
cell = re.sub(r"\.SCE\([^)]*\)", ".SCE(1'b0)", text[start:end], count=1)
if cell == text[start:end]:
    sys.exit("the first flop of chain 5 has no SCE pin")

with open(target, "w") as netlist:
    netlist.write(text[:start] + cell + text[end:])
print(f"{target}: first flop of chain 5 with its scan enable tied low")
