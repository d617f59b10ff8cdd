#!/usr/bin/env python3
# ============================================================================
# eco_patch.py : functional netlist change of an ECO
# ============================================================================

import argparse
import fnmatch
import random
import re
import sys
import zlib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from netlist_reader import ReadError, platform_liberty, read_liberty, read_verilog

# Patterns come in blocks of BLOCK. In the first half every leaf is drawn on
# its own with the block's chance of a 1 (a count of random words ANDed, or
# ORed when negative), so that skewed blocks reach the rare minterms of wide
# decodes. In the second half the bits of one bus go together: in each
# pattern a bus is mostly ones, mostly zeros or random, which sets the deep
# conditions of counters and comparators (all lower bits of a count at 1).
# With 8 correlated blocks of 2,048 patterns a rectification of the top of
# release 1.3 missed the carry into bits 21 to 31 of EARLY_COUNT, which the
# sign-off equivalence check found; 24 blocks of 8,192 show it.
BIASES = [1, 1, 2, -2, 3, -3, 5, -5]
CORRELATED = 24
BLOCK = 8192
WIDTH = BLOCK * (len(BIASES) + CORRELATED)
MASK = (1 << WIDTH) - 1

# A net whose signature has fewer ones or zeros than this is not matched by
# signature alone: its driver is copied instead.
RARE = 24


class PatchError(Exception):
    pass


# ----------------------------------------------------------------------------
# Liberty functions on bit vectors
# ----------------------------------------------------------------------------
def compile_function(expression, where):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", expression)
    if "".join(tokens) != re.sub(r"\s", "", expression) or not tokens:
        raise PatchError(f"{where}: cannot read function {expression!r}")
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            code = f"(~{primary()})"
        elif token == "(":
            code = either()
            position += 1
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "M"
        else:
            code = f"v[{token!r}]"
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            code = f"(~{code})"
        return code

    def both():
        nonlocal position
        code = primary()
        while position < len(tokens) and (tokens[position] in "*&" or tokens[position] in ("(", "!")
                                          or re.match(r"\w", tokens[position])):
            if tokens[position] in "*&":
                position += 1
            code = f"({code} & {primary()})"
        return code

    def differ():
        nonlocal position
        code = both()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            code = f"({code} ^ {both()})"
        return code

    def either():
        nonlocal position
        code = differ()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            code = f"({code} | {differ()})"
        return code

    code = either()
    if position != len(tokens):
        raise PatchError(f"{where}: trailing text in {expression!r}")
    return eval(f"lambda v, M: ({code}) & M")


# ----------------------------------------------------------------------------
# One netlist with bit-parallel values
# ----------------------------------------------------------------------------
def register_key(instance):
    return instance.split("$", 1)[0]


def skewed(generator, words):
    value = generator.getrandbits(BLOCK)
    for _ in range(abs(words) - 1):
        if words > 0:
            value &= generator.getrandbits(BLOCK)
        else:
            value |= generator.getrandbits(BLOCK)
    return value


def leaf_value(name):
    generator = random.Random(zlib.crc32(name.encode()))
    bus = random.Random(zlib.crc32(re.sub(r"\[\d+\]$", "", name).encode()))
    blocks = [skewed(generator, words) for words in BIASES]
    block_mask = (1 << BLOCK) - 1
    for _ in range(CORRELATED):
        first, second = bus.getrandbits(BLOCK), bus.getrandbits(BLOCK)
        ones = first & ~second & block_mask
        zeros = ~first & second & block_mask
        rare = skewed(generator, 5)
        noise = generator.getrandbits(BLOCK)
        blocks.append((ones & ~rare) | (zeros & rare) | (~(ones | zeros) & noise & block_mask))
    value = 0
    for index, block in enumerate(blocks):
        value |= block << (index * BLOCK)
    return value


