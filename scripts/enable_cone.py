#!/usr/bin/env python3
"""Logic of a flat netlist that only feeds the enables of clock gates held open in scan capture, and so is not observed."""

import argparse
import bisect
import collections
import re
import sys
from pathlib import Path

PHYSICAL_PATTERNS = ("*fill*", "*decap*", "*tap*", "*antenna*")
TIE_PATTERN = "*tie*"
SEQUENTIAL_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}
GATE_ROLES = {
    "clock_gate_enable_pin": "enable",
    "clock_gate_test_pin": "test",
    "clock_gate_clock_pin": "clock",
    "clock_gate_out_pin": "out",
}

COPY_SUFFIX = re.compile(r"_copy\d+$")

OBSERVE, GATE, TEST, CLOCK = 1, 2, 4, 8


class Failure(Exception):
    pass


def pattern_match(name, pattern):
    return pattern.strip("*") in name


def read_text(path, what):
    try:
        return Path(path).read_text(errors="replace")
    except OSError as error:
        raise Failure(f"cannot read {what} {path}: {error.strerror}")


# Liberty

LIB_TOKEN = re.compile(r"""
    (?P<space>[ \t\r\f]+|\\[ \t\r]*\n|\n)
  | (?P<comment>/\*.*?\*/)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<punct>[(){}:;,])
  | (?P<word>[^\s(){}:;,"\\]+)
  | (?P<bad>.)
""", re.S | re.X)


class Group:
    __slots__ = ("kind", "args", "attrs", "groups", "line")

    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []
        self.line = line


def liberty_tokens(path):
    text = read_text(path, "Liberty file")
    tokens = []
    line = 1
    for match in LIB_TOKEN.finditer(text):
        kind = match.lastgroup
        value = match.group()
        if kind == "bad":
            raise Failure(f"{path}:{line}: cannot read {value!r}")
        if kind in ("word", "punct"):
            tokens.append((kind, value, line))
        elif kind == "string":
            tokens.append((kind, value[1:-1], line))
        line += value.count("\n")
    return tokens


def parse_liberty(path):
    tokens = liberty_tokens(path)
    count = len(tokens)
    root = Group("", [], 0)
    stack = [root]
    i = 0

    def where(index):
        return f"{path}:{tokens[min(index, count - 1)][2]}"

    while i < count:
        kind, value, line = tokens[i]
        if kind == "punct" and value == "}":
            if len(stack) == 1:
                raise Failure(f"{where(i)}: unbalanced }}")
            stack.pop()
            i += 1
            continue
        if kind == "punct" and value == ";":
            i += 1
            continue
        if kind not in ("word", "string") or i + 1 >= count:
            raise Failure(f"{where(i)}: unexpected {value!r}")
        following = tokens[i + 1][1]

        # simple attribute, the value ends at ; or at the end of the line
        if following == ":":
            j = i + 2
            parts = []
            while j < count and tokens[j][1] not in (";", "}") and tokens[j][2] == line:
                parts.append(tokens[j][1])
                j += 1
            if not parts:
                raise Failure(f"{where(i)}: attribute {value} has no value")
            stack[-1].attrs[value] = " ".join(parts)
            i = j + 1 if j < count and tokens[j][1] == ";" else j
            continue

        # group or complex attribute
        if following != "(":
            raise Failure(f"{where(i)}: cannot read statement starting with {value!r}")
        j = i + 2
        args = []
        current = []
        while j < count and tokens[j][1] != ")":
            if tokens[j][1] == ",":
                args.append(" ".join(current))
                current = []
            elif tokens[j][1] in ("(", "{", "}"):
                raise Failure(f"{where(j)}: unexpected {tokens[j][1]!r} in the arguments of {value}")
            else:
                current.append(tokens[j][1])
            j += 1
        if j >= count:
            raise Failure(f"{where(i)}: arguments of {value} are not closed")
        if current or args:
            args.append(" ".join(current))
        j += 1
        if j < count and tokens[j][1] == "{":
            group = Group(value, args, line)
            stack[-1].groups.append(group)
            stack.append(group)
            j += 1
        else:
            stack[-1].attrs.setdefault(value, args)
        i = j
    if len(stack) != 1:
        raise Failure(f"{path}: group {stack[-1].kind} from line {stack[-1].line} is not closed")
    libraries = [group for group in root.groups if group.kind == "library"]
    if not libraries:
        raise Failure(f"{path}: no library group")
    return libraries


