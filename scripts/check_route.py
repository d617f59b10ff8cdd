#!/usr/bin/env python3
# ============================================================================
# check_route.py : router violations and final slack of each routed level
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {
    "bonaire_slice": ROOT / "build/slice/orfs",
    "bonaire_top": ROOT / "build/top",
}


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description="Router violations and final slack of each level.")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff/own_pending",
                        help="open items of the own checks, one key and reason a line")
    parser.add_argument("--work", action="append", default=[],
                        help="LEVEL=FOLDER, the flow's work folder of a level")
    parser.add_argument("--only", action="append", default=[],
                        help="LEVEL=FOLDER, judge only these work folders")
    args = parser.parse_args()

    levels = {} if args.only else dict(LEVELS)
    for item in args.only:
        level, folder = item.split("=", 1)
        levels[level] = Path(folder)
    for item in args.work:
        level, folder = item.split("=", 1)
        levels[level] = Path(folder)
    listed = pending_keys(args.pending)
    passed = failed = 0

    def item(good, key, text):
        nonlocal passed, failed
        if not good and key in listed:
            print(f"open  {text} (listed as {key})")
            return
        print(f"{'ok' if good else 'FAIL':5} {text}")
        if good:
            passed += 1
        else:
            failed += 1

    for level, work in levels.items():
        reports = work / "reports/asap7" / level / "base"
        logs = work / "logs/asap7" / level / "base"
        drc = reports / "5_route_drc.rpt"
        metrics = logs / "6_report.json"
        if not drc.exists() or not metrics.exists():
            item(False, "", f"{level}: no routed layout ({drc.name} or {metrics.name} missing in {work})")
            continue

        violations = sum(1 for line in drc.read_text().splitlines()
                         if re.match(r"\s*violation type:", line))
        item(violations == 0, f"route_drc_{level}", f"{level}: {violations} router violations")

        figures = json.loads(metrics.read_text())
        for check in ("setup", "hold"):
            name = f"finish__timing__{check}__ws"
            if name not in figures:
                item(False, "", f"{level}: {name} missing in {metrics}")
                continue
            slack = float(figures[name])
            item(slack >= 0.0, f"route_{check}_{level}",
                 f"{level}: final {check} slack {slack:+.1f} ps on the flow's extraction")

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
