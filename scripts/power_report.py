#!/usr/bin/env python3
# ============================================================================
# power_report.py : slice power by part under workload and idle activity
# ============================================================================

"""Power of a routed level at TT under two activities of one simulation.

The workload window holds every cycle after the reset and the SRAM clear,
from the cycle in which the bench's --running flag (first_credit_seen at the
slice) is set, with rst_n high, to the end of the run. The idle window holds
the cycles in which the bench's sram_calm_cycles is at least --quiet, or,
with --idle-signal, the cycles in which that bench flag is 1, which then
leave the workload window. Each net's toggles and high time in a window come
from the value dump, and OpenSTA gives each instance's power from them with
the SPEF and the SDC. The dump must hold the bench's clk, rst_n, cycle and
flags beside the netlist's nets, as scripts/power_dump.sv writes it (make
power-slice runs the simulation and this script).

A top is given with each partition that it places (--block NETLIST=SPEF).
The dump then holds each partition instance's nets in a scope of its own
below the top's.

  power_report.py --netlist N.v --spef N.spef --sdc F.sdc --lib A.lib ...
                  --vcd D.vcd --out DIR         (or @FILE for arguments)

DIR/summary.txt holds the table by part (and by level for a top),
DIR/WINDOW/instances.tsv each instance's power. The run exits 1 on a missing
input, a dump line it cannot read, an empty window, an idle stretch shorter
than --min-idle-cycles, an --idle-low net that is not 0 all idle window,
driven nets without activity beyond --max-missing, or an instance without a
power figure.
"""

import argparse
import math
import os
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

SCRIPTS = Path(__file__).resolve().parent
sys.path.insert(0, str(SCRIPTS))

import netlist_reader as reader  # noqa: E402

QUIET = 12
WINDOWS = ("workload", "idle")
PARTS = ("SRAMs", "flops", "clock gates", "clock tree", "hold buffers", "other logic")
INSTANCE_COLUMNS = ["instance", "cell", "clock_in", "clock_out", "internal_w", "switching_w", "leakage_w", "total_w"]

SRAM_CELL = re.compile(r"^fakeram")
CLOCK_GATE_CELL = re.compile(r"^ICG")
CLOCK_TREE_NAME = re.compile(r"^(clkbuf|clknet|clkload|clkbuf_sram)_")
HOLD_NAME = re.compile(r"^hold\d+$")


class PowerError(Exception):
    pass


# ----------------------------------------------------------------------------
# Value dump
# ----------------------------------------------------------------------------
class Window:
    """Time and cycles of one window, with its own clock that runs only while
    the window is open."""

    def __init__(self, name):
        self.name = name
        self.open = False
        self.since = 0
        self.elapsed = 0
        self.cycles = 0
        self.cycle = None
        self.first_cycle = None
        self.last_cycle = None
        self.stretches = 0
        self.run = 0
        self.longest = 0

    def clock(self, time):
        return self.elapsed + (time - self.since if self.open else 0)

    def close_cycle(self):
        if self.open:
            self.cycles += 1
            if self.first_cycle is None:
                self.first_cycle = self.cycle
            self.last_cycle = self.cycle
            self.run += 1
            self.longest = max(self.longest, self.run)

    def set(self, open_now, time, cycle):
        if open_now and not self.open:
            self.stretches += 1
            self.run = 0
        if open_now != self.open:
            self.elapsed = self.clock(time)
            self.since = time
            self.open = open_now
        self.cycle = cycle


def bit_names(name, width, index):
    """Net names of a dumped variable, most significant bit first."""
    name = name[1:] if name.startswith("\\") else name
    if index is None:
        if width == 1:
            return [name]
        return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)]
    found = re.fullmatch(r"\[(-?\d+)(?::(-?\d+))?\]", index)
    if not found:
        raise PowerError(f"variable {name}: cannot read the range {index}")
    high = int(found.group(1))
    low = int(found.group(2)) if found.group(2) is not None else high
    step = -1 if high >= low else 1
    bits = list(range(high, low + step, step))
    if len(bits) != width:
        raise PowerError(f"variable {name}: range {index} does not give {width} bits")
    return [f"{name}[{bit}]" for bit in bits]


