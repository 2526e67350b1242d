#!/usr/bin/env python3
"""Functional-mode proof that the scan inputs reach only scan flop inputs held off by scan_en."""
import argparse
import collections
import gzip
import itertools
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# Liberty of the cells in use, as flat_timing.tcl reads it; the logic
# functions are the same at every corner
KIT_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
THRESHOLDS = ["LVT", "SLVT"]
MACROS = ["fakeram_256x64.lib"]

SHOWN_PROBLEMS = 25


class CheckError(Exception):
    pass


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\].]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    """A Liberty function as a tree of ('var', name), ('const', v), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"cannot read function {text!r}")
        if match.group(1):
            tokens.append(("var", match.group(1)))
        elif match.group(2):
            tokens.append(("const", int(match.group(2))))
        else:
            tokens.append(("op", match.group(3)))
        position = match.end()
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        kind, value = take()
        if kind in ("var", "const"):
            node = (kind, value)
        elif (kind, value) == ("op", "!"):
            node = ("not", primary())
        elif (kind, value) == ("op", "("):
            node = disjunction()
            if take() != ("op", ")"):
                raise CheckError(f"unbalanced parentheses in function {text!r}")
        else:
            raise CheckError(f"unexpected {value!r} in function {text!r}")
        while peek() == ("op", "'"):
            take()
            node = ("not", node)
        return node

    def conjunction():
        node = primary()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, primary())
            elif kind in ("var", "const") or (kind, value) in (("op", "!"), ("op", "(")):
                node = ("and", node, primary())
            else:
                return node

    def exclusive():
        node = conjunction()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, conjunction())
        return node

    def disjunction():
        node = exclusive()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, exclusive())
        return node

    tree = disjunction()
    if peek()[0] != "end":
        raise CheckError(f"trailing text in function {text!r}")
    return tree


def variables(tree):
    if tree[0] == "var":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(variables(branch) for branch in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "var":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def independent_of(tree, pin, fixed):
    """True when the function does not change with pin for any value of its other inputs."""
    free = sorted(variables(tree) - {pin} - set(fixed))
    for combination in itertools.product((0, 1), repeat=len(free)):
        values = dict(zip(free, combination), **fixed)
        if evaluate(tree, dict(values, **{pin: 0})) != evaluate(tree, dict(values, **{pin: 1})):
            return False
    return True


# Liberty reader

LIBERTY_TOKEN = re.compile(r"""
    (?P<open>(?P<group>[\w.$]+)\s*\((?P<argument>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>[\w.$]+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}\n]*?)(?:\s*;|[ \t]*(?=\n)))
  | (?P<complex>[\w.$]+\s*\((?:[^()"]|"[^"]*")*\)(?:\s*;)?)
  | (?P<space>\s+|/\*.*?\*/|\\\n)
""", re.X | re.S)
CELL_START = re.compile(r"\bcell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{")
BUS_TYPE = re.compile(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}")

SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.sequential = []
        self.widths = {}

    def pin_bits(self, pin):
        if pin in self.widths:
            first, last = self.widths[pin]
            step = -1 if first >= last else 1
            return [f"{pin}[{bit}]" for bit in range(first, last + step, step)]
        return [pin]


def read_cell(text, start, name, bus_types):
    cell = Cell(name)
    stack = []
    position = start
    while True:
        match = LIBERTY_TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise CheckError(f"cannot read Liberty of {name} at line {line}: {text[position:position + 60]!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "open":
            stack.append((match.group("group"), match.group("argument").strip().strip('"')))
            if len(stack) == 2 and stack[1][0] in SEQUENTIAL_GROUPS:
                cell.sequential.append((stack[1][0], {}))
        elif kind == "close":
            stack.pop()
            if not stack:
                return cell
        elif kind == "attribute" and len(stack) == 2:
            group, argument = stack[1]
            key, value = match.group("key"), match.group("value").strip().strip('"')
            if group in ("pin", "bus"):
                if key == "direction":
                    cell.pins[argument] = value
                elif key == "function":
                    cell.functions[argument] = value
                elif key == "bus_type":
                    if value not in bus_types:
                        raise CheckError(f"bus type {value} of {name}/{argument} is not defined")
                    cell.widths[argument] = bus_types[value]
            elif group in SEQUENTIAL_GROUPS:
                cell.sequential[-1][1][key] = value


def read_liberty(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as stream:
            text = stream.read()
        bus_types = {}
        for match in BUS_TYPE.finditer(text):
            fields = dict(re.findall(r"(\w+)\s*:\s*([^;]+);", match.group(2)))
            if "bit_from" in fields and "bit_to" in fields:
                bus_types[match.group(1)] = (int(fields["bit_from"]), int(fields["bit_to"]))
        for match in CELL_START.finditer(text):
            if match.group(1) in wanted and match.group(1) not in cells:
                cells[match.group(1)] = read_cell(text, match.start(), match.group(1), bus_types)
    return cells


def liberty_files(directory, corner):
    files = []
    for threshold in THRESHOLDS:
        for group in KIT_GROUPS:
            found = sorted(directory.glob(f"asap7sc7p5t_{group}_{threshold}_{corner}_nldm_*.lib*"))
            if len(found) != 1:
                raise CheckError(f"expected one {group} {threshold} Liberty file at {corner} in {directory}, "
                                 f"found {len(found)}")
            files.append(found[0])
    for name in MACROS:
        if not (directory / name).is_file():
            raise CheckError(f"{directory / name} does not exist")
        files.append(directory / name)
    return files


def repeater(cell):
    """(input, output, inverting) of a buffer or inverter by its Liberty function, else None."""
    if cell.sequential or cell.widths:
        return None
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or len(cell.pins) != 2 or outputs[0] not in cell.functions:
        return None
    tree = parse_function(cell.functions[outputs[0]])
    if not variables(tree) <= set(inputs):
        return None
    table = (evaluate(tree, {inputs[0]: 0}), evaluate(tree, {inputs[0]: 1}))
    if table == (0, 1):
        return inputs[0], outputs[0], False
    if table == (1, 0):
        return inputs[0], outputs[0], True
    return None


def holding_inputs(cell, pin):
    """Inputs and values that make every next state of the cell independent of pin, or the reason there are none."""
    if not cell.sequential:
        return None, "logic input"
    for output, function in cell.functions.items():
        if pin in variables(parse_function(function)):
            return None, f"reaches output {output} without a clock"
    states = []
    for kind, attributes in cell.sequential:
        if kind not in ("ff", "latch"):
            return None, f"{kind} group, which the check does not read"
        for key, function in attributes.items():
            tree = parse_function(function) if key in ("next_state", "data_in", "clocked_on", "enable", "clear",
                                                          "preset") else None
            if tree is None:
                continue
            if key in ("next_state", "data_in"):
                states.append(tree)
            elif pin in variables(tree):
                return None, f"input of the {kind}'s {key}"
    if not any(pin in variables(tree) for tree in states):
        return None, "not in the next state"
    candidates = []
    for other in sorted(cell.pins):
        if other == pin or cell.pins[other] != "input":
            continue
        for value in (0, 1):
            if all(independent_of(tree, pin, {other: value}) for tree in states):
                candidates.append((other, value))
    if not candidates:
        return None, "no input holds it off"
    return candidates, None


# Netlist reader

VERILOG_TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punctuation>[()\[\]{},;.:=\#])
""", re.X | re.S)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
DIRECTIONS = {"input", "output", "inout"}


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        self.port_order = []
        self.declared = {}
        self.directions = {}
        self.instances = {}
        self.assigns = []


class NetlistReader:
    def __init__(self, path):
        self.path = path
        self.text = path.read_text()
        self.tokens = []
        position = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.start() != position:
                self.fail_at(position, f"unreadable text {self.text[position:position + 40]!r}")
            position = match.end()
            if match.lastgroup != "space":
                value = match.group()
                if match.lastgroup == "escaped" and SIMPLE_NAME.fullmatch(value[1:]):
                    value = value[1:]
                self.tokens.append((match.lastgroup, value, match.start()))
        if position != len(self.text):
            self.fail_at(position, f"unreadable text {self.text[position:position + 40]!r}")
        self.tokens.append(("end", None, len(self.text)))
        self.index = 0

    def fail_at(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path} line {line}: {message}")

    def peek(self):
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            self.fail_at(token[2], f"expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token[0] not in ("name", "escaped"):
            self.fail_at(token[2], f"expected a name, found {token[1]!r}")
        return token[1]

    def integer(self):
        token = self.take()
        if token[0] != "number" or "'" in token[1]:
            self.fail_at(token[2], f"expected a number, found {token[1]!r}")
        return int(token[1])

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            found.append(self.module())
        if not found:
            raise CheckError(f"{self.path} holds no module")
        return found

    def module(self):
        self.take("module")
        module = Module(self.identifier(), self.path)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] in DIRECTIONS:
                self.fail_at(self.peek()[2], "port declarations in the header are not read")
            module.port_order.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while True:
            kind, value, position = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if kind == "end":
                self.fail_at(position, f"module {module.name} has no endmodule")
            if value in DIRECTIONS or value == "wire":
                self.declaration(module)
            elif value == "assign":
                self.take()
                target = self.expression()
                self.take("=")
                source = self.expression()
                self.take(";")
                module.assigns.append((target, source, position))
            elif kind in ("name", "escaped"):
                self.instance(module)
            else:
                self.fail_at(position, f"unexpected {value!r}")

    def declaration(self, module):
        keyword = self.take()[1]
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            first = self.integer()
            self.take(":")
            last = self.integer()
            self.take("]")
            width = (first, last)
        while True:
            name = self.identifier()
            if module.declared.get(name, width) != width:
                self.fail_at(self.tokens[self.index - 1][2], f"{name} declared with two widths")
            module.declared[name] = width
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if self.take()[1] == ";":
                return
            if self.tokens[self.index - 1][1] != ",":
                self.fail_at(self.tokens[self.index - 1][2], "expected ',' or ';'")

    def instance(self, module):
        cell = self.identifier()
        position = self.peek()[2]
        if self.peek()[1] == "#":
            self.fail_at(position, "parameterized instances are not read")
        name = self.identifier()
        if name in module.instances:
            self.fail_at(position, f"instance {name} appears twice")
        self.take("(")
        connections = []
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.fail_at(self.peek()[2], "connections by position are not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            expression = None if self.peek()[1] == ")" else self.expression()
            self.take(")")
            connections.append((pin, expression))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, connections, position)

    def expression(self):
        kind, value, position = self.take()
        if value == "{":
            parts = [self.expression()]
            while self.peek()[1] == ",":
                self.take(",")
                parts.append(self.expression())
            self.take("}")
            return ("concat", parts, position)
        if kind == "number":
            if "'" not in value:
                self.fail_at(position, f"unsized constant {value}")
            return ("const", value, position)
        if kind in ("name", "escaped"):
            if self.peek()[1] == "[":
                self.take("[")
                first = self.integer()
                last = first
                if self.peek()[1] == ":":
                    self.take(":")
                    last = self.integer()
                self.take("]")
                return ("select", value, first, last, position)
            return ("name", value, position)
        self.fail_at(position, f"unexpected {value!r} in an expression")


