#!/usr/bin/env python3
# ============================================================================
# equiv_gate_mutant.py : netlist copy with one gate changed
# ============================================================================

import argparse
import re
import sys

# Each swap keeps the pin names and changes the function.
SWAPS = [
    (r"INVx\d+", "BUFx2"),
    (r"BUFx\d+f?", "INVx1"),
    (r"NOR2x\d+", "NAND2x1"),
    (r"NAND2x\d+", "NOR2x1"),
    (r"AND2x\d+", "OR2x2"),
    (r"OR2x\d+", "AND2x2"),
    (r"AND3x\d+", "OR3x1"),
    (r"OR3x\d+", "AND3x1"),
]

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--port", action="append", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.netlist) as handle:
    text = handle.read()

# ----------------------------------------------------------------------------
# Driver of the first listed port that a swappable gate drives
# ----------------------------------------------------------------------------
statement = re.compile(r"^[ \t]*(\w+)_(ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*?)\)\s*;", re.M)

for port in args.port:
    output_pin = re.compile(r"\.Y\s*\(\s*" + re.escape(port) + r"\s*\)")
    for match in statement.finditer(text):
        cell, flavour, instance, pins = match.groups()
        if not output_pin.search(pins):
            continue
        for pattern, replacement in SWAPS:
            if re.fullmatch(pattern, cell):
                old = f"{cell}_{flavour}"
                new = f"{replacement}_{flavour}"
                start = match.start(1)
                text = text[:start] + new + text[start + len(old):]
                with open(args.output, "w") as handle:
                    handle.write(text)
                print(f"equiv_gate_mutant: {instance} driving {port}: {old} -> {new}")
                sys.exit(0)

sys.exit("equiv_gate_mutant: no swappable gate drives " + " ".join(args.port))
