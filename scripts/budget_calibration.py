#!/usr/bin/env python3
# ============================================================================
# budget_calibration.py : flow against flat slack at the slice ports
# ============================================================================

import argparse
import sys
from pathlib import Path

from budget_check import TOP_PORT_JOINED
from budget_record import CORNERS, family, read_alone, read_flat
from tally import Tally


def main():
    parser = argparse.ArgumentParser(description="How far the flow's budget-view slack lies from the flat slack on "
                                                 "the budget, per slice port, on one routed top.")
    parser.add_argument("--flow", required=True, help="pin, setup and hold slack from flow/top/budget_slack.tcl")
    parser.add_argument("--margin", type=float, required=True, help="the margin that the budget views held")
    parser.add_argument("--flat", required=True, help="folder of flat_slack.tsv and alone_*.tsv of the same top")
    parser.add_argument("--source", required=True, help="the run that these come from, for the header")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tally = Tally()
    try:
        flat = read_flat(Path(args.flat) / "flat_slack.tsv")
        alone = {corner: read_alone(Path(args.flat) / f"alone_{corner}.tsv") for corner in CORNERS}
        lines = Path(args.flow).read_text().splitlines()
    except (OSError, ValueError) as error:
        tally.item(False, str(error))
        return tally.close()
    if not lines or lines[0].split("\t") != ["pin", "setup_ps", "hold_ps"]:
        tally.item(False, f"{args.flow}: no header")
        return tally.close()

    flow = {}
    for line in lines[1:]:
        pin, setup, hold = line.split("\t")
        context, port = pin.split("/", 1)
        values = []
        for value in (setup, hold):
            try:
                number = float(value)
            except ValueError:
                number = None
            values.append(number if number is not None and abs(number) < 1e6 else None)
        flow[(context, port)] = values

    # Per port: the largest amount by which the flow's slack exceeds the flat
    # slack on the budget. The pass-through ports between slices keep no view
    # offset, and their top ends are judged alone.
    worst = {}
    for (context, port), (_, values) in flat.items():
        base = family(port)
        if base == "pt_in" or base.startswith("scan"):
            continue
        if base == "pt_out" and context not in TOP_PORT_JOINED["pt_out"]:
            continue
        if (context, port) not in flow:
            tally.item(False, f"{context}/{port}: in flat timing, not in {args.flow}")
            continue
        for index, (column, corner, side) in enumerate((("setup_slow_ps", "slow", 0), ("hold_fast_ps", "fast", 1))):
            own = alone[corner].get(port, (None, None))[side]
            measured = flow[(context, port)][index]
            if values[column] is None or own is None or measured is None:
                continue
            gap = measured + args.margin - (values[column] - own)
            entry = worst.setdefault(base, [None, None])
            entry[index] = gap if entry[index] is None else max(entry[index], gap)
    if tally.failed or not worst:
        tally.item(False, "no port compared")
        return tally.close()

    with open(args.out, "w") as out:
        out.write(f"# written by scripts/budget_calibration.py from {args.source}\n")
        out.write("port\tsetup_ps\thold_ps\n")
        for base in sorted(worst):
            setup, hold = worst[base]
            out.write(f"{base}\t{0.0 if setup is None else setup:.1f}\t{0.0 if hold is None else hold:.1f}\n")
    tally.item(True, f"{len(worst)} ports written to {args.out}")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
