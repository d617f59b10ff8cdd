#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py : slice DEF against its floorplan and scan targets
# ============================================================================

import argparse
import glob
import os
import re
import sys

SRAM = "fakeram_256x128"
# Bonaire-SRE specification, section 8.2
COLUMN_DENSITY_LIMIT = 0.63
SPINE_PINS = ("clk", "rst_n", "sreq_", "cfg_", "stat_", "cmt_", "scan_")
MEDIA_PINS = ("media_",)
BUFFER_CELL = re.compile(r"^(BUF|INV|HB|CKINVDC)\w*x")
SCAN_CELL = re.compile(r"^SDF")
SPARE = re.compile(r"^spare_c\d+_")


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if found:
                settings[found.group(1)] = found.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def overlap(box, other):
    width = min(box[2], other[2]) - max(box[0], other[0])
    height = min(box[3], other[3]) - max(box[1], other[1])
    return max(width, 0.0) * max(height, 0.0)


def way_of(name):
    found = re.search(r"way\w*\\?\[(\d+)", name)
    return int(found.group(1)) if found else -1


def sections(text, name):
    found = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return found.group(1) if found else ""


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    for entry in sections(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)",
                          entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient)

    pins = {}
    for entry in sections(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place:
            pins[name.group(1)] = (layer.group(1), float(place.group(1)) / units, float(place.group(2)) / units)

    nets = {}
    for entry in sections(text, "NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    special_layers = set(re.findall(r"(?:ROUTED|NEW|\+\s*RECT)\s+(M\d+)", sections(text, "SPECIALNETS")))
    signal_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", sections(text, "NETS")))
    return die, components, pins, nets, special_layers | signal_layers


class Report:
    def __init__(self):
        self.checks = 0
        self.failures = 0

    def check(self, label, passed, detail):
        print("%-5s %-28s %s" % ("ok" if passed else "FAIL", label, detail))
        self.checks += 1
        if not passed:
            self.failures += 1


def pin_edge(pin, die, tolerance=0.5):
    layer, x, y = pin
    distance, edge = min((abs(x - die[0]), "west"), (abs(x - die[2]), "east"),
                         (abs(y - die[1]), "south"), (abs(y - die[3]), "north"))
    return edge if distance <= tolerance else "inside"


def trace_chains(components, pins, nets, chains):
    pin_net = {}
    loads = {}
    for net, terms in nets.items():
        for inst, term in terms:
            pin_net[(inst, term)] = net
            loads.setdefault(net, []).append((inst, term))

    complete = 0
    lengths = []
    for chain in range(chains):
        net = pin_net.get(("PIN", "scan_in[%d]" % chain))
        seen = set()
        length = 0
        while net and net not in seen:
            seen.add(net)
            if ("PIN", "scan_out[%d]" % chain) in loads.get(net, []):
                complete += 1
                lengths.append(length)
                break
            following = None
            frontier = [net]
            reached = set()
            while frontier and following is None:
                current = frontier.pop()
                reached.add(current)
                for inst, term in loads.get(current, []):
                    master = components.get(inst, ("",))[0]
                    if term == "SI" and SCAN_CELL.match(master):
                        following = pin_net.get((inst, "QN"))
                        length += 1
                        break
                    if ("PIN", "scan_out[%d]" % chain) == (inst, term):
                        following = current
                        break
                    if term == "A" and BUFFER_CELL.match(master):
                        output = pin_net.get((inst, "Y"))
                        if output and output not in reached:
                            frontier.append(output)
            if following == net:
                complete += 1
                lengths.append(length)
                break
            net = following
    return complete, lengths


def main():
    parser = argparse.ArgumentParser(description="Check a slice DEF against the floorplan and scan targets.")
    parser.add_argument("def_file")
    parser.add_argument("--config", default=os.path.join(os.path.dirname(__file__), "..", "flow", "slice", "config.mk"))
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--unstitched", action="store_true", help="a DEF from before the scan chains are stitched")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    lefs = args.lef or sorted(glob.glob(os.path.join(flow_home, "platforms", "asap7", "lef", "*.lef")))
    if not lefs:
        sys.exit("no LEF found under %s" % flow_home)

    settings = read_config(args.config)
    sram_master = settings.get("SRAM_MASTER", SRAM)
    sizes = read_lef_sizes(lefs)
    die, components, pins, nets, layers = read_def(args.def_file)
    report = Report()

    # Utilization
    width, height = die[2] - die[0], die[3] - die[1]
    target = float(settings.get("SLICE_UTILIZATION", "0"))
    used = 0.0
    for master, x, y, orient in components.values():
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            sys.exit("no LEF size for %s" % master)
        used += sizes[master][0] * sizes[master][1]
    utilization = used / (width * height)
    report.check("utilization setting", abs(target - 0.63) < 1e-6, "SLICE_UTILIZATION %s" % target)
    report.check("utilization", target - 0.03 <= utilization <= target + 0.12,
                 "%.1f%% of %.2f x %.2f um" % (100 * utilization, width, height))
    report.check("outline", 1.1 <= height / width <= 1.35, "aspect %.2f" % (height / width))

    # Macros: facing pairs, ways 0 to 3 north and 4 to 7 south
    srams = sorted((v[2], v[1], k, v[3]) for k, v in components.items() if v[0] == sram_master)
    report.check("SRAM count", len(srams) == 8, "%d of %s found" % (len(srams), sram_master))
    sram_width, sram_height = sizes.get(sram_master, (0.0, 0.0))
    column = float(settings.get("SLICE_COLUMN", "0"))
    columns = []
    for row_name, in_row in (("south", [s for s in srams if s[0] < height / 2]),
                             ("north", [s for s in srams if s[0] >= height / 2])):
        in_row.sort(key=lambda entry: entry[1])
        ways = sorted(way_of(entry[2]) for entry in in_row)
        expected = [4, 5, 6, 7] if row_name == "south" else [0, 1, 2, 3]
        report.check("SRAM row %s" % row_name, ways == expected, "ways %s" % ways)
        edge = abs(in_row[0][0] - (0 if row_name == "south" else height - sram_height)) if in_row else 99
        report.check("SRAM row %s edge" % row_name, edge < 0.1, "%.3f um from the die edge" % edge)
        for west, east in zip(in_row[0::2], in_row[1::2]):
            gap = east[1] - (west[1] + sram_width)
            report.check("facing pair %s" % row_name, west[3] == "FN" and east[3] == "N" and abs(gap - column) < 0.5,
                         "%s %s, %s %s, column %.2f um" % (west[2], west[3], east[2], east[3], gap))
            columns.append(("ways %d and %d" % (way_of(west[2]), way_of(east[2])),
                            (west[1] + sram_width, west[0], east[1], west[0] + sram_height)))

    # Keep-outs around the macros
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    place_halo = [float(v) for v in settings.get("MACRO_PLACE_HALO", "0 0").split()]
    report.check("macro halo settings", halo_x > 0 and halo_y > 0 and min(place_halo) > 0,
                 "rows %.2f %.2f, placement %s" % (halo_x, halo_y, place_halo))
    intruders = 0
    for name, (master, x, y, orient) in components.items():
        if master == sram_master or master not in sizes:
            continue
        cell_width, cell_height = sizes[master]
        for sram_y, sram_x, _, _ in srams:
            if (x < sram_x + sram_width + halo_x - 1e-3 and x + cell_width > sram_x - halo_x + 1e-3 and
                    y < sram_y + sram_height + halo_y - 1e-3 and y + cell_height > sram_y - halo_y + 1e-3):
                intruders += 1
                break
    report.check("macro keep-outs", intruders == 0, "%d cells inside a halo" % intruders)

    # Way-unit columns
    # A cell counts by its overlap with the column less the halos, so one
    # that reaches into the channel counts in part.
    report.check("way-unit columns", len(columns) == 4, "%d found" % len(columns))
    for label, (left, bottom, right, top) in columns:
        free = (left + halo_x, bottom, right - halo_x, top)
        area = (free[2] - free[0]) * (free[3] - free[1])
        if free[2] <= free[0] or free[3] <= free[1]:
            report.check("column %s" % label, False, "no room between halos of %.2f um" % halo_x)
            continue
        used = 0.0
        for master, x, y, orient in components.values():
            if master == sram_master or master.startswith(("FILLER", "DECAP")):
                continue
            cell_width, cell_height = sizes[master]
            used += overlap(free, (x, y, x + cell_width, y + cell_height))
        density = used / area
        report.check("column %s" % label, density <= COLUMN_DENSITY_LIMIT,
                     "%.1f%% of %.2f x %.2f um less halos (%.1f um2 of cells), at most %.0f%%" % (
                         100 * density, free[2] - free[0], free[3] - free[1], used, 100 * COLUMN_DENSITY_LIMIT))

    # Pins by edge
    misplaced = []
    for name, pin in pins.items():
        edge = pin_edge(pin, die)
        if name.startswith(MEDIA_PINS):
            wanted = "west"
        elif name.startswith("pt_in"):
            wanted = "north"
        elif name.startswith("pt_out"):
            wanted = "south"
        elif name.startswith(SPINE_PINS):
            wanted = "east"
        else:
            continue
        if edge != wanted:
            misplaced.append("%s %s" % (name, edge))
    report.check("pin edges", not misplaced and len(pins) > 0,
                 "%d pins, %d off their edge %s" % (len(pins), len(misplaced), misplaced[:4]))
    bits = sorted(int(n[6:-1]) for n in pins if n.startswith("pt_in["))
    unequal = [b for b in bits if ("pt_out[%d]" % b) not in pins or
               abs(pins["pt_in[%d]" % b][1] - pins["pt_out[%d]" % b][1]) > 1e-3]
    wrong_layer = [n for n in pins if n.startswith("pt_") and pins[n][0] != "M5"]
    report.check("pass-through bits", len(bits) == 576 and not unequal and not wrong_layer,
                 "%d bits, %d at unequal x, %d off M5" % (len(bits), len(unequal), len(wrong_layer)))

    # Routing layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "")
    used_layers = sorted(layers | {p[0] for p in pins.values()}, key=lambda layer: int(layer[1:]))
    above = [layer for layer in used_layers if int(layer[1:]) > 6]
    report.check("routing layers", top_layer == "M6" and settings.get("MIN_ROUTING_LAYER", "M1") in ("M1", "M2")
                 and not above, "flow %s to %s, layout uses %s" % (settings.get("MIN_ROUTING_LAYER"), top_layer,
                                                                    " ".join(used_layers)))

    # Scan chains
    chains = int(settings.get("SCAN_CHAINS", "0"))
    # Spare flops stay off the chains until a change uses them
    flops = sum(1 for k, v in components.items() if SCAN_CELL.match(v[0]) and not SPARE.match(k))
    spares = sum(1 for k, v in components.items() if SCAN_CELL.match(v[0]) and SPARE.match(k))
    plain = sum(1 for v in components.values() if re.match(r"^DFF", v[0]))
    report.check("scan flops", flops > 0 and plain == 0,
                 "%d scan flops, %d plain flops, %d spare flops" % (flops, plain, spares))
    if not args.unstitched:
        complete, lengths = trace_chains(components, pins, nets, chains)
        report.check("scan chains", chains == 16 and complete == chains and sum(lengths) == flops,
                     "%d of %d stitched, %d flops on them, lengths %s to %s" % (
                         complete, chains, sum(lengths), min(lengths, default=0), max(lengths, default=0)))

    if report.failures:
        print("FAILED: %d of %d checks on %s" % (report.failures, report.checks, args.def_file))
        return 1
    print("PASSED: %d checks on %s" % (report.checks, args.def_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
