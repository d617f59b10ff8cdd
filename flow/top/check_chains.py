#!/usr/bin/env python3
# ============================================================================
# check_chains.py : top scan chains traced through a netlist
# ============================================================================
"""Usage: check_chains.py NETLIST

Traces chains 16 to 19 of bonaire_top from scan_in to scan_out through
buffers and inverters, and exits 1 on a broken, branched or missing chain,
a chain that mixes clocks or takes the wrong one, or a scan flop on no chain.
Spare flops stay off the chains until a change uses them.
"""

import re
import sys

CHAINS = {16: "clk", 17: "clk", 18: "clk", 19: "csr_clk"}
PASS_CELL = re.compile(r"^(BUF|INV|HB)")
SCAN_CELL = re.compile(r"^SDF")
SPARE_CELL = re.compile(r"^spare_c\d+_")


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//.*", "", text)
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body))
        cells[name] = (master, pins)
    assigns = dict((left.strip(), right.strip()) for left, right in
                   re.findall(r"assign\s+(\S+)\s*=\s*([^;]+);", text))
    return cells, assigns


def index(cells, assigns):
    driver, loads = {}, {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in ("Y", "QN", "Q"):
                driver[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    for left, right in assigns.items():
        loads.setdefault(right, []).append(("assign", left))
    return driver, loads


def clock_root(net, cells, driver):
    for _ in range(200):
        if net in ("clk", "csr_clk"):
            return net
        if net not in driver:
            return None
        name, _ = driver[net]
        net = cells[name][1].get("A")
    return None


def follow(net, cells, loads, target):
    """Nets and scan pins reachable from net through buffers and inverters."""
    found, front, seen = [], [net], set()
    while front:
        current = front.pop()
        if current in seen:
            continue
        seen.add(current)
        if current == target:
            found.append(("port", target))
        for name, pin in loads.get(current, []):
            if name == "assign":
                front.append(pin)
                continue
            master = cells[name][0]
            if SCAN_CELL.match(master) and pin == "SI":
                found.append((name, "SI"))
            elif PASS_CELL.match(master) and pin == "A":
                front.append(cells[name][1].get("Y"))
    return found


def check(path):
    cells, assigns = read_netlist(path)
    driver, loads = index(cells, assigns)
    scan = {name for name, (master, _) in cells.items() if SCAN_CELL.match(master) and not SPARE_CELL.match(name)}
    misses, stitched, lengths = [], set(), {}

    for chain, clock in CHAINS.items():
        start, end = f"scan_in[{chain}]", f"scan_out[{chain}]"
        net, length = start, 0
        while True:
            found = follow(net, cells, loads, end)
            flops = [name for name, pin in found if pin == "SI"]
            if ("port", end) in found and not flops:
                break
            if not flops:
                misses.append(f"chain {chain}: does not reach {end} after {net}")
                break
            if len(flops) > 1:
                misses.append(f"chain {chain}: {len(flops)} scan inputs after {net}")
                break
            flop = flops[0]
            if flop in stitched:
                misses.append(f"chain {chain}: {flop} is on a chain twice")
                break
            stitched.add(flop)
            length += 1
            root = clock_root(cells[flop][1].get("CLK"), cells, driver)
            if root != clock:
                misses.append(f"chain {chain}: {flop} is clocked by {root}, not {clock}")
            net = cells[flop][1].get("QN") or cells[flop][1].get("Q")
        lengths[chain] = length
        if not length:
            misses.append(f"chain {chain}: no scan flop between {start} and {end}")

    for name in sorted(scan - stitched):
        misses.append(f"{name}: on no chain")
    return misses, lengths


def main():
    if len(sys.argv) != 2:
        print(__doc__.strip())
        return 2
    misses, lengths = check(sys.argv[1])
    for miss in misses[:50]:
        print(f"FAIL {miss}")
    if misses:
        print(f"check_chains: {len(misses)} misses")
        return 1
    print("check_chains: pass, " + ", ".join(f"chain {chain} {count} flops" for chain, count in lengths.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
