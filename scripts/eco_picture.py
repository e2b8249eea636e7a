#!/usr/bin/env python3
import re
import sys

sys.path.insert(0, __import__("os").path.dirname(__file__))
from layout_picture import BACKGROUND, MACRO, colour_of, write_png

ECO_COLOUR = (255, 255, 0)
MARGIN_UM = 6.0


def master_widths(lef_paths):
    widths = {}
    for path in lef_paths:
        text = open(path).read()
        for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                widths[name] = (float(size.group(1)), float(size.group(2)))
    return widths


def main():
    if len(sys.argv) < 6:
        sys.exit("usage: eco_picture.py ROUTED.def PREFIX OUT.png PIXELS_PER_UM CELLS.lef [MORE.lef ...]")
    def_path, prefix, out_path, per_um = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    sizes = master_widths(sys.argv[5:])
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.S)
    cells = [(name, master, int(x) / units, int(y) / units) for name, master, x, y in placed.findall(section)]
    changed = [cell for cell in cells if cell[0].startswith(prefix)]
    if not changed:
        sys.exit(f"eco_picture: no cell named {prefix}*")

    # WINDOW AROUND THE NEW CELLS
    left = min(cell[2] for cell in changed) - MARGIN_UM
    bottom = min(cell[3] for cell in changed) - MARGIN_UM
    right = max(cell[2] for cell in changed) + MARGIN_UM
    top = max(cell[3] for cell in changed) + MARGIN_UM
    width = int((right - left) * per_um) + 1
    height = int((top - bottom) * per_um) + 1
    pixels = [[c for _ in range(width) for c in BACKGROUND] for _ in range(height)]

    def paint(x, y, w, h, colour):
        x0, y0 = int((x - left) * per_um), int((y - bottom) * per_um)
        x1, y1 = int((x + w - left) * per_um) - 1, int((y + h - bottom) * per_um) - 1
        for row_y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[height - 1 - row_y]
            for col_x in range(max(0, x0), min(width, x1 + 1)):
                row[3 * col_x:3 * col_x + 3] = colour

    # CELLS
    # Other cells are drawn in their unit's colour at half brightness, one
    # pixel short of their width so that neighbours stay apart.
    for name, master, x, y in cells:
        if master.startswith(("TAPCELL", "FILL", "DECAP")) or name.startswith(prefix):
            continue
        w, h = sizes.get(master, (0.216, 0.27))
        colour = MACRO if h > 1.0 else tuple(c // 2 for c in colour_of(name))
        paint(x, y, w - 1 / per_um, h, colour)
    for name, master, x, y in changed:
        w, h = sizes.get(master, (0.216, 0.27))
        paint(x, y, w - 1 / per_um, h, ECO_COLOUR)

    write_png(out_path, width, height, pixels)
    print(f"eco_picture: {len(changed)} {prefix}* cells in a {right - left:.1f} x {top - bottom:.1f} um window "
          f"from ({left:.1f}, {bottom:.1f}) um, "
          f"{width} x {height} pixels, {out_path}")


if __name__ == "__main__":
    main()