def is_true(value):
    return isinstance(value, str) and value.strip('"').lower() == "true"


class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.widths = {}
        self.power_pins = set()
        self.clock_pins = set()
        self.roles = {}
        self.kind = "combinational"
        self.functions = {}
        self.problem = None

    def signal_pins(self):
        return [pin for pin, direction in self.pins.items() if direction in ("input", "output")]


def add_pin(cell, name, direction, where):
    if not direction:
        cell.problem = f"pin {name} has no direction ({where})"
        return
    cell.pins[name] = direction


def read_cell(group, path, types):
    cell = Cell(group.args[0], path)
    types = dict(types)
    sequential = memory = False
    expressions = []
    for child in group.groups:
        where = f"{path}:{child.line}"
        if child.kind == "pin":
            for name in child.args:
                add_pin(cell, name, child.attrs.get("direction"), where)
                if "function" in child.attrs:
                    cell.functions[name] = child.attrs["function"]
                if is_true(child.attrs.get("clock")):
                    cell.clock_pins.add(name)
                for attribute, role in GATE_ROLES.items():
                    if is_true(child.attrs.get(attribute)):
                        cell.roles.setdefault(role, []).append(name)
        elif child.kind == "bus":
            name = child.args[0]
            direction = child.attrs.get("direction")
            for bit in child.groups:
                if bit.kind == "pin" and not direction:
                    direction = bit.attrs.get("direction")
            add_pin(cell, name, direction, where)
            cell.widths[name] = child.attrs.get("bus_type")
            if is_true(child.attrs.get("clock")):
                cell.clock_pins.add(name)
        elif child.kind == "pg_pin":
            cell.power_pins.update(child.args)
        elif child.kind == "bundle":
            cell.problem = f"bundle pins are not supported ({where})"
        elif child.kind == "type":
            types[child.args[0]] = child.attrs.get("bit_width")
        elif child.kind in SEQUENTIAL_GROUPS:
            sequential = True
            for attribute in ("clocked_on", "clocked_on_also", "enable", "enable_also"):
                if attribute in child.attrs:
                    expressions.append(child.attrs[attribute])
        elif child.kind == "memory":
            memory = True

    # clock pins named only in the ff or latch group
    for expression in expressions:
        for word in re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", expression):
            if word in cell.pins:
                cell.clock_pins.add(word)

    for name, bus_type in list(cell.widths.items()):
        width = types.get(bus_type)
        cell.widths[name] = int(width) if width and width.isdigit() else None

    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "clock_gate"
        for role in ("enable", "clock", "out"):
            if len(cell.roles.get(role, [])) != 1:
                cell.problem = f"clock gate without exactly one {role} pin ({path}:{group.line})"
    elif memory:
        cell.kind = "memory"
    elif sequential:
        cell.kind = "sequential"
    elif any(pattern_match(cell.name, pattern) for pattern in PHYSICAL_PATTERNS):
        cell.kind = "physical"
    elif pattern_match(cell.name, TIE_PATTERN):
        cell.kind = "tie"
    return cell


def load_libraries(paths):
    cells = {}
    for path in paths:
        for library in parse_liberty(path):
            types = {group.args[0]: group.attrs.get("bit_width")
                     for group in library.groups if group.kind == "type" and group.args}
            for group in library.groups:
                if group.kind != "cell":
                    continue
                if not group.args:
                    raise Failure(f"{path}:{group.line}: cell without a name")
                cell = read_cell(group, path, types)
                known = cells.get(cell.name)
                if known and (known.pins != cell.pins or known.kind != cell.kind):
                    raise Failure(f"cell {cell.name} differs between {known.source} and {path}")
                cells.setdefault(cell.name, cell)
    if not cells:
        raise Failure("the Liberty files define no cells")
    return cells


# Netlist

NET_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<const>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{}.,;:=#])
  | (?P<bad>.)
