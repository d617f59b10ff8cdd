#!/usr/bin/env python3
# ============================================================================
# check_spares.py : spare-cell clusters, tied, open and unmoved
# ============================================================================

import argparse
import math
import os
import re
import sys
import time
from collections import Counter, defaultdict

import netlist_reader as reader
from tally import Tally

TIE_MASTER = "TIELOx1_ASAP7_75t_R"
TIE_OUTPUT = "L"
TIE_FANOUT = 16
SPARE_NAME = re.compile(r"^spare_c(\d+)_(?:(\d+)|tie(\d+))$")
TIE_NET = re.compile(r"^spare_c(\d+)_lo(\d+)$")
MIX_HEADER = ["master", "count", "reason"]
SUPPLY_PINS = {"VDD", "VSS"}
EXAMPLES = 3

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*);$", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
NET_HEAD = re.compile(r"^-\s+(\S+)((?:\s*\(\s*\S+\s+\S+\s*\))*)\s*;?\s*$", re.S)
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
OPTION = re.compile(r"(?:^|\s)\+(?:\s|$)")


# ----------------------------------------------------------------------------
# Mix table
# ----------------------------------------------------------------------------
def read_mix(path):
    """Masters and counts of one cluster, in table order."""
    if not os.path.isfile(path):
        raise reader.ReadError(f"{path}: no such file")
    rows = []
    header = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if fields[:3] != MIX_HEADER:
                    raise reader.ReadError(f"{path}:{number}: header {fields} is not {MIX_HEADER}")
                continue
            if len(fields) != 3 or not fields[0].strip() or not fields[2].strip() \
                    or not re.fullmatch(r"[1-9]\d*", fields[1].strip()):
                raise reader.ReadError(f"{path}:{number}: cannot read {line!r}")
            if any(master == fields[0].strip() for master, _ in rows):
                raise reader.ReadError(f"{path}:{number}: {fields[0].strip()} listed twice")
            rows.append((fields[0].strip(), int(fields[1])))
    if not rows:
        raise reader.ReadError(f"{path}: no rows")
    return rows


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Layout:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.scale = None
        self.components = {}
        self.net_pins = {}
        self.pin_net = {}
        self.spare_pins = defaultdict(list)

    def master(self, instance):
        return self.components[instance][0]

    def place(self, instance):
        _, _, x, y, orient = self.components[instance]
        if x is None:
            return None
        return x / self.scale, y / self.scale, orient


def add_component(layout, text, where):
    found = COMPONENT.match(text)
    if not found:
        raise reader.ReadError(f"{where}: cannot read component {text[:80]!r}")
    name, master, rest = found.groups()
    place = PLACEMENT.search(rest)
    if place:
        status, x, y, orient = place.group(1), int(place.group(2)), int(place.group(3)), place.group(4)
    elif re.search(r"\+\s*UNPLACED", rest) or not rest.strip():
        status, x, y, orient = None, None, None, None
    else:
        raise reader.ReadError(f"{where}: cannot read the place of {name} in {rest.strip()[:80]!r}")
    name = reader.unescape(name)
    if name in layout.components:
        raise reader.ReadError(f"{where}: component {name} given twice")
    layout.components[name] = (master, status, x, y, orient)


def add_net(layout, head, where):
    found = NET_HEAD.match(head)
    if not found:
        raise reader.ReadError(f"{where}: cannot read net {head[:80]!r}")
    net = reader.unescape(found.group(1))
    if net in layout.net_pins:
        raise reader.ReadError(f"{where}: net {net} given twice")
    layout.net_pins[net] = []
    for instance, pin in NET_PIN.findall(found.group(2)):
        key = (None if instance == "PIN" else reader.unescape(instance), reader.unescape(pin))
        if key in layout.pin_net:
            raise reader.ReadError(f"{where}: pin {'/'.join(part for part in key if part)} on "
                                   f"{layout.pin_net[key]} and {net}")
        layout.net_pins[net].append(key)
        layout.pin_net[key] = net


