#!/usr/bin/env python3
import re
import struct
import sys
import zlib

SCALE = 4
# Colour of each unit, by the last part of its instance path
COLOURS = {
    "u_mac": (255, 127, 14), "u_parser": (188, 189, 34), "u_builder": (44, 160, 44),
    "u_alloc": (31, 119, 180), "u_sdram": (140, 86, 75), "u_control": (214, 39, 40),
    "u_table": (148, 103, 189), "u_link": (23, 190, 207),
}


def colour(unit):
    return COLOURS.get(unit.split(".")[-1], (180, 180, 180))


def main():
    source, target = sys.argv[1], sys.argv[2]
    cells = []
    with open(source) as handle:
        for line in handle:
            x, y, kind, unit = line.rstrip("\n").split(",", 3)
            cells.append((int(x), int(y), kind, unit))
    width = (max(c[0] for c in cells) + 1) * SCALE
    height = (max(c[1] for c in cells) + 1) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, kind, unit in cells:
        rgb = colour(unit)
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = rgb
    raw = b"".join(b"\x00" + bytes(v for rgb in row for v in rgb) for row in pixels)

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data))

    with open(target, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
