#!/usr/bin/env python3
# ============================================================================
# hold_buffers.py : hold buffers of a netlist by the source they delay
# ============================================================================

import argparse
import re
import sys
from collections import Counter

import netlist_reader as reader
from tally import Tally

# Buffers that timing repair names, which a path runs through on its way back
# to the port or register that starts it
REPAIR_BUFFER = re.compile(r"^(hold|input|output|load_slew|rebuffer|wire|split|port_buffer|max_length)\d+$")
HOLD_BUFFER = re.compile(r"^hold\d+$")


def source_of(connectivity, instance, seen):
    """The port, or the pin of a cell other than a repair buffer, that drives
    the chain of buffers ending at this instance."""
    while True:
        if instance in seen:
            return None, "a loop of buffers"
        seen.add(instance)
        cell = connectivity.cell(instance)
        inputs = cell.inputs()
        if len(inputs) != 1:
            return None, f"{instance} has {len(inputs)} inputs"
        net = connectivity.net(instance, inputs[0])
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return None, f"net {net} has {len(drivers)} drivers"
        driver, pin = drivers[0]
        if driver is None:
            return ("port", pin), None
        if REPAIR_BUFFER.match(driver.rsplit("/", 1)[-1]):
            instance = driver
            continue
        return ("cell", driver, pin), None


def family(name):
    """A bus without its bit, with slice and lane numbers starred."""
    name = re.sub(r"\[\d+\]$", "", name)
    name = re.sub(r"^u_slice\d+/", "u_slice*/", name)
    return re.sub(r"(req|media|g_row\[)\d+", r"\1*", name)


def classify(connectivity, source):
    if source[0] == "port":
        return f"input port {family(source[1])}"
    _, instance, pin = source
    cell = connectivity.cell(instance)
    if re.match(r"^u_slice\d+$", instance):
        return f"slice output {family(instance + '/' + pin)}"
    if cell.kind() == "register":
        return "register output"
    return f"logic ({cell.kind()})"


def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a netlist by what they delay.")
    parser.add_argument("netlist", help="routed Verilog netlist")
    parser.add_argument("--lib", action="append", default=[], help="Liberty of a hardened block in the netlist")
    parser.add_argument("--top", help="top module, if the file holds several without a clear top")
    args = parser.parse_args()

    tally = Tally()
    try:
        design = reader.read_verilog(args.netlist, args.top)
        cells = reader.library_for([design], reader.read_liberty(args.lib) if args.lib else None)
    except reader.ReadError as error:
        tally.item(False, str(error))
        return tally.close()
    connectivity = reader.Connectivity(design, cells)
    if connectivity.unknown:
        tally.item(False, f"cells without Liberty: {', '.join(connectivity.unknown[:5])}")
        return tally.close()

    holds = [name for name in design.cells if HOLD_BUFFER.match(name.rsplit("/", 1)[-1])]
    counts = Counter()
    for name in holds:
        source, reason = source_of(connectivity, name, set())
        if source is None:
            tally.item(False, f"{name}: {reason}")
            continue
        counts[classify(connectivity, source)] += 1
    if not holds:
        tally.item(False, f"{args.netlist}: no hold buffers found (names hold<N>)")
        return tally.close()

    print(f"{len(holds)} hold buffers among {len(design.cells)} instances")
    width = max(len(key) for key in counts)
    for key, count in counts.most_common():
        print(f"  {key:{width}}  {count:6d}  {100.0 * count / len(holds):5.1f}%")
    tally.item(sum(counts.values()) == len(holds), f"{sum(counts.values())} of {len(holds)} hold buffers traced to a source")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