def read_layout(path):
    """Components and net pins of a DEF, read line by line."""
    if not os.path.isfile(path):
        raise reader.ReadError(f"{path}: no such file")
    layout = Layout(path)
    declared = {}
    section = None
    pieces = []
    in_options = False
    start = 0
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()

            # Outside the two sections
            if section is None:
                header = re.match(r"^(COMPONENTS|NETS)\s+(\d+)\s*;$", text)
                if header:
                    section = header.group(1)
                    if section in declared:
                        raise reader.ReadError(f"{path}:{number}: second {section} section")
                    declared[section] = int(header.group(2))
                elif text.startswith("DESIGN "):
                    layout.name = text.split()[1]
                elif text.startswith("UNITS DISTANCE MICRONS"):
                    layout.scale = float(text.split()[3])
                continue

            if not pieces:
                if not text:
                    continue
                if re.match(rf"^END\s+{section}$", text):
                    section = None
                    continue
                if not text.startswith("-"):
                    raise reader.ReadError(f"{path}:{number}: cannot read {text[:80]!r} in {section}")
                start = number
                in_options = False

            # Routes follow the first option of a net and are not kept.
            if section == "NETS":
                if not in_options:
                    split = OPTION.search(text)
                    if split:
                        pieces.append(text[:split.start()])
                        in_options = True
                    else:
                        pieces.append(text)
                if text.endswith(";"):
                    add_net(layout, " ".join(pieces), f"{path}:{start}")
                    pieces = []
            else:
                pieces.append(text)
                if text.endswith(";"):
                    add_component(layout, " ".join(pieces), f"{path}:{start}")
                    pieces = []

    if section is not None or pieces:
        raise reader.ReadError(f"{path}: {section or 'a statement'} never ends")
    for section in ("COMPONENTS", "NETS"):
        if section not in declared:
            raise reader.ReadError(f"{path}: no {section} section")
    if layout.name is None or not layout.scale:
        raise reader.ReadError(f"{path}: no DESIGN or UNITS DISTANCE MICRONS")
    counts = {"COMPONENTS": len(layout.components), "NETS": len(layout.net_pins)}
    for section, count in counts.items():
        if count != declared[section]:
            raise reader.ReadError(f"{path}: {section} declares {declared[section]}, {count} read")
    return layout


# ----------------------------------------------------------------------------
# Spares of a layout
# ----------------------------------------------------------------------------
class Spares:
    def __init__(self, layout, clusters):
        self.cells = {}
        self.ties = {}
        self.strays = []
        for name in layout.components:
            if not name.startswith("spare_"):
                continue
            found = SPARE_NAME.match(name)
            if not found or int(found.group(1)) >= clusters:
                self.strays.append(name)
            elif found.group(2) is not None:
                self.cells[name] = (int(found.group(1)), int(found.group(2)))
            else:
                self.ties[name] = (int(found.group(1)), int(found.group(3)))

    def names(self):
        return set(self.cells) | set(self.ties) | set(self.strays)

    def cluster(self, name):
        return (self.cells.get(name) or self.ties.get(name))[0]


def examples(problems):
    shown = "; ".join(problems[:EXAMPLES])
    return shown + (f"; and {len(problems) - EXAMPLES} more" if len(problems) > EXAMPLES else "")


def report(tally, label, problems, text):
    if problems:
        tally.item(False, f"{label} {text}: {len(problems)} wrong: {examples(problems)}")
    else:
        tally.item(True, f"{label} {text}")


def pin_text(key):
    instance, pin = key
    return f"port {pin}" if instance is None else f"{instance}/{pin}"


def clock_source(layout, library, net, clock):
    """Walk back from a clock pin's net through buffers, inverters and clock gates to the clock port."""
    path = []
    while True:
        if net in path:
            return False, f"loop through {net}"
        path.append(net)
        pins = layout.net_pins.get(net, [])
        if (None, clock) in pins:
            return True, f"{len(path) - 1} tree cells from port {clock}"
        drivers = []
        for instance, pin in pins:
            if instance is None:
                drivers.append((instance, pin))
                continue
            cell = library.get(layout.master(instance))
            if cell is not None and cell.pins.get(pin) == "output":
                drivers.append((instance, pin))
        if len(drivers) != 1:
            return False, f"{net} has {len(drivers)} drivers and no port {clock}"
        instance, pin = drivers[0]
        if instance is None:
            return False, f"{net} driven by port {pin}, not {clock}"
        cell = library[layout.master(instance)]
        if cell.kind() in ("buffer", "inverter"):
            source = cell.inputs()[0]
        elif pin == "GCLK" and "CLK" in cell.pins:
            source = "CLK"
        else:
            return False, f"{net} driven by {instance}/{pin} ({layout.master(instance)}), no tree cell"
        net = layout.pin_net.get((instance, source))
        if net is None:
            return False, f"{instance}/{source} unconnected"