""", re.S | re.X)

PLAIN_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*\Z")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
CONSTANT_BITS = {"0": "1'b0", "1": "1'b1"}


class Lexer:
    def __init__(self, path):
        self.path = path
        self.text = read_text(path, "netlist")
        self.lines = [0] + [match.end() for match in re.finditer("\n", self.text)]
        self.tokens = self.scan()
        self.kind, self.value, self.position = next(self.tokens)

    def scan(self):
        for match in NET_TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "bad":
                raise Failure(f"{self.where(match.start())}: cannot read {match.group()!r}")
            yield kind, match.group(), match.start()
        yield "end", "", len(self.text)

    def line(self, position=None):
        return bisect.bisect_right(self.lines, self.position if position is None else position)

    def where(self, position=None):
        number = self.line(position)
        start = self.lines[number - 1]
        end = self.text.find("\n", start)
        text = self.text[start:end if end >= 0 else len(self.text)].strip()
        return f"{self.path}:{number}: {text[:100]!r}"

    def error(self, message, position=None):
        raise Failure(f"{self.where(position)}: {message}")

    def take(self):
        token = (self.kind, self.value, self.position)
        self.kind, self.value, self.position = next(self.tokens)
        return token

    def expect(self, value):
        if self.value != value:
            self.error(f"expected {value!r}, found {self.value or 'end of file'!r}")
        return self.take()

    def identifier(self):
        if self.kind not in ("name", "escaped"):
            self.error(f"expected a name, found {self.value or 'end of file'!r}")
        return normal_name(self.take()[1])

    def number(self):
        if self.kind != "number":
            self.error(f"expected a number, found {self.value!r}")
        return int(self.take()[1])


def normal_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if PLAIN_NAME.match(body) else token
    return token


def bit_key(name, index):
    return f"{name} [{index}]" if name.startswith("\\") else f"{name}[{index}]"


def constant_bits(token, lexer):
    size, _, rest = token.replace(" ", "").partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join("xxxx" if d in "xz?" else format(int(d, 16), "04b") for d in digits)
    elif base == "o":
        bits = "".join("xxx" if d in "xz?" else format(int(d, 8), "03b") for d in digits)
    else:
        if not digits.isdigit():
            lexer.error(f"cannot read constant {token}")
        bits = format(int(digits), "b")
    width = int(size) if size else len(bits)
    bits = bits[-width:].rjust(width, "0")
    return [CONSTANT_BITS.get(bit, "1'bx") for bit in bits]


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.widths = {}
        self.net_ids = {}
        self.net_names = []
        self.parent = []
        self.instances = []
        for key in ("1'b0", "1'b1", "1'bx"):
            self.net(key)
        self.parse(Lexer(path))

    def net(self, key):
        index = self.net_ids.get(key)
        if index is None:
            index = len(self.net_names)
            self.net_ids[key] = index
            self.net_names.append(key)
            self.parent.append(index)
        return index

    def find(self, index):
        parent = self.parent
        root = index
        while parent[root] != root:
            root = parent[root]
        while parent[index] != root:
            parent[index], index = root, parent[index]
        return root

    def declare(self, lexer, kind, name, span, position):
        known = self.widths.get(name)
        if known is not None and known != span:
            lexer.error(f"{name} is declared with two different ranges", position)
        self.widths[name] = span
        if kind in ("input", "output", "inout"):
            if name not in self.port_names:
                lexer.error(f"{name} is declared as {kind} but is not a port of {self.module}", position)
            self.ports[name] = kind
        for key in self.bits_of(name, span):
            index = self.net(key)
            if kind in ("supply0", "supply1"):
                self.parent[self.find(index)] = self.find(self.net("1'b0" if kind == "supply0" else "1'b1"))

    @staticmethod
    def bits_of(name, span):
        if span is None:
            return [name]
        high, low = span
        step = -1 if high >= low else 1
        return [bit_key(name, i) for i in range(high, low + step, step)]

    def span(self, lexer):
        if lexer.value != "[":
            return None
        lexer.take()
        high = lexer.number()
        lexer.expect(":")
        low = lexer.number()
        lexer.expect("]")
        return high, low

    def expression(self, lexer):
        position = lexer.position
        if lexer.value == "{":
            lexer.take()
            bits = []
            while True:
                if lexer.kind == "number":
                    lexer.error("replication is not supported")
                bits.extend(self.expression(lexer))
                if lexer.value == "}":
                    lexer.take()
                    return bits
                lexer.expect(",")
        if lexer.kind == "const":
            return [self.net(key) for key in constant_bits(lexer.take()[1], lexer)]
        if lexer.kind not in ("name", "escaped"):
            lexer.error(f"cannot read the connection {lexer.value!r}")
        name = lexer.identifier()
        if name not in self.widths:
            lexer.error(f"net {name} is not declared", position)
        width = self.widths[name]
        if lexer.value != "[":
            return [self.net_ids[key] for key in self.bits_of(name, width)]
        if width is None:
            lexer.error(f"bit select on scalar net {name}", position)
        lexer.take()
        high = lexer.number()
        low = high
        if lexer.value == ":":
            lexer.take()
            low = lexer.number()
        lexer.expect("]")
        bits = self.bits_of(name, (high, low))
        for key in bits:
            if key not in self.net_ids:
                lexer.error(f"{key} is outside the range of {name}", position)
        return [self.net_ids[key] for key in bits]

    def parse(self, lexer):
        if lexer.value != "module":
            lexer.error("expected a module")
        lexer.take()
        self.module = lexer.identifier()
        self.port_names = set()
        order = []
        if lexer.value == "(":
            lexer.take()
            while lexer.value != ")":
                if lexer.value in DECLARATIONS:
                    lexer.error("port declarations in the module header are not supported")
                order.append(lexer.identifier())
                if lexer.value == ",":
                    lexer.take()
                elif lexer.value != ")":
                    lexer.error(f"unexpected {lexer.value!r} in the port list")
            lexer.take()
        self.port_names.update(order)
        lexer.expect(";")

        while lexer.value != "endmodule":
            position = lexer.position
            if lexer.kind == "end":
                lexer.error("module is not closed by endmodule")
            if lexer.kind != "name" and lexer.kind != "escaped":
                lexer.error(f"cannot read statement starting with {lexer.value!r}")
            word = lexer.value
            if word in DECLARATIONS:
                self.declaration(lexer)
            elif word == "assign":
                self.assignment(lexer)
            elif lexer.kind == "name" and word in ("module", "reg", "always", "initial", "generate",
                                                   "parameter", "localparam", "function", "task",
                                                   "specify", "defparam", "integer", "genvar"):
                lexer.error(f"{word} is not part of a structural netlist")
            else:
                self.instance(lexer, position)
        lexer.take()
        if lexer.kind != "end":
            lexer.error("only one module is expected in a flat netlist")
        missing = [name for name in order if name not in self.ports]
        if missing:
            raise Failure(f"{self.path}: port {missing[0]} has no direction")

    def declaration(self, lexer):
        kind = lexer.take()[1]
        if kind in ("input", "output", "inout") and lexer.value in ("wire", "tri"):
            lexer.take()
        if lexer.value == "signed":
            lexer.take()
        span = self.span(lexer)
        while True:
            position = lexer.position
            self.declare(lexer, kind, lexer.identifier(), span, position)
            if lexer.value == "=":
                lexer.error("net declaration assignments are not supported")
            if lexer.value == ";":
                lexer.take()
                return
            lexer.expect(",")

    def assignment(self, lexer):
        lexer.take()
        while True:
            position = lexer.position
            left = self.expression(lexer)
            lexer.expect("=")
            right = self.expression(lexer)
            if len(left) != len(right):
                lexer.error(f"assign of {len(right)} bits to {len(left)} bits", position)
            for target, source in zip(left, right):
                a, b = self.find(target), self.find(source)
                if a != b:
                    # keep a constant as the root so it stays recognisable
                    if b < 3:
                        a, b = b, a
                    if a < 3 and b < 3:
                        lexer.error("assign joins two different constants", position)
                    self.parent[b] = a
            if lexer.value == ";":
                lexer.take()
                return
            lexer.expect(",")

    def instance(self, lexer, position):
        cell = lexer.identifier()
        if lexer.value == "#":
            lexer.error("parameterised instances are not supported")
        while True:
            name = lexer.identifier()
            if lexer.value == "[":
                lexer.error("instance arrays are not supported")
            line = lexer.line(position)
            lexer.expect("(")
            connections = []
            while lexer.value != ")":
                if lexer.value != ".":
                    lexer.error(f"only named connections are supported, found {lexer.value!r}")
                lexer.take()
                pin_position = lexer.position
                pin = lexer.identifier()
                if any(pin == known for known, _ in connections):
                    lexer.error(f"pin {pin} of {name} is connected twice", pin_position)
                lexer.expect("(")
                bits = [] if lexer.value == ")" else self.expression(lexer)
                lexer.expect(")")
                connections.append((pin, bits))
                if lexer.value == ",":
                    lexer.take()
                elif lexer.value != ")":
                    lexer.error(f"unexpected {lexer.value!r} in the connections of {name}")
            lexer.take()
            self.instances.append((name, cell, line, connections))
            if lexer.value == ";":
                lexer.take()
                return
            lexer.expect(",")


# Analysis

def single_input_sense(cell):
    """0 for a buffer, 1 for an inverter, None for anything else, from the Liberty function."""
    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1 or outputs[0] not in cell.functions:
        return None
    function = re.sub(r"[\s()]", "", cell.functions[outputs[0]])
    if function == inputs[0]:
        return 0
    if function in ("!" + inputs[0], inputs[0] + "'"):
        return 1
    return None


def hierarchy(name, levels=2):
    parts = name.split(".")[:-1]
    return ".".join(parts[:levels]) if parts else "(top level)"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f} %"


class Analysis:
    def __init__(self, netlist, cells, scan_enable):
        self.netlist = netlist
        self.cells = cells
        self.names = []
        self.masters = []
        self.inputs = []
        self.outputs = []
        self.drivers = collections.defaultdict(list)
        self.sinks = collections.defaultdict(list)
        self.port_sinks = set()
        self.gate_pins = []
        self.test_pins = []
        self.build()
        self.scan_enable = scan_enable
        self.following = self.capture_gates()
        self.mask = self.propagate()

    def build(self):
        netlist = self.netlist
        find = netlist.find
        unknown = collections.OrderedDict()
        for name, cell_name, line, _ in netlist.instances:
            if cell_name not in self.cells:
                unknown.setdefault(cell_name, (name, line))
        if unknown:
            cell_name, (name, line) = next(iter(unknown.items()))
            more = f" and {len(unknown) - 1} other unknown cells" if len(unknown) > 1 else ""
            raise Failure(f"{netlist.path}:{line}: instance {name} of cell {cell_name}, "
                          f"which no Liberty file defines{more}")

        for index, (name, cell_name, line, connections) in enumerate(netlist.instances):
            cell = self.cells[cell_name]
            if cell.problem and cell.kind != "physical":
                raise Failure(f"{netlist.path}:{line}: cell {cell_name} of {name} cannot be used: {cell.problem}")
            self.names.append(name.lstrip("\\"))
            self.masters.append(cell)
            inputs = []
            outputs = []
            roles = {pin: role for role, pins in cell.roles.items() for pin in pins}
            for pin, bits in connections:
                direction = cell.pins.get(pin)
                if direction is None:
                    if pin in cell.power_pins:
                        continue
                    raise Failure(f"{netlist.path}:{line}: cell {cell_name} has no pin {pin} (instance {name})")
                width = cell.widths.get(pin)
                if bits and width and len(bits) != width:
                    raise Failure(f"{netlist.path}:{line}: {len(bits)} bits on the {width}-bit pin {pin} of {name}")
                if direction == "inout" and bits:
                    raise Failure(f"{netlist.path}:{line}: inout pin {pin} of {name} is not supported")
                for bit in bits:
                    net = find(bit)
                    if direction == "output":
                        self.drivers[net].append(index)
                        outputs.append(net)
                    elif direction == "input":
                        self.sinks[net].append((index, pin))
                        inputs.append(net)
                        if cell.kind == "clock_gate" and roles.get(pin) == "enable":
                            self.gate_pins.append((index, net))
                        elif cell.kind == "clock_gate" and roles.get(pin) == "test":
                            self.test_pins.append((index, net))
            self.inputs.append(inputs)
            self.outputs.append(outputs)

        # module ports
        self.port_drivers = set()
        for port, kind in netlist.ports.items():
            for key in netlist.bits_of(port, netlist.widths[port]):
                net = find(netlist.net_ids[key])
                if kind in ("input", "inout"):
                    self.port_drivers.add(net)
                if kind in ("output", "inout"):
                    self.port_sinks.add(net)

        for net, drivers in self.drivers.items():
            count = len(drivers) + (net in self.port_drivers) + (net < 3)
            if count > 1:
                names = ", ".join(self.names[i] for i in drivers[:3])
                raise Failure(f"net {netlist.net_names[net]} has {count} drivers ({names})")

    def clocks_flops(self, index):
        """True where a gate's output reaches a flop's clock pin through buffers, inverters and gates."""
        pending = list(self.outputs[index])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for sink, pin in self.sinks.get(net, ()):
                cell = self.masters[sink]
                if cell.kind == "sequential" and pin in cell.clock_pins:
                    return True
                if cell.kind == "clock_gate" and pin in cell.roles["clock"]:
                    pending.extend(self.outputs[sink])
                elif cell.kind == "combinational" and single_input_sense(cell) is not None:
                    pending.extend(self.outputs[sink])
        return False

    def capture_gates(self):
        """Gates whose test pin is the scan enable, which is low in capture, and that clock flops."""
        if self.netlist.ports.get(self.scan_enable) not in ("input", "inout"):
            raise Failure(f"{self.netlist.path}: no input port {self.scan_enable} (--scan-enable)")
        source = f"port {self.scan_enable}"
        return {index for index, net in self.test_pins
                if self.test_source(net) == source and self.clocks_flops(index)}

    def endpoint(self, index, pin):
        cell = self.masters[index]

        # A gate whose test pin is held high in scan capture is open there, so the
        # value on its GATE pin is never seen. A gate whose test pin is the scan
        # enable follows GATE in capture, and its registers hold or load by it. A
        # stuck test pin of such a gate shows in capture (stuck high) or in shift
        # (stuck low, with the enable low), so both pins observe.
        if cell.kind == "clock_gate":
            role = next((role for role, pins in cell.roles.items() if pin in pins), None)
            if index in self.following and role in ("enable", "test"):
                return OBSERVE
            return {"enable": GATE, "test": TEST, "clock": CLOCK}.get(role, OBSERVE)
        if cell.kind in ("sequential", "memory"):
            return CLOCK if pin in cell.clock_pins else OBSERVE
        return 0

    def propagate(self):
        combinational = [cell.kind in ("combinational", "tie") for cell in self.masters]
        mask = [0] * len(self.masters)
        seeds = collections.defaultdict(set)
        for net, sinks in self.sinks.items():
            for index, pin in sinks:
                kind = self.endpoint(index, pin)
                if kind:
                    seeds[kind].add(net)
        seeds[OBSERVE].update(self.port_sinks)

        # reverse walk per endpoint kind, through combinational cells only
        for kind, nets in seeds.items():
            stack = list(nets)
            while stack:
                net = stack.pop()
                for index in self.drivers.get(net, ()):
                    if combinational[index] and not mask[index] & kind:
                        mask[index] |= kind
                        stack.extend(self.inputs[index])
        return mask

    def cone(self, net, enable_only):
        members = set()
        stack = [net]
        while stack:
            for index in self.drivers.get(stack.pop(), ()):
                if index in enable_only and index not in members:
                    members.add(index)
                    stack.extend(self.inputs[index])
        return members

    def test_source(self, net):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.port_drivers:
                name = self.netlist.net_names[net]
                return f"port {name}" + (" inverted" if inversions % 2 else "")
            if net < 3:
                return f"constant {self.netlist.net_names[net]}"
            drivers = self.drivers.get(net)
            if not drivers:
                return "undriven net"
            index = drivers[0]
            cell = self.masters[index]
            sense = single_input_sense(cell)
            if cell.kind != "combinational" or sense is None or len(self.inputs[index]) != 1:
                return f"logic ({cell.name})"
            inversions += sense
            net = self.inputs[index][0]
        return "loop"

    def report(self, library_paths):
        netlist = self.netlist
        masters = self.masters
        mask = self.mask
        lines = []
        out = lines.append

        kinds = collections.Counter(cell.kind for cell in masters)
        gates = [i for i, cell in enumerate(masters) if cell.kind == "clock_gate"]
        if not gates:
            raise Failure("no clock gate instances in the netlist (no Liberty cell with clock_gating_integrated_cell)")
        combinational = [i for i, cell in enumerate(masters) if cell.kind == "combinational"]

        groups = collections.defaultdict(list)
        for index in combinational:
            value = mask[index]
            if value & OBSERVE:
                groups["observed"].append(index)
            elif value == GATE:
                groups["enable"].append(index)
            elif value == CLOCK:
                groups["clock"].append(index)
            elif value == TEST:
                groups["test"].append(index)
            elif value == 0:
                groups["dangling"].append(index)
            else:
                groups["mixed"].append(index)
        logic = len(combinational) - len(groups["clock"])
        if logic <= 0:
            raise Failure("no combinational logic cells found, the share cannot be computed")
        enable = groups["enable"]
        enable_set = set(enable)

        def pins(indices):
            return sum(len(masters[i].signal_pins()) for i in indices)

        enable_pins = pins(enable)
        logic_pins = pins(combinational) - pins(groups["clock"])
        gate_pins = len(self.gate_pins)
        unobserved_pins = sum(1 for index, _ in self.gate_pins if index not in self.following)
        faults = 2 * enable_pins + 2 * unobserved_pins
        gate_cells = sorted({masters[i].name for i in gates})
        enable_nets = collections.defaultdict(list)
        for index, net in self.gate_pins:
            enable_nets[net].append(index)

        out(f"netlist: {netlist.path} (module {netlist.module})")
        out(f"liberty files: {len(library_paths)}")
        out(f"instances: {len(masters)}")
        out("")
        out("Clock gates")
        out(f"clock gate instances: {len(gates)} ({', '.join(gate_cells)})")
        out(f"GATE pins: {gate_pins} on {len(enable_nets)} enable nets")
        tied = sum(len(enable_nets[net]) for net in enable_nets if net < 3)
        out(f"GATE pins tied to a constant: {tied}")
        undriven = sum(len(enable_nets[net]) for net in enable_nets
                       if net >= 3 and net not in self.port_drivers and not self.drivers.get(net))
        out(f"GATE pins without a driver: {undriven}")
        sources = collections.Counter(self.test_source(net) for _, net in self.test_pins)
        out(f"test pins (SCE): {len(self.test_pins)}")
        for source, count in sorted(sources.items(), key=lambda item: (-item[1], item[0])):
            out(f"  driven from {source}: {count}")
        out(f"gates that follow GATE in scan capture (test pin on port {self.scan_enable}, clocking flops): "
            f"{len(self.following)}")
        out(f"GATE pins not observed in scan capture: {unobserved_pins}")
        out("")

        out("Cells")
        out(f"sequential cells: {kinds['sequential']}")
        out(f"memory macros: {kinds['memory']}")
        out(f"physical cells (not analysed, names matching {' '.join(PHYSICAL_PATTERNS)}): {kinds['physical']}")
        out(f"tie cells (constant sources, names matching {TIE_PATTERN}): {kinds['tie']}")
        out(f"combinational cells: {len(combinational)}")
        out(f"  clock network (reach only clock pins): {len(groups['clock'])}")
        out(f"  logic cells: {logic}")
        out(f"    observed in scan capture: {len(groups['observed'])}")
        shared = sum(1 for i in groups["observed"] if mask[i] & GATE)
        out(f"      of which also reach GATE pins: {shared}")
        out(f"    enable-only (reach only GATE pins): {len(enable)}")
        out(f"    test enable tree (reach only SCE pins): {len(groups['test'])}")
        out(f"    dangling (reach no endpoint): {len(groups['dangling'])}")
        out(f"    mixed without an observing endpoint: {len(groups['mixed'])}")
        out("")

        out("Enable-only logic")
        out(f"enable-only cells: {len(enable)}")
        out(f"share of logic cells: {percent(len(enable), logic)}")
        out(f"enable-only cell pins: {enable_pins}")
        out(f"share of logic cell pins: {percent(enable_pins, logic_pins)}")
        out(f"uncollapsed stuck-at faults: {faults} (2 x {enable_pins} cell pins + 2 x {unobserved_pins} GATE pins)")
        out("")

        out("Enable-only cells by cell")
        by_cell = collections.Counter(masters[i].name for i in enable)
        for name, count in sorted(by_cell.items(), key=lambda item: (-item[1], item[0])):
            out(f"  {name:<24} {count:>7}")
        out("")

        out("Enable-only cells by instance name prefix")
        by_prefix = collections.Counter(hierarchy(self.names[i]) for i in enable)
        prefix_pins = collections.Counter()
        for i in enable:
            prefix_pins[hierarchy(self.names[i])] += len(masters[i].signal_pins())
        out(f"  {'prefix':<36} {'cells':>7} {'pins':>7}")
        for name, count in sorted(by_prefix.items(), key=lambda item: (-item[1], item[0])):
            out(f"  {name:<36} {count:>7} {prefix_pins[name]:>7}")
        out("")

        # cones per RTL gate, the union over its layout copies and their enable nets
        fed = collections.defaultdict(set)
        rtl_gates = collections.defaultdict(lambda: [set(), set(), 0])
        for net, indices in enable_nets.items():
            members = self.cone(net, enable_set)
            for i in indices:
                name = self.names[i]
                for member in members:
                    fed[member].add(hierarchy(name))
                gate = rtl_gates[COPY_SUFFIX.sub("", name)]
                gate[0].update(members)
                gate[1].add(net)
                gate[2] += 1
        cones = [(len(members), pins(members), name, leaves, len(nets))
                 for name, (members, nets, leaves) in rtl_gates.items()]

        out("Enable-only cells by the gates they feed")
        by_gate = collections.Counter()
        for i in enable:
            prefixes = fed.get(i, set())
            by_gate[next(iter(prefixes)) if len(prefixes) == 1 else f"(feeds {len(prefixes)} groups)"] += 1
        out(f"  {'gate prefix':<36} {'cells':>7}")
        for name, count in sorted(by_gate.items(), key=lambda item: (-item[1], item[0])):
            out(f"  {name:<36} {count:>7}")
        out("")

        empty = sum(1 for cone in cones if cone[0] == 0)
        out("Largest enable-only cones")
        out(f"RTL gates (leaf gates with the copy suffix removed): {len(cones)}")
        out(f"RTL gates without enable-only logic: {empty}")
        out(f"  {'RTL gate':<56} {'leaf gates':>10} {'nets':>5} {'cells':>6} {'pins':>6}")
        for size, count, name, leaves, nets in sorted(cones, key=lambda cone: (-cone[0], -cone[1], cone[2]))[:10]:
            if size == 0:
                break
            out(f"  {name:<56} {leaves:>10} {nets:>5} {size:>6} {count:>6}")

        if groups["dangling"]:
            out("")
            out("Dangling cells")
            for i in sorted(groups["dangling"], key=lambda i: self.names[i])[:20]:
                out(f"  {self.names[i]} ({masters[i].name})")
            if len(groups["dangling"]) > 20:
                out(f"  and {len(groups['dangling']) - 20} more")
        if groups["mixed"]:
            out("")
            out("Mixed cells")
            labels = {GATE: "GATE", TEST: "SCE", CLOCK: "clock"}
            for i in sorted(groups["mixed"], key=lambda i: self.names[i])[:20]:
                reach = "+".join(label for bit, label in labels.items() if mask[i] & bit)
                out(f"  {self.names[i]} ({masters[i].name}) reaches {reach}")
            if len(groups["mixed"]) > 20:
                out(f"  and {len(groups['mixed']) - 20} more")
        return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat structural Verilog netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat as needed)")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--scan-enable", default="scan_en",
                        help="port that is high in scan shift and low in capture (default scan_en)")
    args = parser.parse_args()

    try:
        cells = load_libraries(args.lib)
        netlist = Netlist(args.netlist)
        lines = Analysis(netlist, cells, args.scan_enable).report(args.lib)
    except Failure as error:
        print(f"enable_cone: error: {error}", file=sys.stderr)
        return 1

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        try:
            Path(args.out).write_text(text)
        except OSError as error:
            print(f"enable_cone: error: cannot write {args.out}: {error.strerror}", file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
