#!/usr/bin/env python3
# ============================================================================
# eco_picture.py : cells an ECO changed, counted and drawn
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
FILL = re.compile(r"^(FILLER|DECAP|TAPCELL)")

COLOURS = {
    "kept": (150, 150, 150),
    "fill": (225, 225, 225),
    "added": (220, 30, 30),
    "resized": (240, 200, 0),
    "shifted": (255, 130, 0),
    "empty": (255, 255, 255),
}


class PictureError(Exception):
    pass


def read_components(path):
    text = Path(path).read_text()
    found = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not found:
        raise PictureError(f"{path}: no COMPONENTS section")
    units = re.search(r"UNITS DISTANCE MICRONS\s+(\d+)", text)
    if not units:
        raise PictureError(f"{path}: no UNITS")
    components = {}
    for statement in found.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise PictureError(f"{path}: cannot read component '{statement[:80]}'")
        name, master, x, y, _ = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y))
    return components, int(units.group(1))


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def classify(before, after):
    kinds = {}
    for name, (master, x, y) in after.items():
        if name not in before:
            kinds[name] = "fill" if FILL.match(master) else "added"
        elif FILL.match(master):
            kinds[name] = "fill"
        elif before[name][0] != master:
            kinds[name] = "resized"
        elif before[name][1:] != (x, y):
            kinds[name] = "shifted"
        else:
            kinds[name] = "kept"
    removed = [name for name, (master, _, _) in before.items()
               if name not in after and not FILL.match(master)]
    return kinds, removed


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw(path, after, kinds, sizes, units, scale, margin):
    marked = [after[name] for name, kind in kinds.items() if kind == "added"]
    if not marked:
        raise PictureError("no added cell to draw")
    x0 = min(x for _, x, _ in marked) / units - margin
    y0 = min(y for _, _, y in marked) / units - margin
    x1 = max(x for _, x, _ in marked) / units + margin
    y1 = max(y for _, _, y in marked) / units + margin
    width, height = int((x1 - x0) * scale), int((y1 - y0) * scale)
    pixels = bytearray(COLOURS["empty"] * (width * height))
    order = ["fill", "kept", "shifted", "resized", "added"]
    for kind in order:
        colour = bytes(COLOURS[kind])
        for name, this in kinds.items():
            if this != kind:
                continue
            master, x, y = after[name]
            if master not in sizes:
                raise PictureError(f"no LEF size for {master}")
            size_x, size_y = sizes[master]
            left, bottom = x / units, y / units
            if left > x1 or bottom > y1 or left + size_x < x0 or bottom + size_y < y0:
                continue
            column0 = max(0, int((left - x0) * scale))
            column1 = min(width, max(column0 + 1, int((left + size_x - x0) * scale) - 1))
            row0 = max(0, int((y1 - bottom - size_y) * scale) + 1)
            row1 = min(height, int((y1 - bottom) * scale))
            for row in range(row0, row1):
                start = (row * width + column0) * 3
                pixels[start:start + (column1 - column0) * 3] = colour * (column1 - column0)
    write_png(path, width, height, pixels)
    return (x0, y0, x1, y1)


def main():
    parser = argparse.ArgumentParser(description="Cells an ECO changed, counted and drawn.")
    parser.add_argument("--before", required=True, help="DEF of the start")
    parser.add_argument("--after", required=True, help="DEF after the ECO")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png", help="picture of the changed area")
    parser.add_argument("--scale", type=float, default=12.0, help="pixels per micron")
    parser.add_argument("--margin", type=float, default=6.0, help="microns around the changed cells")
    arguments = parser.parse_args()

    try:
        before, units = read_components(arguments.before)
        after, units_after = read_components(arguments.after)
        if units != units_after:
            raise PictureError("the two DEFs have different units")
        kinds, removed = classify(before, after)
        counts = {kind: sum(1 for item in kinds.values() if item == kind) for kind in COLOURS if kind != "empty"}
        fill_before = sum(1 for master, _, _ in before.values() if FILL.match(master))
        print(f"eco_picture: {counts['added']} cells added, {len(removed)} removed, "
              f"{counts['resized']} resized, {counts['shifted']} shifted, {counts['kept']} kept")
        print(f"eco_picture: fillers and taps {fill_before} before, {counts['fill']} after")
        if arguments.png:
            sizes = read_sizes(arguments.lef)
            box = draw(arguments.png, after, kinds, sizes, units, arguments.scale, arguments.margin)
            print(f"eco_picture: wrote {arguments.png}, area ({box[0]:.1f}, {box[1]:.1f}) to "
                  f"({box[2]:.1f}, {box[3]:.1f}) um; red added, yellow resized, orange shifted, grey kept")
    except (OSError, PictureError) as error:
        print(f"eco_picture: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
