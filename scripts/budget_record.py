#!/usr/bin/env python3
# ============================================================================
# budget_record.py : slice port budget with its flat slack
# ============================================================================

import argparse
import re
import sys
from fnmatch import fnmatch
from pathlib import Path

from tally import Tally

INSTANCES = [f"u_slice{index}" for index in range(8)]
CORNERS = {"slow": "SS", "fast": "FF"}
SCAN_GROUPS = ("scan inputs", "scan outputs")

# Port groups of the slice SDC, with the names of its budget variables
GROUPS = [
    ("spine inputs", ["rst_n", "sreq_valid", "sreq_data[*]", "cfg_*"], "input", "spine_in"),
    ("spine outputs", ["sreq_credit", "cmt_done", "cmt_early", "stat_*"], "output", "spine_out"),
    ("scan enable", ["scan_en"], "input", "scan_en_max"),
    ("scan inputs", ["scan_in[*]"], "input", "scan_in_max"),
    ("scan outputs", ["scan_out[*]"], "output", "scan_out_max"),
    ("media inputs", ["media_credit"], "input", "media_in"),
    ("media outputs", ["media_valid", "media_cmd[*]"], "output", "media_out"),
    ("pass-through inputs", ["pt_in[*]"], "input", "pass_in"),
    ("pass-through outputs", ["pt_out[*]"], "output", "pass_out"),
]


def read_budget(sdc):
    """The numeric 'set NAME VALUE' lines of the SDC, with their comments."""
    values = {}
    for line in Path(sdc).read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(-?\d+(?:\.\d+)?)\s*(?:;#\s*(.*))?$", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), (match.group(3) or "").strip())
    return values


def read_flat(path):
    """context, port -> direction and slack per column, from flat_slack.tsv."""
    lines = [line for line in Path(path).read_text().splitlines() if not line.startswith("#")]
    if not lines:
        raise ValueError(f"{path}: empty")
    header = lines[0].split("\t")
    expected = ["context", "port", "direction"] + [f"{kind}_{corner}_ps" for corner in CORNERS for kind in ("setup", "hold")]
    if header != expected:
        raise ValueError(f"{path}: header {header} is not {expected}")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise ValueError(f"{path}: line {number} has {len(fields)} fields")
        values = []
        for field in fields[3:]:
            if field == "-":
                values.append(None)
            else:
                try:
                    values.append(float(field))
                except ValueError:
                    raise ValueError(f"{path}: line {number}: '{field}' is no number") from None
        table[(fields[0], fields[1])] = (fields[2], dict(zip(header[3:], values)))
    return table


def matches(port, pattern):
    """SDC-style: 'bus[*]' is every bit of bus, and '*' any run of characters."""
    if pattern.endswith("[*]"):
        return re.fullmatch(re.escape(pattern[:-3]) + r"\[\d+\]", port) is not None
    return fnmatch(port, pattern)


def read_alone(path):
    """port -> setup and hold slack of the slice alone, from alone_timing.tcl."""
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["port", "direction", "setup_ps", "hold_ps"]:
        raise ValueError(f"{path}: no header")
    table = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}: line {number} has {len(fields)} fields")
        try:
            table[fields[0]] = tuple(None if field == "-" else float(field) for field in fields[2:])
        except ValueError:
            raise ValueError(f"{path}: line {number}: '{fields[2]}' or '{fields[3]}' is no number") from None
    return table


def family(port):
    return re.sub(r"\[\d+\]$", "", port)


def port_budget(budget, port, kind):
    """The max or min delay of a port: its bus's own variable (FAMILY_max,
    FAMILY_min) where the SDC has one, else its group's."""
    name = group_of(port)
    direction, variable = next((entry[2], entry[3]) for entry in GROUPS if entry[0] == name)
    own = f"{family(port)}_{kind}"
    if own in budget:
        return budget[own]
    shared = variable if kind == "max" else "hold_in" if direction == "input" else "hold_out"
    if shared not in budget:
        raise KeyError(shared)
    return budget[shared]


def group_of(port):
    for name, patterns, _, _ in GROUPS:
        if any(matches(port, pattern) for pattern in patterns):
            return name
    return None


def worst(values):
    timed = [value for value in values if value is not None]
    return min(timed) if timed else None


def cell(value):
    return "n/a" if value is None else f"{value:+.1f}"


