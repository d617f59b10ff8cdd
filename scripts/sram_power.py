#!/usr/bin/env python3
# ============================================================================
# sram_power.py : SRAM power from a sign-off run against the assumption
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from tally import Tally

ROOT = Path(__file__).resolve().parent.parent
ASSUMED_MW = 3.0
SRAM_CELL = r"^fakeram"
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def main():
    parser = argparse.ArgumentParser(description="Power of each SRAM instance against the assumed figure.")
    parser.add_argument("levels", nargs="*", default=["bonaire_slice"],
                        help="a level (build/signoff/LEVEL), a sign-off output folder or an instances.tsv")
    parser.add_argument("--assumed", type=float, default=ASSUMED_MW, help="mW per SRAM")
    parser.add_argument("--cell", default=SRAM_CELL, help="pattern of the SRAM cell names")
    parser.add_argument("--added", type=float, default=0.0,
                        help="mW that the sign-off configuration adds to each SRAM (power.macro_mw)")
    args = parser.parse_args()

    tally = Tally()
    for level in args.levels:
        path = Path(level)
        if not level.endswith(".tsv"):
            folder = path if path.is_dir() else ROOT / "build" / "signoff" / level
            path = folder / "power" / "instances.tsv"
        if not path.is_file():
            tally.item(False, f"{level}: no power report {path}; it needs a whole sign-off run of the level")
            continue

        lines = path.read_text().splitlines()
        if not lines or lines[0].split("\t") != COLUMNS:
            tally.item(False, f"{level}: {path} does not start with the columns {' '.join(COLUMNS)}")
            continue
        found = 0
        for number, line in enumerate(lines[1:], start=2):
            fields = line.split("\t")
            try:
                if len(fields) != len(COLUMNS):
                    raise ValueError
                total = float(fields[5]) * 1e3
                leakage = float(fields[4]) * 1e3
            except ValueError:
                tally.item(False, f"{level}: {path} line {number} cannot be read: {line[:60]!r}")
                continue
            if not re.search(args.cell, fields[1]):
                continue
            found += 1
            # The drop limit assumes 3 mW per SRAM. Liberty's own figure counts in
            # the drop run, so it must be at least that, or power has to be added.
            added = f" and {args.added:g} mW added" if args.added else ""
            tally.item(total + args.added >= args.assumed,
                       f"{level} {fields[0]} ({fields[1]}): {total:.3f} mW (leakage {leakage:.3f} mW){added}, "
                       f"at least the {args.assumed:g} mW assumed")
        if not found:
            tally.item(False, f"{level}: no instance of a cell matching {args.cell} in {path}")

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
