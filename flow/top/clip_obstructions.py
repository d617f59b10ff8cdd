#!/usr/bin/env python3
# ============================================================================
# clip_obstructions.py : slice abstract's obstructions cut to its outline
# ============================================================================
"""Usage: clip_obstructions.py LEF LAYER...

Rewrites LEF in place with every obstruction rectangle on the given layers
cut to its macro's SIZE, and prints how many were cut.

The slice's M5 supply straps end 23 nm past its outline, and its abstract
bloats each layer's obstruction to the bounding box of all shapes, which
then covers the M5 pins on the north and south edges and leaves the router
no access to them. Other layers keep the bloated obstruction, which keeps
the top's wires clear of the outline.
"""

import re
import sys


def clip(text, layers):
    out = []
    width = height = None
    in_obs = False
    layer = None
    cut = 0
    for line in text.splitlines(keepends=True):
        size = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if size:
            width, height = float(size.group(1)), float(size.group(2))
        if re.match(r"\s*OBS\b", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\s*$", line):
            in_obs = False
        named = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if named:
            layer = named.group(1)
        rect = re.match(r"(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line, re.S)
        if in_obs and rect and width is not None and layer in layers:
            x0, y0, x1, y1 = (float(rect.group(index)) for index in range(2, 6))
            clipped = (max(x0, 0.0), max(y0, 0.0), min(x1, width), min(y1, height))
            if clipped != (x0, y0, x1, y1):
                cut += 1
                line = rect.group(1) + " ".join(f"{value:g}" for value in clipped) + rect.group(6)
        out.append(line)
    return "".join(out), cut


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip())
        return 2
    with open(sys.argv[1]) as handle:
        text, cut = clip(handle.read(), set(sys.argv[2:]))
    with open(sys.argv[1], "w") as handle:
        handle.write(text)
    print(f"clip_obstructions: {cut} obstruction rectangles cut to the outline")
    return 0


if __name__ == "__main__":
    sys.exit(main())