def grid(header, rows):
    """An RST simple table."""
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description="Record a slice budget version with its flat slack.")
    parser.add_argument("--version", required=True, help="budget version, such as 1")
    parser.add_argument("--sdc", required=True, help="the slice's functional SDC that holds the budget")
    parser.add_argument("--commit", required=True, help="commit of the SDC and layouts")
    parser.add_argument("--flat", action="append", required=True, metavar="MODE=FOLDER",
                        help="a mode and the folder in which flat_timing.py wrote flat_slack.tsv")
    parser.add_argument("--scan-only", action="append", default=[], metavar="MODE",
                        help="record only the scan ports of this mode, such as shift")
    parser.add_argument("--mode-sdc", action="append", default=[], metavar="MODE=SDC",
                        help="the slice's SDC of another mode, whose budget that mode is set against")
    parser.add_argument("--out", required=True, help="output name without suffix, such as runs/budget_v1")
    args = parser.parse_args()

    tally = Tally()
    budget = read_budget(args.sdc)
    for variable in ("clock_period", "clock_arrival"):
        if variable not in budget:
            tally.item(False, f"{args.sdc}: no 'set {variable}'")
    if tally.failed:
        return tally.close()

    modes = {}
    alone = {}
    sources = {}
    for entry in args.flat:
        mode, _, folder = entry.partition("=")
        if not folder:
            tally.item(False, f"--flat {entry}: not MODE=FOLDER")
            continue
        path = Path(folder) / "flat_slack.tsv"
        try:
            modes[mode] = read_flat(path)
            alone[mode] = {corner: read_alone(Path(folder) / f"alone_{corner}.tsv") for corner in CORNERS}
            if mode in args.scan_only:
                modes[mode] = {key: value for key, value in modes[mode].items() if group_of(key[1]) in SCAN_GROUPS}
            sources[mode] = Path(path).read_text().splitlines()[0].lstrip("# ")
        except (OSError, ValueError) as error:
            tally.item(False, f"{mode}: {error}")
    if tally.failed or not modes:
        return tally.close()

    # A budget for every port, from its mode's SDC
    mode_sdc = {mode: args.sdc for mode in modes}
    for entry in args.mode_sdc:
        mode, _, sdc = entry.partition("=")
        if mode not in modes or not sdc:
            tally.item(False, f"--mode-sdc {entry}: not MODE=SDC of a mode given by --flat")
            continue
        mode_sdc[mode] = sdc
    families = {}
    for mode, table in modes.items():
        try:
            mode_budget = read_budget(mode_sdc[mode])
        except OSError as error:
            tally.item(False, f"{mode}: {error}")
            continue
        for _, port in table:
            if group_of(port) is None or (mode, family(port)) in families:
                continue
            try:
                families[(mode, family(port))] = (group_of(port), port_budget(mode_budget, port, "max"),
                                                  port_budget(mode_budget, port, "min"))
            except KeyError as error:
                families[(mode, family(port))] = None
                tally.item(False, f"{mode_sdc[mode]}: no 'set {error.args[0]}' and no '{family(port)}_*' for "
                                  f"{family(port)} of the {group_of(port)}")
    if tally.failed:
        return tally.close()

    # Every port in a known group, in every context
    for mode, table in modes.items():
        unknown = sorted({port for _, port in table if group_of(port) is None})
        if unknown:
            tally.item(False, f"{mode}: ports in no group: {', '.join(unknown[:5])}")
        for context in INSTANCES:
            for name, _, _, _ in GROUPS:
                if mode in args.scan_only and name not in SCAN_GROUPS:
                    continue
                if not any(where == context and group_of(port) == name for where, port in table):
                    tally.item(False, f"{mode} {context}: no {name}")
    if tally.failed:
        return tally.close()

    # The whole table
    out = Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    columns = [f"{kind}_{corner}_ps" for corner in CORNERS for kind in ("setup", "hold")]
    with open(out.with_suffix(".tsv"), "w") as stream:
        stream.write(f"# written by scripts/budget_record.py: budget version {args.version} at commit {args.commit}\n")
        for mode, source in sources.items():
            stream.write(f"# {mode}: {source}\n")
        stream.write("\t".join(["mode", "context", "port", "direction"] + columns) + "\n")
        for mode, table in modes.items():
            for (context, port), (direction, values) in sorted(table.items()):
                stream.write("\t".join([mode, context, port, direction] +
                                       ["-" if values[column] is None else f"{values[column]:.1f}"
                                        for column in columns]) + "\n")

    # Worst per group and context
    lines = [f".. written by scripts/budget_record.py from {', '.join(sorted(set(mode_sdc.values())))} and the flat timing "
             f"of commit {args.commit}", ""]
    lines += [f"Budget version {args.version}: the slice's port budget in functional mode, in ps against the",
              f"mean arrival of the slice's own registers, with the period of {budget['clock_period'][0]:.0f} ps and the",
              f"clock pin's planned arrival of {budget['clock_arrival'][0]:.0f} ps. Input budgets are the time",
              "outside the slice before the port, output budgets the time outside after it.", ""]
    order = [entry[0] for entry in GROUPS]
    first = next(iter(modes))
    rows = [[base if mode == first else f"{base}, {mode}", name, f"{maximum[0]:.0f}", f"{minimum[0]:.0f}",
             maximum[1] or minimum[1] or "n/a"]
            for (mode, base), (name, maximum, minimum)
            in sorted(families.items(), key=lambda item: (item[0][0] != first, order.index(item[1][0]), item[0][1]))]
    lines += ["The budget of each port (bus), its maximum for setup and its minimum for hold:", ""]
    lines += grid(["Ports", "Group", "Max (ps)", "Min (ps)", "Reason"], rows) + [""]
    for mode, table in modes.items():
        for corner, kind, what in (("slow", "setup", "setup at SS"), ("fast", "hold", "hold at FF"),
                                   ("slow", "hold", "hold at SS"), ("fast", "setup", "setup at FF")):
            column = f"{kind}_{corner}_ps"
            rows = []
            for name, _, _, _ in GROUPS:
                if mode in args.scan_only and name not in SCAN_GROUPS:
                    continue
                row = [name]
                for context in INSTANCES:
                    row.append(cell(worst(values[column] for (where, port), (_, values) in table.items()
                                          if where == context and group_of(port) == name)))
                rows.append(row)
            lines += [f"Worst flat {what} in {mode} mode (ps), by port group and context:", ""]
            lines += grid(["Port group"] + [context.replace("u_", "") for context in INSTANCES], rows) + [""]
            negative = [(value, context, port) for (context, port), (_, values) in table.items()
                        for value in [values[column]] if value is not None and value < 0]
            timed = [values[column] for _, (_, values) in table.items() if values[column] is not None]
            if not timed:
                tally.item(False, f"{mode} {what}: no timed port")
            elif negative:
                value, context, port = min(negative)
                tally.item(False, f"{mode} {what}: {len(negative)} ports negative, worst {value:+.1f} ps at {context}/{port}")
            else:
                tally.item(True, f"{mode} {what}: worst {min(timed):+.1f} ps over {len(timed)} timed ports")
    # Outside delay that flat timing used: the budget, less what flat slack
    # gains over the slice alone at the same port. Setup gives the most at
    # SS, hold the least at FF.
    for mode, table in modes.items():
        used = {}
        for (context, port), (_, values) in table.items():
            base = family(port)
            _, maximum, minimum = families[(mode, base)]
            entry = used.setdefault(base, {"most": [], "least": []})
            flat, own = values["setup_slow_ps"], alone[mode]["slow"].get(port, (None, None))[0]
            if flat is not None and own is not None:
                entry["most"].append((maximum[0] + own - flat, context, port, own))
            flat, own = values["hold_fast_ps"], alone[mode]["fast"].get(port, (None, None))[1]
            if flat is not None and own is not None:
                entry["least"].append((minimum[0] + flat - own, context, port, own))
        used = {base: entry for base, entry in used.items() if entry["most"] or entry["least"]}
        if not used:
            tally.item(False, f"{mode}: no port timed both flat and alone")
            continue
        rows = []
        for base, entry in sorted(used.items(), key=lambda item: (order.index(families[(mode, item[0])][0]), item[0])):
            _, maximum, minimum = families[(mode, base)]
            row = [base, f"{maximum[0]:.0f}"]
            if entry["most"]:
                most, least = max(entry["most"]), min(entry["most"])
                row += [f"{most[0]:.0f}", most[2] if most[2] != base else "", most[1].replace("u_", ""),
                        f"{least[0]:.0f}", f"{min(item[3] for item in entry['most']):+.1f}"]
            else:
                row += ["n/a", "", "", "n/a", "n/a"]
            row.append(f"{minimum[0]:.0f}")
            if entry["least"]:
                least = min(entry["least"])
                row += [f"{least[0]:.0f}", least[1].replace("u_", ""), f"{min(item[3] for item in entry['least']):+.1f}"]
            else:
                row += ["n/a", "", "n/a"]
            rows.append(row)
        lines += [f"Outside delay used in {mode} mode (ps): the budget less the slack that flat timing gains over",
                  "the slice alone at the same port. Setup at SS gives the most and least over every bit and",
                  "context against the maximum, hold at FF the least against the minimum, each with the",
                  "slice's own worst slack on its budget:", ""]
        lines += grid(["Ports", "Max", "Most", "Bit", "Context", "Least", "Alone", "Min", "Least FF", "Context", "Alone FF"],
                      rows) + [""]
    out.with_suffix(".rst").write_text("\n".join(lines))
    print(f"wrote {out.with_suffix('.tsv')} and {out.with_suffix('.rst')}")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
