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
# Clock pin of each register kind, by prefix
CLOCK_PINS = (("$_DLATCH", "E"), ("$_DFF", "C"), ("$_ALDFF", "C"))
MARK = "reset_reach_synchronizer"
X = None


# ----------------------------------------------------------------------------
# Elaboration
# ----------------------------------------------------------------------------
def read_list(path):
    """Source files of a file list, relative to the working folder."""
    if not os.path.isfile(path):
        raise SystemExit(f"check_reset_reach: file list {path} is missing")
    files = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                files.append(line)
    if not files:
        raise SystemExit(f"check_reset_reach: {path} lists no file")
    for name in files:
        if not os.path.isfile(name):
            raise SystemExit(f"check_reset_reach: {name} of {path} is missing")
    return files


def elaborate(files, top, blackboxes, defines, synchronizers, folder):
    """The design flattened to single-bit gates and registers, as JSON."""
    if shutil.which("yosys") is None:
        raise SystemExit("check_reset_reach: yosys is not on PATH")
    netlist = os.path.join(folder, "netlist.json")
    boxes = " ".join(f"--blackboxed-module {name}" for name in blackboxes)
    boxes += "".join(f" -D {name}" for name in defines)
    script = os.path.join(folder, "elaborate.ys")
    with open(script, "w") as handle:
        # The hierarchy is kept until every cell of a synchronizer wrapper is
        # marked with the wrapper's number, which flattening then carries. The
        # front end names each instance's module NAME$PATH.
        handle.write(f"read_slang --best-effort-hierarchy --top {top} {boxes} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {top}\n")
        handle.write("proc\n")
        for number, name in enumerate(synchronizers, 1):
            handle.write(f"setattr -set {MARK} {number} {name}/c:* {name}$*/c:*\n")
        handle.write("flatten\nopt_clean\ndffunmap\ntechmap\nopt_expr\nopt_clean\n")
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
    def __init__(self, module, synchronizers):
        # A bit goes by its deepest visible name, the register's own
        self.names = {}
        for name, net in module.get("netnames", {}).items():
            rank = (not net.get("hide_name", 0), name.count("."), len(name))
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                    if bit not in self.names or rank > self.names[bit][1]:
                        self.names[bit] = (label, rank)
        self.inputs = {}
        self.outputs = {}
        for name, port in module.get("ports", {}).items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input" and isinstance(bit, int):
                    self.inputs[bit] = label
                elif port["direction"] == "output" and isinstance(bit, int):
                    self.outputs.setdefault(bit, []).append(label)
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = {}
        self.registers = {}
        self.asynchronous = {}
        self.boxes = {}
        self.clock = {}
        self.wrapper = {}
        unknown = set()
        for name, cell in module.get("cells", {}).items():
            kind = cell["type"]
            pins = cell["connections"]
            for prefix, pin in CLOCK_PINS:
                if kind.startswith(prefix):
                    self.clock[name] = pins[pin][0]
                    break
            mark = cell.get("attributes", {}).get(MARK)
            if mark is not None:
                self.wrapper[name] = synchronizers[int(mark, 2) - 1]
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

    def q(self, cell):
        pins = (self.registers.get(cell) or self.asynchronous[cell])[1]
        return pins["Q"][0]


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
            elif cell in net.asynchronous and pin == "D":
                pins.append(("asynchronous", cell, pin))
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
# Clock domains
# ----------------------------------------------------------------------------
def clock_roots(net, bit, memo):
    """Input ports and block pins that drive a clock net through gates."""
    if bit in memo:
        return memo[bit]
    memo[bit] = frozenset()
    roots = set()
    if bit in net.inputs:
        roots.add(net.inputs[bit])
    elif net.driver.get(bit) in net.gates:
        kind, pins = net.gates[net.driver[bit]]
        for pin in GATES[kind]:
            roots |= clock_roots(net, pins[pin][0], memo)
    elif net.driver.get(bit) in net.boxes:
        cell = net.driver[bit]
        roots.add(f"{cell} (block {net.boxes[cell][0]})")
    memo[bit] = frozenset(roots)
    return memo[bit]


