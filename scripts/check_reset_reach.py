#!/usr/bin/env python3
# ============================================================================
# check_reset_reach.py : asynchronous reset assertion against register inputs
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
from collections import defaultdict

# Gate cells after the technology map, with their input pins
GATES = {
    "$_BUF_": ("A",), "$_NOT_": ("A",),
    "$_AND_": ("A", "B"), "$_NAND_": ("A", "B"), "$_OR_": ("A", "B"), "$_NOR_": ("A", "B"),
    "$_XOR_": ("A", "B"), "$_XNOR_": ("A", "B"), "$_ANDNOT_": ("A", "B"), "$_ORNOT_": ("A", "B"),
    "$_MUX_": ("A", "B", "S"), "$_NMUX_": ("A", "B", "S"),
    "$_AOI3_": ("A", "B", "C"), "$_OAI3_": ("A", "B", "C"),
    "$_AOI4_": ("A", "B", "C", "D"), "$_OAI4_": ("A", "B", "C", "D"),
}
PLAIN_FLOPS = {"$_DFF_P_", "$_DFF_N_"}
LATCHES = {"$_DLATCH_P_", "$_DLATCH_N_"}
ASYNC_PREFIXES = ("$_DFF_PN", "$_DFF_PP", "$_DFF_NN", "$_DFF_NP", "$_DFFSR_", "$_DLATCH_PN", "$_DLATCH_PP",
                  "$_DLATCH_NN", "$_DLATCH_NP", "$_DLATCHSR_", "$_ALDFF_", "$_ALDFFE_")
# Simulation-only cells that drive nothing
IGNORED = {"$check", "$print", "$assert", "$assume", "$cover", "$scopeinfo"}
X = None


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
def read_list(path):
    """Source files of a file list, relative to the working folder."""
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                files.append(line)
    if not files:
        raise SystemExit(f"check_reset_reach: {path} lists no file")
    return files


