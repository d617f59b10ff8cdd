#!/usr/bin/env python3
# ============================================================================
# power_compare.py : a slice's power against a reference summary
# ============================================================================
"""Compare the totals of two summaries of scripts/power_report.py.

usage: power_compare.py --reference FILE --summary FILE [--idle-share S] [--workload-max MW]

Fails unless the idle total is at most S times the reference's idle total,
and, with --workload-max, the workload total is at most MW.
"""

import argparse
import re
import sys


class CompareError(Exception):
    pass


def totals(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CompareError(f"cannot read {path}: {error.strerror}")
    found = {}
    for window in ("workload", "idle"):
        match = re.search(rf"^{window} total ([0-9.]+) mW", text, re.M)
        if not match:
            raise CompareError(f"{path} has no {window} total")
        found[window] = float(match.group(1))
    return found


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--summary", required=True)
    parser.add_argument("--idle-share", type=float, default=0.5)
    parser.add_argument("--workload-max", type=float)
    args = parser.parse_args(argv)

    try:
        reference = totals(args.reference)
        measured = totals(args.summary)
    except CompareError as error:
        print(f"POWER_COMPARE_ERROR {error}")
        return 1

    failed = False
    idle_limit = args.idle_share * reference["idle"]
    verdict = "pass" if measured["idle"] <= idle_limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"idle {measured['idle']:.3f} mW against {idle_limit:.3f} mW "
          f"({args.idle_share:g} of the reference's {reference['idle']:.3f} mW): {verdict}")
    if args.workload_max is not None:
        verdict = "pass" if measured["workload"] <= args.workload_max else "FAIL"
        failed |= verdict == "FAIL"
        print(f"workload {measured['workload']:.3f} mW against {args.workload_max:.3f} mW "
              f"(reference {reference['workload']:.3f} mW): {verdict}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