# ----------------------------------------------------------------------------
# Checks of one level
# ----------------------------------------------------------------------------
def check_mix(tally, label, layout, spares, mix, clusters, library, tie_fanout):
    expected = Counter(dict(mix))
    size = sum(expected.values())
    inputs = sum((len(library[master].inputs()) - len(library[master].clock_pins())) * count for master, count in mix)
    ties_wanted = math.ceil(inputs / tie_fanout)
    members = defaultdict(dict)
    tie_members = defaultdict(list)
    for name, (cluster, index) in spares.cells.items():
        members[cluster][index] = name
    for name, (cluster, _) in spares.ties.items():
        tie_members[cluster].append(name)

    for cluster in range(clusters):
        problems = []
        found = Counter(layout.master(name) for name in members[cluster].values())
        for master in sorted(set(expected) | set(found)):
            if found[master] != expected[master]:
                problems.append(f"{found[master]} {master}, {expected[master]} listed")
        stray = sorted(index for index in members[cluster] if index >= size)
        if stray:
            problems.append(f"indices {', '.join(map(str, stray))} beyond the mix of {size}")
        odd = sorted(name for name in tie_members[cluster] if layout.master(name) != TIE_MASTER)
        problems += [f"{name} is {layout.master(name)}, not {TIE_MASTER}" for name in odd]
        if len(tie_members[cluster]) != ties_wanted:
            problems.append(f"{len(tie_members[cluster])} tie cells for {inputs} inputs, {ties_wanted} wanted")
        flops = sum(library[layout.master(name)].kind() == "register" for name in members[cluster].values()
                    if layout.master(name) in library)
        report(tally, label, problems, f"cluster {cluster}: {len(members[cluster])} cells of a mix of {size} "
                                       f"({flops} flops), {len(tie_members[cluster])} tie cells")
    report(tally, label, [f"{name} ({layout.master(name)})" for name in sorted(spares.strays)],
           f"no spare outside the names of clusters 0 to {clusters - 1}")


def spare_pins(layout, spares, library):
    """Signal pins of the spare cells by use: tied inputs, clock pins, outputs."""
    inputs, clocks, outputs = [], [], []
    for name in sorted(spares.cells):
        cell = library[layout.master(name)]
        for pin, direction in sorted(cell.pins.items()):
            if direction == "input":
                (clocks if pin in cell.clock_pins() else inputs).append((name, pin))
            elif direction == "output":
                outputs.append((name, pin))
    return inputs, clocks, outputs


def check_connections(tally, label, layout, spares, library, clock, tie_fanout):
    inputs, clocks, outputs = spare_pins(layout, spares, library)

    # Tie cells and their nets
    tie_nets = {}
    problems = []
    for name, (cluster, index) in sorted(spares.ties.items()):
        net = layout.pin_net.get((name, TIE_OUTPUT))
        if net is None:
            problems.append(f"{name}/{TIE_OUTPUT} unconnected")
        elif net != f"spare_c{cluster}_lo{index}":
            problems.append(f"{name}/{TIE_OUTPUT} drives {net}, not spare_c{cluster}_lo{index}")
        else:
            tie_nets[net] = (name, cluster)
    report(tally, label, problems, f"{len(spares.ties)} tie cells each drive their own net spare_c<k>_lo<j>")

    # Inputs on tie nets of their own cluster
    problems = []
    for name, pin in inputs:
        net = layout.pin_net.get((name, pin))
        if net is None:
            problems.append(f"{name}/{pin} unconnected")
        elif net not in tie_nets:
            problems.append(f"{name}/{pin} on {net}, no spare tie net")
        elif tie_nets[net][1] != spares.cluster(name):
            problems.append(f"{name}/{pin} on {net} of cluster {tie_nets[net][1]}")
    report(tally, label, problems, f"{len(inputs)} spare inputs on tie nets of their own cluster")

    # Tie loads
    problems = []
    loads = {}
    for net, (tie, _) in sorted(tie_nets.items()):
        loads[net] = len([key for key in layout.net_pins[net] if key != (tie, TIE_OUTPUT)])
        if loads[net] > tie_fanout:
            problems.append(f"{net} has {loads[net]} loads")
        elif not loads[net]:
            problems.append(f"{net} has no load")
    report(tally, label, problems, f"{len(tie_nets)} tie nets with 1 to {tie_fanout} loads "
                                   f"(most {max(loads.values(), default=0)})")

    # Clock pins in the tree
    problems = []
    depths = Counter()
    for name, pin in clocks:
        net = layout.pin_net.get((name, pin))
        if net is None:
            problems.append(f"{name}/{pin} unconnected")
            continue
        reached, text = clock_source(layout, library, net, clock)
        if reached:
            depths[text] += 1
        else:
            problems.append(f"{name}/{pin}: {text}")
    shown = ", ".join(f"{count} at {text}" for text, count in sorted(depths.items()))
    report(tally, label, problems, f"{len(clocks)} spare clock pins on the tree of {clock}"
                                   + (f" ({shown})" if shown else ""))
    if not clocks:
        tally.item(False, f"{label} no spare flop clock pin found")

    # Outputs open
    problems = []
    for name, pin in outputs:
        net = layout.pin_net.get((name, pin))
        others = [key for key in layout.net_pins[net] if key != (name, pin)] if net is not None else []
        if others:
            problems.append(f"{name}/{pin} on {net} with {', '.join(pin_text(key) for key in others[:EXAMPLES])}")
    report(tally, label, problems, f"{len(outputs)} spare outputs open")

    # Nets shared with the design
    problems = []
    spare_names = spares.names()
    clock_keys = set(clocks)
    for name in sorted(spare_names):
        for pin in sorted(set(layout.spare_pins.get(name, [])) - SUPPLY_PINS):
            if (name, pin) in clock_keys:
                continue
            net = layout.pin_net[(name, pin)]
            foreign = [key for key in layout.net_pins[net] if key[0] not in spare_names]
            if foreign:
                problems.append(f"{name}/{pin} on {net} reaches "
                                f"{', '.join(pin_text(key) for key in foreign[:EXAMPLES])}")
    report(tally, label, problems, "no spare pin but the clock shares a net with another cell or a port "
                                   "(no spare on a scan chain)")


