#!/usr/bin/env python3
# ============================================================================
# eco_balance.py : OR chains of an ECO change list rebuilt as trees
# ============================================================================
"""Rebuild chains of new OR gates in an ECO change list as balanced trees.

usage: eco_balance.py CHANGES [--netlist ROUTED] [--out FILE] [--prefix NAME]

The patched synthesis may build a wide OR as a chain whose first gate takes
the changed term, and a change may feed a new term into the head of a chain
of the routed top. A chain is a run of OR gates in which each gate's output
has one gate of the chain as its only load. A chain with a new gate or a new
net among its inputs is rebuilt as a tree of OR4, OR3 and OR2 gates that
drives the chain's last net, and its gates of the routed top are removed.
The function is unchanged, since OR is associative. Without --netlist only
chains of new gates whose links are new nets are seen.
"""

import argparse
import re
import sys
from collections import defaultdict

OR_GATE = re.compile(r"^OR([2-5])x\w+_ASAP7_75t_(L|R|SL)$")
INPUTS = "ABCDE"
TREE_CELLS = {4: "OR4x1_ASAP7_75t_{}", 3: "OR3x1_ASAP7_75t_{}", 2: "OR2x2_ASAP7_75t_{}"}


class BalanceError(Exception):
    pass


def read(path):
    lines = []
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "cell" and len(fields) == 3 or fields[0] == "pin" and len(fields) == 4 \
                        or fields[0] == "remove" and len(fields) == 2 or line.startswith("#") or not line.strip():
                    lines.append(fields)
                else:
                    raise BalanceError(f"{path}:{number}: cannot read {line.strip()!r}")
    except OSError as error:
        raise BalanceError(f"cannot read {path}: {error.strerror}")
    return lines