class Netlist:
    def __init__(self, path, cells, boxes):
        self.path = path
        self.design = read_verilog(path, buses={name: box.buses for name, box in boxes.items()})
        self.library = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.registers = {}
        self.boxes = set()
        self.values = {}
        self.functions = {}
        self.zero = set()
        self.forced = {}

        for instance, master in self.design.cells.items():
            cell = cells.get(master)
            if master in boxes:
                self.boxes.add(instance)
            elif cell is None:
                raise PatchError(f"{path}: no Liberty cell {master}")
            elif cell.kind() == "register":
                key = register_key(instance)
                if key in self.registers:
                    raise PatchError(f"{path}: two registers named {key}")
                self.registers[key] = instance
        for (instance, pin), net in self.design.pin_net.items():
            if instance is None:
                if self.design.ports[pin] == "input":
                    self.driver[net] = (None, pin)
                else:
                    self.loads[net].append((None, pin))
                continue
            master = self.design.cells[instance]
            cell = cells.get(master) or boxes[master]
            if cell.pins.get(pin) is None:
                raise PatchError(f"{path}: {master} has no pin {pin}")
            if cell.pins.get(pin) == "output":
                if net in self.driver:
                    raise PatchError(f"{path}: net {net} has two drivers")
                self.driver[net] = (instance, pin)
            else:
                self.loads[net].append((instance, pin))

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            cell = self.library[master]
            text = cell.functions.get(pin)
            if not text:
                raise PatchError(f"{master}/{pin} has no function")
            self.functions[key] = compile_function(text, f"{master}/{pin}")
        return self.functions[key]

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.forced:
                self.values[current] = self.forced[current]
                stack.pop()
                continue
            if current.startswith("$const"):
                self.values[current] = MASK if current.endswith("1") else 0
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                # Undriven nets read 0, as the equivalence check takes them
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = source
            if instance is None:
                self.values[current] = leaf_value("port:" + pin)
                stack.pop()
                continue
            if instance in self.boxes:
                self.values[current] = leaf_value(f"box:{instance}/{pin}")
                stack.pop()
                continue
            master = self.design.cells[instance]
            cell = self.library[master]
            if cell.kind() == "register":
                key = register_key(instance)
                state = 0 if key in self.zero else leaf_value("reg:" + key)
                values = {cell.states[0]: state, cell.states[1]: MASK ^ state}
                self.values[current] = self.function(master, pin)(values, MASK)
                stack.pop()
                continue
            inputs = {}
            missing = []
            for input_pin in cell.inputs():
                input_net = self.design.pin_net.get((instance, input_pin))
                if input_net is None:
                    inputs[input_pin] = 0
                elif input_net in self.values:
                    inputs[input_pin] = self.values[input_net]
                else:
                    missing.append(input_net)
            if missing:
                if len(stack) > 200000:
                    raise PatchError(f"{self.path}: combinational loop near {current}")
                stack.extend(missing)
                continue
            self.values[current] = self.function(master, pin)(inputs, MASK)
            stack.pop()
        return self.values[net]

    def next_state(self, instance):
        """Next state of a register in functional mode (scan enable at 0)."""
        master = self.design.cells[instance]
        cell = self.library[master]
        values = {}
        for pin in cell.inputs():
            if pin in cell.clock_pins():
                continue
            net = self.design.pin_net.get((instance, pin))
            values[pin] = 0 if net is None or pin == "SE" else self.value(net)
        values[cell.states[0]] = 0
        values[cell.states[1]] = MASK
        return compile_function(cell.next_state, master)(values, MASK)

    def data_net(self, instance):
        net = self.design.pin_net.get((instance, "D"))
        if net is None:
            raise PatchError(f"{self.path}: register {instance} has no D pin")
        return net

    def observed(self):
        """Every point whose function the ECO must keep: registers' next
        state, black-box inputs and output ports."""
        points = {}
        for key, instance in self.registers.items():
            points["reg:" + key] = ("register", instance)
        for net, loads in self.loads.items():
            for instance, pin in loads:
                if instance is None:
                    points["port:" + pin] = ("port", net)
                elif instance in self.boxes:
                    points[f"box:{instance}/{pin}"] = ("box", net)
        return points

    def point_value(self, point):
        kind, item = point
        if kind == "register":
            return self.next_state(item)
        return self.value(item)


# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------
def informative(signature):
    ones = bin(signature).count("1")
    return RARE <= ones <= WIDTH - RARE


