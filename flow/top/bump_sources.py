#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : flip-chip bump feed points on the top's M9 straps
# ============================================================================
"""Usage: bump_sources.py DEF

Prints the [power] sources of signoff/bonaire_top.toml for a bump array over
the M9 straps of DEF. Each rail's bumps stand on a 43.2 um grid, centred on
straps of their rail, and the two rails' rows are offset by half a pitch. A
16 um bump pad feeds every strap of its rail under it at three points, since
M9 is thin enough that a single point reads the drop far too high.
"""

import re
import sys

PITCH_UM = 43.2
PAD_UM = 16.0
POINTS_UM = (-6.0, 0.0, 6.0)


def straps(text, net):
    special = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    for part in re.split(r"\n    - ", special):
        if part.split()[0] == net:
            return sorted(int(x) for x in re.findall(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) 0 \)", part))
    return []


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    text = open(sys.argv[1]).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    width, height = (int(value) / units for value in
                     re.search(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", text).groups())

    print("[power]")
    for row_offset, net in ((0.5, "VDD"), (1.0, "VSS")):
        rail = [x / units for x in straps(text, net)]
        if not rail:
            print(f"bump_sources: no M9 straps of {net}", file=sys.stderr)
            return 1
        centres = []
        x = rail[0]
        while x < width:
            centres.append(x)
            x += PITCH_UM
        points = []
        y = row_offset * PITCH_UM
        while y < height - PITCH_UM / 4:
            for centre in centres:
                for strap in rail:
                    if abs(strap - centre) <= PAD_UM / 2:
                        points += [f'["M9", {strap:.2f}, {y + step:.2f}]' for step in POINTS_UM]
            y += PITCH_UM
        print(f"sources.{net} = [")
        for start in range(0, len(points), 4):
            print("  " + ", ".join(points[start:start + 4]) + ",")
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
