#!/usr/bin/env python3
# ============================================================================
# clock_report.py : insertion delay and skew across both levels
# ============================================================================

import argparse
import glob
import os
import shlex
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from tally import Tally

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = Path(FLOW_HOME) / "platforms" / "asap7"
SLICE_DEFS = ["build/slice/final/bonaire_slice.def", "build/slice/def/5_route.def", "build/slice/def/4_cts.def"]
TOP_DEFS = ["build/top/final/bonaire_top.def", "build/top/cts/bonaire_top.def"]
KIT_CORNERS = {"slow": "SS", "fast": "FF"}
MAX_INSERTION_PS = 650.0
MAX_SKEW_PS = 120.0
MAX_PORT_OFFSET_PS = 15.0
MAX_PIN_SPREAD_PS = 15.0
SLICES = [f"u_slice{index}" for index in range(8)]


def first_existing(candidates):
    for candidate in candidates:
        if (ROOT / candidate).is_file():
            return str(ROOT / candidate)
    return None


def kit_libraries(corner):
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        files += sorted(glob.glob(str(PLATFORM / "lib" / "NLDM" / f"asap7sc7p5t_*_{flavour}_{KIT_CORNERS[corner]}_nldm_*.lib*")))
    return files


def kit_lefs():
    return [str(PLATFORM / "lef" / "asap7_tech_1x_201209.lef")] + \
        sorted(glob.glob(str(PLATFORM / "lef" / "asap7sc7p5t_28_*_1x_220121a.lef")))


def parasitics(folder, corner):
    return str(Path(folder) / f"{KIT_CORNERS[corner]}.spef") if folder else ""


def run_session(tool, session, folder):
    level, mode, corner, environment = session
    stem = folder / f"{level}_{mode}_{corner}"
    environment = dict(os.environ, FLOW_HOME=FLOW_HOME, CLOCK_OUT=f"{stem}.tsv", **environment)
    command = shlex.split(tool) + [str(Path(__file__).with_name("clock_report.tcl"))]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return session, None, f"{command[0]} did not finish: {error}"
    Path(f"{stem}.log").write_text(result.stdout + result.stderr)
    errors = [line for line in result.stdout.splitlines() if line.startswith("CLOCK_REPORT_ERROR")]
    if result.returncode or "CLOCK_REPORT_DONE" not in result.stdout:
        reason = errors[0].split(" ", 1)[1] if errors else f"exit {result.returncode}, see {stem}.log"
        return session, None, reason
    try:
        return session, read_table(Path(f"{stem}.tsv")), None
    except (OSError, ValueError, IndexError) as error:
        return session, None, str(error)


def read_table(path):
    table = {"sources": {}, "registers": [], "macros": {}, "parasitics": "unknown"}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "parasitics":
            table["parasitics"] = fields[1]
        elif fields[0] == "source":
            table["sources"][fields[1]] = float(fields[3])
        elif fields[0] == "register":
            table["registers"].append((fields[1], fields[2], float(fields[3]), fields[5] == "1"))
        elif fields[0] == "macro":
            table["macros"][fields[2].split("/")[0]] = float(fields[3])
        elif fields[0] != "tree":
            raise ValueError(f"{path}: cannot read {line[:60]!r}")
    return table


