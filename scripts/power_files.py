#!/usr/bin/env python3
# ============================================================================
# power_files.py : file lists of the netlist simulation for power
# ============================================================================

"""Writes, for a routed netlist and the design's JSON, the simulation's
argument file (sim.f), the bench top (top.txt), the Liberty arguments of
power_report.py (libs.args) and copies of the kit's cell models for every
threshold voltage that the netlist uses (cells/). A top is given with the
netlist of each partition that it places (--block)."""

import argparse
import json
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms" / "asap7"
CELL_MODELS = PLATFORM / "verilog" / "stdcell"
LIBERTY = PLATFORM / "lib" / "NLDM"
GROUPS = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SIMPLE": "211120", "SEQ": "220123"}
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
MODULE = re.compile(r"^\s*module\s+([A-Za-z_][\w$]*)", re.M)
IDLE_STRETCH = re.compile(r"^\s*(bit|logic|reg|int)\b[^;]*\bidle_stretch\b", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def fail(message):
    print(f"power_files: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design JSON (designs/NAME.json)")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--block", action="append", default=[], help="routed netlist of a placed partition")
    parser.add_argument("--files-root", default=str(ROOT), help="folder that the design's file names start from")
    parser.add_argument("--idle-stretch", action="store_true", help="dump the bench's idle_stretch")
    parser.add_argument("--out", required=True, help="simulation folder")
    parser.add_argument("--run", default="workload", help="name of the bench run whose plusargs are taken")
    parser.add_argument("--dump", default=str(ROOT / "scripts" / "power_dump.sv"), help="dump module")
    args = parser.parse_args()

    for path in [args.design, args.netlist, args.dump] + args.block:
        if not Path(path).is_file():
            fail(f"{path}: no such file")
    files_root = Path(args.files_root).resolve()
    design = json.loads(Path(args.design).read_text())
    bench = design.get("bench") or fail(f"{args.design}: no bench")
    runs = [run for run in bench["plusargs"] if re.search(rf"\btest={re.escape(args.run)}\b", run)]
    if len(runs) != 1:
        fail(f"{args.design}: {len(runs)} bench runs named {args.run}")
    period = design["clocks"][0]["period_ns"]

    netlists = [Path(path) for path in args.block + [args.netlist]]
    masters = set()
    blocks = set()
    for index, netlist in enumerate(netlists):
        netlist_text = netlist.read_text()
        masters |= {match.group(1) for match in INSTANCE.finditer(netlist_text)} - {"module", "input", "output", "wire"}
        if index < len(args.block):
            blocks |= set(MODULE.findall(netlist_text))
    masters -= blocks
    vts = sorted({STANDARD_CELL.search(master).group(1) for master in masters if STANDARD_CELL.search(master)})
    macros = sorted(master for master in masters if not STANDARD_CELL.search(master))
    if not vts:
        fail(f"{args.netlist}: no kit cell found")

    out = Path(args.out).resolve()
    cells = out / "cells"
    cells.mkdir(parents=True, exist_ok=True)

    # Cell models, renamed from the RVT files for each Vt
    models = []
    sources = sorted(CELL_MODELS.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        fail(f"{CELL_MODELS}: no RVT cell models")
    for vt in vts:
        for source in sources:
            target = cells / source.name.replace("_RVT_", f"_{VT_NAMES[vt]}_")
            text = source.read_text()
            if vt != "R":
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text)
            target.write_text(text)
            models.append(target)

    # Liberty
    libs = []
    for vt in vts:
        for group, stamp in GROUPS.items():
            found = sorted(LIBERTY.glob(f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_TT_nldm_{stamp}.lib*"))
            if len(found) != 1:
                fail(f"{LIBERTY}: {len(found)} TT Liberty files of {group} {VT_NAMES[vt]}")
            libs.append(found[0])
    for macro in macros:
        path = LIBERTY / f"{macro}.lib"
        if not path.is_file():
            fail(f"{args.netlist}: macro {macro} has no Liberty {path}")
        libs.append(path)

    for name in design["files"] + bench["files"]:
        if not (files_root / name).is_file():
            fail(f"{files_root / name}: no such file (design {args.design})")

    # The bench must declare idle_stretch before the dump may name it.
    defines = list(bench.get("defines", []))
    if args.idle_stretch:
        sources = [files_root / name for name in bench["files"]]
        if not any(IDLE_STRETCH.search(path.read_text()) for path in sources):
            fail(f"the bench of {args.design} declares no idle_stretch")
        defines.append("POWER_IDLE_STRETCH")

    # The bench needs the RTL's packages, which the netlist does not carry.
    packages = [files_root / name for name in design["files"]
                if re.search(r"^\s*package\b", (files_root / name).read_text(), re.M)]
    lines = [f"+define+{name}" for name in defines]
    lines += [f"+incdir+{files_root / name}" for name in bench.get("inc", [])]
    lines += [str(path) for path in packages + models]
    lines += [str(netlist.resolve()) for netlist in netlists]
    lines += [str(files_root / name) for name in bench["files"]]
    lines.append(str(Path(args.dump).resolve()))
    lines += runs[0].split() + [f"+period_ns={period}"]
    (out / "sim.f").write_text("\n".join(lines) + "\n")
    (out / "top.txt").write_text(bench["top"] + "\n")
    (out / "libs.args").write_text("".join(f"--lib\n{path}\n" for path in libs))
    print(f"power_files: {len(models)} cell models for {' '.join(VT_NAMES[vt] for vt in vts)}, "
          f"{len(libs)} Liberty files, macros {' '.join(macros) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
