#!/usr/bin/env python3
"""Draws a placed level's global-route overflow over its cell density as a PNG."""

import argparse
import re
import struct
import sys
import zlib


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) > 1 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and len(words) > 1 and words[0] == "END" and words[1] == macro:
                    macro = None
    return sizes


def read_def(path, sizes):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        raise SystemExit(f"congestion map cannot run: no components in {path}")
    cells = []
    macros = []
    for statement in body.group(1).split(";"):
        fields = statement.split()
        if len(fields) < 3 or fields[0] != "-":
            continue
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        master = fields[2]
        if not place or master not in sizes:
            continue
        x, y = int(place.group(1)) / units, int(place.group(2)) / units
        width, height = sizes[master]
        if place.group(3) in ("W", "E", "FW", "FE"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if height > 1.0:
            macros.append(box)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            cells.append(box)
    return die, cells, macros


def read_report(path):
    edges = []
    with open(path) as source:
        text = source.read()
    for match in re.finditer(r"violation type: (\w+) congestion\s+srcs:[^\n]*\n\s+comment: capacity:(\d+) usage:(\d+)"
                             r" congestion:\d+\s+bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", text):
        capacity, usage = int(match.group(2)), int(match.group(3))
        box = tuple(float(match.group(index)) for index in range(4, 8))
        edges.append((match.group(1), usage - capacity, box))
    markers = len(re.findall(r"^violation type:", text, re.M))
    if markers != len(edges):
        raise SystemExit(f"congestion map cannot run: read {len(edges)} of {markers} markers in {path}")
    return edges


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True)
    parser.add_argument("--report", required=True, help="congestion report of the global route")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--scale", type=float, default=6.0, help="pixels per um")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    die, cells, macros = read_def(args.placed, sizes)
    edges = read_report(args.report)
    scale = args.scale
    width = int((die[2] - die[0]) * scale) + 1
    height = int((die[3] - die[1]) * scale) + 1
    pixels = bytearray(width * height * 3)

    def fill(box, colour, blend=False):
        x0 = max(0, int((box[0] - die[0]) * scale))
        x1 = min(width, max(x0 + 1, int((box[2] - die[0]) * scale)))
        y0 = max(0, int((box[1] - die[1]) * scale))
        y1 = min(height, max(y0 + 1, int((box[3] - die[1]) * scale)))
        for y in range(y0, y1):
            row = (height - 1 - y) * width
            for x in range(x0, x1):
                at = (row + x) * 3
                if blend:
                    pixels[at:at + 3] = bytes(min(255, a + b) for a, b in zip(pixels[at:at + 3], colour))
                else:
                    pixels[at:at + 3] = bytes(colour)

    # cell density in squares of 1 um, grey-green
    bins = {}
    for box in cells:
        key = (int(box[0] - die[0]), int(box[1] - die[1]))
        bins[key] = bins.get(key, 0.0) + (box[2] - box[0]) * (box[3] - box[1])
    for (x, y), area in bins.items():
        level = int(min(1.0, area) * 110)
        fill((die[0] + x, die[1] + y, die[0] + x + 1, die[1] + y + 1), (level // 2, level, level // 2))
    for box in macros:
        fill(box, (70, 70, 90))

    # overflow: horizontal edges red, vertical blue, brighter with more overflow
    worst = max([edge[1] for edge in edges] + [1])
    for direction, overflow, box in edges:
        level = 90 + int(165 * min(overflow, worst) / worst)
        colour = (level, 0, 0) if direction.lower().startswith("h") else (0, level // 3, level)
        fill(box, colour, blend=True)

    write_png(args.out, width, height, pixels)
    horizontal = sum(1 for edge in edges if edge[0].lower().startswith("h"))
    print(f"{args.out}: {len(edges)} overflowing gcell edges ({horizontal} horizontal, "
          f"{len(edges) - horizontal} vertical), worst overflow {worst} tracks")
    return 0


if __name__ == "__main__":
    sys.exit(main())
