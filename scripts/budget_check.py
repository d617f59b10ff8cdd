#!/usr/bin/env python3
# ============================================================================
# budget_check.py : the top's outside delay against the slice budget
# ============================================================================

import argparse
import sys
from pathlib import Path

from budget_record import CORNERS, INSTANCES, family, group_of, port_budget, read_alone, read_budget, read_flat
from tally import Tally

# Slice ports joined straight to a top I/O port. In shift mode such a port
# carries the chip's shift budget (3,300 ps) in place of its func delay, so
# its outside delay there is the chip's, and its maximum is judged in func
# mode only.
TOP_PORT_JOINED = {"media_credit": INSTANCES, "media_cmd": INSTANCES, "media_valid": INSTANCES,
                   "pt_out": ["u_slice3", "u_slice7"]}


def outside_delay(table, alone, budget, skip_max=()):
    """Per bit and context: the outside delay used at SS against the maximum,
    and at FF against the minimum. Flat timing differs from the slice alone
    only by the time outside it, so what it gains over the slice alone is
    budget left unused."""
    rows = []
    for (context, port), (_, values) in table.items():
        maximum, minimum = port_budget(budget, port, "max")[0], port_budget(budget, port, "min")[0]
        flat, own = values["setup_slow_ps"], alone["slow"].get(port, (None, None))[0]
        if flat is not None and own is not None and (context, family(port)) not in skip_max:
            rows.append(("max", context, port, maximum, maximum + own - flat))
        flat, own = values["hold_fast_ps"], alone["fast"].get(port, (None, None))[1]
        if flat is not None and own is not None:
            rows.append(("min", context, port, minimum, minimum + flat - own))
    return rows


def worst_bits(rows):
    """The worst bit of each port and limit, with how far it lies over the limit."""
    worst = {}
    for limit, context, port, bound, used in rows:
        over = used - bound if limit == "max" else bound - used
        key = (limit, family(port))
        if key not in worst or over > worst[key][0]:
            worst[key] = (over, context, port, bound, used)
    return worst


def read_margins(folder, sdc, skip_max):
    """Worst bits of another top's flat timing, judged on the same budget."""
    table = read_flat(Path(folder) / "flat_slack.tsv")
    alone = {corner: read_alone(Path(folder) / f"alone_{corner}.tsv") for corner in CORNERS}
    try:
        return worst_bits(outside_delay(table, alone, read_budget(sdc), skip_max))
    except KeyError as error:
        raise ValueError(f"{sdc} has no 'set {error.args[0]}'") from None


def margin_rows(mode, worst, reference):
    """One row per port and limit, least margin first."""
    rows = []
    for (limit, base), (over, context, port, *_) in sorted(worst.items(), key=lambda item: -item[1][0]):
        before = reference[(limit, base)]
        rows.append([mode, base, limit, {"max": "SS", "min": "FF"}[limit], f"{-over:.1f}", f"{-before[0]:.1f}",
                     f"{before[0] - over:+.1f}", f"{context} {port if port != base else ''}".strip(),
                     f"{before[1]} {before[2] if before[2] != base else ''}".strip()])
    return rows


