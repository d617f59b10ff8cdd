#!/usr/bin/env python3
# ============================================================================
# check_pass_through.py : one register per partition on the pass-through bus
# ============================================================================

import argparse
import re
import sys

import netlist_reader as reader
from tally import Tally

BITS = 576
BLOCK = "bonaire_slice"
SCAN_OUTPUT = re.compile(r"^scan_out\[\d+\]$")
COLUMNS = ("west", "east")
SLICES_PER_COLUMN = 4


def describe(end):
    instance, pin, _ = end
    return pin if instance is None else f"{instance}/{pin}"


def functional_ends(connectivity, ends):
    """End points other than scan outputs and the scan pins of registers, which carry the chains."""
    kept = []
    for end in ends:
        instance, pin, _ = end
        if instance is None and SCAN_OUTPUT.match(pin):
            continue
        if instance is not None:
            cell = connectivity.cell(instance)
            if cell.kind() == "register" and pin in cell.scan_pins():
                continue
        kept.append(end)
    return kept


def register_stage(connectivity, net):
    """The one register that a net reaches through buffers, or a reason why not."""
    ends = connectivity.forward(net)
    registers = [end for end in ends if end[0] is not None and connectivity.cell(end[0]).kind() == "register"
                 and end[1] == "D"]
    others = [describe(end) for end in ends if end not in registers]
    if not registers:
        return None, f"no register D pin through buffers, reaches {others[:3]}"
    if len(registers) > 1 or others:
        return None, f"{len(registers)} register D pins, also reaches {others[:3]}"
    return registers[0], None


def register_outputs(connectivity, register, keep_scan=False):
    instance, _, inverted = register
    cell = connectivity.cell(instance)
    found = []
    for output in cell.outputs():
        net = connectivity.net(instance, output)
        if net is None:
            continue
        parity = inverted != cell.inverts(output)
        ends = connectivity.forward(net)
        for end in ends if keep_scan else functional_ends(connectivity, ends):
            found.append((end[0], end[1], end[2] != parity))
    return found


def check_slice(connectivity, tally, bits):
    design = connectivity.design
    for bit in range(bits):
        source, sink = f"pt_in[{bit}]", f"pt_out[{bit}]"
        net = connectivity.net(None, source)
        if net is None or sink not in design.ports:
            tally.item(False, f"{design.name} bit {bit}: {source} or {sink} missing or unconnected")
            continue
        register, reason = register_stage(connectivity, net)
        if register is None:
            tally.item(False, f"{design.name} {source}: {reason}")
            continue
        ends = register_outputs(connectivity, register)
        wanted = [end for end in ends if end[0] is None and end[1] == sink]
        extra = [describe(end) for end in ends if end not in wanted]
        if len(wanted) != 1 or extra:
            tally.item(False, f"{design.name} {register[0]}: output reaches {[describe(end) for end in ends][:3]}, "
                              f"wanted {sink} through buffers only")
            continue
        if wanted[0][2]:
            tally.item(False, f"{design.name} {source} -> {register[0]} -> {sink}: inverted")
            continue
        scan = [describe(end) for end in register_outputs(connectivity, register, keep_scan=True)
                if end[0] is None and SCAN_OUTPUT.match(end[1])]
        tally.item(True, f"{design.name} {source} -> {register[0]} -> {sink}" + (f", also {scan[0]}" if scan else ""))


def check_top(connectivity, tally, block, bits):
    design = connectivity.design
    for column in COLUMNS:
        for bit in range(bits):
            source, sink = f"pt_{column}_in[{bit}]", f"pt_{column}_out[{bit}]"
            net = connectivity.net(None, source)
            if net is None or sink not in design.ports:
                tally.item(False, f"{design.name} {column} bit {bit}: {source} or {sink} missing or unconnected")
                continue
            station, reason = register_stage(connectivity, net)
            if station is None:
                tally.item(False, f"{design.name} {source}: {reason}")
                continue

            slices = []
            ends = register_outputs(connectivity, station)
            problem = None
            while problem is None:
                if len(ends) != 1:
                    problem = f"after {slices[-1] if slices else station[0]}: reaches {[describe(end) for end in ends][:3]}"
                    break
                instance, pin, inverted = ends[0]
                if instance is None and pin == sink:
                    if inverted:
                        problem = "inverted"
                    break
                if instance is None or design.cells[instance] != block or pin != f"pt_in[{bit}]":
                    problem = f"after {slices[-1] if slices else station[0]}: reaches {describe(ends[0])}"
                    break
                if instance in slices or len(slices) > 2 * SLICES_PER_COLUMN:
                    problem = f"loops through {instance}"
                    break
                slices.append(instance)
                following = connectivity.net(instance, f"pt_out[{bit}]")
                if following is None:
                    problem = f"{instance}/pt_out[{bit}] unconnected"
                    break
                ends = [(end[0], end[1], end[2] != inverted)
                        for end in functional_ends(connectivity, connectivity.forward(following))]
            if problem is None and len(slices) != SLICES_PER_COLUMN:
                problem = f"crosses {len(slices)} slices"
            path = " -> ".join([source, station[0]] + slices + [sink])
            tally.item(problem is None, f"{design.name} {path}" + (f": {problem}" if problem else ""))


def main():
    parser = argparse.ArgumentParser(description="Count the registers on each pass-through bit.")
    parser.add_argument("netlists", nargs="+", help="Verilog netlist or DEF of the slice or the top")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a block or macro")
    parser.add_argument("--block", default=BLOCK)
    parser.add_argument("--bits", type=int, default=BITS)
    args = parser.parse_args()

    tally = Tally()
    for path in args.netlists:
        try:
            extra = reader.read_liberty(args.lib)
            buses = {name: cell.buses for name, cell in extra.items()}
            design = reader.read_design(path, buses=buses)
            cells = reader.library_for([design], extra)
        except reader.ReadError as error:
            tally.item(False, f"{path}: {error}")
            continue
        connectivity = reader.Connectivity(design, cells)
        if connectivity.unknown or connectivity.odd_pins:
            tally.item(False, f"{path}: no Liberty for {connectivity.unknown[:4]}, unknown pins {connectivity.odd_pins[:4]}")
            continue
        if "pt_in[0]" in design.ports:
            check_slice(connectivity, tally, args.bits)
        elif "pt_west_in[0]" in design.ports:
            check_top(connectivity, tally, args.block, args.bits)
        else:
            tally.item(False, f"{path}: {design.name} has no pass-through ports")

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
