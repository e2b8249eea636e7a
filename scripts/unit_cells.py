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
        blocks[module] = {"own": None, "macros": 0, "flops": 0, "children": []}
        continue
    if module is None:
        continue
    block = blocks[module]
    cells = re.match(r"^\s*(\d+)\s+[\d.]+\s+cells$", line)
    macro = re.match(r"^\s*(\d+)\s+[\d.]+\s+fakeram\S+$", line)
    child = re.match(r"^\s*(\d+)\s+-\s{2,}(\S+)$", line)
    flop = re.match(r"^\s*(\d+)\s+[\d.]+\s+DFF\S+$", line)
    if cells:
        block["own"] = int(cells.group(1))
    elif macro:
        block["macros"] += int(macro.group(1))
    elif child:
        block["children"].append((child.group(2), int(child.group(1))))
    elif flop:
        block["flops"] += int(flop.group(1))

hierarchy = blocks.pop("design hierarchy", None)
if hierarchy is None or "woodrush_psd" not in blocks or any(b["own"] is None for b in blocks.values()):
    sys.exit(f"unit_cells: {sys.argv[1]} lacks the design total, the top or a module's count")


def cells(name, key="own"):
    block = blocks[name]
    own = block["own"] - block["macros"] if key == "own" else block[key]
    return own + sum(count * cells(child, key) for child, count in block["children"])


# UNITS
# Units are the top's instances and the list tracker's, by RTL module.
def units(name):
    found = {}
    for child, count in blocks[name]["children"]:
        unit = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", child)
        cell_count, flop_count = found.get(unit, (0, 0))
        found[unit] = (cell_count + count * cells(child), flop_count + count * cells(child, "flops"))
    return found


total = hierarchy["own"] - hierarchy["macros"]
if cells("woodrush_psd") != total:
    sys.exit(f"unit_cells: modules add up to {cells('woodrush_psd')} cells, the design to {total}")
top = units("woodrush_psd")
top["top-level logic"] = (blocks["woodrush_psd"]["own"] - blocks["woodrush_psd"]["macros"],
                          blocks["woodrush_psd"]["flops"])
print(f"{'unit':<26} {'cells':>8} {'flops':>8} {'share':>6}")
for unit, (count, flops) in sorted(top.items(), key=lambda item: -item[1][0]):
    print(f"{unit:<26} {count:>8} {flops:>8} {100 * count / total:>5.1f}%")
    if unit == "list_tracker":
        inner = units("list_tracker")
        inner["own logic"] = (blocks["list_tracker"]["own"] - blocks["list_tracker"]["macros"],
                              blocks["list_tracker"]["flops"])
        for name, (part, flops) in sorted(inner.items(), key=lambda item: -item[1][0]):
            print(f"  {name:<24} {part:>8} {flops:>8} {100 * part / total:>5.1f}%")
print(f"{'total, macros aside':<26} {total:>8} {cells('woodrush_psd', 'flops'):>8}")
