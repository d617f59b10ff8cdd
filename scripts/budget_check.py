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


def main():
    parser = argparse.ArgumentParser(description="Fail where the top uses more outside delay than the slice budget.")
    parser.add_argument("--check", action="append", required=True, metavar="MODE=FOLDER=SDC",
                        help="a mode, the folder of its flat_slack.tsv and alone_*.tsv, and the slice SDC with its budget")
    parser.add_argument("--func-only-max", action="append", default=[], metavar="MODE",
                        help="judge the maximum of the ports joined to top I/O ports in func mode only, not in MODE")
    parser.add_argument("--margin", action="store_true", help="also print the least margin of every port and limit")
    args = parser.parse_args()

    tally = Tally()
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
        worst = {}
        for limit, context, port, bound, used in rows:
            over = used - bound if limit == "max" else bound - used
            key = (limit, family(port))
            if key not in worst or over > worst[key][0]:
                worst[key] = (over, context, port, bound, used)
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
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