def constant_bits(text):
    size, rest = text.split("'", 1)
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h" and not set(digits) & set("xz"):
        bits = bin(int(digits, 16))[2:]
    elif base == "d" and not set(digits) & set("xz"):
        bits = bin(int(digits))[2:]
    else:
        bits = "x" * int(size) if set(digits) <= set("xz") else None
    if bits is None:
        raise CheckError(f"constant {text} is not read")
    bits = bits.rjust(int(size), "0")[-int(size):]
    return [f"1'b{bit}" for bit in bits]


class Design:
    """Every module's nets with their drivers and loads, given the cells' pin directions."""

    def __init__(self, modules, cells):
        self.modules = {module.name: module for module in modules}
        self.cells = cells
        self.nets = {}
        for module in modules:
            self.elaborate(module)

    def bits(self, module, expression):
        kind = expression[0]
        if kind == "concat":
            return [bit for part in expression[1] for bit in self.bits(module, part)]
        if kind == "const":
            return constant_bits(expression[1])
        name = expression[1]
        width = module.declared.get(name)
        if kind == "name":
            if width is None:
                return [name]
            first, last = width
        else:
            first, last = expression[2], expression[3]
            if width is None or not (min(width) <= first <= max(width) and min(width) <= last <= max(width)):
                raise CheckError(f"{module.path}: {name}[{first}:{last}] is outside its declaration")
        step = -1 if first >= last else 1
        return [f"{name}[{bit}]" for bit in range(first, last + step, step)]

    def pin_directions(self, cell_name):
        if cell_name in self.modules:
            child = self.modules[cell_name]
            directions = {}
            widths = {}
            for port in child.port_order:
                widths[port] = self.bits(child, ("name", port, 0))
                for bit in widths[port]:
                    directions[bit] = child.directions[port]
            return directions, widths
        cell = self.cells[cell_name]
        directions = {}
        widths = {}
        for pin, direction in cell.pins.items():
            widths[pin] = cell.pin_bits(pin)
            for bit in widths[pin]:
                directions[bit] = direction
        return directions, widths

    def elaborate(self, module):
        for port in module.port_order:
            if port not in module.directions:
                raise CheckError(f"{module.path}: port {port} of {module.name} has no direction")
        parent = {}

        def find(bit):
            parent.setdefault(bit, bit)
            while parent[bit] != bit:
                parent[bit] = parent[parent[bit]]
                bit = parent[bit]
            return bit

        for target, source, _ in module.assigns:
            left, right = self.bits(module, target), self.bits(module, source)
            if len(left) != len(right):
                raise CheckError(f"{module.path}: assign of {len(right)} bits to {len(left)}")
            for a, b in zip(left, right):
                parent[find(a)] = find(b)

        drivers = collections.defaultdict(list)
        loads = collections.defaultdict(list)
        ports = collections.defaultdict(list)
        pins = {}
        known = {}
        for port in module.port_order:
            for bit in self.bits(module, ("name", port, 0)):
                net = find(bit)
                direction = module.directions[port]
                ports[net].append((bit, direction))
                if direction == "input":
                    drivers[net].append(("port", bit))
                elif direction == "inout":
                    drivers[net].append(("port", bit))
                    loads[net].append(("port", bit))
        for name, (cell_name, connections, _) in module.instances.items():
            if cell_name not in known:
                if cell_name not in self.modules and cell_name not in self.cells:
                    raise CheckError(f"{module.path}: cell {cell_name} of {plain(name)} is in no Liberty file "
                                     f"or netlist")
                known[cell_name] = self.pin_directions(cell_name)
            directions, widths = known[cell_name]
            pins[name] = {}
            for pin, expression in connections:
                if pin not in widths:
                    raise CheckError(f"{module.path}: {cell_name} has no pin {pin} ({plain(name)})")
                if expression is None:
                    continue
                bits = self.bits(module, expression)
                if len(bits) != len(widths[pin]):
                    raise CheckError(f"{module.path}: {plain(name)}/{pin} has {len(widths[pin])} bits, "
                                     f"{len(bits)} connected")
                for pin_bit, bit in zip(widths[pin], bits):
                    net = find(bit)
                    pins[name][pin_bit] = net
                    direction = directions[pin_bit]
                    if direction in ("output", "inout"):
                        drivers[net].append(("pin", name, pin_bit))
                    if direction in ("input", "inout"):
                        loads[net].append(("pin", name, pin_bit))
        for bit in list(parent):
            if bit.startswith("1'b"):
                drivers[find(bit)].append(("constant", bit))
        self.nets[module.name] = {
            "find": find, "drivers": drivers, "loads": loads, "ports": ports, "pins": pins,
        }

    def net_of(self, module_name, bit):
        return self.nets[module_name]["find"](bit)

    def cell_of(self, module_name, instance):
        return self.modules[module_name].instances[instance][0]