def check_unchanged(tally, label, layout, spares, reference, clusters, reference_path):
    problems = []
    before = Spares(reference, clusters)
    names = spares.names()
    if not before.names():
        tally.item(False, f"{label} no spare in {reference_path}")
        return
    for name in sorted(names):
        if name not in reference.components:
            problems.append(f"{name} not in the reference")
            continue
        now, then = layout.place(name), reference.place(name)
        if layout.master(name) != reference.master(name):
            problems.append(f"{name} {reference.master(name)} became {layout.master(name)}")
        if now is None or then is None:
            problems.append(f"{name} unplaced {'now' if now is None else 'in the reference'}")
        elif now != then:
            problems.append(f"{name} moved from ({then[0]:.3f}, {then[1]:.3f}) {then[2]} "
                            f"to ({now[0]:.3f}, {now[1]:.3f}) {now[2]}")
    for name in sorted(before.names() - names):
        problems.append(f"{name} in the reference, gone")
    report(tally, label, problems, f"{len(names)} spares and ties keep master, place and orientation "
                                   f"of {reference_path}")


def check_reach(tally, label, layout, spares, library, clusters, reach):
    """Every register of the logic within reach of a spare of some cluster."""
    cells = defaultdict(list)
    for name, (cluster, _) in spares.cells.items():
        place = layout.place(name)
        if place is not None:
            cells[cluster].append(place[:2])
    registers = [name for name, (master, *_) in layout.components.items()
                 if not name.startswith("spare_") and master in library
                 and library[master].kind() == "register" and layout.place(name) is not None]
    if not registers or len(cells) != clusters:
        tally.item(False, f"{label} reach: {len(registers)} registers, {len(cells)} of {clusters} clusters placed")
        return
    farthest, second, worst = 0.0, 0.0, None
    for name in registers:
        x, y = layout.place(name)[:2]
        distances = sorted(min(math.hypot(x - cx, y - cy) for cx, cy in places) for places in cells.values())
        if distances[0] > farthest:
            farthest, worst = distances[0], name
        if len(distances) > 1:
            second = max(second, distances[1])
    tally.item(farthest <= reach, f"{label} every one of {len(registers)} registers within {reach:g} um of a spare: "
                                  f"farthest {farthest:.1f} um ({worst}), {second:.1f} um to a second cluster")