def domains(net):
    """Clock domain of every register, as the set of its clock's roots.

    A register on a clock's path is a gate's enable and adds no root. A clock
    with no root at all, such as one divided by a register, is a domain of its
    own under its net's name.
    """
    memo = {}
    found = {}
    for cell, bit in net.clock.items():
        found[cell] = clock_roots(net, bit, memo) or frozenset({net.name(bit)})
    return found


def label(roots):
    return "+".join(sorted(roots)) if roots else "no clock"


class Clocks:
    """Clock groups from the command line; clocks of one group are timed together."""

    def __init__(self, groups):
        self.group = {}
        for number, text in enumerate(groups):
            for name in filter(None, (part.strip() for part in text.split(","))):
                if name in self.group:
                    raise SystemExit(f"check_reset_reach: clock {name} is listed twice")
                self.group[name] = number

    def related(self, first, second):
        groups = {self.group.get(root) for root in first | second}
        return len(groups) == 1 and None not in groups


def crossings(net, domain, clocks):
    """Register inputs outside the wrappers that registers of an unrelated clock reach."""
    sources = defaultdict(list)
    for cell, roots in domain.items():
        sources[roots].append(net.q(cell))
    found = []
    for roots, bits in sorted(sources.items(), key=lambda item: label(item[0])):
        for kind, cell, pin in forward(net, bits):
            if kind in ("register", "asynchronous") and cell not in net.wrapper \
                    and not clocks.related(domain[cell], roots):
                found.append(f"{net.name(net.q(cell))} ({pin}) on {label(domain[cell])} samples {label(roots)}")
    return words(found)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
