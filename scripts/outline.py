#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

UTILIZATION = 0.54
ASPECT = 1.3                 # height over width
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
CORE_MARGIN = 2.16           # die edge to core, 8 rows and 45 M4 tracks

SCAN_TWIN = [
    (re.compile(r"^DFFHQNx(\d)_(ASAP7_75t_\w+)$"), "SDFHx{0}_{1}"),
    (re.compile(r"^DFFLQNx(\d)_(ASAP7_75t_\w+)$"), "SDFLx{0}_{1}"),
]
# Flops that the flow swaps to scan flops count at the scan flop's area,
# because the swap comes before placement.
KEEP_FLOP = re.compile(r"u_clock_mux[./]u_sync_|u_\w*reset_sync")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = float(words[1]) * float(words[3])
    return sizes


def instances(netlist):
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
    with open(netlist) as verilog:
        for line in verilog:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                yield match.group(1), match.group(2)


def snap(value, step):
    return round(round(value / step) * step, 3)


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="*", default=[
        f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
        f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
        f"{platform}/lef/fakeram_256x128.lef",
        f"{platform}/lef/fakeram_256x64.lef",
        f"{platform}/lef/fakeram7_256x32.lef"])
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cell_area = 0.0
    macro_area = 0.0
    counts = {"cells": 0, "macros": 0, "scan": 0}
    for master, name in instances(args.netlist):
        if master not in sizes:
            sys.exit(f"no LEF size for {master} ({name})")
        if master.startswith("fakeram"):
            macro_area += sizes[master]
            counts["macros"] += 1
            continue
        area = sizes[master]
        for pattern, twin in SCAN_TWIN:
            found = pattern.match(master)
            if found and not KEEP_FLOP.search(name):
                area = sizes[twin.format(*found.groups())]
                counts["scan"] += 1
        cell_area += area
        counts["cells"] += 1

    core_area = (cell_area + macro_area) / UTILIZATION
    width = snap(math.sqrt(core_area / ASPECT), SITE_WIDTH)
    height = snap(width * ASPECT, ROW_HEIGHT)
    die_width = round(width + 2 * CORE_MARGIN, 3)
    die_height = round(height + 2 * CORE_MARGIN, 3)

    print(f"cells {counts['cells']} (scan flops {counts['scan']}), macros {counts['macros']}")
    print(f"cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
    print(f"core {width} x {height} um, utilization {100 * (cell_area + macro_area) / (width * height):.1f}%,"
          f" height/width {height / width:.3f}")
    print(f"export DIE_AREA  = 0 0 {die_width} {die_height}")
    print(f"export CORE_AREA = {CORE_MARGIN} {CORE_MARGIN} {round(CORE_MARGIN + width, 3)} {round(CORE_MARGIN + height, 3)}")


if __name__ == "__main__":
    main()