class Dump:
    """Per-net toggles, high time and unknown time of a VCD, in each window."""

    def __init__(self, path, bench_scope, dut_scope, quiet, running="first_credit_seen", idle_signal=None):
        self.path = Path(path)
        self.bench_scope = bench_scope.split(".")
        self.dut_scope = dut_scope.split(".")
        self.quiet = quiet
        self.running = running
        self.idle_signal = idle_signal
        self.BENCH = ("clk", "rst_n", "cycle", running, "sram_calm_cycles") + ((idle_signal,) if idle_signal else ())
        self.windows = [Window(name) for name in WINDOWS]
        self.net_slot = {}
        self.slots = 0
        self.code_slots = {}
        self.bench_code = {}
        self.timescale_ps = None
        self.end_time = 0
        self.scan_enable_high = False

    # Header
    def read_header(self, handle):
        scope = []
        tokens = []
        number = 0
        for line in handle:
            number += 1
            tokens.extend(line.split())
            if "$end" not in tokens:
                continue
            statement, tokens = tokens, []
            keyword = statement[0]
            if keyword == "$enddefinitions":
                return number
            if keyword == "$scope":
                scope.append(statement[2])
            elif keyword == "$upscope":
                if not scope:
                    raise PowerError(f"{self.path} line {number}: $upscope outside any scope")
                scope.pop()
            elif keyword == "$timescale":
                self.timescale_ps = self.timescale(" ".join(statement[1:-1]), number)
            elif keyword == "$var":
                self.variable(statement, scope, number)
            elif keyword not in ("$date", "$version", "$comment"):
                raise PowerError(f"{self.path} line {number}: cannot read {' '.join(statement)[:80]!r}")
        raise PowerError(f"{self.path}: no $enddefinitions")

    def timescale(self, text, number):
        found = re.fullmatch(r"(1|10|100)\s*(s|ms|us|ns|ps|fs)", text.strip())
        if not found:
            raise PowerError(f"{self.path} line {number}: cannot read the timescale {text!r}")
        unit = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}[found.group(2)]
        return int(found.group(1)) * unit

    def variable(self, statement, scope, number):
        if len(statement) not in (6, 7) or statement[-1] != "$end":
            raise PowerError(f"{self.path} line {number}: cannot read {' '.join(statement)[:80]!r}")
        width, code, name = int(statement[2]), statement[3], statement[4]
        index = statement[5] if len(statement) == 7 else None
        if scope == self.bench_scope and name in self.BENCH:
            self.bench_code[name] = code
        depth = len(self.dut_scope)
        if scope[:depth] != self.dut_scope:
            return
        # A partition's nets take its instance path, as the timer names them.
        prefix = "".join(f"{part}/" for part in scope[depth:])
        names = [prefix + net for net in bit_names(name, width, index)]
        slots = self.code_slots.get(code)
        if slots is None:
            slots = list(range(self.slots, self.slots + width))
            self.slots += width
            self.code_slots[code] = slots
        elif len(slots) != width:
            raise PowerError(f"{self.path} line {number}: {code} dumped with widths {len(slots)} and {width}")
        for net, slot in zip(names, slots):
            self.net_slot[net] = slot

    # Values
    def read(self):
        if not self.path.is_file():
            raise PowerError(f"{self.path}: no such value dump")
        with open(self.path) as handle:
            number = self.read_header(handle)
            missing = [name for name in self.BENCH if name not in self.bench_code]
            if missing:
                raise PowerError(f"{self.path}: {'.'.join(self.bench_scope)} lacks {', '.join(missing)}")
            if not self.net_slot:
                raise PowerError(f"{self.path}: no net under {'.'.join(self.dut_scope)}")
            if self.timescale_ps is None:
                raise PowerError(f"{self.path}: no $timescale")
            self.values(handle, number)

    def values(self, handle, number):
        slots = self.slots
        value = ["x"] * slots
        known = [None] * slots
        windows = self.windows
        stamp = [[0] * slots for _ in windows]
        high = [[0] * slots for _ in windows]
        unknown = [[0] * slots for _ in windows]
        toggles = [[0] * slots for _ in windows]

        bench = {name: None for name in self.BENCH}
        code_bench = {code: name for name, code in self.bench_code.items()}
        code_slots = self.code_slots
        scan_slot = self.net_slot.get("scan_en")

        pending = {}
        bench_pending = {}
        time = 0
        last_clk = None

        def commit(now, final=False):
            nonlocal last_clk
            clk = bench_pending.get("clk", last_clk)
            for name, text in bench_pending.items():
                bench[name] = text
            bench_pending.clear()
            if clk == "0" and last_clk == "1":
                for window in windows:
                    window.close_cycle()
                cycle = as_int(bench["cycle"])
                running = bench["rst_n"] == "1" and as_int(bench[self.running]) == 1
                if self.idle_signal:
                    idle = running and as_int(bench[self.idle_signal]) == 1
                    windows[0].set(running and not idle, now, cycle)
                else:
                    calm = as_int(bench["sram_calm_cycles"])
                    idle = running and calm is not None and calm >= self.quiet
                    windows[0].set(running, now, cycle)
                windows[1].set(idle, now, cycle)
            last_clk = clk
            # The run ends here, so changes at its last time start no cycle.
            if final:
                for window in windows:
                    window.set(False, now, None)
            clocks = [window.clock(now) for window in windows]
            opened = [window.open for window in windows]
            for slot, new in pending.items():
                old = value[slot]
                if old == new:
                    continue
                for k in range(len(windows)):
                    span = clocks[k] - stamp[k][slot]
                    if old == "1":
                        high[k][slot] += span
                    elif old != "0":
                        unknown[k][slot] += span
                    stamp[k][slot] = clocks[k]
                if new == "0" or new == "1":
                    if known[slot] is not None and known[slot] != new:
                        for k in range(len(windows)):
                            if opened[k]:
                                toggles[k][slot] += 1
                    known[slot] = new
                value[slot] = new
            pending.clear()
            if scan_slot is not None and value[scan_slot] == "1" and opened[0]:
                self.scan_enable_high = True

        for line in handle:
            number += 1
            line = line.strip()
            if not line:
                continue
            head = line[0]
            if head == "#":
                try:
                    now = int(line[1:])
                except ValueError:
                    raise PowerError(f"{self.path} line {number}: cannot read the time {line[:40]!r}")
                if now < time:
                    raise PowerError(f"{self.path} line {number}: time {now} goes back from {time}")
                commit(time)
                time = now
            elif head in "01xXzZ":
                code = line[1:]
                new = head if head in "01" else "x"
                if code in code_slots:
                    pending[code_slots[code][0]] = new
                if code in code_bench:
                    bench_pending[code_bench[code]] = head.lower()
                elif code not in code_slots:
                    raise PowerError(f"{self.path} line {number}: unknown identifier {code!r}")
            elif head in "bB":
                parts = line[1:].split()
                if len(parts) != 2 or not re.fullmatch(r"[01xXzZ]+", parts[0]):
                    raise PowerError(f"{self.path} line {number}: cannot read {line[:60]!r}")
                bits, code = parts
                if code in code_bench:
                    bench_pending[code_bench[code]] = bits.lower()
                    if code not in code_slots:
                        continue
                targets = code_slots.get(code)
                if targets is None:
                    raise PowerError(f"{self.path} line {number}: unknown identifier {code!r}")
                if len(bits) < len(targets):
                    fill = bits[0] if bits[0] in "xXzZ" else "0"
                    bits = fill * (len(targets) - len(bits)) + bits
                elif len(bits) > len(targets):
                    raise PowerError(f"{self.path} line {number}: {len(bits)} bits for a {len(targets)}-bit net")
                for slot, bit in zip(targets, bits):
                    pending[slot] = bit if bit in "01" else "x"
            elif head in "rR":
                code = line.split()[-1]
                if code in code_slots:
                    raise PowerError(f"{self.path} line {number}: real value on net identifier {code!r}")
            elif line in ("$dumpvars", "$end", "$dumpall"):
                continue
            elif line.startswith("$comment") and line.endswith("$end"):
                continue
            else:
                raise PowerError(f"{self.path} line {number}: cannot read {line[:60]!r}")
        commit(time, final=True)

        # Nets are closed at the last time of the dump.
        self.end_time = time
        for k, window in enumerate(windows):
            close = window.clock(time)
            for slot in range(slots):
                span = close - stamp[k][slot]
                if value[slot] == "1":
                    high[k][slot] += span
                elif value[slot] != "0":
                    unknown[k][slot] += span
        self.high, self.unknown, self.toggles = high, unknown, toggles

    def window_seconds(self, k):
        return self.windows[k].elapsed * self.timescale_ps * 1e-12

    def write_activity(self, k, path):
        """Activity table of one window: density in transitions per second and
        duty over the time the net was known."""
        total = self.windows[k].elapsed
        seconds = self.window_seconds(k)
        unknown_nets = 0
        with open(path, "w") as out:
            out.write("net\ttoggles\thigh\tunknown\tdensity\tduty\n")
            for net, slot in sorted(self.net_slot.items()):
                known_time = total - self.unknown[k][slot]
                density = self.toggles[k][slot] / seconds
                # A net unknown all window (an SRAM output that is not read)
                # does not toggle, and is taken as high half the time.
                if known_time <= 0:
                    unknown_nets += 1
                    duty = 0.5
                else:
                    duty = min(1.0, self.high[k][slot] / known_time)
                out.write(f"{net}\t{self.toggles[k][slot]}\t{self.high[k][slot]}\t{self.unknown[k][slot]}"
                          f"\t{density:.6g}\t{duty:.6g}\n")
        return unknown_nets

    def unknown_share(self, k):
        total = self.windows[k].elapsed * len(self.net_slot)
        if not total:
            return 0.0
        seen = set()
        unknown = 0
        for slot in self.net_slot.values():
            if slot not in seen:
                seen.add(slot)
                unknown += self.unknown[k][slot]
        return unknown / (self.windows[k].elapsed * len(seen))