def write_margins(path, name, sources, rows):
    header = ["mode", "port", "limit", "corner", "margin", name, "change", "worst bit", f"worst bit in {name}"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    numeric = {4, 5, 6}
    with open(path, "w") as out:
        out.write(f"# Least margin of each slice port and limit against the budget (ps), written by "
                  f"scripts/budget_check.py\n# {'; '.join(sources)}\n\n")
        for row in [header] + rows:
            cells = [cell.rjust(width) if column in numeric else cell.ljust(width)
                     for column, (cell, width) in enumerate(zip(row, widths))]
            out.write("  ".join(cells).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Fail where the top uses more outside delay than the slice budget.")
    parser.add_argument("--check", action="append", required=True, metavar="MODE=FOLDER=SDC",
                        help="a mode, the folder of its flat_slack.tsv and alone_*.tsv, and the slice SDC with its budget")
    parser.add_argument("--func-only-max", action="append", default=[], metavar="MODE",
                        help="judge the maximum of the ports joined to top I/O ports in func mode only, not in MODE")
    parser.add_argument("--margin", action="store_true", help="also print the least margin of every port and limit")
    parser.add_argument("--against", action="append", default=[], metavar="MODE=FOLDER",
                        help="flat timing of another top in MODE, whose least margins are set beside these")
    parser.add_argument("--against-name", default="reference", help="name of that top in the margin table")
    parser.add_argument("--margins", metavar="FILE", help="write the margin table with --against here")
    args = parser.parse_args()

    tally = Tally()
    against = dict(entry.split("=", 1) for entry in args.against if "=" in entry)
    if len(against) != len(args.against) or bool(against) != bool(args.margins):
        tally.item(False, "--against takes MODE=FOLDER, and it goes with --margins")
        return tally.close()
    if args.margins:
        Path(args.margins).unlink(missing_ok=True)
    table_rows, sources = [], []
    for entry in args.check:
        fields = entry.split("=")
        if len(fields) != 3 or not all(fields):
            tally.item(False, f"--check {entry}: not MODE=FOLDER=SDC")
            continue
        mode, folder, sdc = fields
        try:
            table = read_flat(Path(folder) / "flat_slack.tsv")
            alone = {corner: read_alone(Path(folder) / f"alone_{corner}.tsv") for corner in CORNERS}
            budget = read_budget(sdc)
        except (OSError, ValueError) as error:
            tally.item(False, f"{mode}: {error}")
            continue

        unknown = sorted({port for _, port in table if group_of(port) is None})
        if unknown:
            tally.item(False, f"{mode}: ports in no budget group: {', '.join(unknown[:5])}")
            continue
        skip = set()
        if mode in args.func_only_max:
            skip = {(context, base) for base, contexts in TOP_PORT_JOINED.items() for context in contexts}
            bits = sum(1 for context, port in table if (context, family(port)) in skip)
            tally.item(True, f"{mode}: maximum of {bits} bits joined to top I/O ports left to func mode")
        try:
            rows = outside_delay(table, alone, budget, skip)
        except KeyError as error:
            tally.item(False, f"{mode}: {sdc} has no 'set {error.args[0]}'")
            continue

        # Every context must be judged at both limits.
        for context in INSTANCES:
            for limit in ("max", "min"):
                if not any(row[0] == limit and row[1] == context for row in rows):
                    tally.item(False, f"{mode} {context}: no port timed both flat and alone for the {limit}imum")

        # The worst bit of each port and limit
        worst = worst_bits(rows)
        corner = {"max": "SS", "min": "FF"}
        for (limit, base), (over, context, port, bound, used) in sorted(worst.items(), key=lambda item: -item[1][0]):
            bit = port if port != base else ""
            place = f"{context} {bit}".strip()
            if over > 0:
                tally.item(False, f"{mode} {base} {limit} at {corner[limit]}: {place} uses {used:.1f} ps against "
                                  f"{bound:.0f}, {over:.1f} ps over the budget")
            elif args.margin:
                tally.item(True, f"{mode} {base} {limit} at {corner[limit]}: {place} uses {used:.1f} ps against "
                                 f"{bound:.0f}, {-over:.1f} ps left")
        held = sum(1 for over, *_ in worst.values() if over <= 0)
        tally.item(held == len(worst) and bool(worst),
                   f"{mode}: {held} of {len(worst)} port limits held over {len(rows)} bit limits in "
                   f"{len({row[1] for row in rows})} contexts")

        # Margins beside those of the other top
        if args.margins:
            if mode not in against:
                tally.item(False, f"{mode}: no --against for this mode")
                continue
            try:
                reference = read_margins(against[mode], sdc, skip)
            except (OSError, ValueError) as error:
                tally.item(False, f"{mode} {args.against_name}: {error}")
                continue
            alone_in = sorted(f"{base} {limit}" for limit, base in set(worst) ^ set(reference))
            if alone_in:
                tally.item(False, f"{mode}: limits judged in one top only: {', '.join(alone_in[:5])}")
                continue
            table_rows += margin_rows(mode, worst, reference)
            sources.append(f"{mode}: {folder} against {args.against_name} in {against[mode]}")

    if args.margins and table_rows:
        write_margins(args.margins, args.against_name, sources, table_rows)
        least = min(table_rows, key=lambda row: float(row[6]))
        print(f"margins against {args.against_name} in {args.margins}: {len(table_rows)} port limits, "
              f"least change {least[6]} ps at {least[0]} {least[1]} {least[2]}")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
