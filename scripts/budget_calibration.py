#!/usr/bin/env python3
# ============================================================================
# budget_calibration.py : flow against flat slack at the slice ports
# ============================================================================

import argparse
import math
import statistics
import sys
from pathlib import Path

from budget_check import TOP_PORT_JOINED
from budget_record import CORNERS, INSTANCES, family, read_alone, read_flat
from tally import Tally

SIDES = {"slow": ("setup_slow_ps", 0), "fast": ("hold_fast_ps", 1)}


def read_flow(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "setup_ps", "hold_ps"]:
        raise ValueError(f"{path}: no header")
    flow = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 3 or "/" not in fields[0]:
            raise ValueError(f"{path}: line {number} is not PIN SETUP HOLD")
        context, port = fields[0].split("/", 1)
        values = []
        for field in fields[1:]:
            try:
                number_value = float(field)
            except ValueError:
                raise ValueError(f"{path}: line {number}: '{field}' is no number") from None
            values.append(number_value if abs(number_value) < 1e6 else None)
        flow[(context, port)] = values
    return flow


def read_offsets(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "budget_slack_ps", "view_error_ps", "offset_ps"]:
        raise ValueError(f"{path}: no header")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            table[fields[0]] = tuple(float(field) for field in fields[1:4])
            if len(fields) != 4:
                raise ValueError
        except ValueError:
            raise ValueError(f"{path}: line {number} is not PORT SLACK ERROR OFFSET") from None
    return table


def pairs(text, option):
    table = {}
    for entry in text:
        corner, _, value = entry.partition("=")
        if corner not in CORNERS or not value:
            raise ValueError(f"{option} {entry}: not CORNER=VALUE with a corner of {', '.join(CORNERS)}")
        table[corner] = value
    missing = set(CORNERS) - set(table)
    if missing:
        raise ValueError(f"{option} is missing for {', '.join(sorted(missing))}")
    return table


def main():
    parser = argparse.ArgumentParser(description="How far the flow's budget-view slack lies above the flat slack on "
                                                 "the budget, per slice port and placement, on one routed top.")
    parser.add_argument("--flow", required=True, help="pin, setup and hold slack from flow/top/budget_slack.tcl")
    parser.add_argument("--offsets", action="append", default=[], metavar="CORNER=FILE",
                        help="the offsets table that scripts/budget_view.py wrote for the views of this top")
    parser.add_argument("--flat", required=True, help="folder of flat_slack.tsv and alone_*.tsv of the same top")
    parser.add_argument("--guard", action="append", default=[], metavar="CORNER=PS",
                        help="the guard band that the views carry beyond the calibration")
    parser.add_argument("--source", required=True, help="the run that these come from, for the header")
    parser.add_argument("--gaps", required=True, help="table of the gap per port and placement to write")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    tally = Tally()
    try:
        offsets = {corner: read_offsets(path) for corner, path in pairs(args.offsets, "--offsets").items()}
        guard = {corner: float(value) for corner, value in pairs(args.guard, "--guard").items()}
        flow = read_flow(args.flow)
        flat = read_flat(Path(args.flat) / "flat_slack.tsv")
        alone = {corner: read_alone(Path(args.flat) / f"alone_{corner}.tsv") for corner in CORNERS}
    except (OSError, ValueError) as error:
        tally.item(False, str(error))
        return tally.close()

    # Gap of each bit: the flow's slack with the view's offset and error taken
    # back, less the slice's slack on its budget, against the flat slack on
    # the budget. The offsets carry the earlier calibration and the view held
    # at 0, so the gap is the flow's own error whatever the views held.
    # The pass-through ports between slices keep no offset, and their top
    # ends are judged alone.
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
        for corner, (column, side) in SIDES.items():
            own = alone[corner].get(port, (None, None))[side]
            measured = flow[(context, port)][side]
            if values[column] is None or own is None or measured is None:
                continue
            if port not in offsets[corner]:
                tally.item(False, f"{port}: timed at {corner}, not in the offsets table")
                continue
            slack, error, offset = offsets[corner][port]
            gap = measured + offset - error - slack - (values[column] - own)
            key = (base, corner, context)
            if key not in worst or gap > worst[key][0]:
                worst[key] = (gap, port)
    if tally.failed or not worst:
        tally.item(False, "no port compared")
        return tally.close()

    # Per port the worst placement. The two placements of a row share its
    # clock buffer and flat timing's reference, so what differs between them
    # is wiring, repair and hold buffers, as between two builds of the top.
    bases = sorted({base for base, _, _ in worst})
    calibration, spread = {}, {}
    for corner in CORNERS:
        squares = count = 0
        for base in bases:
            gaps = {context: worst[(base, corner, context)][0] for context in INSTANCES
                    if (base, corner, context) in worst}
            if not gaps:
                continue
            calibration[(base, corner)] = max(gaps.values())
            for row in range(len(INSTANCES) // 2):
                both = [gaps[name] for name in (INSTANCES[row], INSTANCES[row + 4]) if name in gaps]
                if len(both) == 2:
                    mean = statistics.mean(both)
                    squares += sum((gap - mean) ** 2 for gap in both)
                    count += 1
        spread[corner] = math.sqrt(squares / count) if count else None

    with open(args.gaps, "w") as table:
        table.write(f"# written by scripts/budget_calibration.py from {args.source}\n")
        table.write("\t".join(["port", "corner"] + INSTANCES + ["worst_bit"]) + "\n")
        for base in bases:
            for corner in CORNERS:
                row = [worst.get((base, corner, context)) for context in INSTANCES]
                if not any(row):
                    continue
                top = max((entry for entry in row if entry), key=lambda entry: entry[0])
                table.write("\t".join([base, corner] + ["-" if entry is None else f"{entry[0]:.1f}" for entry in row]
                                      + [top[1]]) + "\n")

    with open(args.out, "w") as out:
        out.write(f"# Generated by make budget-calibration-top (scripts/budget_calibration.py) from {args.source}.\n")
        out.write("# Per port, the most that the flow's slack on the budget views lay above the flat slack on the\n")
        out.write("# budget over the eight placements, once the offsets that those views carried are taken back.\n")
        out.write("port\tsetup_ps\thold_ps\n")
        for base in bases:
            values = [calibration.get((base, corner), 0.0) for corner in CORNERS]
            out.write(f"{base}\t{values[0]:.1f}\t{values[1]:.1f}\n")
    tally.item(True, f"{len(bases)} ports written to {args.out}, gaps per placement to {args.gaps}")

    for corner in CORNERS:
        if spread[corner] is None:
            tally.item(False, f"{corner}: no row with both placements timed")
            continue
        tally.item(spread[corner] <= guard[corner],
                   f"{corner}: gap between the two placements of a row spreads by {spread[corner]:.1f} ps "
                   f"(standard deviation), against a guard band of {guard[corner]:.0f} ps")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
