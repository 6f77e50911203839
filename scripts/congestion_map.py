#!/usr/bin/env python3
# ============================================================================
# congestion_map.py -- draw a global route congestion report as PNG
# ============================================================================
"""Usage: congestion_map.py DEF REPORT PNG [LEF ...]"""

import re
import struct
import sys
import zlib

WIDTH = 1200


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        block = False
        with open(path) as stream:
            for line in stream:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    block = False
                elif macro and len(words) >= 2 and words[0] == "CLASS":
                    block = words[1] == "BLOCK"
                elif macro and block and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    blocks = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(path) as stream:
        text = stream.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    corners = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = [int(value) / units for value in corners.groups()]
    for match in pattern.finditer(text):
        name, master, x, y, orientation = match.groups()
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        blocks.append((x, y, x + width, y + height))
    return die, blocks


def read_report(path):
    cells = []
    usage = capacity = None
    with open(path) as stream:
        for line in stream:
            found = re.search(r"capacity:(\d+)\s+usage:(\d+)", line)
            if found:
                capacity, usage = int(found.group(1)), int(found.group(2))
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found and usage is not None:
                box = [float(value) for value in found.groups()]
                cells.append((box, (usage - capacity) / max(capacity, 1)))
                usage = capacity = None
    return cells


def colour(level):
    level = max(0.0, min(1.0, level))
    return (255, int(230 * (1.0 - level)), 0)


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        stream.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    def_path, report_path, png_path = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    die, blocks = read_def(def_path, sizes)
    cells = read_report(report_path)
    scale = WIDTH / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray([24, 24, 40] * WIDTH * height)

    def fill(box, rgb):
        x0 = int((box[0] - die[0]) * scale)
        x1 = max(x0 + 1, int((box[2] - die[0]) * scale))
        y0 = int((die[3] - box[3]) * scale)
        y1 = max(y0 + 1, int((die[3] - box[1]) * scale))
        for row in range(max(0, y0), min(height, y1)):
            for column in range(max(0, x0), min(WIDTH, x1)):
                offset = (row * WIDTH + column) * 3
                pixels[offset:offset + 3] = bytes(rgb)

    for box in blocks:
        fill(box, (90, 110, 90))
    worst = max((level for _, level in cells), default=1.0)
    for box, level in cells:
        fill(box, colour(level / worst if worst > 0 else 0))
    write_png(png_path, pixels, WIDTH, height)
    print(f"{png_path}: {len(cells)} congested gcells, worst overflow {worst:.2f} of capacity, {len(blocks)} blocks")


if __name__ == "__main__":
    main()
