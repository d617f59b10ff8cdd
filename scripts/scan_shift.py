#!/usr/bin/env python3
# ============================================================================
# scan_shift.py : scan chain shift simulation of a routed netlist
# ============================================================================

import argparse
import glob
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

ROOT = pathlib.Path(__file__).resolve().parents[1]
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
CELL_DIR = pathlib.Path(FLOW_HOME) / "platforms" / "asap7" / "verilog" / "stdcell"
SRAM_MODEL = ROOT / "tb" / "models" / "fakeram_256x128.v"
VT_SUFFIXES = ("L", "SL")
PERIOD_NS = 10
EXTRA_CYCLES = 128
# Compile and run of the slice's 16 chains take about 130 s on a core of
# their own; the limit guards against a hung simulation, with room for a
# machine whose other cores are busy.
TIME_LIMIT_S = 600

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);",
                      re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reading
# ----------------------------------------------------------------------------
def read_netlist(path, module):
    text = pathlib.Path(path).read_text()
    start = re.search(rf"^module\s+{module}\b", text, re.M)
    if not start:
        raise ChainError(f"{path}: module {module} not found")
    end = text.index("endmodule", start.end())
    body = text[start.start():end]

    ports = {}
    for direction, msb, lsb, name in PORT.findall(body):
        width = abs(int(msb) - int(lsb)) + 1 if msb else 0
        ports[name] = (direction, width)

    instances = {}
    loads = defaultdict(list)
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: re.sub(r"\s+", "", net) for pin, net in CONNECTION.findall(pins)}
        instances[name] = (cell, connections)
        for pin, net in connections.items():
            if net:
                loads[net].append((name, pin))
    if re.search(r"^\s*assign\s", body, re.M):
        raise ChainError(f"{path}: assign statements are not followed by the chain trace")
    return ports, instances, loads


def cell_kind(cell):
    base = cell.split("_ASAP7_")[0]
    if base.startswith("SDFH"):
        return "flop"
    if re.match(r"(CK)?INV", base):
        return "inverter"
    if re.match(r"(CK)?BUF|HB", base):
        return "buffer"
    return "other"


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------
def next_stage(net, instances, loads, scan_outs):
    # Follow buffers and inverters until a scan input pin or a scan output port
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inversions = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in scan_outs:
            found.append(("port", current, inversions))
        for name, pin in loads.get(current, []):
            cell, connections = instances[name]
            kind = cell_kind(cell)
            if kind == "flop" and pin == "SI":
                found.append(("flop", name, inversions))
            elif kind in ("buffer", "inverter") and pin == "A":
                step = 1 if kind == "inverter" else 0
                pending.append((connections.get("Y", ""), inversions + step))
    return found


def trace_chain(index, instances, loads, scan_outs):
    net = f"scan_in[{index}]"
    flops = []
    inversions = 0
    on_chain = set()
    while True:
        found = next_stage(net, instances, loads, scan_outs)
        if not found:
            raise ChainError(f"{net} reaches no scan input and no scan_out")
        if len(found) > 1:
            names = ", ".join(item[1] for item in found[:4])
            raise ChainError(f"{net} forks to {names}")
        kind, name, step = found[0]
        inversions += step
        if kind == "port":
            if name != f"scan_out[{index}]":
                raise ChainError(f"ends at {name} after {len(flops)} flops")
            return flops, inversions
        if name in on_chain:
            raise ChainError(f"loops back to {name}")
        on_chain.add(name)
        flops.append(name)
        inversions += 1
        net = instances[name][1].get("QN", "")
        if not net:
            raise ChainError(f"{name} has no QN connection")


def trace_all(ports, instances, loads, selected=None):
    width = ports.get("scan_in", ("", 0))[1]
    if width == 0 or ports.get("scan_out", ("", 0))[1] != width:
        raise ChainError("scan_in and scan_out are missing or differ in width")
    scan_outs = {f"scan_out[{k}]" for k in range(width)}
    chains = {}
    for k in selected if selected is not None else range(width):
        try:
            flops, inversions = trace_chain(k, instances, loads, scan_outs)
            chains[k] = {"flops": flops, "parity": inversions % 2, "error": ""}
        except ChainError as error:
            chains[k] = {"flops": [], "parity": 0, "error": str(error)}
    return chains


