#!/usr/bin/env python3
import re
import struct
import sys
import zlib

# UNIT COLOURS
UNITS = [
    ("u_list_tracker.u_insert_queue", (230, 160, 40)),
    ("u_list_tracker.u_chain_walker", (200, 70, 70)),
    ("u_list_tracker.u_match_array", (220, 110, 180)),
    ("u_list_tracker.u_tag_table", (150, 90, 200)),
    ("u_list_tracker", (240, 200, 120)),
    ("u_interval_table", (70, 160, 230)),
    ("u_record_egress", (60, 200, 200)),
    ("u_register_bank", (120, 200, 90)),
    ("u_ring_node", (200, 220, 60)),
    ("u_request_ingress", (250, 250, 250)),
    ("u_clock_mux", (255, 0, 0)),
]
OTHER = (110, 110, 110)
MACRO = (40, 60, 140)
BACKGROUND = (16, 16, 16)


def colour_of(name):
    plain = name.replace("\\", "").replace("/", ".")
    for prefix, colour in UNITS:
        if plain.startswith(prefix):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: layout_picture.py PLACED.def OUT.png WIDTH_PIXELS")
    def_path, out_path, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    text = open(def_path).read()

    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    die_width = die[2] - die[0]
    die_height = die[3] - die[1]
    scale = width / die_width
    height = int(die_height * scale) + 1

    # MACRO SIZES
    sizes = {"fakeram_256x128": (16.72, 84.0), "fakeram_256x64": (16.72, 42.0), "fakeram7_256x32": (8.36, 42.0)}

    pixels = [[c for _ in range(width) for c in BACKGROUND] for _ in range(height)]

    def paint(x0, y0, x1, y1, colour):
        for y in range(max(0, y0), min(height, y1 + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, x0), min(width, x1 + 1)):
                row[3 * x:3 * x + 3] = colour

    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.S)
    count = 0
    for name, master, x, y, orient in placed.findall(section):
        px = int((int(x) - die[0]) * scale)
        py = int((int(y) - die[1]) * scale)
        if master in sizes:
            w, h = sizes[master]
            paint(px, py, px + int(w * units * scale), py + int(h * units * scale), MACRO)
        elif not master.startswith(("TAPCELL", "FILL", "DECAP")):
            paint(px, py, px, py, colour_of(name))
            count += 1

    write_png(out_path, width, height, pixels)
    print(f"layout_picture: {count} cells drawn, {width} x {height} pixels, {out_path}")


if __name__ == "__main__":
    main()