def build_patch(old, new, prefix, ignored):
    def kept(points):
        return {name: point for name, point in points.items()
                if not any(fnmatch.fnmatchcase(name, pattern) for pattern in ignored)}

    old_points = kept(old.observed())
    new_points = kept(new.observed())

    removed = sorted(set(old_points) - set(new_points))
    if any(not name.startswith("reg:") for name in removed):
        raise PatchError("the new netlist lacks ports or slice pins: " + ", ".join(removed[:5]))

    # Index of the routed netlist's nets by signature
    for net in list(old.driver):
        old.value(net)
    by_value = defaultdict(list)
    for net, value in old.values.items():
        if net in old.driver and informative(value):
            by_value[value].append(net)

    # A net of the new netlist that a new register reaches is never taken from
    # the routed top, and a point that one reaches changes, whatever the
    # signatures say: the patterns rarely set the deep conditions (a counter's
    # carry, say) under which such a point differs.
    fresh = {key for key in new.registers if key not in old.registers}
    tainted = {}

    def reaches_fresh(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted:
                stack.pop()
                continue
            driver = new.driver.get(current)
            if driver is None or driver[0] is None or driver[0] in new.boxes:
                tainted[current] = False
                stack.pop()
                continue
            instance = driver[0]
            master = new.design.cells[instance]
            if new.library[master].kind() == "register":
                tainted[current] = register_key(instance) in fresh
                stack.pop()
                continue
            inputs = [new.design.pin_net.get((instance, pin)) for pin in new.library[master].inputs()]
            inputs = [input_net for input_net in inputs if input_net is not None]
            pending = [input_net for input_net in inputs if input_net not in tainted]
            if pending:
                stack.extend(pending)
                continue
            tainted[current] = any(tainted[input_net] for input_net in inputs)
            stack.pop()
        return tainted[net]

    def point_reaches_fresh(point):
        kind, item = point
        if kind == "register":
            master = new.design.cells[item]
            return any(reaches_fresh(new.design.pin_net[(item, pin)])
                       for pin in new.library[master].inputs()
                       if (item, pin) in new.design.pin_net and pin not in new.library[master].clock_pins())
        return reaches_fresh(item)

    changed = []
    for name in sorted(new_points):
        if name not in old_points:
            changed.append(name)
        elif point_reaches_fresh(new_points[name]):
            changed.append(name)
        elif new.point_value(new_points[name]) != old.point_value(old_points[name]):
            changed.append(name)

    cells = {}
    nets = {}
    reused = {}
    inverters = {}

    def preferred(candidates):
        # The net nearest its source: no buffer or delay cell drives it
        def rank(net):
            instance, _ = old.driver[net]
            master = old.design.cells.get(instance, "")
            return (bool(re.match(r"(BUF|HB)", master)), net)
        return sorted(candidates, key=rank)[0]

    def source(net):
        """The routed netlist's net for a net of the new one, adding cells."""
        if net in nets:
            return nets[net]
        value = new.value(net)
        if reaches_fresh(net):
            value = None
        if value is not None and informative(value) and value in by_value:
            nets[net] = preferred(by_value[value])
            reused[net] = nets[net]
            return nets[net]
        complement = None if value is None else MASK ^ value
        if value is not None and informative(value) and complement in by_value:
            target = preferred(by_value[complement])
            name = f"{prefix}_n{len(nets)}"
            nets[net] = name
            inverters[name] = target
            return name
        driver = new.driver.get(net)
        if driver is None or driver[0] is None:
            raise PatchError(f"no net of the routed top carries {net} of the new netlist")
        instance, pin = driver
        if instance in new.boxes:
            raise PatchError(f"{net} comes from {instance}, which has no match in the routed top")
        master = new.design.cells[instance]
        if new.library[master].kind() == "register":
            key = register_key(instance)
            if key in old.registers:
                raise PatchError(f"register {key} output {net} is not matched in the routed top")
            nets[net] = f"{prefix}_n{len(nets)}"
            cells[instance] = master
            return nets[net]
        nets[net] = f"{prefix}_n{len(nets)}"
        cells[instance] = master
        for input_pin in new.library[master].inputs():
            input_net = new.design.pin_net.get((instance, input_pin))
            if input_net is not None:
                source(input_net)
        return nets[net]

    others = [name for name in changed if not name.startswith("reg:")]
    if others:
        raise PatchError(f"{len(others)} ports or slice pins change, where only registers may: "
                         + " ".join(others[:8]))

    # ------------------------------------------------------------------
    # Rectification
    # ------------------------------------------------------------------
    # A net of the routed top is given a new function where that alone gives
    # every register it reaches the patched RTL's next state: a net of the new
    # netlist, or the old net gated by one. The routed logic above it, with
    # its timing repair, then stays. Registers left over take a whole cone.
    want = {name: new.point_value(new_points[name]) for name in old_points if name in new_points}
    readers = defaultdict(list)
    for net, loads in old.loads.items():
        for instance, pin in loads:
            readers[net].append(instance)
    point_of = {}
    for name, (kind, item) in old_points.items():
        if kind == "register":
            point_of[item] = name

    def forward(net):
        nets_seen, points = {net}, set()
        stack = [net]
        while stack:
            current = stack.pop()
            for instance in readers.get(current, []):
                if instance is None:
                    points.add("port:" + [pin for inst, pin in old.loads[current] if inst is None][0])
                    continue
                if instance in old.boxes:
                    for inst, pin in old.loads[current]:
                        if inst == instance:
                            points.add(f"box:{instance}/{pin}")
                    continue
                cell = old.library[old.design.cells[instance]]
                if cell.kind() == "register":
                    if instance in point_of:
                        points.add(point_of[instance])
                    continue
                for pin in cell.outputs():
                    output = old.design.pin_net.get((instance, pin))
                    if output is not None and output not in nets_seen:
                        nets_seen.add(output)
                        stack.append(output)
        return nets_seen, {point for point in points if point in want}

    def differing(cache):
        old.values = dict(cache)
        found = [name for name in changed if name in old_points
                 and old.point_value(old_points[name]) != want[name]]
        cache.update(old.values)
        return found

    def backward(points, limit):
        found = {}
        frontier = []
        for name in points:
            kind, item = old_points[name]
            master = old.design.cells[item]
            for pin in old.library[master].inputs():
                if pin not in old.library[master].clock_pins() and (item, pin) in old.design.pin_net:
                    frontier.append(old.design.pin_net[(item, pin)])
        for depth in range(limit):
            following = []
            for net in frontier:
                if net in found:
                    continue
                driver = old.driver.get(net)
                if driver is None or driver[0] is None or driver[0] in old.boxes:
                    continue
                cell = old.library[old.design.cells[driver[0]]]
                if cell.kind() == "register":
                    continue
                found[net] = depth
                for pin in cell.inputs():
                    input_net = old.design.pin_net.get((driver[0], pin))
                    if input_net is not None:
                        following.append(input_net)
            frontier = following
        return found

    candidates_x = {}
    for net in list(new.driver):
        if reaches_fresh(net):
            candidates_x[net] = new.value(net)

    forms = []
    cache = {}
    old.forced = {}
    changing_points = set(changed)
    remaining = differing(cache)
    for round_index in range(40):
        if not remaining:
            break
        # Only a net that reaches changing registers alone is given a new
        # function: a register that keeps its next state keeps its logic
        # too, its function and its depth.
        depth = backward(remaining, 30)
        ranked = []
        for net in depth:
            cone, points = forward(net)
            reach = len(points & set(remaining))
            if reach and points <= changing_points:
                ranked.append((-reach, -depth[net], net, cone, points))
        ranked.sort(key=lambda entry: entry[:3])
        accepted = None
        for _, _, net, cone, points in ranked:
            results = []
            saved = {key: cache.pop(key) for key in cone if key in cache}
            old.values = cache
            for forced in (0, MASK):
                old.forced[net] = forced
                results.append({name: old.point_value(old_points[name]) for name in points})
                del old.forced[net]
                for key in cone:
                    cache.pop(key, None)
            cache.update(saved)
            ok0 = ok1 = MASK
            for name in points:
                ok0 &= MASK ^ (results[0][name] ^ want[name])
                ok1 &= MASK ^ (results[1][name] ^ want[name])
            if ok0 | ok1 != MASK:
                continue
            care = ok0 ^ ok1
            if bin(care).count("1") < RARE:
                continue
            required = ok1 & ~ok0 & MASK
            old.values = dict(cache)
            present = old.value(net)
            for form in ("x", "~x", "m&x", "m&~x", "m|x", "m|~x"):
                if form.startswith("m&"):
                    if required & care & ~present:
                        continue
                    mask = care & present
                elif form.startswith("m|"):
                    if ~required & care & ~present & MASK:
                        continue
                    mask = care & ~present & MASK
                else:
                    mask = care
                if bin(mask).count("1") < RARE:
                    continue
                goal = required & mask
                invert = "~" in form
                for x, value in candidates_x.items():
                    if ((MASK ^ value) if invert else value) & mask == goal:
                        accepted = (net, form, x)
                        break
                if accepted:
                    break
            if accepted:
                break
        if not accepted:
            break
        net, form, x = accepted
        value = candidates_x[x]
        if "~" in form:
            value = MASK ^ value
        present = old.value(net)
        if form.startswith("m&"):
            value &= present
        elif form.startswith("m|"):
            value |= present
        forms.append(accepted)
        old.forced[net] = value
        cone, _ = forward(net)
        cache = {key: item for key, item in cache.items() if key not in cone}
        remaining = differing(cache)
    whole = list(remaining)
    old.values = {}
    old.forced = {}

    # Nets behind a rectified net take a new function, so none of them may
    # stand in for a net of the new netlist: that would also close a loop
    # through the replacement.
    changing = set()
    for net, _, _ in forms:
        cone, _ = forward(net)
        changing |= cone - {net}
    for value in list(by_value):
        by_value[value] = [candidate for candidate in by_value[value] if candidate not in changing]
        if not by_value[value]:
            del by_value[value]

    reconnect = []
    gates = []
    moved_nets = set()
    for index, (net, form, x) in enumerate(forms):
        replacement = source(x)
        if "~" in form:
            inverted = f"{prefix}_r{index}i"
            gates.append((f"{prefix}_r{index}inv", "INVx1_ASAP7_75t_R", {"A": replacement, "Y": inverted}))
            replacement = inverted
        if form[:2] in ("m&", "m|"):
            output = f"{prefix}_r{index}"
            master = "AND2x2_ASAP7_75t_R" if form.startswith("m&") else "OR2x2_ASAP7_75t_R"
            gates.append((f"{prefix}_r{index}g", master, {"A": net, "B": replacement, "Y": output}))
            replacement = output
        for instance, pin in old.loads.get(net, []):
            if instance is None:
                raise PatchError(f"rectified net {net} drives port {pin}")
            reconnect.append((instance, pin, replacement))
        moved_nets.add(net)
    cuts = {net: f"{form} with {x}" for net, form, x in forms}

    for name in changed:
        kind, item = new_points[name]
        if kind == "register":
            data = new.data_net(item)
            key = register_key(item)
            if key not in old.registers:
                cells[item] = new.design.cells[item]
                source(data)
                continue
            if name in whole:
                reconnect.append((old.registers[key], "D", source(data)))
        else:
            raise PatchError(f"{name} changes, and only registers may change in this ECO")

    # Inputs of new registers' fanout that were matched are done; wire the
    # remaining pins of copied cells
    connections = []
    for instance, master in sorted(cells.items()):
        cell = new.library[master]
        for pin in cell.inputs() + cell.outputs():
            net = new.design.pin_net.get((instance, pin))
            if net is None or pin in cell.clock_pins():
                continue
            if pin in cell.outputs():
                if net not in nets:
                    nets[net] = f"{prefix}_n{len(nets)}"
                connections.append((instance, pin, nets[net]))
            else:
                connections.append((instance, pin, source(net)))

    # Registers of the new netlist that read a new register's output take it
    # from the new net
    for name in changed:
        kind, item = new_points[name]
        if kind == "register" and register_key(item) in old.registers:
            pass

    # Cells of the routed top left without loads
    removed_cells = set()
    dropped = {(instance, pin) for instance, pin, _ in reconnect}
    kept_nets = {net for gate in gates for pin, net in gate[2].items() if pin != "Y"}
    load_count = {net: len([load for load in loads if load not in dropped])
                  for net, loads in old.loads.items()}
    queue = sorted({old.design.pin_net[(instance, pin)] for instance, pin in dropped})
    while queue:
        net = queue.pop()
        if load_count.get(net, 0) or net in inverters.values() or net in reused.values() or net in kept_nets:
            continue
        driver = old.driver.get(net)
        if driver is None or driver[0] is None or driver[0] in old.boxes:
            continue
        instance = driver[0]
        master = old.design.cells[instance]
        cell = old.library[master]
        if cell.kind() == "register" or instance in removed_cells:
            continue
        outputs = [old.design.pin_net.get((instance, pin)) for pin in cell.outputs()]
        if any(load_count.get(output, 0) for output in outputs if output):
            continue
        removed_cells.add(instance)
        for pin in cell.inputs():
            input_net = old.design.pin_net.get((instance, pin))
            if input_net is not None and input_net in load_count:
                load_count[input_net] -= 1
                queue.append(input_net)

    return {
        "changed": changed,
        "cells": cells,
        "connections": connections,
        "inverters": inverters,
        "reconnect": reconnect,
        "removed": sorted(removed_cells),
        "reused": reused,
        "cuts": cuts,
        "gates": gates,
        "whole": whole,
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------
def write_change(patch, prefix, path):
    names = {}
    lines = ["# Netlist change of the ECO, written by scripts/eco_patch.py", ""]
    for index, (instance, master) in enumerate(sorted(patch["cells"].items())):
        if "$" in instance and not instance.startswith("$"):
            names[instance] = instance
        else:
            names[instance] = f"{prefix}_u{index}"
        lines.append(f"cell\t{names[instance]}\t{master}")
    for index, (net, target) in enumerate(sorted(patch["inverters"].items())):
        name = f"{prefix}_inv{index}"
        lines.append(f"cell\t{name}\tINVx1_ASAP7_75t_R")
        lines.append(f"pin\t{name}\tA\t{target}")
        lines.append(f"pin\t{name}\tY\t{net}")
    for name, master, pins in patch["gates"]:
        lines.append(f"cell\t{name}\t{master}")
        for pin, net in pins.items():
            lines.append(f"pin\t{name}\t{pin}\t{net}")
    for instance, pin, net in patch["connections"]:
        lines.append(f"pin\t{names[instance]}\t{pin}\t{net}")
    for instance, pin, net in patch["reconnect"]:
        lines.append(f"pin\t{instance}\t{pin}\t{net}")
    for instance in patch["removed"]:
        lines.append(f"remove\t{instance}")
    Path(path).write_text("\n".join(lines) + "\n")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="netlist of the routed top")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--box", action="append", default=[], help="Liberty view of a hardened block")
    parser.add_argument("--ignore", action="append", default=[],
                        help="points left out, as port:NAME, box:INSTANCE/PIN or reg:NAME patterns")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--out", required=True, help="change list to write")
    parser.add_argument("--expect-changes", action="store_true",
                        help="fail when the netlists agree everywhere")
    arguments = parser.parse_args()

    try:
        masters = set()
        for path in (arguments.routed, arguments.new):
            text = Path(path).read_text()
            masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
        cells = read_liberty(platform_liberty(masters))
        boxes = read_liberty(arguments.box)
        missing = sorted(master for master in masters if master not in cells)
        if missing:
            raise PatchError("no Liberty cell for " + ", ".join(missing[:5]))
        old = Netlist(arguments.routed, cells, boxes)
        new = Netlist(arguments.new, cells, boxes)
        patch = build_patch(old, new, arguments.prefix, arguments.ignore)
        write_change(patch, arguments.prefix, arguments.out)
    except (PatchError, ReadError) as error:
        print(f"eco_patch: FAIL {error}")
        return 1

    print(f"eco_patch: {len(patch['changed'])} points change: " + " ".join(patch["changed"]))
    for net, target in sorted(patch["cuts"].items()):
        print(f"eco_patch: net {net} of the routed top takes {target}")
    print(f"eco_patch: {len(patch['whole'])} points take a whole new cone: " + " ".join(patch["whole"]))
    print(f"eco_patch: {len(patch['cells'])} cells copied, {len(patch['inverters'])} inverters, "
          f"{len(patch['reconnect'])} pins moved, {len(patch['removed'])} cells removed, "
          f"{len(patch['reused'])} nets of the routed top reused")
    if arguments.expect_changes and not patch["changed"]:
        print("eco_patch: FAIL the netlists agree at every register, port and slice pin")
        return 1
    print(f"eco_patch: wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
