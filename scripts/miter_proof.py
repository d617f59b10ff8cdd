#!/usr/bin/env python3
# ============================================================================
# miter_proof.py : unbounded miter proof of a slice mutant
# ============================================================================

import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from tally import Tally

ROOT = Path(__file__).resolve().parent.parent
SRAM_CELL = "fakeram_256x128"

PROPERTIES = re.compile(r"Properties:\s+All\s*=\s*(\d+)\.\s+Proved\s*=\s*(\d+)\.\s+"
                        r"Disproved\s*=\s*(\d+)\.\s+Undecided\s*=\s*(\d+)\.")
ASSERTED = re.compile(r"Output\s+(\d+)\s+was (?:trivially )?asserted in frame\s+(\d+)")


# ----------------------------------------------------------------------------
# Tool runs
# ----------------------------------------------------------------------------
def run(command, log, limit, cwd):
    """Runs one tool with its output in LOG, and returns its exit code, or None on a time-out."""
    with open(log, "w") as stream:
        try:
            return subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=cwd,
                                  timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return None


def source_list(file_list, rtl):
    """The RTL files of a file list, taken from the folder RTL instead of rtl/."""
    files = []
    for line in Path(file_list).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name = Path(line)
        if name.parts[0] != "rtl":
            raise ValueError(f"{file_list}: {line} lies outside rtl/")
        files.append(str(Path(rtl, *name.parts[1:])))
    return files


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
def copy_patched(patch, folder):
    """Copies rtl/ into FOLDER and applies PATCH there; returns the error text or None."""
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    shutil.copytree(ROOT / "rtl", folder / "rtl")
    result = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(folder), "-i", str(patch)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        return (result.stdout + result.stderr).strip() or f"patch exited with {result.returncode}"
    return None


def elaborate(args, rtl, name, folder):
    """Flattens the slice from RTL into FOLDER/NAME.il, each SRAM cut out into ports."""
    files = " ".join(source_list(args.files, rtl))
    script = folder / f"elaborate_{name}.ys"
    script.write_text(
        f"read_verilog -lib {ROOT / args.model}\n"
        f"read_slang --top {args.top} -j 1 --ignore-assertions --ignore-timing {files}\n"
        "proc\n"
        "flatten\n"
        "memory -nomap\n"
        "opt_clean\n"
        f"expose -evert t:{SRAM_CELL}\n"
        f"delete {SRAM_CELL}\n"
        "memory_map\n"
        "opt -fast\n"
        "setundef -zero\n"
        "setundef -undriven -zero\n"
        f"rename {args.top} {name}\n"
        f"write_rtlil {folder / (name + '.il')}\n")
    return run(["yosys", "-q", "-s", str(script)], folder / f"elaborate_{name}.log", args.step_limit, folder)


def ports_of(rtlil, module):
    """(name, width, direction) of each port of MODULE in an RTLIL file, in file order."""
    ports, inside = [], False
    for line in Path(rtlil).read_text().splitlines():
        words = line.split()
        if words[:1] == ["module"]:
            inside = words[1].lstrip("\\") == module
        elif inside and words[:1] == ["wire"]:
            found = re.match(r"wire (?:width (\d+) )?(?:upto )?(?:signed )?(input|output|inout) \d+ \\?(\S+)", line.strip())
            if found:
                ports.append((found.group(3), int(found.group(1) or 1), found.group(2)))
    return ports


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def write_miter(gold, folder):
    """Verilog of the miter: both slices on shared inputs, one difference flag per output port."""
    ports = ports_of(gold, "gold")
    inputs = [port for port in ports if port[2] == "input"]
    outputs = [port for port in ports if port[2] == "output"]
    if len(inputs) + len(outputs) != len(ports) or not outputs:
        raise ValueError(f"{gold}: the slice has inout ports or no outputs")
    wire = {name: f"port_{number}" for number, (name, _, _) in enumerate(ports)}

    lines = ["module miter ("]
    lines += [f"  input  [{width - 1}:0] {wire[name]}," for name, width, _ in inputs]
    lines += [f"  output [{len(outputs) - 1}:0] differs", ");", ""]
    for side in ("gold", "mutant"):
        lines += [f"  wire [{width - 1}:0] {side}_{wire[name]};" for name, width, _ in outputs]
    for side in ("gold", "mutant"):
        links = [f"    .{escaped(name)}({wire[name] if direction == 'input' else side + '_' + wire[name]})"
                 for name, _, direction in ports]
        lines += ["", f"  {side} u_{side} (", ",\n".join(links), "  );"]
    lines.append("")
    lines += [f"  assign differs[{number}] = gold_{wire[name]} != mutant_{wire[name]};"
              for number, (name, _, _) in enumerate(outputs)]
    lines += ["", "endmodule", ""]
    (folder / "miter.v").write_text("\n".join(lines))
    return [name for name, _, _ in outputs]