def display(path, name):
    return "/".join([plain(part) for part in path] + [plain(name)])


class Proof:
    def __init__(self, design, top, scan_in, scan_enable):
        self.design = design
        self.top = top
        self.scan_in = scan_in
        self.scan_enable = scan_enable
        self.problems = []
        self.repeaters = {}
        self.endpoints = collections.Counter()
        self.levels = collections.Counter()
        self.enable_repeaters = {}
        self.inversions = collections.Counter()
        self.open_ends = 0
        self.traced = 0
        self.ports = []

    def module_at(self, path):
        name = self.top
        for instance in path:
            name = self.design.cell_of(name, instance)
        return name

    def repeater_of(self, module_name, instance):
        cell_name = self.design.cell_of(module_name, instance)
        if cell_name in self.design.modules:
            return None
        return repeater(self.design.cells[cell_name])

    def source(self, path, net):
        """The top port that drives net through repeaters and hierarchy, with its inversions and repeaters."""
        inversions = 0
        passed = []
        seen = set()
        while True:
            module_name = self.module_at(path)
            nets = self.design.nets[module_name]
            if (path, net) in seen:
                return None, f"loop at {display(path, net)}"
            seen.add((path, net))
            drivers = nets["drivers"].get(net, [])
            if len(drivers) != 1:
                return None, f"{display(path, net)} has {len(drivers)} drivers"
            driver = drivers[0]
            if driver[0] == "constant":
                return None, f"tied to {driver[1]}"
            if driver[0] == "port":
                if not path:
                    return (driver[1], inversions, passed), None
                parent_path, instance = path[:-1], path[-1]
                parent = self.design.nets[self.module_at(parent_path)]
                if driver[1] not in parent["pins"][instance]:
                    return None, f"{display(path, driver[1])} is not connected"
                path, net = parent_path, parent["pins"][instance][driver[1]]
                continue
            instance, pin_bit = driver[1], driver[2]
            cell_name = self.design.cell_of(module_name, instance)
            if cell_name in self.design.modules:
                path = path + (instance,)
                net = self.design.net_of(cell_name, pin_bit)
                continue
            kind = self.repeater_of(module_name, instance)
            if kind is None:
                return None, f"driven by {display(path, instance)}/{pin_bit} ({cell_name})"
            input_pin, _, inverting = kind
            passed.append(path + (instance,))
            inversions += inverting
            net = nets["pins"][instance].get(input_pin)
            if net is None:
                return None, f"{display(path, instance)}/{input_pin} is not connected"

    def check_endpoint(self, port, path, module_name, instance, pin_bit):
        cell_name = self.design.cell_of(module_name, instance)
        where = f"{port} reaches {display(path, instance)}/{pin_bit} ({cell_name})"
        candidates, reason = holding_inputs(self.design.cells[cell_name], pin_bit)
        if candidates is None:
            self.problems.append(f"{where}: {reason}")
            return
        pins = self.design.nets[module_name]["pins"][instance]
        findings = []
        for holding_pin, value in candidates:
            net = pins.get(holding_pin)
            if net is None:
                findings.append(f"{holding_pin} is not connected")
                continue
            found, reason = self.source(path, net)
            if found is None:
                findings.append(f"{holding_pin} {reason}")
                continue
            driver, inversions, passed = found
            if driver != self.scan_enable:
                findings.append(f"{holding_pin} follows port {driver}, not {self.scan_enable}")
            elif inversions % 2 != value:
                findings.append(f"{holding_pin} must be {value} to hold it off, but is "
                                f"{'!' * (inversions % 2)}{self.scan_enable} (inversion count {inversions})")
            else:
                for repeater_path in passed:
                    self.enable_repeaters[repeater_path] = True
                self.inversions[inversions] += 1
                self.endpoints[f"{pin_bit} of {cell_name}, {holding_pin} at {value}"] += 1
                self.levels[module_name] += 1
                return
        self.problems.append(f"{where}: " + "; ".join(findings))

    def trace(self, port):
        """Every load that port reaches through repeaters and hierarchy must be a held-off flop input."""
        start = self.design.net_of(self.top, port)
        pending = [((), start)]
        seen = set()
        reached = 0
        problems = len(self.problems)
        while pending:
            path, net = pending.pop()
            if (path, net) in seen:
                continue
            seen.add((path, net))
            module_name = self.module_at(path)
            nets = self.design.nets[module_name]
            drivers = nets["drivers"].get(net, [])
            if len(drivers) != 1:
                self.problems.append(f"{port} reaches {display(path, net)}, which has {len(drivers)} drivers")
            for bit, direction in nets["ports"].get(net, []):
                if direction == "input":
                    continue
                if not path:
                    self.problems.append(f"{port} reaches output port {bit}")
                    reached += 1
                    continue
                parent_path, instance = path[:-1], path[-1]
                parent = self.design.nets[self.module_at(parent_path)]
                if bit in parent["pins"][instance]:
                    pending.append((parent_path, parent["pins"][instance][bit]))
                else:
                    self.open_ends += 1
            loads = nets["loads"].get(net, [])
            if not loads and not any(direction != "input" for _, direction in nets["ports"].get(net, [])):
                self.open_ends += 1
            for load in loads:
                if load[0] == "port":
                    continue
                instance, pin_bit = load[1], load[2]
                cell_name = self.design.cell_of(module_name, instance)
                if cell_name in self.design.modules:
                    pending.append((path + (instance,), self.design.net_of(cell_name, pin_bit)))
                    continue
                kind = self.repeater_of(module_name, instance)
                if kind is not None:
                    self.repeaters[path + (instance,)] = kind[2]
                    output = nets["pins"][instance].get(kind[1])
                    if output is None:
                        self.open_ends += 1
                    else:
                        pending.append((path, output))
                    continue
                reached += 1
                self.check_endpoint(port, path, module_name, instance, pin_bit)
        if reached == 0:
            self.problems.append(f"{port} reaches no endpoint")
        elif len(self.problems) == problems:
            self.traced += 1

    def run(self):
        module = self.design.modules[self.top]
        for name in (self.scan_in, self.scan_enable):
            if module.directions.get(name) != "input":
                self.problems.append(f"{self.top} has no input port {name}")
        if self.problems:
            return
        self.ports = self.design.bits(module, ("name", self.scan_in, 0))
        for port in self.ports:
            self.trace(port)

    def report(self, lines):
        label = f"scan_func {self.top}"
        buffers = sum(1 for inverting in self.repeaters.values() if not inverting)
        inverters = len(self.repeaters) - buffers
        lines.append(f"{label}: {len(self.ports)} {self.scan_in} ports, {self.traced} traced clean")
        lines.append(f"{label}: {len(self.repeaters)} repeaters passed ({buffers} buffers, {inverters} inverters), "
                     f"open ends {self.open_ends}")
        total = sum(self.endpoints.values())
        by_level = ", ".join(f"{count} in {name}" for name, count in sorted(self.levels.items()))
        lines.append(f"{label}: {total} endpoints held off by {self.scan_enable}" + (f" ({by_level})" if total else ""))
        for kind, count in sorted(self.endpoints.items()):
            lines.append(f"{label}: {count} x {kind}")
        parities = ", ".join(f"{count} with {inversions}" for inversions, count in sorted(self.inversions.items()))
        lines.append(f"{label}: {total} hold-off pins driven from {self.scan_enable} through "
                     f"{len(self.enable_repeaters)} repeaters, inversions {parities or 'none'}")
        for problem in self.problems[:SHOWN_PROBLEMS]:
            lines.append(f"FAIL {label}: {problem}")
        if len(self.problems) > SHOWN_PROBLEMS:
            lines.append(f"FAIL {label}: {len(self.problems) - SHOWN_PROBLEMS} more problems")
        if not self.problems and (not self.ports or self.traced != len(self.ports) or total == 0):
            self.problems.append("empty result")
            lines.append(f"FAIL {label}: empty result")
        return not self.problems


