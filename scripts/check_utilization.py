#!/usr/bin/env python3
# ============================================================================
# check_utilization.py : slice utilization and the channels of the top
# ============================================================================

import argparse
import glob
import os
import sys
from pathlib import Path

import netlist_reader as reader
from check_floorplan import read_lef_sizes
from check_top_floorplan import read_def as read_top_def
from check_top_floorplan import read_lef as read_slice_lef
from tally import Tally

ROOT = Path(__file__).resolve().parent.parent
STARTING_PCT = 63.0
STARTING_BAND_PCT = 2.0
MAX_CHANNEL_UM = 12.0
COLUMNS = ((0, 1, 2, 3), (4, 5, 6, 7))


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def utilization(path, sizes):
    """Cell and macro areas against the core area."""
    design = reader.read_def(path)
    if not design.rows:
        raise reader.ReadError(f"{path}: no rows, so no core area")
    # Rows abut, so the least step between their origins is the row height.
    heights = sorted({row[2] for row in design.rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0.0)
    if row_height <= 0.0:
        raise reader.ReadError(f"{path}: fewer than two rows, so no row height")
    core = [min(row[1] for row in design.rows), heights[0],
            max(row[1] + row[3] * row[5] for row in design.rows), heights[-1] + row_height]
    cell_area = macro_area = 0.0
    cells = 0
    for instance, master in design.cells.items():
        if reader.PHYSICAL_CELL.match(master):
            continue
        if master not in sizes:
            raise reader.ReadError(f"{path}: no LEF size for {master}")
        width, height = sizes[master]
        if reader.STANDARD_CELL.search(master):
            cell_area += width * height
            cells += 1
        elif instance in design.placement:
            x, y, orient = design.placement[instance]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            macro_area += overlap(core, (x, y, x + width, y + height))
        else:
            raise reader.ReadError(f"{path}: macro {instance} is not placed")
    free = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    if free <= 0.0:
        raise reader.ReadError(f"{path}: the macros fill the core")
    return design, core, cells, cell_area, macro_area, free


def main():
    parser = argparse.ArgumentParser(description="Slice utilization and top channel widths.")
    parser.add_argument("--floorplan", default=str(ROOT / "build/slice/def/2_floorplan.def"))
    parser.add_argument("--placed", default=str(ROOT / "build/slice/placed/bonaire_slice.def"))
    parser.add_argument("--top", default=str(ROOT / "build/top/placed/bonaire_top.def"))
    parser.add_argument("--slice-lef", default=str(ROOT / "build/slice/views/bonaire_slice.lef"))
    parser.add_argument("--below-target-reason",
                        help="reason that lets a floorplan utilization below the starting target stand")
    args = parser.parse_args()

    tally = Tally()
    lefs = sorted(glob.glob(os.path.join(reader.PLATFORM, "lef", "*.lef")))
    sizes = read_lef_sizes([lef for lef in lefs if "tech" not in os.path.basename(lef)])

    # Slice at the floorplan and after placement
    for stage, path in (("floorplan", args.floorplan), ("placed", args.placed)):
        try:
            design, core, cells, cell_area, macro_area, free = utilization(path, sizes)
        except (reader.ReadError, OSError) as error:
            tally.item(False, f"slice {stage}: {error}")
            continue
        percent = 100.0 * cell_area / free
        overall = 100.0 * (cell_area + macro_area) / (free + macro_area)
        # The specification counts the SRAMs with the cells, as the outline
        # was derived that way.
        detail = (f"{overall:.1f}% ({cells} cells of {cell_area:.1f} um2 and {macro_area:.1f} um2 of macros in a "
                  f"core of {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um; {percent:.1f}% of the area "
                  f"the macros leave free)")
        if stage == "floorplan":
            good = abs(overall - STARTING_PCT) <= STARTING_BAND_PCT
            target = f"target {STARTING_PCT:g} +/- {STARTING_BAND_PCT:g}%"
            if not good and args.below_target_reason and overall < STARTING_PCT:
                # The outline stays frozen when a later change takes cells out.
                print(f"WAIVED slice {stage} utilization {detail}, below the {target}: {args.below_target_reason}")
                continue
            tally.item(good, f"slice {stage} utilization {detail}, {target}")
        else:
            good = not design.unplaced and percent <= 100.0
            tally.item(good, f"slice {stage} utilization {detail}, {len(design.unplaced)} cells unplaced")

    # Channels between the rows of slices
    try:
        _, components, _ = read_top_def(args.top)
        _, height, _ = read_slice_lef(args.slice_lef)
    except (OSError, AttributeError) as error:
        tally.item(False, f"top channels: cannot read {args.top} or {args.slice_lef}: {error}")
        components, height = {}, 0.0
    for column in COLUMNS:
        for upper, lower in zip(column, column[1:]):
            names = (f"u_slice{upper}", f"u_slice{lower}")
            if not all(name in components for name in names):
                tally.item(False, f"channel {names[0]} to {names[1]}: slice not placed in {args.top}")
                continue
            channel = components[names[0]]["y"] - (components[names[1]]["y"] + height)
            good = 0.0 <= channel <= MAX_CHANNEL_UM + 1e-3
            tally.item(good, f"channel {names[0]} to {names[1]}: {channel:.3f} um, at most {MAX_CHANNEL_UM:g}")

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
