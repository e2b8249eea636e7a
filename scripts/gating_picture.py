#!/usr/bin/env python3
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_picture import BACKGROUND, MACRO, write_png

CELL = (70, 70, 70)
GATE = (250, 210, 40)
SPARE = (40, 230, 230)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: gating_picture.py FINAL.def OUT.png WIDTH_PIXELS")
    def_path, out_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(def_path).read()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0)}
    pixels = [[c for _ in range(width) for c in BACKGROUND] for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                row[3 * x:3 * x + 3] = colour

    # Plain cells first, then gates and spares on top, two pixels wide
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    marked = []
    gates = spares = 0
    for name, master, x, y in placed.findall(section):
        px = int((int(x) - die[0]) * scale)
        py = int((int(y) - die[1]) * scale)
        if master in sizes:
            w, h = sizes[master]
            paint(px, py, px + int(w * units * scale), py + int(h * units * scale), MACRO)
        elif name.startswith("spare_"):
            marked.append((px, py, SPARE))
            spares += 1
        elif master.startswith("ICG"):
            marked.append((px, py, GATE))
            gates += 1
        elif not master.startswith(("TAPCELL", "FILL", "DECAP")):
            paint(px, py, px, py, CELL)
    for px, py, colour in marked:
        paint(px, py, px + 1, py + 1, colour)

    write_png(out_path, width, height, pixels)
    print(f"gating_picture: {gates} clock gates, {spares} spare cells, {out_path}")


if __name__ == "__main__":
    main()