def build_miter(args, gold, folder):
    """Writes FOLDER/miter.aig, whose output N flags a difference at compared port N."""
    script = folder / "miter.ys"
    script.write_text(
        f"read_rtlil {gold}\n"
        f"read_rtlil {folder / 'mutant.il'}\n"
        f"read_verilog -sv {folder / 'miter.v'}\n"
        "hierarchy -top miter\n"
        "flatten\n"
        "opt_clean\n"
        "async2sync\n"
        "dffunmap\n"
        "opt -fast\n"
        "setundef -undriven -init -zero\n"
        "techmap\n"
        "opt -fast\n"
        "dfflegalize -cell $_DFF_P_ 01\n"
        "aigmap\n"
        "opt_clean\n"
        "stat\n"
        f"write_aiger -zinit {folder / 'miter.aig'}\n")
    return run(["yosys", "-q", "-s", str(script)], folder / "miter.log", args.step_limit, folder)


def prove(args, folder):
    """Property-directed reachability over every output; returns (code, seconds)."""
    commands = (f"read_aiger {folder / 'miter.aig'}; print_stats; strash; &get; &lcorr; &scl; &scorr; &put; "
                "print_stats; pdr -v -a")
    start = time.monotonic()
    code = run(["yosys-abc", "-c", commands], folder / "pdr.log", args.proof_limit, folder)
    return code, time.monotonic() - start


# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------
def check_case(args, tally, label, patch, want_proof, gold):
    folder = Path(args.out) / label
    error = copy_patched(ROOT / patch, folder)
    if error:
        tally.item(False, f"{label}: {patch} does not apply to rtl/: {error}")
        return

    code = elaborate(args, folder / "rtl", "mutant", folder)
    if code != 0:
        tally.item(False, f"{label}: elaboration {'timed out' if code is None else 'failed'}, see {folder}/elaborate_mutant.log")
        return

    names = write_miter(gold, folder)
    code = build_miter(args, gold, folder)
    if code != 0 or not (folder / "miter.aig").is_file():
        tally.item(False, f"{label}: miter {'timed out' if code is None else 'failed'}, see {folder}/miter.log")
        return

    code, seconds = prove(args, folder)
    text = (folder / "pdr.log").read_text(errors="replace")
    found = PROPERTIES.search(text)
    if code != 0 or not found:
        why = f"timed out after {args.proof_limit} s" if code is None else f"ended with code {code} and no property count"
        tally.item(False, f"{label}: proof {why}, see {folder}/pdr.log")
        return

    total, proved, disproved, undecided = (int(value) for value in found.groups())
    failing = sorted({names[int(index)] if int(index) < len(names) else f"output {index}"
                      for index, _ in ASSERTED.findall(text)})
    summary = (f"{label}: {total} properties, {proved} proved, {disproved} disproved, {undecided} undecided, "
               f"{seconds:.0f} s of proof")
    if total != len(names) or total < args.min_properties:
        tally.item(False, f"{summary}; the miter compares {len(names)} ports, at least {args.min_properties} expected")
    elif want_proof:
        tally.item(proved == total, summary)
    else:
        tally.item(disproved > 0, summary + (f"; differs at {', '.join(failing)}" if failing else ""))


def main():
    parser = argparse.ArgumentParser(description="Miter of the flattened slice, mutated against unchanged, proved "
                                                 "over every output and SRAM pin group from a start of zeros.")
    parser.add_argument("--mutant", action="append", default=[], metavar="PATCH",
                        help="a change that must be proved equal at every compared port")
    parser.add_argument("--control", action="append", default=[], metavar="PATCH",
                        help="a change that must be disproved at one compared port at least")
    parser.add_argument("--files", default="rtl/bonaire_slice.f", help="file list of the slice")
    parser.add_argument("--top", default="bonaire_slice")
    parser.add_argument("--model", default="tb/models/fakeram_256x128.v", help="SRAM model, read for its ports only")
    parser.add_argument("--min-properties", type=int, default=50,
                        help="least number of compared ports (10 outputs and 5 input pins of 8 SRAMs)")
    parser.add_argument("--step-limit", type=int, default=900, help="seconds for each Yosys run")
    parser.add_argument("--proof-limit", type=int, default=1800, help="seconds for each proof")
    parser.add_argument("--out", default="build/miter")
    args = parser.parse_args()

    tally = Tally()
    if not args.mutant or not args.control:
        tally.item(False, "a proof needs at least one --mutant and one --control")
        return tally.close()
    for tool in ("yosys", "yosys-abc", "patch"):
        if shutil.which(tool) is None:
            tally.item(False, f"{tool} is not on PATH")
    if tally.failed:
        return tally.close()

    # Each tool runs in its case's folder, so every path is made absolute
    args.out = str(Path(args.out).resolve())
    gold_folder = Path(args.out) / "gold"
    shutil.rmtree(gold_folder, ignore_errors=True)
    gold_folder.mkdir(parents=True)
    code = elaborate(args, ROOT / "rtl", "gold", gold_folder)
    if code != 0:
        tally.item(False, f"gold: elaboration {'timed out' if code is None else 'failed'}, see {gold_folder}/elaborate_gold.log")
        return tally.close()

    gold = (gold_folder / "gold.il").resolve()
    for patch in args.mutant:
        check_case(args, tally, Path(patch).stem, patch, True, gold)
    for patch in args.control:
        check_case(args, tally, Path(patch).stem, patch, False, gold)
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