def check_constraints(path, scan_enable):
    """The functional SDC must hold the scan enable at 0, since the proof rests on it."""
    if not path.is_file():
        raise CheckError(f"{path} does not exist")
    text = "\n".join(line.split("#", 1)[0] for line in path.read_text().splitlines())
    port = rf"\[get_ports\s+(?:\{{\s*{scan_enable}\s*\}}|{scan_enable})\s*\]"
    held = re.findall(rf"^\s*set_case_analysis\s+(\S+)\s+{port}", text, re.M)
    released = re.findall(rf"^\s*unset_case_analysis\s+{port}", text, re.M)
    if held != ["0"] or released:
        raise CheckError(f"{path} does not hold {scan_enable} at 0 with one set_case_analysis "
                         f"(found {held or 'none'}, {len(released)} unset)")
    return f"scan_func constraints: {path} holds {scan_enable} at 0"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlists", nargs="+", type=pathlib.Path)
    parser.add_argument("--top", action="append", required=True, help="module whose ports are traced; repeatable")
    parser.add_argument("--lib-dir", type=pathlib.Path, default=ROOT / "build" / "kit" / "asap7" / "lib" / "NLDM")
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--sdc", type=pathlib.Path, help="functional constraints that set the scan enable's case")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--summary", type=pathlib.Path)
    args = parser.parse_args()

    lines = []
    passed = False
    try:
        if args.sdc:
            lines.append(check_constraints(args.sdc, args.scan_enable))
        modules = []
        for path in args.netlists:
            if not path.is_file():
                raise CheckError(f"{path} does not exist")
            modules.extend(NetlistReader(path).modules())
        names = [module.name for module in modules]
        if len(set(names)) != len(names):
            raise CheckError(f"a module is defined twice: {sorted(names)}")
        wanted = {cell for module in modules for cell, _, _ in module.instances.values()} - set(names)
        cells = read_liberty(liberty_files(args.lib_dir, args.corner), wanted)
        missing = sorted(wanted - set(cells))
        if missing:
            raise CheckError(f"cells in no Liberty file: {' '.join(missing)}")
        design = Design(modules, cells)
        results = []
        for top in args.top:
            if top not in design.modules:
                raise CheckError(f"no module {top} in {' '.join(map(str, args.netlists))}")
            proof = Proof(design, top, args.scan_in, args.scan_enable)
            proof.run()
            results.append(proof.report(lines))
        passed = all(results)
    except CheckError as error:
        lines.append(f"FAIL scan_func: {error}")
    except (OSError, UnicodeDecodeError, ValueError, KeyError, RecursionError) as error:
        lines.append(f"FAIL scan_func: {type(error).__name__}: {error}")
    lines.append(f"PASS scan_func: {', '.join(args.top)}" if passed else "FAIL scan_func")

    for line in lines:
        print(line)
    if args.summary:
        args.summary.parent.mkdir(parents=True, exist_ok=True)
        args.summary.write_text("\n".join(lines) + "\n")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
