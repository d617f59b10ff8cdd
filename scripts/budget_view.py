#!/usr/bin/env python3
# ============================================================================
# budget_view.py : slice timing view held to its port budget
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

from budget_record import family
from flat_timing import kit_libraries, run
from tally import Tally

# Arcs that take the slice's slack on its budget, per corner: the late
# clock-to-output and the setup check at SS, the early clock-to-output and
# the hold check at FF. Early times stand in the groups with an sdf_cond.
ARCS = {
    "slow": {("output", "rising_edge", False): ("cell_rise", "cell_fall", +1),
             ("input", "setup_rising", False): ("rise_constraint", "fall_constraint", +1)},
    "fast": {("output", "rising_edge", True): ("cell_rise", "cell_fall", -1),
             ("input", "hold_rising", False): ("rise_constraint", "fall_constraint", +1)},
}
COLUMN = {"slow": "setup_ps", "fast": "hold_ps"}

# The pass-through bus joins neighbouring slices, whose paths would take the
# offsets of both ends, so the view leaves it alone. The south ends meet the
# top's output ports, where the offsets go into the flow's port delays.
SOUTH_PORTS = {"pt_west_out": "pt_out", "pt_east_out": "pt_out"}
OWN_VIEW = ("pt_in", "pt_out", "scan_in", "scan_out", "scan_en")


def read_corrections(path):
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines or lines[0].split("\t")[:3] != ["port", "setup_ps", "hold_ps"]:
        raise ValueError(f"{path}: no header")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            table[fields[0]] = {"slow": float(fields[1]), "fast": float(fields[2])}
            if len(fields) > 4 or (len(fields) == 4 and not fields[3].strip()):
                raise IndexError
        except (IndexError, ValueError):
            raise ValueError(f"{path}: line {number} is not PORT SETUP HOLD") from None
    return table


def read_window(path):
    """port -> ps of the hold repair's margin that the fast view takes back."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    header = ["port", "budget_ps", "taken_ps", "spread_ps", "room_ps", "hold_back_ps"]
    if not lines or lines[0].split("\t") != header:
        raise ValueError(f"{path}: no header")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != len(header):
                raise ValueError
            table[fields[0]] = float(fields[5])
        except ValueError:
            raise ValueError(f"{path}: line {number} is not {' '.join(header).upper()}") from None
    return table


def read_slack(path, column):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ps", "hold_ps"]:
        raise ValueError(f"{path}: no header")
    index = lines[0].split("\t").index(column)
    slack = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}: line {number} has {len(fields)} fields")
        if fields[index] != "-":
            slack[fields[0]] = (fields[1], float(fields[index]))
    return slack


def wrapper(netlist, out):
    """A top of one instance of the slice, with the slice's own ports, so
    that its timing view can be timed like the netlist."""
    ports, declarations = [], []
    with open(netlist) as stream:
        for line in stream:
            match = re.match(r"\s*(input|output)\s+(\[\d+:\d+\]\s+)?([\w$]+)\s*;", line)
            if match:
                declarations.append(line.strip())
                ports.append(match.group(3))
            elif declarations and re.match(r"\s*(wire|[A-Za-z]\w*\s+[\\\w])", line):
                break
    if not ports:
        raise ValueError(f"{netlist}: no port declarations")
    connections = ",\n    ".join(f".{port}({port})" for port in ports)
    Path(out).write_text(f"module bonaire_slice_view ({', '.join(ports)});\n  " + "\n  ".join(declarations) +
                         f"\n  bonaire_slice u_view (\n    {connections});\nendmodule\n")
    return len(ports)


def plain_sdc(sdc, out, clock_slew):
    """The budget SDC with its port delays set against the clock edge, which
    both the netlist and the view can time without registers of their own,
    and with the clock pin's transition at the top."""
    text = Path(sdc).read_text()
    if "{*}$outside" not in text:
        raise ValueError(f"{sdc}: no port delays against $outside")
    driver = re.compile(r"\s*set_driving_cell\s.*\[get_ports clk\]\s*$")
    lines = [line for line in text.replace("{*}$outside", "-clock clk").splitlines()
             if not re.match(r"\s*(source\s|set\s+outside\s)", line) and not driver.match(line)]
    Path(out).write_text("\n".join(lines + [f"set_input_transition {clock_slew} [get_ports clk]"]) + "\n")


