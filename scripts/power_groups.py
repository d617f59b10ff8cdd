#!/usr/bin/env python3
# ============================================================================
# power_groups.py : power of the clock-gating groups from the power script
# ============================================================================
"""Split the power of scripts/power_report.py's instance tables by gated group.

usage: power_groups.py --before DIR --after DIR

DIR is a power script output folder with workload/ and idle/ instances.tsv.
Registers and gates count to a group by name; the rest stays ungated.
"""

import argparse
import csv
import re
import sys

GROUPS = (
    ("SRAM clock", r"u_sram\.u_macro|u_sram_gate"),
    ("SRAM inputs", r"sram_addr|sram_wdata|u_input_gate"),
    ("Read word", r"word3|set3|lookup_shadow|u_read_gate"),
    ("Held word", r"word4|u_held_gate"),
    ("Walker entry", r"walk_tag|walk_shadow|hold_lines|hold_groups|hold_count|\bmask\b|mask\[|copies_left"
                     r"|walk_line|walk_swap_mode|walk_swap_cmd|walk_last|walk_none|u_entry_gate"),
    ("Request queue places", r"u_request_queue.*(word_mem|g_place)"),
    ("Media queue places", r"u_media_queue.*(queue_mem|g_place)"),
)
REGISTER = re.compile(r"^(DFF|SDF|ICG|fakeram)")


def flatten(name):
    return re.sub(r"[\\/]", ".", name).replace("_u_way_", ".u_way.")


def read(folder, window):
    path = f"{folder}/{window}/instances.tsv"
    try:
        with open(path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        raise SystemExit(f"POWER_GROUPS_ERROR cannot read {path}: {error.strerror}")
    if not rows or "total_w" not in rows[0]:
        raise SystemExit(f"POWER_GROUPS_ERROR {path} has no instance table")
    totals = {name: [0, 0.0] for name, _ in GROUPS}
    totals["Ungated registers"] = [0, 0.0]
    for row in rows:
        if not REGISTER.match(row["cell"]):
            continue
        name = flatten(row["instance"])
        group = next((label for label, pattern in GROUPS if re.search(pattern, name)), "Ungated registers")
        totals[group][0] += 1
        totals[group][1] += float(row["total_w"]) * 1e3
    return totals


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args(argv)

    table = {}
    for side in ("before", "after"):
        for window in ("workload", "idle"):
            table[side, window] = read(getattr(args, side), window)
    empty = [name for name, _ in GROUPS if table["before", "workload"][name][0] == 0
             or table["after", "workload"][name][0] == 0]
    if empty:
        print(f"POWER_GROUPS_ERROR no cell matched group(s): {', '.join(empty)}")
        return 1

    print(f"{'group':22} {'cells':>11} {'workload mW':>17} {'idle mW':>17}")
    print(f"{'':22} {'before':>5} {'after':>5} {'before':>8} {'after':>8} {'before':>8} {'after':>8}")
    for name in [label for label, _ in GROUPS] + ["Ungated registers"]:
        cells = (table["before", "workload"][name][0], table["after", "workload"][name][0])
        power = [table[side, window][name][1] for window in ("workload", "idle") for side in ("before", "after")]
        print(f"{name:22} {cells[0]:5d} {cells[1]:5d} {power[0]:8.3f} {power[1]:8.3f} {power[2]:8.3f} {power[3]:8.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
