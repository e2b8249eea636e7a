#!/usr/bin/env python3
import re
import sys

# MODULE BLOCKS
# Each "=== module ===" block of the cell report gives the module's own cells,
# its macros and the modules it instantiates, with their counts.
blocks = {}
module = None
for line in open(sys.argv[1]):
    header = re.match(r"^=== (.+) ===$", line.strip())
    if header:
        module = header.group(1)
        blocks[module] = {"own": None, "macros": 0, "children": []}
        continue
    if module is None:
        continue
    block = blocks[module]
    cells = re.match(r"^\s*(\d+)\s+[\d.]+\s+cells$", line)
    macro = re.match(r"^\s*(\d+)\s+[\d.]+\s+fakeram\S+$", line)
    child = re.match(r"^\s*(\d+)\s+-\s{2,}(\S+)$", line)
    if cells:
        block["own"] = int(cells.group(1))
    elif macro:
        block["macros"] += int(macro.group(1))
    elif child:
        block["children"].append((child.group(2), int(child.group(1))))

hierarchy = blocks.pop("design hierarchy", None)
if hierarchy is None or "woodrush_psd" not in blocks or any(b["own"] is None for b in blocks.values()):
    sys.exit(f"unit_cells: {sys.argv[1]} lacks the design total, the top or a module's count")


def cells(name):
    block = blocks[name]
    return block["own"] - block["macros"] + sum(count * cells(child) for child, count in block["children"])


# UNITS
# Units are the top's instances and the list tracker's, by RTL module.
def units(name):
    found = {}
    for child, count in blocks[name]["children"]:
        unit = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", child)
        found[unit] = found.get(unit, 0) + count * cells(child)
    return found


total = hierarchy["own"] - hierarchy["macros"]
if cells("woodrush_psd") != total:
    sys.exit(f"unit_cells: modules add up to {cells('woodrush_psd')} cells, the design to {total}")
top = units("woodrush_psd")
top["top-level logic"] = blocks["woodrush_psd"]["own"] - blocks["woodrush_psd"]["macros"]
print(f"{'unit':<24} {'cells':>8}")
for unit, count in sorted(top.items(), key=lambda item: -item[1]):
    print(f"{unit:<24} {count:>8}")
    if unit == "list_tracker":
        inner = units("list_tracker")
        inner["list_tracker's own logic"] = blocks["list_tracker"]["own"] - blocks["list_tracker"]["macros"]
        for name, part in sorted(inner.items(), key=lambda item: -item[1]):
            print(f"  {name:<22} {part:>8}")
print(f"{'total, macros aside':<24} {total:>8}")
