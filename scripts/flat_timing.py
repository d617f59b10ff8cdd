#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : flat slack per slice port in the eight placements
# ============================================================================

import argparse
import glob
import os
import shlex
import subprocess
import sys
from pathlib import Path

from tally import Tally

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = Path(FLOW_HOME) / "platforms" / "asap7"
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
INSTANCES = [f"u_slice{index}" for index in range(8)]
CLOCK_PORTS = ["clk"]


def kit_libraries(corner):
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        files += sorted(glob.glob(str(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_*_{flavour}_{KIT_CORNERS[corner]}_nldm_*.lib*")))
    return files + [str(PLATFORM / "lib" / "NLDM" / "fakeram_256x128.lib")]


def kit_lefs():
    return [str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(str(PLATFORM / "lef" / "asap7sc7p5t_28_*_1x_220121a.lef")))


def run(tool, script, environment, log, marker):
    command = shlex.split(tool) + [str(Path(__file__).with_name(script))]
    try:
        result = subprocess.run(command, env=dict(os.environ, FLOW_HOME=FLOW_HOME, **environment),
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return f"{command[0]} did not finish: {error}"
    log.write_text(result.stdout + result.stderr)
    if result.returncode or f"{marker}_DONE" not in result.stdout:
        errors = [line.split(" ", 1)[1] for line in result.stdout.splitlines() if line.startswith(f"{marker}_ERROR")]
        return errors[0] if errors else f"exit {result.returncode}, see {log}"
    return None


def read_slack(path):
    table = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["context", "port", "direction", "setup_ps", "hold_ps"]:
        raise ValueError(f"{path}: no header")
    for line in lines[1:]:
        context, port, direction, setup, hold = line.split("\t")
        table[(context, port)] = (direction, None if setup == "-" else float(setup), None if hold == "-" else float(hold))
    return table


def main():
    parser = argparse.ArgumentParser(description="Flat setup and hold slack at each slice port in each placement.")
    parser.add_argument("--top-signoff", default=str(ROOT / "build/signoff/bonaire_top"),
                        help="sign-off output folder of the top, with layout/final.v and parasitics/CORNER.spef")
    parser.add_argument("--slice-signoff", default=str(ROOT / "build/signoff/bonaire_slice"))
    parser.add_argument("--estimate", action="append", default=[], choices=["top", "slice"],
                        help="take this level from its DEF, with parasitics estimated from placement")
    parser.add_argument("--top-def", default=str(ROOT / "build/top/placed/bonaire_top.def"))
    parser.add_argument("--slice-def", default=str(ROOT / "build/slice/placed/bonaire_slice.def"))
    parser.add_argument("--views", default=str(ROOT / "build/slice/views"), help="the slice's LEF and Liberty views")
    parser.add_argument("--sdc", default=str(ROOT / "constraints/bonaire_top.func.sdc"))
    parser.add_argument("--slice-sdc", default=str(ROOT / "constraints/bonaire_slice.func.sdc"),
                        help="the slice's own SDC of the same mode, for its port slack alone")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(KIT_CORNERS))
    parser.add_argument("--tool", default="sta -no_splash -exit", help="timer command, given the script last")
    parser.add_argument("--layout-tool", default="openroad -no_splash -threads 4 -exit",
                        help="command that reads a DEF, for --estimate")
    parser.add_argument("--out", default=str(ROOT / "build/checks/flat"))
    args = parser.parse_args()

    tally = Tally()
    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    views = Path(args.views)
    levels = {
        "slice": {"design": "bonaire_slice", "signoff": Path(args.slice_signoff), "def": args.slice_def,
                  "lef": str(PLATFORM / "lef" / "fakeram_256x128.lef"),
                  "lib": str(PLATFORM / "lib" / "NLDM" / "fakeram_256x128.lib")},
        "top": {"design": "bonaire_top", "signoff": Path(args.top_signoff), "def": args.top_def,
                "lef": str(views / "bonaire_slice.lef"), "lib": str(views / "bonaire_slice_slow.lib")}}

    # Inputs
    needed = [args.sdc, args.slice_sdc]
    for name, level in levels.items():
        if name in args.estimate:
            needed += [level["def"], level["lef"], level["lib"]]
        else:
            needed.append(str(level["signoff"] / "layout" / "final.v"))
            needed += [str(level["signoff"] / "parasitics" / f"{KIT_CORNERS[corner]}.spef") for corner in args.corners]
    missing = [path for path in needed if not Path(path).is_file()]
    for path in missing:
        reason = ", which needs a sign-off run of a routed level" if path.endswith((".v", ".spef")) else ""
        tally.item(False, f"missing {path}{reason}")
    if missing:
        return tally.close()

    netlists, parasitics, sources = {}, {}, []
    for name, level in levels.items():
        if name not in args.estimate:
            netlists[level["design"]] = level["signoff"] / "layout" / "final.v"
            parasitics[level["design"]] = {corner: level["signoff"] / "parasitics" / f"{KIT_CORNERS[corner]}.spef"
                                           for corner in args.corners}
            sources.append(f"{name} from {os.path.relpath(level['signoff'], ROOT)} with extracted parasitics")
            continue
        netlists[level["design"]] = folder / f"{level['design']}.estimate.v"
        spef = folder / f"{level['design']}.estimate.spef"
        error = run(args.layout_tool, "estimate_parasitics.tcl", {
            "ESTIMATE_DEF": level["def"], "ESTIMATE_LEFS": " ".join(kit_lefs() + [level["lef"]]),
            "ESTIMATE_LIBS": " ".join(kit_libraries("slow")[:-1] + [level["lib"]]),
            "ESTIMATE_VERILOG": str(netlists[level["design"]]), "ESTIMATE_SPEF": str(spef)},
            folder / f"{level['design']}.estimate.log", "ESTIMATE")
        if error:
            tally.item(False, f"{name} estimate from {level['def']}: {error}")
            return tally.close()
        parasitics[level["design"]] = {corner: spef for corner in args.corners}
        sources.append(f"ESTIMATE of the {name} from {level['def']} with parasitics estimated from placement")

    # A top without its tree leaves every clock ideal.
    tree = "top" not in args.estimate
    source = "; ".join(sources) + ("; propagated clocks" if tree else "; ideal clocks")

    # One session a corner
    tables = {}
    for corner in args.corners:
        out = folder / f"slack_{corner}.tsv"
        error = run(args.tool, "flat_timing.tcl", {
            "FLAT_LIBS": " ".join(kit_libraries(corner)), "FLAT_BLOCK_NETLIST": str(netlists["bonaire_slice"]),
            "FLAT_TOP_NETLIST": str(netlists["bonaire_top"]), "FLAT_TOP": "bonaire_top", "FLAT_SDC": args.sdc,
            "FLAT_BLOCK_SPEF": str(parasitics["bonaire_slice"][corner]),
            "FLAT_TOP_SPEF": str(parasitics["bonaire_top"][corner]), "FLAT_INSTANCES": " ".join(INSTANCES),
            "FLAT_TREE": "1" if tree else "0", "FLAT_CLOCK_PORTS": " ".join(CLOCK_PORTS), "FLAT_OUT": str(out)},
            folder / f"flat_{corner}.log", "FLAT_TIMING")
        if error:
            tally.item(False, f"{corner}: {error}")
            continue
        try:
            tables[corner] = read_slack(out)
        except ValueError as error:
            tally.item(False, f"{corner}: {error}")
            continue

        # The slice alone on its own budget, which flat slack is set against
        alone = folder / f"alone_{corner}.tsv"
        error = run(args.tool, "alone_timing.tcl", {
            "ALONE_LIBS": " ".join(kit_libraries(corner)), "ALONE_NETLIST": str(netlists["bonaire_slice"]),
            "ALONE_DESIGN": "bonaire_slice", "ALONE_SPEF": str(parasitics["bonaire_slice"][corner]),
            "ALONE_SDC": args.slice_sdc, "ALONE_CLOCK_PORTS": " ".join(CLOCK_PORTS), "ALONE_OUT": str(alone)},
            folder / f"alone_{corner}.log", "ALONE_TIMING")
        if error:
            tally.item(False, f"{corner} slice alone: {error}")

    # Table of every port in every context
    if tables:
        keys = sorted(set().union(*tables.values()), key=lambda key: (key[0], key[1]))
        with open(folder / "flat_slack.tsv", "w") as table:
            columns = [f"setup_{corner}_ps\thold_{corner}_ps" for corner in tables]
            table.write(f"# written by scripts/flat_timing.py: {source}\n")
            table.write("\t".join(["context", "port", "direction"] + columns) + "\n")
            for key in keys:
                row = [key[0], key[1], next(tables[corner][key][0] for corner in tables if key in tables[corner])]
                for corner in tables:
                    direction, setup, hold = tables[corner].get(key, (None, None, None))
                    row += ["-" if setup is None else f"{setup:.1f}", "-" if hold is None else f"{hold:.1f}"]
                table.write("\t".join(row) + "\n")

    # Worst slack per context
    label = "ESTIMATE " if args.estimate else ""
    for corner, table in tables.items():
        for context in INSTANCES:
            rows = [(port, value) for (where, port), value in table.items() if where == context]
            if not rows:
                tally.item(False, f"{label}{corner} {context}: no slice ports found")
                continue
            setup = [(value[1], port) for port, value in rows if value[1] is not None]
            hold = [(value[2], port) for port, value in rows if value[2] is not None]
            if not setup or not hold:
                tally.item(False, f"{label}{corner} {context}: no timed port")
                continue
            worst_setup, worst_hold = min(setup), min(hold)
            tally.item(worst_setup[0] >= 0 and worst_hold[0] >= 0,
                       f"{label}{corner} {context}: setup {worst_setup[0]:+.1f} ps at {worst_setup[1]}, "
                       f"hold {worst_hold[0]:+.1f} ps at {worst_hold[1]} ({len(rows)} ports, "
                       f"{len(rows) - len(setup)} without a setup path)")

    if args.estimate:
        tally.item(False, f"estimate only ({' and '.join(args.estimate)} from placement): flat timing needs both "
                          f"levels routed, with extracted parasitics")
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