def shift_values(line, offset):
    """Every number inside the quotes of a values() line, moved by offset."""
    def move(match):
        return ",".join(f"{float(value) + offset:.2f}".rstrip("0").rstrip(".") for value in match.group(1).split(","))
    return re.sub(r'"([^"]*)"', lambda match: '"' + move(match) + '"', line)


def rewrite(text, corner, offsets):
    """The view with each pin's arcs moved by its offset, and the count of
    tables moved per pin."""
    arcs = ARCS[corner]
    out, moved = [], {}
    pin = direction = kind = None
    conditional = False
    table = None
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\("([^"]+)"\)\s*\{', stripped)
        if match:
            pin, direction = match.group(1), None
        elif stripped.startswith("direction :") and pin is not None:
            direction = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("timing()"):
            kind, conditional, table = None, False, None
        elif stripped.startswith("timing_type :"):
            kind = stripped.split(":")[1].strip(" ;")
        elif stripped.startswith("sdf_cond"):
            conditional = True
        else:
            match = re.match(r"(\w+)\(", stripped)
            if match and not stripped.startswith(("values", "index_")):
                table = match.group(1)

        names = arcs.get((direction, kind, conditional))
        if stripped.startswith('values(') or (table and stripped.startswith('"')):
            if names and table in names[:2] and pin in offsets:
                line = shift_values(line, names[2] * offsets[pin])
                if stripped.startswith("values("):
                    moved[pin] = moved.get(pin, 0) + 1
            if stripped.endswith(");"):
                table = None
        out.append(line)
    return "\n".join(out) + "\n", moved


