# ============================================================================
# netlist_reader.py : Verilog, DEF and Liberty readers for the checks
# ============================================================================

import glob
import gzip
import os
import re
from collections import defaultdict

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")
PHYSICAL_CELL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_FILES = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class ReadError(Exception):
    pass


def read_text(path):
    if not os.path.isfile(path):
        raise ReadError(f"{path}: no such file")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.buses = {}
        self.states = []
        self.next_state = ""
        self.clocked_on = ""
        self.latch = False

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def kind(self):
        if self.states:
            return "register"
        if self.latch:
            return "latch"
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) == 1 and len(outputs) == 1:
            function = re.sub(r"[\s()\"]", "", self.functions.get(outputs[0], ""))
            if function == inputs[0]:
                return "buffer"
            if function in ("!" + inputs[0], inputs[0] + "'"):
                return "inverter"
        return "other"

    def inverts(self, output):
        """Whether an inverter's output, or a register's output against D, carries the complement."""
        if self.kind() == "inverter":
            return True
        if self.kind() != "register":
            return False
        state = [logic(self.next_state, {"D": data}, self.name) for data in (False, True)]
        if state[0] == state[1]:
            raise ReadError(f"{self.name}: next state {self.next_state!r} does not follow D")
        stored = logic(self.functions.get(output, ""), {self.states[0]: True, self.states[1]: False}, self.name)
        return state[1] != stored

    def clock_pins(self):
        return set(re.findall(r"[A-Za-z_]\w*", self.clocked_on))

    def scan_pins(self):
        return set(self.inputs()) - {"D"} - self.clock_pins()


def logic(expression, values, where=""):
    """Value of a Liberty function, with every name not given at 0."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()']", expression)
    if "".join(tokens) != re.sub(r"\s", "", expression) or not tokens:
        raise ReadError(f"{where}: cannot evaluate {expression!r}")
    position = 0

    def primary():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            position += 1
        else:
            value = {"0": False, "1": True}.get(token, values.get(token, False))
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = not value
        return value

    def both():
        nonlocal position
        value = primary()
        while position < len(tokens) and tokens[position] in "*&":
            position += 1
            value = primary() and value
        return value

    def differ():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] == "^":
            position += 1
            value = both() != value
        return value

    def either():
        nonlocal position
        value = differ()
        while position < len(tokens) and tokens[position] in "+|":
            position += 1
            value = differ() or value
        return value

    try:
        value = either()
    except IndexError:
        value = None
    if value is None or position != len(tokens):
        raise ReadError(f"{where}: cannot evaluate {expression!r}")
    return value


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){}]*)\)\s*\{|(\})|(\w+)\s*:\s*("(?:[^"\\]|\\.)*"|[^;{}\n]*?)\s*;')


def parse_cell(text, start, name, types):
    cell = Cell(name)
    stack = [("cell", name)]
    bus = None
    position = start
    for match in LIBERTY_TOKEN.finditer(text, start):
        position = match.end()
        group, arguments, close, attribute, value = match.groups()
        if group:
            arguments = [part.strip().strip('"') for part in arguments.split(",")]
            stack.append((group, arguments[0] if arguments else ""))
            depth = len(stack)
            if group in ("ff", "ff_bank") and depth == 2:
                cell.states = arguments[:2]
            elif group == "latch" and depth == 2:
                cell.latch = True
            elif group == "bus" and depth == 2:
                bus = {"name": arguments[0], "type": None, "direction": None}
            continue
        if close:
            finished = stack.pop()
            if finished[0] == "bus" and len(stack) == 1 and bus:
                bits = types.get(bus["type"])
                if bits is None:
                    raise ReadError(f"{name}: bus {bus['name']} has no known bus_type {bus['type']}")
                cell.buses[bus["name"]] = [f"{bus['name']}[{bit}]" for bit in bits]
                for bit in cell.buses[bus["name"]]:
                    cell.pins.setdefault(bit, bus["direction"])
                bus = None
            if not stack:
                return cell, position
            continue
        value = value.strip().strip('"')
        kind, label = stack[-1]
        depth = len(stack)
        if kind == "pin" and (depth == 2 or (depth == 3 and stack[1][0] == "bus")):
            if attribute == "direction":
                cell.pins[label] = value
            elif attribute == "function":
                cell.functions[label] = value
        elif kind == "bus" and depth == 2 and bus:
            if attribute == "bus_type":
                bus["type"] = value
            elif attribute == "direction":
                bus["direction"] = value
        elif kind in ("ff", "ff_bank") and depth == 2:
            if attribute == "next_state":
                cell.next_state = value
            elif attribute == "clocked_on":
                cell.clocked_on = value
    raise ReadError(f"{name}: cell group never closes")


def read_liberty(paths, wanted=None):
    """Cells of the Liberty files, or only the wanted ones."""
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", read_text(path), flags=re.S)
        types = {}
        for type_name, body in re.findall(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\}", text, re.S):
            first = re.search(r"bit_from\s*:\s*(\d+)", body)
            last = re.search(r"bit_to\s*:\s*(\d+)", body)
            if first and last:
                step = 1 if int(last.group(1)) >= int(first.group(1)) else -1
                types[type_name] = list(range(int(first.group(1)), int(last.group(1)) + step, step))
        for match in re.finditer(r"\bcell\s*\(\s*\"?([^\")\s]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if wanted is not None and name not in wanted:
                continue
            cells[name], _ = parse_cell(text, match.end(), name, types)
    return cells


def platform_liberty(masters, corner="SS"):
    """The kit's Liberty files that hold the standard cells and SRAMs named."""
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    flavours = {STANDARD_CELL.search(master).group(1) for master in masters if STANDARD_CELL.search(master)}
    for flavour in sorted(flavours):
        files += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{VT_FILES[flavour]}_{corner}_*.lib*")))
    for master in sorted(masters):
        path = os.path.join(folder, f"{master}.lib")
        if master.startswith("fakeram") and os.path.isfile(path):
            files.append(path)
    return files


# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, name):
        self.name = name
        self.cells = {}
        self.ports = {}
        self.net_pins = defaultdict(list)
        self.pin_net = {}

    def connect(self, instance, pin, net):
        self.net_pins[net].append((instance, pin))
        self.pin_net[(instance, pin)] = net


VERILOG_TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|[()\[\]{}.,;:=#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expand(self, expression):
        bits = []
        for item in expression:
            if item[0] == "name":
                bits += self.bits(item[1])
            elif item[0] == "bit":
                bits.append(f"{item[1]}[{item[2]}]")
            elif item[0] == "range":
                step = -1 if item[2] >= item[3] else 1
                bits += [f"{item[1]}[{index}]" for index in range(item[2], item[3] + step, step)]
            else:
                bits += item[1]
        return bits


def constant_bits(token):
    if "'" not in token:
        value, width = int(token), 32
        return [f"$const{(value >> shift) & 1}" for shift in range(width - 1, -1, -1)]
    size, rest = token.split("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4, "d": 0}[base]
    if per_digit == 0:
        value = int(digits)
        raw = bin(value)[2:]
    else:
        raw = ""
        for digit in digits:
            if digit in "xz?":
                raw += digit * per_digit
            else:
                raw += bin(int(digit, 16))[2:].zfill(per_digit)
    width = int(size) if size else len(raw)
    raw = raw.zfill(width)[-width:]
    return ["$const" + ("x" if bit in "xz?" else bit) for bit in raw]


class VerilogParser:
    def __init__(self, text, path):
        self.path = path
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
        leftover = VERILOG_TOKEN.sub(" ", text).strip()
        if leftover:
            raise ReadError(f"{path}: cannot read {leftover[:40]!r}")
        self.tokens = VERILOG_TOKEN.findall(text)
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise ReadError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.index}")
        self.index += 1
        return token

    def name(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if not re.match(r"[A-Za-z_]", token):
            raise ReadError(f"{self.path}: expected a name, found {token!r}")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise ReadError(f"{self.path}: expected a number, found {token!r}")
        return int(token)

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if re.match(r"\d", self.peek() or "") and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression_list("}")
                self.take("}")
                return inner * count
            items = self.expression_list("}")
            self.take("}")
            return items
        if token is not None and re.match(r"\d", token):
            self.take()
            return [("const", constant_bits(token))]
        name = self.name()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                return [("range", name, high, low)]
            self.take("]")
            return [("bit", name, high)]
        return [("name", name)]

    def expression_list(self, closer):
        items = self.expression()
        while self.peek() == ",":
            self.take(",")
            items += self.expression()
        if self.peek() != closer:
            raise ReadError(f"{self.path}: expected {closer!r}, found {self.peek()!r}")
        return items

    def declaration(self, module, direction):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        span = self.range() if self.peek() == "[" else None
        names = []
        while True:
            name = self.name()
            names.append(name)
            if span:
                module.ranges[name] = span
            if direction:
                module.directions[name] = direction
            if self.peek() == "=":
                self.take("=")
                module.assigns.append(([("name", name)], self.expression()))
            if self.peek() != ",":
                break
            if self.peek(1) in ("input", "output", "inout"):
                break
            self.take(",")
        return names

    def skip_statement(self):
        while self.take() != ";":
            pass

    def skip_parentheses(self):
        self.take("(")
        depth = 1
        while depth:
            token = self.take()
            depth += {"(": 1, ")": -1}.get(token, 0)

    def module(self):
        self.take("module")
        module = Module(self.name())
        if self.peek() == "#":
            self.take("#")
            self.skip_parentheses()
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()
                    module.ports += self.declaration(module, direction)
                else:
                    module.ports.append(self.name())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            keyword = self.peek()
            if keyword is None:
                raise ReadError(f"{self.path}: module {module.name} has no endmodule")
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout"):
                self.take()
                self.declaration(module, keyword)
                self.take(";")
            elif keyword in ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor"):
                self.take()
                self.declaration(module, None)
                self.take(";")
            elif keyword == "assign":
                self.take()
                while True:
                    target = self.expression()
                    self.take("=")
                    module.assigns.append((target, self.expression()))
                    if self.peek() != ",":
                        break
                    self.take(",")
                self.take(";")
            elif keyword in ("parameter", "localparam", "defparam", "timeunit", "timeprecision"):
                self.skip_statement()
            else:
                self.instances(module)

    def instances(self, module):
        master = self.name()
        if self.peek() == "#":
            self.take("#")
            self.skip_parentheses()
        while True:
            name = self.name()
            if self.peek() == "[":
                raise ReadError(f"{self.path}: instance array {name} is not read")
            self.take("(")
            connections = {}
            while self.peek() != ")":
                if self.peek() != ".":
                    raise ReadError(f"{self.path}: {master} {name} connects by position, which is not read")
                self.take(".")
                pin = self.name()
                self.take("(")
                connections[pin] = [] if self.peek() == ")" else self.expression()
                self.take(")")
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            module.instances.append((master, name, connections))
            if self.peek() == ";":
                self.take(";")
                return
            self.take(",")

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise ReadError(f"{self.path}: expected module, found {self.peek()!r}")
            module = self.module()
            found[module.name] = module
        return found


def read_verilog(path, top=None, buses=None):
    """A flat Design from a structural netlist, with its hierarchy joined. A
    list of paths reads the modules of every file, the top's file last."""
    paths = [str(one) for one in path] if isinstance(path, (list, tuple)) else [str(path)]
    modules = {}
    for one in paths:
        modules.update(VerilogParser(read_text(one), one).modules())
    path = paths[-1]
    if not modules:
        raise ReadError(f"{path}: no module")
    if top is None:
        used = {master for module in modules.values() for master, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ReadError(f"{path}: cannot tell the top module among {tops}")
        top = tops[0]
    if top not in modules:
        raise ReadError(f"{path}: no module {top}")
    buses = buses or {}

    parent = {}

    def find(net):
        root = net
        while parent.get(root, root) != root:
            root = parent[root]
        while parent.get(net, net) != root:
            parent[net], net = root, parent[net]
        return root

    def join(first, second):
        first, second = find(first), find(second)
        if first != second:
            if (first.count("/"), first) > (second.count("/"), second):
                first, second = second, first
            parent[second] = first

    design = Design(top)
    leaf_pins = []

    def flatten(module, prefix, bound):
        def net_of(bit):
            if bit.startswith("$const"):
                return bit
            return bound.get(bit, prefix + bit)

        for target, source in module.assigns:
            target_bits, source_bits = module.expand(target), module.expand(source)
            if len(source_bits) < len(target_bits):
                source_bits = ["$const0"] * (len(target_bits) - len(source_bits)) + source_bits
            for left, right in zip(target_bits, source_bits[-len(target_bits):]):
                join(net_of(left), net_of(right))
        for master, name, connections in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                child_bound = {}
                for pin, expression in connections.items():
                    bits = module.expand(expression)
                    if not bits:
                        continue
                    port_bits = child.bits(pin)
                    if len(port_bits) != len(bits):
                        raise ReadError(f"{path}: {len(bits)} bits on the {len(port_bits)}-bit port {pin}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_bound[port_bit] = net_of(bit)
                flatten(child, path + "/", child_bound)
                continue
            design.cells[path] = master
            for pin, expression in connections.items():
                bits = module.expand(expression)
                if not bits:
                    continue
                if len(bits) == 1 and pin not in buses.get(master, {}):
                    pin_bits = [pin]
                else:
                    pin_bits = buses.get(master, {}).get(pin) or [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                if len(pin_bits) != len(bits):
                    raise ReadError(f"{path}: {len(bits)} bits on the {len(pin_bits)}-bit pin {pin}")
                for pin_bit, bit in zip(pin_bits, bits):
                    leaf_pins.append((path, pin_bit, net_of(bit)))

    top_module = modules[top]
    flatten(top_module, "", {})
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        if direction is None:
            raise ReadError(f"{path}: port {port} of {top} has no direction")
        for bit in top_module.bits(port):
            design.ports[bit] = direction
            design.connect(None, bit, find(bit))
    for instance, pin, net in leaf_pins:
        design.connect(instance, pin, find(net))
    return design


def def_statements(text, section):
    found = re.search(rf"^\s*{section}\s+\d+\s*;(.*?)^\s*END\s+{section}\b", text, re.S | re.M)
    if not found:
        return None
    return [part.strip() for part in found.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    """A Design from a DEF, with placement, the die and the rows."""
    text = read_text(path)
    name = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    components = def_statements(text, "COMPONENTS")
    if not (name and units and die) or components is None:
        raise ReadError(f"{path}: no DESIGN, UNITS, DIEAREA or COMPONENTS")
    scale = float(units.group(1))
    design = Design(name.group(1))
    design.die = [int(value) / scale for value in die.groups()]
    design.placement = {}
    design.unplaced = []

    for item in components:
        fields = item.split()
        instance = unescape(fields[1])
        design.cells[instance] = fields[2]
        place = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", item)
        if place:
            design.placement[instance] = (int(place.group(2)) / scale, int(place.group(3)) / scale, place.group(4))
        else:
            design.unplaced.append(instance)

    for item in def_statements(text, "PINS") or []:
        fields = item.split()
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", item)
        design.ports[unescape(fields[1])] = direction.group(1).lower() if direction else None

    design.rows = []
    for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                           text, re.M):
        site, x, y, across, up, step_x, step_y = row.groups()
        design.rows.append((site, int(x) / scale, int(y) / scale, int(across), int(up),
                            int(step_x) / scale, int(step_y) / scale))

    for item in def_statements(text, "NETS") or []:
        head = re.split(r"\s\+\s", " " + item, maxsplit=1)[0]
        net = unescape(head.split()[1])
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance == "PIN":
                design.connect(None, unescape(pin), net)
            else:
                design.connect(unescape(instance), unescape(pin), net)
    return design


def read_design(path, top=None, buses=None):
    if path.endswith((".def", ".def.gz")):
        return read_def(path)
    if path.endswith((".v", ".v.gz", ".sv")):
        return read_verilog(path, top, buses)
    raise ReadError(f"{path}: neither a DEF nor a Verilog netlist")


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
class Connectivity:
    """Drivers and loads of every net, from the Liberty directions."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.unknown = sorted({master for master in design.cells.values()
                               if master not in cells and not PHYSICAL_CELL.match(master)})
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.odd_pins = []
        for net, pins in design.net_pins.items():
            for instance, pin in pins:
                if instance is None:
                    direction = {"input": "output", "output": "input"}.get(design.ports.get(pin))
                else:
                    cell = cells.get(design.cells.get(instance))
                    if cell is None:
                        continue
                    direction = cell.pins.get(pin)
                    if direction is None and pin not in ("VDD", "VSS"):
                        self.odd_pins.append(f"{instance}/{pin}")
                if direction == "output":
                    self.drivers[net].append((instance, pin))
                elif direction == "input":
                    self.loads[net].append((instance, pin))

    def cell(self, instance):
        return self.cells[self.design.cells[instance]]

    def net(self, instance, pin):
        return self.design.pin_net.get((instance, pin))

    def forward(self, net, inverted=False, seen=None):
        """End points reached from a net through buffers and inverters, each with its parity."""
        seen = seen if seen is not None else set()
        if net in seen:
            return []
        seen.add(net)
        found = []
        for instance, pin in self.loads.get(net, []):
            if instance is None:
                found.append((None, pin, inverted))
                continue
            cell = self.cell(instance)
            if cell.kind() in ("buffer", "inverter"):
                output = cell.outputs()[0]
                following = self.net(instance, output)
                if following is None:
                    found.append((instance, output, inverted))
                    continue
                found += self.forward(following, inverted != (cell.kind() == "inverter"), seen)
            else:
                found.append((instance, pin, inverted))
        return found


def library_for(designs, known=None, corner="SS"):
    """Liberty cells for every master of the designs, the known ones and the kit's."""
    masters = set()
    for design in designs:
        masters |= set(design.cells.values())
    cells = dict(known or {})
    cells.update(read_liberty(platform_liberty(masters - set(cells), corner), masters - set(cells)))
    return cells