def summarize(label, layout, spares, library, clusters):
    print(f"{label} spares by master:")
    masters = Counter(layout.master(name) for name in spares.cells)
    for master, count in sorted(masters.items()):
        print(f"  {master:28} {count:5d}")
    print(f"  {'total':28} {sum(masters.values()):5d}")
    print(f"{label} spares by cluster:")
    print(f"  {'cluster':>7} {'cells':>6} {'flops':>6} {'ties':>5} {'x um':>9} {'y um':>9}")
    for cluster in range(clusters):
        names = [name for name, (k, _) in spares.cells.items() if k == cluster]
        tie_names = [name for name, (k, _) in spares.ties.items() if k == cluster]
        flops = sum(library[layout.master(name)].kind() == "register" for name in names)
        places = [layout.place(name) for name in names + tie_names]
        places = [place for place in places if place is not None]
        where = f"{'-':>9} {'-':>9}"
        if places:
            where = f"{sum(p[0] for p in places) / len(places):9.2f} {sum(p[1] for p in places) / len(places):9.2f}"
        print(f"  {cluster:7d} {len(names):6d} {flops:6d} {len(tie_names):5d} {where}")


def check_level(tally, mix, clusters, clock, tie_fanout, final_path, reference_path, level, reach=None):
    try:
        started = time.time()
        layout = read_layout(final_path)
        reference = read_layout(reference_path)
    except (reader.ReadError, OSError, ValueError) as error:
        tally.item(False, f"{level or 'level'}: {error}")
        return
    label = level or layout.name
    print(f"{label}: {len(layout.components)} components and {len(layout.net_pins)} nets in {final_path}, "
          f"{len(reference.components)} components in {reference_path}, read in {time.time() - started:.1f} s")

    # The flow adds clusters beyond the least count until every register is
    # within reach, so the count is the one the placed layout was given.
    indices = {int(found.group(1)) for found in map(SPARE_NAME.match, reference.components) if found}
    if not indices:
        tally.item(False, f"{label} no spare in {reference_path}")
        return
    placed = max(indices) + 1
    tally.item(placed >= clusters and indices == set(range(placed)),
               f"{label} {placed} clusters placed, at least {clusters} asked, numbered 0 to {placed - 1}")
    clusters = placed

    spares = Spares(layout, clusters)
    if not spares.cells:
        tally.item(False, f"{label} no spare cell in {final_path}")
        return

    # Liberty of every standard cell in the layout
    masters = {master for master, *_ in layout.components.values() if reader.STANDARD_CELL.search(master)}
    masters |= {master for master, _ in mix} | {TIE_MASTER}
    library = reader.read_liberty(reader.platform_liberty(masters), masters)
    used = {master for master, _ in mix} | {layout.master(name) for name in spares.names()} | {TIE_MASTER}
    missing = sorted(used - set(library))
    if missing:
        tally.item(False, f"{label} no Liberty cell for {', '.join(missing)}")
        return

    names = spares.names()
    for instance, pin in layout.pin_net:
        if instance in names:
            layout.spare_pins[instance].append(pin)

    check_mix(tally, label, layout, spares, mix, clusters, library, tie_fanout)
    check_connections(tally, label, layout, spares, library, clock, tie_fanout)
    check_unchanged(tally, label, layout, spares, reference, clusters, reference_path)
    if reach is not None:
        check_reach(tally, label, layout, spares, library, clusters, reach)
    summarize(label, layout, spares, library, clusters)


def main():
    parser = argparse.ArgumentParser(description="Spare-cell clusters of one level against their mix.")
    parser.add_argument("--mix", required=True, help="table of one cluster's masters and counts")
    parser.add_argument("--clusters", type=int, required=True, help="least number of clusters")
    parser.add_argument("--clock", default="clk", help="clock port that the spare flops' tree starts from")
    parser.add_argument("--tie-fanout", type=int, default=TIE_FANOUT)
    parser.add_argument("--def", dest="final", required=True, help="final DEF of the level")
    parser.add_argument("--reference", required=True,
                        help="DEF whose spares the final DEF must match in master, place and orientation")
    parser.add_argument("--level", help="name in the item lines, the DEF's design by default")
    parser.add_argument("--reach", type=float, help="greatest distance in um from a register to a spare")
    args = parser.parse_args()

    tally = Tally()
    label = args.level or "level"
    try:
        mix = read_mix(args.mix)
    except (reader.ReadError, OSError) as error:
        tally.item(False, f"{label} mix: {error}")
        return tally.close()
    if args.clusters < 1 or args.tie_fanout < 1:
        tally.item(False, f"{label}: {args.clusters} clusters, tie fanout {args.tie_fanout}")
        return tally.close()
    check_level(tally, mix, args.clusters, args.clock, args.tie_fanout, args.final, args.reference, args.level,
                args.reach)
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