def reset_reach(net, groups, domain):
    """Prints what each asserting reset net reaches; returns the failures and the pins checked.

    A register outside the wrappers must be reset by an assertion that it
    takes, and take it on the clock of the flops that assert it. The reset net
    itself belongs to no clock.
    """
    failures = 0
    checked = 0
    for source, bits in sorted(groups.items(), key=lambda item: net.name(item[0])):
        clock_of = {}
        for bit in bits:
            cell = net.driver.get(bit)
            clock_of[bit] = domain[cell] if cell in net.asynchronous else None
        takes = defaultdict(set)
        for bit in bits:
            for kind, cell, pin in forward(net, {bit}):
                if kind == "register":
                    takes[(cell, pin)].add(clock_of[bit])

        reached = forward(net, bits)
        held = []
        open_pins = []
        wrapped = []
        crossing = []
        outputs = sorted({name for kind, bit, _ in reached if kind == "output" for name in net.outputs[bit]})
        for kind, cell, pin in reached:
            if kind == "register":
                target = f"{register_name(net, cell)} ({pin})"
                others = [clock for clock in takes[(cell, pin)] if clock != domain[cell]]
                if cell in net.wrapper:
                    wrapped.append(f"{target} in {net.wrapper[cell]}")
                elif others:
                    sources = sorted(f"on {label(clock)}" if clock else "by the reset net itself" for clock in others)
                    crossing.append(f"{target} on {label(domain[cell])}, asserted {', '.join(sources)}")
                else:
                    value = evaluate(net, net.registers[cell][1][pin][0], bits, {})
                    (held if value is not X else open_pins).append(target)
            elif kind == "box":
                open_pins.append(f"{cell}/{pin} (black box {net.boxes[cell][0]})")
        held = words(held)
        open_pins = words(open_pins)
        wrapped = words(wrapped)
        crossing = words(crossing)
        print(f"{net.name(source)}: asserts {len(bits) - 1} register outputs; reaches {len(held)} register "
              f"words that it resets, {len(open_pins)} that it does not, {len(wrapped)} in synchronizers, "
              f"{len(crossing)} on another clock, {len(outputs)} outputs")
        for target in held:
            print(f"  reset      {target}")
        for target in wrapped:
            print(f"  wrapper    {target}")
        for name in outputs:
            print(f"  output     {name}")
        for target in open_pins:
            print(f"  NOT RESET  {target}")
        for target in crossing:
            print(f"  CROSSING   {target}")
        failures += len(open_pins) + len(crossing)
        checked += len(reached)
    return failures, checked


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
    parser.add_argument("--clocks", action="append", required=True,
                        help="clock ports timed together, comma-separated; once for each unrelated group")
    parser.add_argument("--synchronizer", action="append", default=[],
                        help="synchronizer wrapper module, whose registers may sample another clock")
    parser.add_argument("--work", help="folder for the elaboration (default: a temporary one)")
    args = parser.parse_args()

    clocks = Clocks(args.clocks)
    folder = args.work or tempfile.mkdtemp(prefix="reset_reach_")
    os.makedirs(folder, exist_ok=True)
    files = [name for listed in args.files for name in read_list(listed)] + args.model
    for name in args.model:
        if not os.path.isfile(name):
            raise SystemExit(f"check_reset_reach: model {name} is missing")
    module = elaborate(files, args.top, args.blackbox, args.define, args.synchronizer, folder)
    net = Netlist(module, args.synchronizer)
    groups = reset_groups(net)
    domain = domains(net)
    print(f"{args.top}: {len(net.registers)} register bits, {len(net.asynchronous)} asynchronously reset, "
          f"{len(net.boxes)} black boxes, {len(groups)} asserting reset nets")

    # Clocks and wrappers
    problems = []
    count = defaultdict(int)
    for roots in domain.values():
        count[roots] += 1
    print("clock domains: " + ", ".join(f"{label(roots)} {number}" for roots, number in
                                        sorted(count.items(), key=lambda item: label(item[0]))))
    used = set().union(*count) if count else set()
    for root in sorted(used - set(clocks.group)):
        problems.append(f"clock {root} is not given by --clocks")
    for name in sorted(set(clocks.group) - used):
        problems.append(f"clock {name} of --clocks clocks no register")
    inside = defaultdict(int)
    for name in net.wrapper.values():
        inside[name] += 1
    for name in args.synchronizer:
        print(f"synchronizer {name}: {inside[name]} register bits")
        if not inside[name]:
            problems.append(f"synchronizer {name} has no register in the design")
    if len(groups) != args.expect_sources:
        problems.append(f"{len(groups)} asserting reset nets, expected {args.expect_sources}")

    # Asynchronous assertions
    failures = 0
    if groups:
        failures, checked = reset_reach(net, groups, domain)
        if not checked:
            problems.append("the asserting reset nets reach no register, block or output")

    # Registers of unrelated clocks
    crossing = crossings(net, domain, clocks)
    print(f"registers of unrelated clocks: {len(crossing)} register words outside the synchronizers sample them")
    for target in crossing:
        print(f"  CROSSING   {target}")

    if failures:
        problems.append(f"{failures} register words or block pins take an asynchronous reset assertion that "
                        "does not reset them or comes from another clock")
    if crossing:
        problems.append(f"{len(crossing)} register words outside a synchronizer sample an unrelated clock")
    if problems:
        for problem in problems:
            print(f"FAIL {args.top}: {problem}")
        return 1
    if not groups:
        print(f"PASS {args.top}: no register is reset asynchronously, so no reset asserts between edges, "
              "and no register outside a synchronizer samples an unrelated clock")
        return 0
    print(f"PASS {args.top}: every register input that an asynchronous reset assertion reaches is reset by it "
          "on the reset's own clock or lies in a synchronizer, and no register outside a synchronizer samples "
          "an unrelated clock")
    return 0


if __name__ == "__main__":
    sys.exit(main())