def judge(mode, corner, top, block, tally):
    # Slice tree from its own clock pin
    source = block["sources"].get("clk")
    if source is None or not block["registers"]:
        tally.item(False, f"{mode} {corner} slice: no clk source or no registers")
        return
    inside = [(name, late - source, at_port) for _, name, late, at_port in block["registers"]]
    mean = statistics.fmean(late for _, late, _ in inside)
    ports = [(abs(late - mean), name) for name, late, at_port in inside if at_port]
    worst = max(ports, default=(float("inf"), "none"))
    tally.item(bool(ports) and worst[0] <= MAX_PORT_OFFSET_PS,
               f"{mode} {corner} slice port registers: {len(ports)} within {worst[0]:.1f} ps of the mean "
               f"{mean:.1f} ps (worst {worst[1]}), at most {MAX_PORT_OFFSET_PS:g}")
    early = min(late for _, late, _ in inside)
    late = max(late for _, late, _ in inside)

    # Top registers and the slices' registers through their clock pins
    arrivals = []
    for clock, name, time, _ in top["registers"]:
        if clock not in top["sources"]:
            tally.item(False, f"{mode} {corner} top: no source arrival of {clock}")
            return
        arrivals.append((time - top["sources"][clock], name))
    if arrivals:
        least, most = min(arrivals), max(arrivals)
        tally.item(most[0] <= MAX_INSERTION_PS,
                   f"{mode} {corner} top registers: {least[0]:.1f} to {most[0]:.1f} ps ({len(arrivals)} registers), "
                   f"at most {MAX_INSERTION_PS:g}")
    pins = {}
    for instance in SLICES:
        if instance not in top["macros"] or "clk" not in top["sources"]:
            tally.item(False, f"{mode} {corner} {instance}: no clock arrival at its clock pin")
            return
        pin = top["macros"][instance] - top["sources"]["clk"]
        pins[instance] = pin
        arrivals += [(pin + early, f"{instance} earliest register"), (pin + late, f"{instance} latest register")]
        tally.item(pin + late <= MAX_INSERTION_PS,
                   f"{mode} {corner} {instance}: clock pin {pin:.1f} ps, registers {pin + early:.1f} to "
                   f"{pin + late:.1f} ps, at most {MAX_INSERTION_PS:g}")

    first = min(pins, key=pins.get)
    last = max(pins, key=pins.get)
    tally.item(pins[last] - pins[first] <= MAX_PIN_SPREAD_PS,
               f"{mode} {corner} slice clock pins: {pins[first]:.1f} ({first}) to {pins[last]:.1f} ps ({last}), "
               f"spread {pins[last] - pins[first]:.1f} ps, at most {MAX_PIN_SPREAD_PS:g}")

    least, most = min(arrivals), max(arrivals)
    tally.item(most[0] - least[0] <= MAX_SKEW_PS,
               f"{mode} {corner} skew across both levels: {most[0] - least[0]:.1f} ps of late arrival ({least[1]} {least[0]:.1f}, "
               f"{most[1]} {most[0]:.1f}), at most {MAX_SKEW_PS:g}; parasitics {top['parasitics']} at the top, "
               f"{block['parasitics']} in the slice")


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of both levels.")
    parser.add_argument("--slice-def", default=first_existing(SLICE_DEFS))
    parser.add_argument("--top-def", default=first_existing(TOP_DEFS))
    parser.add_argument("--slice-parasitics", help="folder of the slice's CORNER.spef, else estimated from placement")
    parser.add_argument("--top-parasitics", help="folder of the top's CORNER.spef, else estimated from placement")
    parser.add_argument("--views", default=str(ROOT / "build/slice/views"), help="the slice's LEF and Liberty views")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(KIT_CORNERS))
    parser.add_argument("--tool", default="openroad -no_splash -threads 2 -exit")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", default=str(ROOT / "build/checks/clock"))
    args = parser.parse_args()

    tally = Tally()
    views = Path(args.views)
    needed = {"slice database with a clock tree": args.slice_def or str(ROOT / SLICE_DEFS[-1]),
              "top database with a clock tree": args.top_def or str(ROOT / TOP_DEFS[-1]),
              "slice abstract": str(views / "bonaire_slice.lef")}
    needed.update({f"slice {corner} Liberty": str(views / f"bonaire_slice_{corner}.lib") for corner in args.corners})
    for mode in args.modes:
        needed.update({f"{level} {mode} SDC": str(ROOT / f"constraints/{level}.{mode}.sdc")
                       for level in ("bonaire_slice", "bonaire_top")})
    for level, folder in (("slice", args.slice_parasitics), ("top", args.top_parasitics)):
        if folder:
            needed.update({f"{level} {corner} parasitics": parasitics(folder, corner) for corner in args.corners})
    missing = [f"{what} {path}" for what, path in needed.items() if not Path(path).is_file()]
    for text in missing:
        tally.item(False, f"missing {text}")
    if missing:
        return tally.close()

    folder = Path(args.out)
    folder.mkdir(parents=True, exist_ok=True)
    sessions = []
    for mode in args.modes:
        for corner in args.corners:
            sram = str(PLATFORM / "lib" / "NLDM" / "fakeram_256x128.lib")
            sessions.append(("bonaire_slice", mode, corner, {
                "CLOCK_DEF": args.slice_def, "CLOCK_SDC": needed[f"bonaire_slice {mode} SDC"],
                "CLOCK_LEFS": " ".join(kit_lefs() + [str(PLATFORM / "lef" / "fakeram_256x128.lef")]),
                "CLOCK_LIBS": " ".join(kit_libraries(corner) + [sram]),
                "CLOCK_SPEF": parasitics(args.slice_parasitics, corner), "CLOCK_QUIET_PORTS": "scan_en",
                "CLOCK_SKIP_CELLS": "fakeram*"}))
            sessions.append(("bonaire_top", mode, corner, {
                "CLOCK_DEF": args.top_def, "CLOCK_SDC": needed[f"bonaire_top {mode} SDC"],
                "CLOCK_LEFS": " ".join(kit_lefs() + [needed["slice abstract"]]),
                "CLOCK_LIBS": " ".join(kit_libraries(corner) + [needed[f"slice {corner} Liberty"]]),
                "CLOCK_SPEF": parasitics(args.top_parasitics, corner), "CLOCK_QUIET_PORTS": "scan_en",
                "CLOCK_MACRO_PINS": "u_slice*/clk"}))

    results = {}
    with ThreadPoolExecutor(max_workers=max(args.jobs, 1)) as pool:
        for session, table, error in pool.map(lambda session: run_session(args.tool, session, folder), sessions):
            level, mode, corner, _ = session
            if error:
                tally.item(False, f"{mode} {corner} {level}: {error}")
            else:
                results[(level, mode, corner)] = table

    for mode in args.modes:
        for corner in args.corners:
            top = results.get(("bonaire_top", mode, corner))
            block = results.get(("bonaire_slice", mode, corner))
            if top and block:
                judge(mode, corner, top, block, tally)

    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
