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

# Two completion payload bits swapped
def pin_origin(name):
    return re.search(r"(- " + re.escape(name) + r" .*?\+ (?:PLACED|FIXED) \( \d+ )(\d+)( \) )", text, flags=re.S)

low, high = pin_origin("cpl_payload[3]"), pin_origin("cpl_payload[4]")
swapped = 0
if low and high:
    low_y, high_y = low[2], high[2]
    text = text[:high.start(2)] + low_y + text[high.end(2):]
    low = pin_origin("cpl_payload[3]")
    text = text[:low.start(2)] + high_y + text[low.end(2):]
    swapped = 1

# VDD without its M9 pin shapes, which cover its straps, so the grid has no
# terminal
start = text.index("    - VDD ")
end = text.index("    - VSS ")
vdd = "\n".join(line for line in text[start:end].split("\n") if " M9 " not in line)
cut = text[start:end].count("\n") - vdd.count("\n")
text = text[:start] + vdd + text[end:]

# A spare inverter's output joined to its group's tie net
text, joined = re.subn(r"(- (spare_r\d+c\d+)_low \( \2_TIELOx1 L \))", r"\1 ( \2_INVx2_18 Y )", text, count=1)

if mirrored != 1 or stacked != 1 or moved != 1 or swapped != 1 or cut == 0 or joined != 1:
    sys.exit(f"expected one change of each kind, got {mirrored}, {stacked}, {moved}, {swapped}, {joined} and {cut} pin shapes")

if not re.search(r"^UNITS DISTANCE MICRONS 1000 ;$", text, re.M):
    sys.exit("expected 1000 DEF units per micron")
changes = {"north pins": 0, "rows": 0, "taps": 0}

# DIE
# The die grows by 2.16 um at the top and the north pins follow its edge, so
# that the die rule alone sees it.
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;$", text, re.M)
die_width, die_height = int(die[1]), int(die[2])
rise = 2160
text = text[:die.start()] + f"DIEAREA ( 0 0 ) ( {die_width} {die_height + rise} ) ;" + text[die.end():]

def raise_north_pin(match):
    if int(match["origin"]) + int(match["top"]) != die_height:
        return match[0]
    changes["north pins"] += 1
    return match["head"] + str(int(match["origin"]) + rise) + match["tail"]

pins = text.index("\nPINS ")
pins_end = text.index("\nEND PINS", pins)
north = re.sub(r"(?P<head>\+ USE SIGNAL\n\s*\+ PORT\n\s*\+ LAYER \w+ \( -?\d+ -?\d+ \) \( -?\d+ (?P<top>-?\d+) \)\n"
               r"\s*\+ (?:FIXED|PLACED) \( -?\d+ )(?P<origin>\d+)(?P<tail> \) N ;)",
               raise_north_pin, text[pins:pins_end])
text = text[:pins] + north + text[pins_end:]

# CORE
# Twenty rows off each end leave the core 1.19 times as tall as wide and push
# the utilization past its limit, while its middle stays where it was.
row_height = 270
row_bottoms = [int(y) for y in re.findall(r"^ROW \S+ \S+ -?\d+ (\d+) ", text, re.M)]
low = min(row_bottoms) + 20 * row_height
high = max(row_bottoms) - 20 * row_height

def drop_end_row(match):
    if low <= int(match[1]) <= high:
        return match[0]
    changes["rows"] += 1
    return ""

text = re.sub(r"^ROW \S+ \S+ -?\d+ (\d+) .*\n", drop_end_row, text, flags=re.M)

# SHORT ROW
# The first row under 14 um loses its taps.
short = next(row for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)
             if int(row[3]) * int(row[4]) < 14000)
row_left, row_bottom = int(short[1]), int(short[2])
row_right = row_left + int(short[3]) * int(short[4])

def drop_tap(match):
    if int(match[2]) != row_bottom or not row_left <= int(match[1]) < row_right:
        return match[0]
    changes["taps"] += 1
    return ""

text = re.sub(r"^    - \S+ TAPCELL\S*[^;\n]* \( (\d+) (\d+) \) \w+ ;\n", drop_tap, text, flags=re.M)

# SPARE MACRO
# An eighth macro lies beyond the east edge, off the site grid.
spare = f"    - u_spare_macro fakeram7_256x32 + FIXED ( {die_width + 100001} 10001 ) N ;\n"
text = text.replace("END COMPONENTS\n", spare + "END COMPONENTS\n", 1)
components = re.search(r"^COMPONENTS (\d+) ;$", text, re.M)
count = int(components[1]) - changes["taps"] + 1
text = text[:components.start()] + f"COMPONENTS {count} ;" + text[components.end():]

# STRAY FLOP
# A reset synchronizer flop under a name outside every synchronizer.
sync = re.search(r"^    - (\S*reset_sync\S*) (?:DFF|ASYNC)\S* ", text, re.M)[1]
renamed = sync.replace("reset_sync", "reset_stage")
changes["components renamed"] = text.count(f"- {sync} ")
changes["pins renamed"] = text.count(f"( {sync} ")
text = text.replace(f"- {sync} ", f"- {renamed} ").replace(f"( {sync} ", f"( {renamed} ")

# SCAN
# The first scan flop's enable moves onto its data net, and the second
# flop's scan input is cut from its chain.
nets = text.index("\nNETS ")
# Spare flops are on no chain, so they are passed over.
scan_flops = re.finditer(r"^    - ((?!spare_)\S+) SDF[HL]x\S* ", text, re.M)
enable_flop, cut_flop = next(scan_flops)[1], next(scan_flops)[1]
enable_pin = f" ( {enable_flop} SE )"
data_pin = f" ( {enable_flop} D )"
cut_pin = f" ( {cut_flop} SI )"
changes["scan enable pins"] = text.count(enable_pin, nets)
changes["data pins"] = text.count(data_pin, nets)
changes["scan input pins"] = text.count(cut_pin, nets)
text = text.replace(enable_pin, "", 1)
text = text.replace(data_pin, data_pin + enable_pin, 1)
text = text.replace(cut_pin, "", 1)

# SIGNAL WIRE ON M8
routed = re.compile(r"\+ ROUTED M\d+ \( (\d+) (\d+) \)[^\n;]*").search(text, nets)
x, y = int(routed[1]), int(routed[2])
text = text[:routed.end()] + f"\n      NEW M8 ( {x} {y} ) ( {x + 2000} * )" + text[routed.end():]

# SUPPLY LAYERS
# VDD gets an M5 strap and VSS an M8 pin shape. The pin goes on VSS because
# any VDD pin shape would give the grid check a terminal again.
special = text.index("\nSPECIALNETS ")
vdd_route = re.compile(r"^    - VDD .*\n      \+ ROUTED [^\n]*\n", re.M).search(text, special)
text = text[:vdd_route.end()] + "      NEW M5 400 + SHAPE STRIPE ( 20000 20000 ) ( 30000 20000 )\n" \
    + text[vdd_route.end():]
vss_pin = re.compile(r"^    - VSS \+ NET VSS .*\n      \+ PORT\n", re.M).search(text, text.index("\nPINS "))
text = text[:vss_pin.end()] + "        + LAYER M8 ( -160 -20 ) ( 160 20 )\n" + text[vss_pin.end():]

once = ("components renamed", "scan enable pins", "data pins", "scan input pins")
wrong = [f"{number} {name}" for name, number in changes.items() if number == 0 or name in once and number != 1]
if wrong:
    sys.exit("unexpected changes: " + ", ".join(wrong))
open(target, "w").write(text)
