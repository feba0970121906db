#!/usr/bin/env python3
"""Draw a small PNG of a placed design from nextpnr's written JSON, coloured by unit."""
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 225, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 190),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
]
SCALE = 4


def unit_of(name, attributes):
    path = attributes.get("hdlname", name).replace("\\", "")
    parts = re.split(r"[ ./]", path)
    if len(parts) > 2 and parts[0] in ("core", "u_core"):
        name = parts[1]
    else:
        name = parts[0] if len(parts) > 1 else "top"
    # one colour for all instances of a unit
    return re.sub(r"\[\d+\]$", "", name)


def write_png(path, width, height, pixels):
    raw = b"".join(b"\0" + bytes(sum((pixels[y][x] for x in range(width)), ())) for y in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: placement_png.py routed.json out.png")
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    top = next(module for module in design["modules"].values()
               if module.get("attributes", {}).get("top") or len(design["modules"]) == 1)
    placed = []
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_of(name, cell.get("attributes", {}))))
    if not placed:
        sys.exit("no placed cells in " + sys.argv[1])
    units = sorted({unit for _, _, unit in placed})
    colour = {unit: PALETTE[index % len(PALETTE)] for index, unit in enumerate(units)}
    columns = max(x for x, _, _ in placed) + 1
    rows = max(y for _, y, _ in placed) + 1
    pixels = [[(24, 24, 24)] * (columns * SCALE) for _ in range(rows * SCALE)]
    for x, y, unit in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour[unit]
    write_png(sys.argv[2], columns * SCALE, rows * SCALE, pixels)
    for unit in units:
        count = sum(1 for _, _, name in placed if name == unit)
        print(f"{unit:24s} rgb{colour[unit]} {count} cells")


if __name__ == "__main__":
    main()
