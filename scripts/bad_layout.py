#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Way 2 mirrored, with its pins facing away from the lookup channel
text, mirrored = re.subn(r"(- \S*u_way2\S*u_macro fakeram_256x128\s*\+ FIXED \( \d+ \d+ \) )N ",
                         r"\1FN ", text)

# Way 3 moved down onto way 2
text, stacked = re.subn(r"(- \S*u_way3\S*u_macro fakeram_256x128\s*\+ FIXED \( \d+ )\d+( \) )",
                        r"\g<1>60000\2", text)

# A record pin on the west edge
text, moved = re.subn(r"(- rec_data\[0\] .*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) )[NSEW]+ ",
                      r"\g<1>42\2N ", text, flags=re.S, count=1)

# VDD without its M9 straps, so nothing feeds its rails
start = text.index("    - VDD ")
end = text.index("    - VSS ")
vdd = "\n".join(line for line in text[start:end].split("\n") if " M9 " not in line)
cut = text[start:end].count("\n") - vdd.count("\n")
text = text[:start] + vdd + text[end:]

if mirrored != 1 or stacked != 1 or moved != 1 or cut == 0:
    sys.exit(f"expected one change of each kind, got {mirrored}, {stacked}, {moved} and {cut} straps")
open(target, "w").write(text)
