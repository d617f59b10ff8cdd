#!/usr/bin/env python3
# ============================================================================
# check_slvt_share.py : SLVT share of the standard cells per level
# ============================================================================

import argparse
import sys
from collections import Counter

import netlist_reader as reader
from tally import Tally

LIMIT_PCT = 35.0


def main():
    parser = argparse.ArgumentParser(description="SLVT cells as a share of the standard cells of each level.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlist or DEF of one level each")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent")
    args = parser.parse_args()

    tally = Tally()
    for path in args.netlists:
        try:
            design = reader.read_design(path)
        except reader.ReadError as error:
            tally.item(False, f"{path}: {error}")
            continue

        # Tap, fill and decap cells carry no logic and are left out.
        flavours = Counter()
        physical = 0
        blocks = Counter()
        for master in design.cells.values():
            found = reader.STANDARD_CELL.search(master)
            if reader.PHYSICAL_CELL.match(master):
                physical += 1
            elif found:
                flavours[found.group(1)] += 1
            else:
                blocks[master] += 1
        cells = sum(flavours.values())
        if not cells:
            tally.item(False, f"{design.name} ({path}): no standard cells")
            continue

        share = 100.0 * flavours["SL"] / cells
        left_out = [f"{physical} tap and fill cells"] + [f"{count} {master}" for master, count in sorted(blocks.items())]
        tally.item(share <= args.limit,
                   f"{design.name}: SLVT {share:.1f}% ({flavours['SL']} of {cells} cells, LVT {flavours['L']}, "
                   f"RVT {flavours['R']}), limit {args.limit:g}%, not counted: {', '.join(left_out)}")

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