def as_int(text):
    if text is None or re.search(r"[^01]", text):
        return None
    return int(text, 2)


# ----------------------------------------------------------------------------
# Timer
# ----------------------------------------------------------------------------
def run_timer(args, window, activity, folder):
    folder.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ,
                       POWER_LIBS=" ".join(str(Path(lib).resolve()) for lib in args.lib),
                       POWER_NETLIST=str(Path(args.netlist).resolve()),
                       POWER_BLOCK_NETLISTS=" ".join(str(Path(netlist).resolve()) for netlist, _ in args.blocks),
                       POWER_BLOCK_SPEFS=" ".join(f"{instance} {Path(spef).resolve()}"
                                                  for instance, spef in args.block_instances),
                       POWER_TOP=args.top,
                       POWER_SDC=str(Path(args.sdc).resolve()),
                       POWER_SPEF=str(Path(args.spef).resolve()),
                       POWER_ACTIVITY=str(activity.resolve()),
                       POWER_OUT=str(folder.resolve()))
    command = args.sta.split() + ["-no_splash", "-threads", str(args.threads), "-exit", str(SCRIPTS / "power_report.tcl")]
    log = folder / "sta.log"
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment,
                                    cwd=folder, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise PowerError(f"{window}: the timer did not end in {args.timeout} s, see {log}")
    text = log.read_text(errors="replace")
    if result.returncode != 0 or "POWER DONE" not in text:
        errors = [line for line in text.splitlines() if line.startswith("Error") or "POWER ERROR" in line]
        raise PowerError(f"{window}: the timer failed (exit {result.returncode}), see {log}: "
                         + ("; ".join(errors[:3]) or "no error line"))
    return folder


