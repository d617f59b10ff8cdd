#!/usr/bin/env python3
# ============================================================================
# judge_grt.py : detailed routing only from a clean global route
# ============================================================================
"""Usage: judge_grt.py JUDGE_TXT LEAST_SLACK_PS

Exits 1 if the global route is not routable in detail, or if any setup or
hold slack in the report lies below LEAST_SLACK_PS.
"""

import sys


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    figures = {}
    with open(sys.argv[1]) as handle:
        for line in handle:
            name, value = line.split()
            figures[name] = float(value)
    least = float(sys.argv[2])

    faults = []
    if figures.get("routable") != 1:
        faults.append("the global route is not routable in detail")
    for name in ("setup_slow", "setup_fast", "hold_slow", "hold_fast"):
        if name not in figures:
            faults.append(f"{name} is missing")
        elif figures[name] < least:
            faults.append(f"{name} is {figures[name]:.1f} ps, under {least:.1f} ps")
    for fault in faults:
        print(f"judge_grt: {fault}")
    if faults:
        return 1
    print("judge_grt: pass, " + ", ".join(f"{name} {value:g}" for name, value in figures.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
