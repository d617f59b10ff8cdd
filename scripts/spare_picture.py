#!/usr/bin/env python3
# ============================================================================
# spare_picture.py : map of a routed level with its spare clusters
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict

BACKGROUND = (255, 255, 255)
CELLS = (200, 200, 200)
BLOCKS = (120, 140, 170)
SPARE = (220, 20, 20)

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", re.M | re.S)


def fail(message):
    print(f"spare_picture: {message}", file=sys.stderr)
    sys.exit(1)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for found in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", found.group(2))
            if size:
                sizes[found.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(channel for pixel in pixels[y] for channel in pixel) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Map of a routed level with its spare clusters.")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with macro and cell sizes")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=360, help="picture width in pixels")
    args = parser.parse_args()

    text = open(args.layout).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not units or not die or "COMPONENTS" not in text:
        fail(f"{args.layout}: no units, die area or components")
    scale = int(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in die.groups())
    sizes = read_sizes(args.lef)
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    width = args.width
    height = max(1, round(width * (y1 - y0) / (x1 - x0)))
    per_pixel = (x1 - x0) / width
    pixels = [[BACKGROUND] * width for _ in range(height)]

    def fill(left, bottom, right, top, colour):
        for row in range(max(0, int((y1 - top) / per_pixel)), min(height, int((y1 - bottom) / per_pixel) + 1)):
            for column in range(max(0, int((left - x0) / per_pixel)), min(width, int((right - x0) / per_pixel) + 1)):
                pixels[row][column] = colour

    spares = defaultdict(list)
    blocks = 0
    for found in COMPONENT.finditer(body):
        name, master, x, y, orient = found.groups()
        x, y = int(x) / scale, int(y) / scale
        if name.startswith("spare_"):
            cluster = re.match(r"spare_c(\d+)_", name)
            if cluster:
                spares[int(cluster.group(1))].append((x, y))
            continue
        if "ASAP7" in master:
            if not re.match(r"(FILLER|DECAP|TAPCELL)", master):
                fill(x, y, x + 0.3, y + 0.27, CELLS)
            continue
        if master not in sizes:
            fail(f"no LEF size for {master}")
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        fill(x, y, x + w, y + h, BLOCKS)
        blocks += 1
    if not spares:
        fail(f"{args.layout}: no spare cells")

    # Each cluster as a square of its cells' extent, at least 5 pixels wide
    for cells in spares.values():
        xs = [x for x, _ in cells]
        ys = [y for _, y in cells]
        half = 2.5 * per_pixel
        fill(min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half, SPARE)

    write_png(args.out, width, height, pixels)
    print(f"spare_picture: {args.out}, {width} x {height} pixels, {blocks} blocks, {len(spares)} spare clusters")


if __name__ == "__main__":
    main()