def read_instances(path):
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != INSTANCE_COLUMNS:
        raise PowerError(f"{path} does not start with the columns {' '.join(INSTANCE_COLUMNS)}")
    rows = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(INSTANCE_COLUMNS):
            raise PowerError(f"{path} line {number}: cannot read {line[:60]!r}")
        try:
            figures = [float(field) for field in fields[4:]]
        except ValueError:
            raise PowerError(f"{path} line {number}: cannot read {line[:60]!r}")
        rows[fields[0]] = (fields[1], fields[2] == "1", fields[3] == "1", figures)
    return rows


def timer_total_mw(path):
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "Total":
            try:
                return float(fields[4]) * 1e3
            except ValueError:
                break
    raise PowerError(f"{path}: no Total line")


def level_of(name, blocks):
    head = name.split("/", 1)[0]
    return head if "/" in name and head in blocks else "own cells"


def part_of(name, cell, clock_in, clock_out):
    name = name.rsplit("/", 1)[-1]
    if SRAM_CELL.search(cell):
        return "SRAMs"
    if CLOCK_GATE_CELL.search(cell):
        return "clock gates"
    if clock_out or CLOCK_TREE_NAME.search(name):
        return "clock tree"
    if clock_in:
        return "flops"
    if HOLD_NAME.search(name):
        return "hold buffers"
    return "other logic"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter,
                                     fromfile_prefix_chars="@")
    parser.add_argument("--netlist", required=True, help="routed Verilog netlist")
    parser.add_argument("--spef", required=True, help="its extracted parasitics")
    parser.add_argument("--sdc", required=True, help="functional SDC")
    parser.add_argument("--lib", action="append", required=True, help="TT Liberty file, once each")
    parser.add_argument("--vcd", required=True, help="value dump of the workload run on the netlist")
    parser.add_argument("--block", action="append", default=[], metavar="NETLIST=SPEF",
                        help="routed netlist of a partition that the top places, with its parasitics")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--top", help="design name (default: the netlist's top module)")
    parser.add_argument("--bench-scope", default="slice_tb", help="scope of the bench's variables")
    parser.add_argument("--dut-scope", default="slice_tb.dut", help="scope of the netlist's nets")
    parser.add_argument("--quiet", type=int, default=QUIET, help="calm cycles from which the slice is idle")
    parser.add_argument("--running", default="first_credit_seen", help="bench flag set once the reset and clear are over")
    parser.add_argument("--idle-signal", help="bench flag that is 1 in the idle stretch, in place of --quiet")
    parser.add_argument("--min-idle-cycles", type=int, default=0, help="cycles that one idle stretch must hold")
    parser.add_argument("--idle-low", action="append", default=[], metavar="NET",
                        help="request net of the design that must be 0 in every idle cycle")
    parser.add_argument("--max-missing", type=float, default=0.5,
                        help="percent of driven nets that may lack activity")
    parser.add_argument("--max-unknown", type=float, default=5.0,
                        help="percent of dumped nets that may be unknown for a whole window")
    parser.add_argument("--sta", default="sta", help="OpenSTA command")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each timer run")
    args = parser.parse_args()

    started = time.time()
    try:
        report = measure(args)
    except PowerError as error:
        print(f"power_report: FAIL: {error}", file=sys.stderr)
        return 1
    print(report)
    print(f"runtime {time.time() - started:.0f} s")
    return 0


def measure(args):
    for label, path in [("netlist", args.netlist), ("SPEF", args.spef), ("SDC", args.sdc), ("value dump", args.vcd)]:
        if not Path(path).is_file():
            raise PowerError(f"{label} {path}: no such file")
    for lib in args.lib:
        if not Path(lib).is_file():
            raise PowerError(f"Liberty {lib}: no such file")
    args.blocks = []
    for block in args.block:
        netlist, _, spef = block.partition("=")
        if not spef:
            raise PowerError(f"--block {block}: expected NETLIST=SPEF")
        for label, path in [("block netlist", netlist), ("block SPEF", spef)]:
            if not Path(path).is_file():
                raise PowerError(f"{label} {path}: no such file")
        args.blocks.append((netlist, spef))
    if not shutil.which(args.sta.split()[0]):
        raise PowerError(f"timer {args.sta}: not found")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    try:
        design = reader.read_verilog([netlist for netlist, _ in args.blocks] + [args.netlist], args.top)
        args.block_instances = block_instances(args, design.name)
    except reader.ReadError as error:
        raise PowerError(str(error))
    args.top = design.name
    if not design.cells:
        raise PowerError(f"{args.netlist}: no instance")

    dump = Dump(args.vcd, args.bench_scope, args.dut_scope, args.quiet, args.running, args.idle_signal)
    dump.read()
    if dump.scan_enable_high:
        raise PowerError(f"{args.vcd}: scan_en is high in the workload window; it must be held at 0")
    idle_window = dump.windows[1]
    if idle_window.longest < args.min_idle_cycles:
        raise PowerError(f"{args.vcd}: the longest idle stretch holds {idle_window.longest} cycles; "
                         f"at least {args.min_idle_cycles} must")
    for net in args.idle_low:
        slot = dump.net_slot.get(net)
        if slot is None:
            raise PowerError(f"{args.vcd}: the idle-low net {net} is not dumped")
        if dump.high[1][slot] or dump.unknown[1][slot]:
            raise PowerError(f"{args.vcd}: {net} is not 0 all through the idle window")

    results = {}
    lines = []
    for k, window in enumerate(WINDOWS):
        if dump.windows[k].cycles == 0 or dump.windows[k].elapsed == 0:
            raise PowerError(f"{args.vcd}: the {window} window is empty")
        activity = out / f"activity_{window}.tsv"
        unknown_nets = dump.write_activity(k, activity)
        unknown_share = 100.0 * unknown_nets / len(dump.net_slot)
        if unknown_share > args.max_unknown:
            raise PowerError(f"{window}: {unknown_nets} of {len(dump.net_slot)} dumped nets ({unknown_share:.2f}%) "
                             f"are unknown for the whole window; at most {args.max_unknown}% may be")
        folder = run_timer(args, window, activity, out / window)
        rows = read_instances(folder / "instances.tsv")
        missing_nets = [line for line in (folder / "missing.txt").read_text().splitlines() if line]
        driven = int((folder / "driven.txt").read_text().split()[0])
        still = still_instances(design, dump, k, rows)
        results[window] = check(args, design, window, rows, missing_nets, driven, unknown_nets, folder, still)

    # Summary
    workload, idle = dump.windows
    lines.append(f"Power of {args.top} at TT: {Path(args.netlist).resolve()}")
    lines.append("")
    for netlist, spef in args.blocks:
        placed = [instance for instance, path in args.block_instances if path == spef]
        lines.append(f"  placing {len(placed)} x {Path(netlist).resolve()}")
    lines.append("")
    lines.append(f"{'window':10} {'cycles':>8} {'first':>8} {'last':>8} {'stretches':>10} {'longest':>8} "
                 f"{'unknown':>8}")
    for k, window in enumerate(dump.windows):
        lines.append(f"{window.name:10} {window.cycles:8d} {window.first_cycle:8d} {window.last_cycle:8d} "
                     f"{window.stretches:10d} {window.longest:8d} {100 * dump.unknown_share(k):7.2f}%")
    if args.idle_signal:
        lines.append(f"idle window: {args.idle_signal} high, left out of the workload window")
    for net in args.idle_low:
        lines.append(f"idle window: {net} 0 in every cycle")
    lines.append(f"idle share {100.0 * idle.cycles / workload.cycles:.1f}% of the workload window's cycles")
    lines.append("")
    lines.append(f"{'part (mW)':14} {'instances':>9} {'workload':>10} {'idle':>10}")
    counts = results["workload"]["counts"]
    for part in PARTS:
        lines.append(f"{part:14} {counts[part]:9d} {results['workload']['parts'][part]:10.3f} "
                     f"{results['idle']['parts'][part]:10.3f}")
    lines.append(f"{'total':14} {sum(counts.values()):9d} {results['workload']['total']:10.3f} "
                 f"{results['idle']['total']:10.3f}")
    lines.append(f"{'  leakage':14} {'':9} {results['workload']['leakage']:10.3f} {results['idle']['leakage']:10.3f}")
    lines.append("")
    if args.block_instances:
        lines.append(f"{'level (mW)':14} {'instances':>9} {'workload':>10} {'idle':>10}")
        counts = results["workload"]["level_counts"]
        for level in ["own cells"] + [instance for instance, _ in args.block_instances]:
            lines.append(f"{level:14} {counts[level]:9d} {results['workload']['levels'][level]:10.3f} "
                         f"{results['idle']['levels'][level]:10.3f}")
        lines.append("")
    for window in WINDOWS:
        if results[window]["still"]:
            lines.append(f"{window}: {results[window]['still']} kit cells at 0 W, every net of each held still")
    for window in WINDOWS:
        lines.append(f"{window} total {results[window]['total']:.3f} mW "
                     f"(timer's own total {results[window]['timer_total']:.3f} mW)")
    summary = "\n".join(lines)
    (out / "summary.txt").write_text(summary + "\n")
    return summary


def still_instances(design, dump, k, rows):
    """Kit cells with a zero figure whose every net holds still in window k.
    The kit's inverter views give no leakage in some held states, so the
    timer's 0 W is then a figure and not a missing one."""
    zero = {name for name, (cell, _, _, figures) in rows.items()
            if figures[3] == 0.0 and reader.STANDARD_CELL.search(cell)}
    nets = {}
    for (instance, _), net in design.pin_net.items():
        if instance in zero:
            nets.setdefault(instance, []).append(net)
    still = set()
    for instance, names in nets.items():
        slots = [dump.net_slot.get(name) for name in names]
        if all(slot is not None and dump.toggles[k][slot] == 0 for slot in slots):
            still.add(instance)
    return still


def check(args, design, window, rows, missing_nets, driven, unknown_nets, folder, still=frozenset()):
    absent = [name for name in design.cells if name not in rows]
    if absent:
        raise PowerError(f"{window}: {len(absent)} netlist instances have no power figure, such as {absent[0]}")
    extra = [name for name in rows if name not in design.cells]
    if extra:
        raise PowerError(f"{window}: the timer reports {len(extra)} instances that the netlist lacks, such as {extra[0]}")
    parts = Counter()
    counts = Counter()
    levels = Counter()
    level_counts = Counter()
    blocks = {instance for instance, _ in args.block_instances}
    leakage = 0.0
    for name, (cell, clock_in, clock_out, figures) in rows.items():
        internal, switching, leak, total = figures
        if any(math.isnan(value) for value in figures) or (total <= 0.0 and name not in still):
            raise PowerError(f"{window}: instance {name} ({cell}) has no power figure")
        part = part_of(name, cell, clock_in, clock_out)
        parts[part] += total * 1e3
        counts[part] += 1
        level = level_of(name, blocks)
        levels[level] += total * 1e3
        level_counts[level] += 1
        leakage += leak * 1e3

    share = 100.0 * len(missing_nets) / max(driven, 1)
    if share > args.max_missing:
        raise PowerError(f"{window}: {len(missing_nets)} of {driven} driven nets ({share:.2f}%) have no activity, "
                         f"such as {missing_nets[0]}; at most {args.max_missing}% may (see {folder / 'missing.txt'})")

    timer_total = timer_total_mw(folder / "report_power.txt")
    total = sum(parts.values())
    if abs(total - timer_total) > 1e-3 * max(timer_total, 1e-9):
        raise PowerError(f"{window}: instances add up to {total:.4f} mW, the timer's total is {timer_total:.4f} mW")
    print(f"{window}: {driven - len(missing_nets)} of {driven} driven nets with activity "
          f"({unknown_nets} nets unknown all window)")
    return {"parts": parts, "counts": counts, "total": total, "timer_total": timer_total, "leakage": leakage,
            "levels": levels, "level_counts": level_counts, "still": len(still)}


def block_instances(args, top):
    """Instances of the top that place a partition, each with its SPEF."""
    spef_of = {}
    for netlist, spef in args.blocks:
        for name in reader.VerilogParser(reader.read_text(netlist), netlist).modules():
            spef_of[name] = spef
    if not spef_of:
        return []
    modules = reader.VerilogParser(reader.read_text(args.netlist), args.netlist).modules()
    if top not in modules:
        raise reader.ReadError(f"{args.netlist}: no module {top}")
    found = [(name, spef_of[master]) for master, name, _ in modules[top].instances if master in spef_of]
    if not found:
        raise reader.ReadError(f"{args.netlist}: {top} places none of the partitions {' '.join(sorted(spef_of))}")
    return found


if __name__ == "__main__":
    sys.exit(main())
