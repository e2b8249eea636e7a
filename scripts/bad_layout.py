#!/usr/bin/env python3
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()

# Way 2 mirrored, with its pins facing away from the lookup channel
text, mirrored = re.subn(r"(- \S*u_way2\S*u_macro fakeram_256x128\s*\+ FIXED \( \d+ \d+ \) )N ",
                         r"\1FN ", text)

# A record pin on the west edge
text, moved = re.subn(r"(- rec_data\[0\] .*?\+ (?:PLACED|FIXED) \( )\d+( \d+ \) )[NSEW]+ ",
                      r"\g<1>42\2N ", text, flags=re.S, count=1)

if mirrored != 1 or moved != 1:
    sys.exit(f"expected one macro and one pin to change, got {mirrored} and {moved}")
open(target, "w").write(text)
