#!/usr/bin/env python3
# ============================================================================
# check_route.py : router violations and final slack of each routed level
# ============================================================================

import argparse
import fnmatch
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {
    "bonaire_slice": ("bonaire_slice", ROOT / "build/slice/orfs"),
    "bonaire_top": ("bonaire_top", ROOT / "build/top"),
}
ROUNDING = 0.05
SECTIONS = {"setup": "finish report_checks -path_delay max", "hold": "finish report_checks -path_delay min"}


# ----------------------------------------------------------------------------
# Open items
# ----------------------------------------------------------------------------
class Pending:
    """A listed miss: its key, the figure it may reach and where it ends."""

    def __init__(self, key, figure, endpoint, reason):
        self.key = key
        self.figure = figure
        self.endpoint = endpoint
        self.reason = reason


def read_pending(path):
    rows = {}
    if not path.exists():
        raise SystemExit(f"check_route: {path} missing")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4:
            raise SystemExit(f"check_route: {path}:{number}: want key, figure, endpoint and reason: {line!r}")
        key, figure, endpoint, reason = fields
        try:
            value = float(figure)
        except ValueError:
            raise SystemExit(f"check_route: {path}:{number}: figure {figure!r} is not a number") from None
        if key in rows:
            raise SystemExit(f"check_route: {path}:{number}: {key} listed twice")
        rows[key] = Pending(key, value, None if endpoint == "-" else endpoint, reason)
    return rows


# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
def worst_path(report, check):
    """Endpoint and slack of the worst path in the final report's section."""
    lines = report.read_text().splitlines()
    header = SECTIONS[check]
    try:
        start = next(i for i, line in enumerate(lines) if line.strip() == header)
    except StopIteration:
        return None, None
    paths = []
    endpoint = pin = None
    for line in lines[start + 1:]:
        if line.startswith("finish "):
            break
        match = re.match(r"Endpoint:\s+(\S+)", line)
        if match:
            endpoint, pin = match.group(1), None
        # A block's endpoint names only the instance: its pin is the data path's last
        elif endpoint is not None and "/" not in endpoint:
            match = re.search(r"\s(" + re.escape(endpoint) + r"/\S+) \(", line)
            if match:
                pin = match.group(1)
            elif "data arrival time" in line and pin is not None:
                endpoint = pin
        match = re.match(r"\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)", line)
        if match and endpoint is not None:
            paths.append((float(match.group(1)), endpoint))
            endpoint = None
    if not paths:
        return None, None
    slack, endpoint = min(paths)
    return endpoint, slack


def level_folders(items, defaults):
    levels = dict(defaults)
    for item in items:
        name, _, place = item.partition("=")
        design, _, folder = place.rpartition(":") if ":" in place else (name, "", place)
        levels[name] = (design or name, Path(folder))
    return levels


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Router violations and final slack of each level.")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff/own_pending",
                        help="open items of the own checks: key, figure, endpoint and reason a line")
    parser.add_argument("--work", action="append", default=[],
                        help="NAME=[DESIGN:]FOLDER, the flow's work folder of a level")
    parser.add_argument("--only", action="append", default=[],
                        help="NAME=[DESIGN:]FOLDER, judge only these work folders")
    args = parser.parse_args()

    levels = level_folders(args.only + args.work, {} if args.only else LEVELS)
    listed = read_pending(args.pending)
    passed = failed = 0

    def count(good, text):
        nonlocal passed, failed
        print(f"{'ok' if good else 'FAIL':5} {text}")
        if good:
            passed += 1
        else:
            failed += 1

    def item(key, value, good, text, endpoint=None, worse=lambda value, figure: value < figure):
        row = listed.get(key)
        if row is None:
            count(good, text)
            return
        if good:
            count(False, f"{text}, but listed as {key} at {row.figure:g}: the item is met and its row must go")
            return
        where = "" if row.endpoint is None else f" at {row.endpoint}"
        if worse(value, row.figure):
            count(False, f"{text}, worse than the {row.figure:g} listed as {key}")
        elif row.endpoint is not None and not fnmatch.fnmatchcase(endpoint or "", row.endpoint):
            count(False, f"{text}, ending at {endpoint}, not{where} as listed for {key}")
        else:
            print(f"open  {text} (listed as {key} at {row.figure:g}{where})")

    for name, (design, work) in levels.items():
        reports = work / "reports/asap7" / design / "base"
        logs = work / "logs/asap7" / design / "base"
        drc = reports / "5_route_drc.rpt"
        metrics = logs / "6_report.json"
        finish = reports / "6_finish.rpt"
        missing = [path.name for path in (drc, metrics, finish) if not path.exists()]
        if missing:
            count(False, f"{name}: no routed layout ({', '.join(missing)} missing in {work})")
            continue

        violations = sum(1 for line in drc.read_text().splitlines()
                         if re.match(r"\s*violation type:", line))
        item(f"route_drc_{name}", violations, violations == 0, f"{name}: {violations} router violations",
             worse=lambda value, figure: value > figure)

        figures = json.loads(metrics.read_text())
        for check in ("setup", "hold"):
            metric = f"finish__timing__{check}__ws"
            endpoint, path_slack = worst_path(finish, check)
            if metric not in figures or endpoint is None or path_slack is None:
                count(False, f"{name}: {metric} or the worst {check} path missing in {work}")
                continue
            slack = float(figures[metric])
            if abs(path_slack - slack) > ROUNDING + 0.01:
                count(False, f"{name}: worst {check} path {path_slack:+.2f} ps in {finish.name} "
                             f"against {slack:+.2f} ps in {metrics.name}")
                continue
            item(f"route_{check}_{name}", round(slack, 1), slack >= 0.0,
                 f"{name}: final {check} slack {slack:+.1f} ps at {endpoint} on the flow's extraction",
                 endpoint=endpoint)

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