def main():
    parser = argparse.ArgumentParser(description="Write the slice's timing view with its slack on the port budget spent.")
    parser.add_argument("--corner", required=True, choices=sorted(ARCS))
    parser.add_argument("--lib", required=True, help="the slice's own timing view of that corner")
    parser.add_argument("--netlist", required=True, help="the routed slice netlist of the view")
    parser.add_argument("--spef", required=True, help="its parasitics at that corner")
    parser.add_argument("--sdc", required=True, help="the slice SDC with the port budget")
    parser.add_argument("--margin", type=float, default=0.0, help="ps kept beyond the budget at every port")
    parser.add_argument("--clock-slew", type=float, required=True,
                        help="transition (ps) at the slice clock pins in the top, at which the view is compared")
    parser.add_argument("--corrections", required=True,
                        help="per port, how far the flow's slack on this view lay above the flat slack (ps)")
    parser.add_argument("--adjust", help="per port, ps added to the corrections, with a reason")
    parser.add_argument("--window", required=True,
                        help="per port, the hold repair margin taken back, from scripts/budget_window.py judge")
    parser.add_argument("--tool", required=True, help="timer command, given the script last")
    parser.add_argument("--out", required=True, help="budget view to write")
    parser.add_argument("--port-sdc", required=True, help="port delays of the top's south outputs to write")
    args = parser.parse_args()

    tally = Tally()
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    stem = out.with_suffix("")
    try:
        corrections = read_corrections(args.corrections)
        if args.adjust:
            for port, extra in read_corrections(args.adjust).items():
                if port not in corrections:
                    raise ValueError(f"{args.adjust}: {port} has no correction to adjust")
                for corner in extra:
                    corrections[port][corner] += extra[corner]
        window = read_window(args.window)
        wrapper(args.netlist, f"{stem}.wrapper.v")
        plain_sdc(args.sdc, f"{stem}.plain.sdc", args.clock_slew)
    except (OSError, ValueError) as error:
        tally.item(False, str(error))
        return tally.close()

    # The slice's slack on its budget, and the view's error against the
    # netlist at each port under the same drivers and loads
    libraries = kit_libraries(args.corner)
    sessions = {"budget": (libraries, args.netlist, "bonaire_slice", args.spef, args.sdc),
                "netlist": (libraries, args.netlist, "bonaire_slice", args.spef, f"{stem}.plain.sdc"),
                "view": (libraries + [args.lib], f"{stem}.wrapper.v", "bonaire_slice_view", "none", f"{stem}.plain.sdc")}
    slack = {}
    for name, (libs, netlist, design, spef, sdc) in sessions.items():
        table = Path(f"{stem}.{name}.tsv")
        error = run(args.tool, "alone_timing.tcl", {
            "ALONE_LIBS": " ".join(libs), "ALONE_NETLIST": netlist, "ALONE_DESIGN": design, "ALONE_SPEF": spef,
            "ALONE_SDC": sdc, "ALONE_CLOCK_PORTS": "clk", "ALONE_OUT": str(table)}, Path(f"{stem}.{name}.log"),
            "ALONE_TIMING")
        if error:
            tally.item(False, f"{name} at {args.corner}: {error}")
            continue
        try:
            slack[name] = read_slack(table, COLUMN[args.corner])
        except (OSError, ValueError) as error:
            tally.item(False, str(error))
    if tally.failed:
        return tally.close()

    # The view's error is the slack it gains over the netlist. A port never
    # gets less than the real view, which sign-off of the top reads.
    offsets, errors = {}, {}
    for port, (_, value) in slack["budget"].items():
        if family(port) in OWN_VIEW and family(port) not in SOUTH_PORTS.values():
            continue
        if port not in slack["netlist"] or port not in slack["view"]:
            tally.item(False, f"{port}: timed on its budget but not in the view comparison")
            continue
        if family(port) not in corrections:
            tally.item(False, f"{port}: no correction in {args.corrections}")
            continue
        if family(port) not in window:
            tally.item(False, f"{port}: no row in {args.window}")
            continue
        # Where the budget leaves no room for both repair margins, the fast
        # view gives the hold repair its margin back.
        back = window[family(port)] if args.corner == "fast" else 0.0
        errors[port] = slack["view"][port][1] - slack["netlist"][port][1]
        offsets[port] = max(0.0, value + errors[port] + corrections[family(port)][args.corner] + args.margin - back)
    if tally.failed:
        return tally.close()
    with open(f"{stem}.offsets.tsv", "w") as table:
        table.write("port\tbudget_slack_ps\tview_error_ps\toffset_ps\n")
        for port in sorted(offsets):
            table.write(f"{port}\t{slack['budget'][port][1]:.1f}\t{errors[port]:.1f}\t{offsets[port]:.1f}\n")

    # South pass-through outputs
    # These must match the top's own port delays in its func SDC. A hold check
    # subtracts the minimum output delay, so the offset lowers it.
    delay = {"slow": ("-max", "300"), "fast": ("-min", "0")}[args.corner]
    with open(args.port_sdc, "w") as sdc:
        sdc.write(f"# written by scripts/budget_view.py: the top's {delay[0][1:]} output delays at the south "
                  f"pass-through ports, with the slice's slack on its budget\n")
        count = 0
        for top_port, base in sorted(SOUTH_PORTS.items()):
            for port in sorted((port for port in offsets if family(port) == base), key=lambda name: int(name[name.index("[") + 1:-1])):
                bit = port[port.index("["):]
                value = float(delay[1]) + offsets[port] if args.corner == "slow" else float(delay[1]) - offsets[port]
                sdc.write(f"set_output_delay {{*}}$core_clock {delay[0]} {value:.1f} [get_ports {{{top_port}{bit}}}]\n")
                count += 1
    if not count:
        tally.item(False, f"no south pass-through port written to {args.port_sdc}")
    offsets = {port: value for port, value in offsets.items() if family(port) not in OWN_VIEW}

    text = Path(args.lib).read_text()
    view, moved = rewrite(text, args.corner, offsets)
    missing = sorted(set(offsets) - set(moved))
    if missing:
        tally.item(False, f"{len(missing)} timed ports have no {args.corner} arc in {args.lib}, first {missing[0]}")
    doubled = sorted(port for port, count in moved.items() if count != 2)
    if doubled:
        tally.item(False, f"{len(doubled)} ports moved in {moved[doubled[0]]} tables, not 2, first {doubled[0]}")
    out.write_text(view.replace("/* generated-by:", f"/* {out.name}: written by scripts/budget_view.py from "
                                                    f"{Path(args.lib).name} */\n/* generated-by:", 1))
    worst = max(errors, key=lambda port: abs(errors[port]))
    tally.item(not missing and not doubled and bool(moved),
               f"{args.corner}: {len(moved)} ports moved by their slack on the budget, the view's error and "
               f"{args.margin:.0f} ps, largest {max(offsets.values()):.1f} ps at {max(offsets, key=offsets.get)}, "
               f"view error up to {errors[worst]:+.1f} ps at {worst}, into {out}")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
