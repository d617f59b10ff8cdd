#!/usr/bin/env python3
# ============================================================================
# eco_targets.py : ECO cell and net targets from the change list
# ============================================================================

import argparse
import math
import re
import sys
import tomllib

REGISTER = re.compile(r"^(S?DFF|SDF|DHL|DLL)")

# Repair allowance, held to the paths through the change
REPAIR_BUFFERS = 30
REPAIR_RESIZED = 24

# Nets per new register: clock leaf, scan enable leaf, scan input and scan link
REGISTER_NETS = 4
# Nets per removed cell: the inputs that lose a load
REMOVED_NETS = 2
# Nets per repair buffer and per resized cell
BUFFER_NETS = 2
RESIZED_NETS = 2
# Wires of neighbours that the router moves to make way, in percent
ROUTER_SHARE = 10


class ChangeError(Exception):
    pass


def read_changes(path):
    cells = {}
    pins = []
    removed = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            where = f"{path}:{number}"
            kind = fields[0]
            if kind == "cell" and len(fields) == 3:
                if fields[1] in cells:
                    raise ChangeError(f"{where}: cell {fields[1]} added twice")
                cells[fields[1]] = fields[2]
            elif kind == "pin" and len(fields) == 4:
                pins.append(tuple(fields[1:]))
            elif kind == "remove" and len(fields) == 2:
                if fields[1] in removed:
                    raise ChangeError(f"{where}: cell {fields[1]} removed twice")
                removed.append(fields[1])
            else:
                raise ChangeError(f"{where}: cannot read {line!r}")
            if any(not field.strip() for field in fields):
                raise ChangeError(f"{where}: empty field in {line!r}")
    if not cells and not removed:
        raise ChangeError(f"{path}: no cell added or removed")
    both = sorted(set(cells) & set(removed))
    if both:
        raise ChangeError(f"{path}: {both[0]} is both added and removed")
    unwired = sorted(set(cells) - {inst for inst, _, _ in pins})
    if unwired:
        raise ChangeError(f"{path}: new cell {unwired[0]} has no pin connected")
    return cells, pins, removed


def derive(cells, pins, removed, buffers=REPAIR_BUFFERS, resized=REPAIR_RESIZED):
    registers = sum(1 for master in cells.values() if REGISTER.match(master))
    nets = len({net for _, _, net in pins})
    changed = nets + REGISTER_NETS * registers + REMOVED_NETS * len(removed)
    repaired = BUFFER_NETS * buffers + RESIZED_NETS * resized
    return {
        "cells_added": len(cells) + buffers,
        "cells_removed": len(removed),
        "cells_resized": resized,
        "cells_moved": 0,
        "nets_rerouted": math.ceil((changed + repaired) * (100 + ROUTER_SHARE) / 100),
    }, {"cells": len(cells), "registers": registers, "removed": len(removed),
        "pins": len(pins), "nets": nets, "changed_nets": changed, "repair_nets": repaired}


def configured_goals(path):
    with open(path, "rb") as handle:
        goals = tomllib.load(handle).get("goal", [])
    found = {}
    for goal in goals:
        if "max" in goal:
            found[goal["figure"]] = goal["max"]
    return found


def main():
    parser = argparse.ArgumentParser(description="ECO targets from the change list")
    parser.add_argument("changes", help="change list of scripts/eco_patch.py")
    parser.add_argument("--buffers", type=int, default=REPAIR_BUFFERS, help="repair buffers allowed")
    parser.add_argument("--resized", type=int, default=REPAIR_RESIZED, help="resized cells allowed")
    parser.add_argument("--check", metavar="TOML", help="sign-off configuration whose goals must match")
    arguments = parser.parse_args()

    try:
        cells, pins, removed = read_changes(arguments.changes)
    except (OSError, ChangeError) as error:
        print(f"eco_targets: {error}", file=sys.stderr)
        return 1
    targets, basis = derive(cells, pins, removed, arguments.buffers, arguments.resized)

    print(f"change list: {basis['cells']} cells added ({basis['registers']} registers), "
          f"{basis['removed']} removed, {basis['pins']} pins on {basis['nets']} nets")
    print(f"nets: {basis['changed_nets']} changed, {basis['repair_nets']} for the repair, "
          f"{ROUTER_SHARE}% for the router")
    for figure, value in targets.items():
        print(f"{figure:14} {value:6}")

    if arguments.check:
        try:
            goals = configured_goals(arguments.check)
        except (OSError, tomllib.TOMLDecodeError) as error:
            print(f"eco_targets: {error}", file=sys.stderr)
            return 1
        wrong = [f"{figure} {goals.get(figure)} for {value}" for figure, value in targets.items()
                 if goals.get(figure) != value]
        if wrong:
            print(f"eco_targets: goals of {arguments.check} differ: " + ", ".join(wrong), file=sys.stderr)
            return 1
        print(f"goals of {arguments.check} match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
