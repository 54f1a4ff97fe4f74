#!/usr/bin/env python3
"""Global route congestion map"""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (0, 0, 0)
CORE = (60, 60, 60)
BANK = (170, 200, 215)
HORIZONTAL = (255, 60, 40)
VERTICAL = (255, 200, 0)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    banks = []
    for x, y in re.findall(r"-\s+\S+\s+vcache_bank\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        banks.append((int(x) / units, int(y) / units))
    return points, banks


def read_congestion(path):
    with open(path) as handle:
        text = handle.read()
    pattern = (r"violation type: (\w+) congestion.*?comment: capacity:(\d+) usage:(\d+) congestion:(\d+)\s+"
               r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
    items = [(kind, int(over), tuple(float(v) for v in box))
             for kind, _, _, over, *box in re.findall(pattern, text, re.S)]
    if len(items) != text.count("violation type:"):
        sys.exit(f"congestion map: parsed {len(items)} of {text.count('violation type:')} entries in {path}")
    return items


def inside(points, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--bank-lef", required=True)
    parser.add_argument("--scale", type=float, default=1.0, help="pixels per um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    points, banks = read_def(args.def_path)
    items = read_congestion(args.report)
    if not points or len(banks) == 0:
        sys.exit("congestion map: no die area or no banks in the DEF")
    width = int(max(x for x, _ in points) * args.scale) + 1
    height = int(max(y for _, y in points) * args.scale) + 1
    print(f"congestion map: {len(items)} gcell edges over capacity, {len(banks)} banks, {width} x {height} pixels")

    # Paint the core, then the banks
    pixels = [[BACKGROUND] * width for _ in range(height)]
    for row in range(height):
        y = (height - 1 - row + 0.5) / args.scale
        for column in range(width):
            if inside(points, (column + 0.5) / args.scale, y):
                pixels[row][column] = CORE
    with open(args.bank_lef) as handle:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read())
    if not size:
        sys.exit(f"congestion map: no SIZE in {args.bank_lef}")
    bank_width, bank_height = float(size.group(1)), float(size.group(2))
    for x, y in banks:
        for row in range(max(0, int((height - (y + bank_height) * args.scale))), min(height, int(height - y * args.scale))):
            for column in range(max(0, int(x * args.scale)), min(width, int((x + bank_width) * args.scale))):
                pixels[row][column] = BANK

    # Mark each gcell edge over capacity, brighter the more tracks it lacks
    for kind, over, (x0, y0, x1, y1) in items:
        colour = HORIZONTAL if kind == "Horizontal" else VERTICAL
        weight = min(1.0, 0.4 + 0.15 * over)
        shade = tuple(int(value * weight) for value in colour)
        for row in range(max(0, int(height - y1 * args.scale) - 1), min(height, int(height - y0 * args.scale) + 1)):
            for column in range(max(0, int(x0 * args.scale) - 1), min(width, int(x1 * args.scale) + 1)):
                pixels[row][column] = shade

    write_png(args.out, width, height, pixels)
    print(f"congestion map: wrote {args.out}")


if __name__ == "__main__":
    main()