def elaborate(files, top, blackboxes, defines, folder):
    """The design flattened to single-bit gates and registers, as JSON."""
    if shutil.which("yosys") is None:
        raise SystemExit("check_reset_reach: yosys is not on PATH")
    netlist = os.path.join(folder, "netlist.json")
    boxes = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    boxes += "".join(f" -D {name}" for name in defines)
    script = os.path.join(folder, "elaborate.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --top {top} {boxes} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("proc\nflatten\nopt_clean\ndffunmap\ntechmap\nopt_expr\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(folder, "elaborate.log")
    with open(log, "w") as out:
        code = subprocess.call(["yosys", "-s", script], stdout=out, stderr=subprocess.STDOUT)
    if code != 0 or not os.path.isfile(netlist):
        with open(log) as handle:
            sys.stderr.write(handle.read()[-3000:])
        raise SystemExit(f"check_reset_reach: elaboration of {top} failed ({code})")
    with open(netlist) as handle:
        design = json.load(handle)
    if top not in design.get("modules", {}):
        raise SystemExit(f"check_reset_reach: {top} missing from the elaborated design")
    return design["modules"][top]


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
class Netlist:
    def __init__(self, module):
        # A bit goes by its deepest visible name, the register's own
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            rank = (not net.get("hide_name", 0), name.count("."), len(name))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.names or rank > self.names[bit][1]:
                        self.names[bit] = (label, rank)
        self.inputs = set()
        self.outputs = {}
        for name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input" and isinstance(bit, int):
                    self.inputs.add(bit)
                elif port["direction"] == "output" and isinstance(bit, int):
                    self.outputs.setdefault(bit, []).append(label)
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = {}
        self.registers = {}
        self.asynchronous = {}
        self.boxes = {}
        unknown = set()
        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            pins = cell["connections"]
            if kind in GATES:
                self.gates[name] = (kind, pins)
                self.driver[pins["Y"][0]] = name
                for pin in GATES[kind]:
                    self.loads[pins[pin][0]].append((name, pin))
            elif kind in PLAIN_FLOPS or kind in LATCHES:
                self.registers[name] = (kind, pins)
                self.driver[pins["Q"][0]] = name
                for pin in ("D", "E") if kind in LATCHES else ("D",):
                    self.loads[pins[pin][0]].append((name, pin))
            elif kind.startswith(ASYNC_PREFIXES):
                self.asynchronous[name] = (kind, pins)
                self.driver[pins["Q"][0]] = name
                for pin, bits in pins.items():
                    if pin != "Q":
                        self.loads[bits[0]].append((name, pin))
            elif kind in IGNORED:
                continue
            elif not kind.startswith("$"):
                self.boxes[name] = (kind, pins)
                direction = cell.get("port_directions", {})
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        if direction.get(pin) == "output":
                            self.driver[bit] = name
                        else:
                            label = pin if len(bits) == 1 else f"{pin}[{index}]"
                            self.loads[bit].append((name, label))
            else:
                unknown.add(kind)
        if unknown:
            raise SystemExit(f"check_reset_reach: cell types not understood: {sorted(unknown)}")

    def name(self, bit):
        return self.names.get(bit, (f"net {bit}",))[0]


# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
def reset_groups(net):
    """Bits whose change an asynchronous assertion makes, by the net that asserts it."""
    groups = defaultdict(set)
    for name, (kind, pins) in net.asynchronous.items():
        for pin in ("R", "S", "L"):
            if pin in pins:
                source = pins[pin][0]
                groups[source].add(pins["Q"][0])
                groups[source].add(source)
    return groups


def forward(net, sources):
    """Register, box and output pins that the sources reach through gates alone."""
    seen = set(sources)
    stack = list(sources)
    pins = []
    while stack:
        bit = stack.pop()
        if bit in net.outputs:
            pins.append(("output", bit, None))
        for cell, pin in net.loads.get(bit, ()):
            if cell in net.gates:
                out = net.gates[cell][1]["Y"][0]
                if out not in seen:
                    seen.add(out)
                    stack.append(out)
            elif cell in net.registers:
                pins.append(("register", cell, pin))
            elif cell in net.boxes:
                pins.append(("box", cell, pin))
    return pins


def evaluate(net, bit, asserted, memo):
    """Value of a bit with the sources at 0 and all else unknown."""
    if bit in ("0", "1"):
        return int(bit)
    if not isinstance(bit, int):
        return X
    if bit in asserted:
        return 0
    if bit in memo:
        return memo[bit]
    memo[bit] = X
    cell = net.driver.get(bit)
    value = X
    if cell in net.gates:
        kind, pins = net.gates[cell]
        ins = [evaluate(net, pins[pin][0], asserted, memo) for pin in GATES[kind]]
        value = gate(kind, ins)
    memo[bit] = value
    return value


def gate(kind, ins):
    def inv(v):
        return X if v is X else 1 - v

    def conj(values):
        if 0 in values:
            return 0
        return 1 if all(v == 1 for v in values) else X

    def disj(values):
        if 1 in values:
            return 1
        return 0 if all(v == 0 for v in values) else X

    if kind == "$_BUF_":
        return ins[0]
    if kind == "$_NOT_":
        return inv(ins[0])
    if kind == "$_AND_":
        return conj(ins)
    if kind == "$_NAND_":
        return inv(conj(ins))
    if kind == "$_OR_":
        return disj(ins)
    if kind == "$_NOR_":
        return inv(disj(ins))
    if kind in ("$_XOR_", "$_XNOR_"):
        if X in ins:
            return X
        value = ins[0] ^ ins[1]
        return value if kind == "$_XOR_" else 1 - value
    if kind == "$_ANDNOT_":
        return conj([ins[0], inv(ins[1])])
    if kind == "$_ORNOT_":
        return disj([ins[0], inv(ins[1])])
    if kind in ("$_MUX_", "$_NMUX_"):
        a, b, s = ins
        value = a if s == 0 else b if s == 1 else (a if a == b and a is not X else X)
        return inv(value) if kind == "$_NMUX_" else value
    if kind == "$_AOI3_":
        return inv(disj([conj(ins[:2]), ins[2]]))
    if kind == "$_OAI3_":
        return inv(conj([disj(ins[:2]), ins[2]]))
    if kind == "$_AOI4_":
        return inv(disj([conj(ins[:2]), conj(ins[2:])]))
    if kind == "$_OAI4_":
        return inv(conj([disj(ins[:2]), disj(ins[2:])]))
    raise SystemExit(f"check_reset_reach: no rule for {kind}")


def words(targets):
    """Bit names joined into words, with their bit counts."""
    count = defaultdict(int)
    for target in targets:
        name, _, pin = target.partition(" ")
        count[(re.sub(r"\[\d+\]$", "", name), pin)] += 1
    return [f"{name} {pin} x{bits}" if bits > 1 else f"{name} {pin}" for (name, pin), bits in sorted(count.items())]


def register_name(net, cell):
    return net.name(net.registers[cell][1]["Q"][0])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--files", required=True, action="append", help="file list of the RTL")
    parser.add_argument("--model", action="append", default=[], help="model of a macro that the RTL instantiates")
    parser.add_argument("--top", required=True)
    parser.add_argument("--blackbox", action="append", default=[], help="module kept as a black box")
    parser.add_argument("--define", action="append", default=[], help="preprocessor name to define")
    parser.add_argument("--expect-sources", type=int, required=True,
                        help="number of nets whose assertion is asynchronous, as the design has them")
    parser.add_argument("--work", help="folder for the elaboration (default: a temporary one)")
    args = parser.parse_args()

    folder = args.work or tempfile.mkdtemp(prefix="reset_reach_")
    os.makedirs(folder, exist_ok=True)
    files = [name for listed in args.files for name in read_list(listed)] + args.model
    net = Netlist(elaborate(files, args.top, args.blackbox, args.define, folder))
    groups = reset_groups(net)
    print(f"{args.top}: {len(net.registers)} register bits, {len(net.asynchronous)} asynchronously reset, "
          f"{len(net.boxes)} black boxes, {len(groups)} asserting reset nets")
    if len(groups) != args.expect_sources:
        print(f"FAIL {args.top}: {len(groups)} asserting reset nets, expected {args.expect_sources}")
        return 1
    if not groups:
        print(f"PASS {args.top}: no register is reset asynchronously, so no reset asserts between edges")
        return 0

    failures = 0
    checked = 0
    for source, bits in sorted(groups.items(), key=lambda item: net.name(item[0])):
        reached = forward(net, bits)
        held = []
        open_pins = []
        outputs = sorted({label for kind, bit, _ in reached if kind == "output" for label in net.outputs[bit]})
        for kind, cell, pin in reached:
            if kind == "register":
                value = evaluate(net, net.registers[cell][1][pin][0], bits, {})
                target = f"{register_name(net, cell)} ({pin})"
                (held if value is not X else open_pins).append(target)
            elif kind == "box":
                open_pins.append(f"{cell}/{pin} (black box {net.boxes[cell][0]})")
        held = words(held)
        open_pins = words(open_pins)
        print(f"{net.name(source)}: asserts {len(bits) - 1} register outputs; reaches {len(held)} register "
              f"words that it resets, {len(open_pins)} that it does not, {len(outputs)} outputs")
        for target in held:
            print(f"  reset      {target}")
        for label in outputs:
            print(f"  output     {label}")
        for target in open_pins:
            print(f"  NOT RESET  {target}")
        failures += len(open_pins)
        checked += len(reached)

    if not checked:
        print(f"FAIL {args.top}: the asserting reset nets reach no register, block or output")
        return 1
    if failures:
        print(f"FAIL {args.top}: {failures} register words or block pins take an asynchronous reset "
              "assertion that does not reset them")
        return 1
    print(f"PASS {args.top}: every register input that an asynchronous reset assertion reaches is reset by it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