# ----------------------------------------------------------------------------
# Bad netlist for the self test
# ----------------------------------------------------------------------------
def corrupt_netlist(source, target, mode, chains, instances):
    text = pathlib.Path(source).read_text()
    index = min(chains)
    chain = chains[index]["flops"]
    if len(chain) < 12:
        raise ChainError(f"chain {index} is too short to corrupt")

    if mode == "swap":
        # swap the scan inputs of two flops of one chain
        first, second = chain[4], chain[9]
        nets = [instances[first][1]["SI"], instances[second][1]["SI"]]
        for name, old, new in ((first, nets[0], nets[1]), (second, nets[1], nets[0])):
            text = replace_pin(text, name, "SI", old, new)
        note = f"SI of {first} and {second} swapped"
    elif mode == "scan-in":
        text, count = re.subn(rf"\(scan_in\[{index}\]\)", "(1'b0)", text)
        if count == 0:
            raise ChainError(f"scan_in[{index}] is not connected in the netlist")
        note = f"scan_in[{index}] disconnected at {count} pins"
    else:
        name = chain[len(chain) // 2]
        old = instances[name][1]["SE"]
        text = replace_pin(text, name, "SE", old, "1'b0")
        note = f"SE of {name} tied low"

    pathlib.Path(target).write_text(text)
    return note


def replace_pin(text, instance, pin, old, new):
    head = re.search(re.escape(instance) + r"\s*\(", text)
    if not head:
        raise ChainError(f"{instance} not found")
    tail = text.index(");", head.end())
    block = text[head.end():tail]
    changed, count = re.subn(r"\." + pin + r"\(\s*" + re.escape(old) + r"\s*\)",
                             lambda match: f".{pin}({new} )", block)
    if count != 1:
        raise ChainError(f"{instance}.{pin} not found")
    return text[:head.end()] + changed + text[tail:]


# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
def write_cells(folder):
    sources = sorted(glob.glob(str(CELL_DIR / "asap7sc7p5t_*_RVT_*.v")))
    if not sources:
        raise ChainError(f"no cell models in {CELL_DIR}")
    text = "\n".join(pathlib.Path(source).read_text() for source in sources)

    # Give every flop output a small delay. At zero delay a flop behind a
    # deeper clock buffer tree samples its neighbour's new value.
    text, count = re.subn(r"buf \((QN?), (int_fwire_I?QN?)\);", r"buf #0.01 (\1, \2);", text)
    if count == 0:
        raise ChainError("no flop output found in the cell models")

    # Drop timing and feed the delayed copies of the pins, which only the
    # timing checks drive, straight from the pins
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.M | re.S)
    text = re.sub(r"^(\s*wire\s+)(delayed_[A-Z]+\d*(?:\s*,\s*delayed_[A-Z]+\d*)*)\s*;",
                  lambda match: match.group(1) + ", ".join(
                      f"{name} = {name[len('delayed_'):]}"
                      for name in re.split(r"\s*,\s*", match.group(2))) + ";",
                  text, flags=re.M)

    # Same function for every threshold voltage
    variants = [text]
    for suffix in VT_SUFFIXES:
        variants.append(re.sub(r"(module \w+_ASAP7_75t_)R\b", rf"\g<1>{suffix}", text))
    path = folder / "cells.v"
    path.write_text("\n".join(variants))
    return path