def balance(lines, prefix, design=None):
    new_cells = {fields[1]: fields[2] for fields in lines if fields[0] == "cell"}
    removed = {fields[1] for fields in lines if fields[0] == "remove"}
    masters = dict(new_cells)
    pins = defaultdict(dict)
    ports = set()
    if design is not None:
        for (cell, pin), net in design.pin_net.items():
            if cell in design.cells and cell not in removed:
                pins[cell][pin] = net
                masters.setdefault(cell, design.cells[cell])
        ports = set(design.ports)
    for fields in lines:
        if fields[0] == "pin":
            cell, pin, net = fields[1:]
            pins[cell][pin] = net
    loads = defaultdict(list)
    for cell, cell_pins in pins.items():
        for pin, net in cell_pins.items():
            if pin != "Y" or not OR_GATE.match(masters.get(cell, "")):
                loads[net].append(cell)

    gates = {cell for cell, master in masters.items() if OR_GATE.match(master)}
    # A gate feeds the next of its chain when exactly one OR gate reads its
    # output. Other loads of that output are taps, which the gate still
    # drives after the chain's end is rebuilt.
    following = {}
    taps = {}
    for cell in gates:
        net = pins[cell].get("Y")
        if net is None or net in ports or (design is None and not net.startswith(prefix + "_n")):
            continue
        readers = [load for load in loads[net] if load in gates]
        if len(readers) == 1:
            following[cell] = readers[0]
            taps[cell] = len(loads[net]) - 1
    feeders = defaultdict(list)
    for other, load in following.items():
        feeders[load].append(other)

    def leaves(cell, members):
        members.append(cell)
        found = []
        for pin in INPUTS:
            net = pins[cell].get(pin)
            if net is None:
                continue
            feeder = next((other for other in feeders[cell] if pins[other].get("Y") == net), None)
            found += leaves(feeder, members) if feeder else [net]
        return found

    def chain_depth(cell):
        return 1 + max((chain_depth(other) for other in feeders[cell]), default=0)

    def ranges(cell, first, found):
        """Leaf range [first, last) of each gate under cell, in the order of leaves()."""
        position = first
        for pin in INPUTS:
            net = pins[cell].get(pin)
            if net is None:
                continue
            feeder = next((other for other in feeders[cell] if pins[other].get("Y") == net), None)
            position = ranges(feeder, position, found) if feeder else position + 1
        found[cell] = (first, position)
        return position

    rebuilt = []
    drop = set()
    gone = []
    count = 0

    def gate(flavour, inputs, output=None):
        nonlocal count
        name = f"{prefix}_t{count}"
        count += 1
        net = output or f"{prefix}_tn{count}"
        rebuilt.append(["cell", name, TREE_CELLS[len(inputs)].format(flavour)])
        rebuilt.extend(["pin", name, INPUTS[index], leaf] for index, leaf in enumerate(inputs))
        rebuilt.append(["pin", name, "Y", net])
        return net

    def tree(flavour, items, output):
        level = list(items)
        while len(level) > 4:
            groups = [level[index:index + 4] for index in range(0, len(level), 4)]
            if len(groups[-1]) == 1:
                groups[-2], groups[-1] = groups[-2][:-1], [groups[-2][-1], groups[-1][0]]
            level = [group[0] if len(group) == 1 else gate(flavour, group) for group in groups]
        return gate(flavour, level, output)

    # Nets of the change, and the outputs of the trees built from them, count
    # as late: they join each tree at its last gate. A chain is rebuilt when
    # it holds a new gate or reads a late net, so the trees are built from the
    # change outwards.
    late = {net for cell_pins in pins.values() for net in cell_pins.values() if net.startswith(prefix)}
    done = set()
    changed = True
    while changed:
        changed = False
        for root in sorted(gates - set(following) - done):
            members = []
            inputs = leaves(root, members)
            if not any(cell in new_cells for cell in members) and not any(net in late for net in inputs):
                continue
            done.add(root)
            depth_before = chain_depth(root)
            if depth_before < 2:
                continue
            changed = True
            flavour = OR_GATE.match(masters[root]).group(2)

            # Every gate whose output has loads outside the chain keeps its
            # net, now driven by a tree over its own range of leaves. Aligned
            # blocks of four early leaves are shared among the trees.
            spans = {}
            ranges(root, 0, spans)
            blocks = {}
            for start in range(0, len(inputs) - 3, 4):
                if not any(net in late for net in inputs[start:start + 4]):
                    blocks[start] = gate(flavour, inputs[start:start + 4])
            outputs = [cell for cell in members if cell == root or taps.get(cell, 0) > 0]
            for cell in outputs:
                first, last = spans[cell]
                early = []
                position = first
                while position < last:
                    if position % 4 == 0 and position + 4 <= last and position in blocks:
                        early.append(blocks[position])
                        position += 4
                    else:
                        early.append(inputs[position])
                        position += 1
                last_inputs = [net for net in early if net in late]
                early = [net for net in early if net not in late]
                if len(last_inputs) > 3:
                    early.append(tree(flavour, last_inputs, None))
                    last_inputs = []
                output = pins[cell]["Y"]
                if not last_inputs:
                    tree(flavour, early if len(early) > 1 else inputs[first:last], output)
                else:
                    head = [tree(flavour, early, None)] if len(early) > 1 else early
                    tree(flavour, head + last_inputs, output)
                late.add(output)
            drop.update(members)
            gone += [cell for cell in members if cell not in new_cells]
            print(f"eco_balance: {root} and {len(members) - 1} gates before it "
                  f"({sum(cell not in new_cells for cell in members)} of the routed top), {len(inputs)} inputs "
                  f"{depth_before} deep, rebuilt with {len(outputs)} outputs and late inputs last")

    kept = [fields for fields in lines if not (fields[0] in ("cell", "pin") and fields[1] in drop)]
    return kept + [["remove", cell] for cell in sorted(gone)] + rebuilt


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("changes")
    parser.add_argument("--out")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--netlist", help="the routed top's netlist")
    args = parser.parse_args(argv)
    try:
        design = None
        if args.netlist:
            from netlist_reader import ReadError, read_verilog
            try:
                design = read_verilog(args.netlist)
            except ReadError as error:
                raise BalanceError(str(error))
        lines = balance(read(args.changes), args.prefix, design)
    except BalanceError as error:
        print(f"ECO_BALANCE_ERROR {error}")
        return 1
    with open(args.out or args.changes, "w") as handle:
        for fields in lines:
            handle.write("\t".join(fields) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
