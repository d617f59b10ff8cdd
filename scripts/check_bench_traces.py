#!/usr/bin/env python3
# ============================================================================
# check_bench_traces.py : replays every bench run's trace through the model
# ============================================================================

import argparse
import subprocess
import sys
from pathlib import Path

CHECKER = Path(__file__).resolve().parent.parent / "model" / "check_trace.py"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the trace of every bench run.")
    parser.add_argument("folders", nargs="*", help="bench folders holding run.*.log")
    parser.add_argument("--checker", type=Path, default=CHECKER,
                        help="trace checker to run, such as the one of a patched tree")
    arguments = parser.parse_args(argv)
    if not arguments.folders:
        print("check_bench_traces: no bench folder given")
        return 1
    if not arguments.checker.is_file():
        print(f"check_bench_traces: FAIL no checker at {arguments.checker}")
        return 1

    failures = 0
    passed = 0
    for folder in map(Path, arguments.folders):
        logs = sorted(folder.glob("run.*.log"))
        if not logs:
            print(f"check_bench_traces: FAIL no run logs in {folder}")
            failures += 1
            continue
        for log in logs:
            result = subprocess.run([sys.executable, str(arguments.checker), str(log)],
                                    capture_output=True, text=True, timeout=900)
            last = (result.stdout.strip().splitlines() or ["(no output)"])[-1]
            verdict = "pass" if result.returncode == 0 else "FAIL"
            print(f"{verdict:4}  {log.parent.parent.name}/{log.name}: {last}")
            if result.returncode != 0:
                failures += 1
            else:
                passed += 1

    print(f"{passed} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