def write_black_boxes(folder, netlists):
    # Empty modules with the ports of each partition; their outputs float
    lines = []
    for path in netlists:
        text = pathlib.Path(path).read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)\);", text, re.M | re.S):
            end = text.index("endmodule", match.end())
            declarations = [line.strip() for line in text[match.end():end].splitlines()
                            if re.match(r"\s*(input|output|inout)\b", line)]
            lines.append(f"module {match.group(1)} ({match.group(2).strip()});")
            lines += [f"  {line}" for line in declarations]
            lines.append("endmodule\n")
    path = folder / "black_boxes.v"
    path.write_text("\n".join(lines))
    return path


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def write_testbench(folder, module, ports, chains, seed):
    width = ports["scan_in"][1]
    lengths = [len(chains[k]["flops"]) if k in chains else 0 for k in range(width)]
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(seed)
    stimulus = [[generator.getrandbits(1) for _ in range(width)] for _ in range(cycles)]

    expect_lines, care_lines, stim_lines = [], [], []
    for cycle in range(cycles):
        expect = care = stim = 0
        for k in range(width):
            stim |= stimulus[cycle][k] << k
            length = lengths[k]
            if k not in chains or chains[k]["error"] or cycle < length:
                continue
            # the bit driven in cycle c leaves scan_out after clock c + length - 1
            bit = stimulus[cycle - length][k] ^ chains[k]["parity"]
            expect |= bit << k
            care |= 1 << k
        digits = (width + 3) // 4
        stim_lines.append(f"{stim:0{digits}x}")
        expect_lines.append(f"{expect:0{digits}x}")
        care_lines.append(f"{care:0{digits}x}")
    for name, lines in (("stim", stim_lines), ("expected", expect_lines), ("care", care_lines)):
        (folder / f"{name}.hex").write_text("\n".join(lines) + "\n")

    hookup = []
    for name, (direction, port_width) in sorted(ports.items()):
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            continue
        if direction == "input":
            # every clock shifts, resets stay released
            value = f"{max(port_width, 1)}'d0"
            if name.endswith("clk"):
                value = "clk"
            elif name.endswith("rst_n"):
                value = "1'b1"
            hookup.append(f"    .{name}({value}),")
        else:
            hookup.append(f"    .{name}(),")

    text = f"""// ============================================================================
// tb_scan_shift.v : shift mode flush of every scan chain
// ============================================================================
// Generated by scripts/scan_shift.py

`timescale 1ns/10ps

module tb_scan_shift;

  localparam WIDTH  = {width};
  localparam CYCLES = {cycles};

  reg              clk = 1'b0;
  reg  [WIDTH-1:0] scan_in = {{WIDTH{{1'b0}}}};
  wire [WIDTH-1:0] scan_out;

  reg  [WIDTH-1:0] stim   [0:CYCLES-1];
  reg  [WIDTH-1:0] expected [0:CYCLES-1];
  reg  [WIDTH-1:0] care   [0:CYCLES-1];
  integer          errors [0:WIDTH-1];
  integer          checks [0:WIDTH-1];
  integer          first  [0:WIDTH-1];
  integer          cycle, k;

  {module} dut (
{chr(10).join(hookup)}
    .clk(clk),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    $readmemh("stim.hex", stim);
    $readmemh("expected.hex", expected);
    $readmemh("care.hex", care);
    for (k = 0; k < WIDTH; k = k + 1) begin
      errors[k] = 0;
      checks[k] = 0;
      first[k]  = -1;
    end

    // drive on the falling edge, compare before the next rising one
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      scan_in = stim[cycle];
      #({PERIOD_NS / 2}) clk = 1'b1;
      #({PERIOD_NS / 2}) clk = 1'b0;
      if (cycle + 1 < CYCLES)
        for (k = 0; k < WIDTH; k = k + 1)
          if (care[cycle + 1][k]) begin
            checks[k] = checks[k] + 1;
            if (scan_out[k] !== expected[cycle + 1][k]) begin
              errors[k] = errors[k] + 1;
              if (first[k] < 0) first[k] = cycle + 1;
            end
          end
    end

    for (k = 0; k < WIDTH; k = k + 1)
      $display("CHAIN %0d checks %0d errors %0d first %0d", k, checks[k], errors[k], first[k]);
    $display("DONE");
    $finish;
  end

endmodule
"""
    path = folder / "tb_scan_shift.v"
    path.write_text(text)
    return path, cycles


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def simulate(folder, files, cpus):
    for tool in ("iverilog", "vvp"):
        if not shutil.which(tool):
            raise ChainError(f"{tool} not found")
    binary = folder / "tb_scan_shift.vvp"
    start = time.time()
    compile_run = subprocess.run(
        ["taskset", "-c", cpus, "iverilog", "-g2012", "-s", "tb_scan_shift",
         "-o", str(binary)] + [str(f) for f in files],
        cwd=folder, capture_output=True, text=True, timeout=TIME_LIMIT_S)
    (folder / "compile.log").write_text(compile_run.stdout + compile_run.stderr)
    if compile_run.returncode != 0:
        raise ChainError(f"iverilog failed, see {folder / 'compile.log'}")
    print(f"compiled in {time.time() - start:.0f} s")
    remaining = max(TIME_LIMIT_S - (time.time() - start), 1)
    sim_run = subprocess.run(["taskset", "-c", cpus, "vvp", "-n", str(binary)],
                             cwd=folder, capture_output=True, text=True, timeout=remaining)
    (folder / "sim.log").write_text(sim_run.stdout + sim_run.stderr)
    if sim_run.returncode != 0 or "DONE" not in sim_run.stdout:
        raise ChainError(f"simulation did not finish, see {folder / 'sim.log'}")
    results = {}
    for k, checks, errors, first in re.findall(
            r"CHAIN (\d+) checks (\d+) errors (\d+) first (-?\d+)", sim_run.stdout):
        results[int(k)] = (int(checks), int(errors), int(first))
    return results, time.time() - start


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(ROOT / "build/slice/final/bonaire_slice.v"))
    parser.add_argument("--top", default="bonaire_slice")
    parser.add_argument("--build", default=str(ROOT / "build/checks/scan"))
    parser.add_argument("--corrupt", choices=("swap", "scan-in", "scan-en"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--chains", help="first-last, default every chain")
    parser.add_argument("--black-box", action="append", default=[],
                        help="netlist whose modules stand as empty boxes")
    parser.add_argument("--cpus", default="0-3", help="cores that the simulator is pinned to")
    parser.add_argument("--all-on-chains", action="store_true",
                        help="with --chains, fail on a scan flop of the module that lies on none of them")
    args = parser.parse_args()

    # The simulator runs in the folder, so every path given to it is absolute.
    folder = (pathlib.Path(args.build) / (f"corrupt_{args.corrupt}" if args.corrupt else args.top)).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    netlist = pathlib.Path(args.netlist).resolve()

    try:
        ports, instances, loads = read_netlist(netlist, args.top)
        selected = None
        if args.chains:
            first, _, last = args.chains.partition("-")
            selected = list(range(int(first), int(last or first) + 1))
        chains = trace_all(ports, instances, loads, selected)
        if args.corrupt:
            bad = folder / f"{args.top}_{args.corrupt}.v"
            print(f"corrupt netlist {bad}: {corrupt_netlist(netlist, bad, args.corrupt, chains, instances)}")
            netlist = bad
            ports, instances, loads = read_netlist(netlist, args.top)
            chains = trace_all(ports, instances, loads, selected)

        # every scan flop on exactly one chain; spare flops stay off them
        scan_flops = {name for name, (cell, _) in instances.items()
                      if cell_kind(cell) == "flop" and not re.match(r"spare_c\d+_", name)}
        placed = [name for chain in chains.values() for name in chain["flops"]]
        orphans = scan_flops - set(placed) if selected is None or args.all_on_chains else set()

        models = [write_cells(folder), SRAM_MODEL, netlist]
        if args.black_box:
            models.insert(1, write_black_boxes(folder, args.black_box))
        testbench, cycles = write_testbench(folder, args.top, ports, chains, args.seed)
        results, seconds = simulate(folder, models + [testbench], args.cpus)
    except (ChainError, OSError, re.error, subprocess.TimeoutExpired) as error:
        print(f"error: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = failed = 0
    for k in sorted(chains):
        chain = chains[k]
        checks, errors, first = results.get(k, (0, 0, -1))
        if chain["error"]:
            verdict, detail = "FAIL", f"trace: {chain['error']}"
        elif checks == 0:
            verdict, detail = "FAIL", "no bit compared"
        elif errors:
            verdict, detail = "FAIL", f"{errors} of {checks} bits wrong, first at cycle {first}"
        else:
            verdict, detail = "ok", f"{checks} bits"
        length = len(chain["flops"])
        print(f"chain {k:2d} {verdict:4s} {length:4d} flops parity {chain['parity']}  {detail}")
        passed += verdict == "ok"
        failed += verdict != "ok"

    if orphans:
        print(f"FAIL {len(orphans)} scan flops on no chain, for example {sorted(orphans)[0]}")
        failed += 1
    print(f"{len(scan_flops)} scan flops, {cycles} shift cycles at {PERIOD_NS} ns, "
          f"compile and run {seconds:.0f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
