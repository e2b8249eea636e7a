#!/usr/bin/env python3
import math
import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: swap_to_slvt.py IN.v OUT.v SHARE_PERCENT")
source, target, share = sys.argv[1], sys.argv[2], float(sys.argv[3])
text = open(source).read()

# COUNTS
instance = re.compile(r"^(\s*)(\w+)_ASAP7_75t_(R|L|SL|SRAM)(\s)", re.M)
physical = re.compile(r"TAPCELL|FILLER|DECAP")
cells = [match for match in instance.finditer(text) if not physical.match(match[2])]
slvt = sum(match[3] == "SL" for match in cells)
needed = math.ceil(share / 100 * len(cells)) - slvt
lvt = [match for match in cells if match[3] == "L"]
if needed <= 0 or needed > len(lvt):
    sys.exit(f"cannot reach {share}% SLVT: {slvt} of {len(cells)} cells are SLVT, {len(lvt)} LVT")

# SWAP
# LVT cells turn SLVT in netlist order, so the same netlist always gives the
# same result.
pieces = []
last = 0
for match in lvt[:needed]:
    pieces.append(text[last:match.start(3)])
    pieces.append("SL")
    last = match.end(3)
pieces.append(text[last:])
open(target, "w").write("".join(pieces))
print(f"swap_to_slvt: {needed} LVT cells made SLVT, {slvt + needed} of {len(cells)} cells SLVT")
