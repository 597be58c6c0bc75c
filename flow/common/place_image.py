#!/usr/bin/env python3
"""Draw a placement from a dump_layout.tcl file as a small PNG, one colour per unit."""

import argparse
import struct
import zlib
from pathlib import Path

PALETTE = [(230, 25, 75), (60, 180, 75), (0, 130, 200), (245, 130, 48), (145, 30, 180),
           (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 190), (0, 128, 128),
           (170, 110, 40), (128, 0, 0)]
BACKGROUND = (255, 255, 255)
MACRO = (90, 90, 90)
OTHER = (200, 200, 200)
BLOCKAGE = (255, 225, 150)
PIN = (0, 0, 0)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    records = [line.split() for line in Path(args.dump).read_text().splitlines()]
    die = next([float(value) for value in words[1:5]] for words in records if words[0] == "die")
    scale = args.width / (die[2] - die[0])
    width = args.width
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour):
        left = max(0, int((x0 - die[0]) * scale))
        right = min(width, max(left + 1, int((x1 - die[0]) * scale)))
        top = max(0, int((die[3] - y1) * scale))
        bottom = min(height, max(top + 1, int((die[3] - y0) * scale)))
        for row in range(top, bottom):
            pixels[(row * width + left) * 3:(row * width + right) * 3] = bytes(colour) * (right - left)

    for words in records:
        if words[0] == "blockage" and words[5] == "hard" and float(words[6]) == 0.0:
            fill(*map(float, words[1:5]), BLOCKAGE)

    units = {}
    for words in records:
        if words[0] != "inst":
            continue
        name, master, kind = words[1].replace("\\", ""), words[2], words[3]
        shape = [float(value) for value in words[4:8]]
        if kind == "BLOCK":
            fill(*shape, MACRO)
        elif "/" in name and not master.startswith("TAPCELL"):
            unit = name.split("/")[0]
            colour = units.setdefault(unit, PALETTE[len(units) % len(PALETTE)])
            fill(*shape, colour)
        else:
            fill(*shape, OTHER)

    for words in records:
        if words[0] == "port" and words[3] == "SIGNAL":
            x0, y0, x1, y1 = map(float, words[5:9])
            fill(x0 - 1.0, y0, x1, y1, PIN)

    write_png(args.png, width, height, pixels)
    print(f"{args.png}: {width} x {height}, units " + ", ".join(
        f"{unit} {colour}" for unit, colour in units.items()))


if __name__ == "__main__":
    main()
