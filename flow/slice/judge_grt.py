# ============================================================================
# judge_grt.py : gate detailed routing on the global route's result
# ============================================================================

import sys

report, least_slack = sys.argv[1], float(sys.argv[2])

figures = {}
with open(report) as handle:
    for line in handle:
        name, value = line.split()
        figures[name] = float(value)

faults = []
if figures.get("routable") != 1:
    faults.append("the global route is not routable in detail")
for name in ("setup_slow", "setup_fast", "hold_slow", "hold_fast"):
    if name not in figures:
        faults.append(f"{name} is missing")
    elif figures[name] < least_slack:
        faults.append(f"{name} slack {figures[name]:.1f} ps is below {least_slack:.1f} ps")

for fault in faults:
    print(f"judge_grt: {fault}", file=sys.stderr)
if faults:
    sys.exit(1)
print("judge_grt: " + ", ".join(f"{name} {value:g}" for name, value in figures.items()))
