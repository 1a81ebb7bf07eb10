#!/usr/bin/env python3
"""Asynchronous resets that reach the coefficient banks' macro pins or their reset-less interface registers."""

import argparse
import collections
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from enable_cone import Failure, Netlist, is_true, parse_liberty, pattern_match  # noqa: E402

PHYSICAL_PATTERNS = ("*fill*", "*decap*", "*tap*", "*antenna*")
MAX_INPUTS = 12


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<const>[01])|(?P<op>[!'()&*|+^]))")


class Expression:
    """A Liberty function compiled to a Python predicate over a dict of pin values."""

    def __init__(self, text, where):
        self.text = text
        self.where = where
        self.tokens = self.lex(text)
        self.index = 0
        self.names = set()
        body = self.or_term()
        if self.index != len(self.tokens):
            raise Failure(f"{where}: cannot read function {text!r}")
        self.code = compile(body, where, "eval")

    def lex(self, text):
        tokens = []
        position = 0
        text = text.strip().strip('"')
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match or match.end() == position:
                if text[position:].strip() == "":
                    break
                raise Failure(f"{self.where}: cannot read function {text!r}")
            kind = match.lastgroup
            tokens.append((kind, match.group(kind)))
            position = match.end()
        return tokens

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else (None, None)

    def or_term(self):
        parts = [self.and_term()]
        while self.peek()[1] in ("|", "+"):
            self.index += 1
            parts.append(self.and_term())
        return "(" + " | ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def and_term(self):
        parts = [self.xor_term()]
        while True:
            kind, value = self.peek()
            if value in ("&", "*"):
                self.index += 1
            elif not (kind in ("name", "const") or value in ("!", "(")):
                break
            parts.append(self.xor_term())
        return "(" + " & ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def xor_term(self):
        parts = [self.unary()]
        while self.peek()[1] == "^":
            self.index += 1
            parts.append(self.unary())
        return "(" + " ^ ".join(parts) + ")" if len(parts) > 1 else parts[0]

    def unary(self):
        kind, value = self.peek()
        if value == "!":
            self.index += 1
            return f"(1 - {self.unary()})"
        if value == "(":
            self.index += 1
            body = self.or_term()
            if self.peek()[1] != ")":
                raise Failure(f"{self.where}: unbalanced parentheses in {self.text!r}")
            self.index += 1
        elif kind == "name":
            self.index += 1
            self.names.add(value)
            body = f"v[{value!r}]"
        elif kind == "const":
            self.index += 1
            body = value
        else:
            raise Failure(f"{self.where}: cannot read function {self.text!r}")
        while self.peek()[1] == "'":
            self.index += 1
            body = f"(1 - {body})"
        return body

    def __call__(self, values):
        return eval(self.code, {}, {"v": values})


def constant_value(expression, constants):
    """The value of an expression for every assignment of its free names, or None."""
    free = sorted(name for name in expression.names if name not in constants)
    seen = set()
    values = dict(constants)
    for bits in itertools.product((0, 1), repeat=len(free)):
        values.update(zip(free, bits))
        seen.add(expression(values))
        if len(seen) > 1:
            return None
    return seen.pop()


def sensitized(expression, constants):
    """Names whose change can change the expression, with the others free or held at their constants."""
    free = sorted(name for name in expression.names if name not in constants)
    found = set()
    values = dict(constants)
    for name in free:
        others = [other for other in free if other != name]
        for bits in itertools.product((0, 1), repeat=len(others)):
            values.update(zip(others, bits))
            values[name] = 0
            low = expression(values)
            values[name] = 1
            if expression(values) != low:
                found.add(name)
                break
    return found


# Cells

class Cell:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.pins = {}
        self.widths = {}
        self.power_pins = set()
        self.clock_pins = set()
        self.functions = {}
        self.roles = {}
        self.kind = None
        self.asynchronous = []
        self.data = []
        self.problem = None
        self.cache = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]


GATE_ROLES = {"clock_gate_enable_pin": "enable", "clock_gate_test_pin": "test",
              "clock_gate_clock_pin": "clock", "clock_gate_out_pin": "out"}


def read_cell(group, path, types):
    cell = Cell(group.args[0], path)
    where = f"{path}:{group.line} (cell {cell.name})"
    types = dict(types)
    storage = []
    statetable = memory = False
    for child in group.groups:
        if child.kind == "pin":
            direction = child.attrs.get("direction")
            for name in child.args:
                if direction not in ("input", "output", "internal", "inout"):
                    cell.problem = f"pin {name} has no direction"
                    continue
                if direction != "internal":
                    cell.pins[name] = direction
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
            if direction not in ("input", "output", "inout"):
                cell.problem = f"bus {name} has no direction"
                continue
            cell.pins[name] = direction
            cell.widths[name] = child.attrs.get("bus_type")
            if is_true(child.attrs.get("clock")):
                cell.clock_pins.add(name)
        elif child.kind == "pg_pin":
            cell.power_pins.update(child.args)
        elif child.kind == "type" and child.args:
            types[child.args[0]] = child.attrs.get("bit_width")
        elif child.kind in ("ff", "latch"):
            storage.append(child)
        elif child.kind in ("ff_bank", "latch_bank"):
            cell.problem = f"{child.kind} groups are not supported"
        elif child.kind == "statetable":
            statetable = True
        elif child.kind == "bundle":
            cell.problem = "bundle pins are not supported"
        elif child.kind == "memory":
            memory = True

    for name, bus_type in list(cell.widths.items()):
        width = types.get(bus_type)
        cell.widths[name] = int(width) if width and width.isdigit() else None

    try:
        classify(cell, group, storage, statetable, memory, where)
    except Failure as error:
        cell.problem = str(error)
    return cell


def classify(cell, group, storage, statetable, memory, where):
    inputs = set(cell.inputs())
    if "clock_gating_integrated_cell" in group.attrs:
        cell.kind = "clock_gate"
        for role in ("enable", "clock", "out"):
            if len(cell.roles.get(role, [])) != 1:
                raise Failure(f"clock gate without exactly one {role} pin ({where})")
        return
    if memory:
        cell.kind = "memory"
        return
    if any(pattern_match(cell.name, pattern) for pattern in PHYSICAL_PATTERNS):
        cell.kind = "physical"
        return
    if statetable and not storage:
        raise Failure(f"state table outside a clock gate ({where})")
    if len(storage) > 1:
        raise Failure(f"more than one ff or latch group ({where})")

    if storage:
        group_ = storage[0]
        state = set(group_.args)
        cell.kind = "flop" if group_.kind == "ff" else "latch"
        clocks = ("clocked_on", "clocked_on_also") if cell.kind == "flop" else ("enable", "enable_also")
        datas = ("next_state",) if cell.kind == "flop" else ("data_in",)
        for attribute in ("clear", "preset"):
            if attribute in group_.attrs:
                cell.asynchronous.append(Expression(group_.attrs[attribute], f"{where} {attribute}"))
        for attribute in clocks:
            if attribute in group_.attrs:
                expression = Expression(group_.attrs[attribute], f"{where} {attribute}")
                cell.clock_pins.update(expression.names)
                if cell.kind == "latch":
                    cell.data.append(expression)
        for attribute in datas:
            if attribute in group_.attrs:
                cell.data.append(Expression(group_.attrs[attribute], f"{where} {attribute}"))
        if not cell.data:
            raise Failure(f"{group_.kind} group without {datas[0]} ({where})")
        for expression in cell.asynchronous + cell.data:
            unknown = expression.names - inputs - state
            if unknown:
                raise Failure(f"{expression.where} names {', '.join(sorted(unknown))}, which are not input pins")
        return

    cell.kind = "logic"
    if len(inputs) > MAX_INPUTS:
        raise Failure(f"{len(inputs)} inputs are too many to enumerate ({where})")
    compiled = {}
    for pin in cell.outputs():
        if pin not in cell.functions:
            raise Failure(f"output {pin} has no function ({where})")
        expression = Expression(cell.functions[pin], f"{where} pin {pin}")
        unknown = expression.names - inputs
        if unknown:
            raise Failure(f"function of {pin} names {', '.join(sorted(unknown))}, which are not input pins ({where})")
        compiled[pin] = expression
    if not compiled:
        raise Failure(f"no output pin ({where})")
    cell.functions = compiled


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


# Analysis

def register_name(name):
    return re.sub(r"(\[\d+\])+$", "", name.split("$")[0])


class Check:
    def __init__(self, netlist, cells, sources, constants, macro_cell, macro_instance, macro_count):
        self.netlist = netlist
        self.cells = cells
        self.names = []
        self.masters = []
        self.pins = []
        self.drivers = {}
        self.sinks = collections.defaultdict(list)
        self.build()

        self.constants = {}
        for port, value in constants.items():
            self.constants[self.port_net(port, "constant")] = value
        self.propagate_constants()

        self.sources = {self.port_net(port, "asynchronous source"): port for port in sources}
        self.origin = {}
        self.propagate_asynchronous()

        self.macros = self.find_macros(macro_cell, macro_instance, macro_count)
        self.capture = set()
        self.protected = []
        self.find_capture()

    def port_net(self, port, what):
        if self.netlist.ports.get(port) != "input":
            raise Failure(f"{self.netlist.path}: the {what} {port} is not an input port")
        if self.netlist.widths[port] is not None:
            raise Failure(f"{self.netlist.path}: the {what} {port} is a bus")
        return self.netlist.find(self.netlist.net_ids[port])

    def build(self):
        netlist = self.netlist
        find = netlist.find
        for index, (name, cell_name, line, connections) in enumerate(netlist.instances):
            cell = self.cells.get(cell_name)
            if cell is None:
                raise Failure(f"{netlist.path}:{line}: instance {name} of cell {cell_name}, which no Liberty file defines")
            if cell.problem and cell.kind != "physical":
                raise Failure(f"{netlist.path}:{line}: cell {cell_name} of {name} cannot be classified: {cell.problem}")
            self.names.append(name.lstrip("\\"))
            self.masters.append(cell)
            pins = []
            for pin, bits in connections:
                direction = cell.pins.get(pin)
                if direction is None:
                    if pin in cell.power_pins:
                        continue
                    raise Failure(f"{netlist.path}:{line}: cell {cell_name} has no pin {pin} (instance {name})")
                if cell.kind == "physical":
                    continue
                width = cell.widths.get(pin)
                if bits and width and len(bits) != width:
                    raise Failure(f"{netlist.path}:{line}: {len(bits)} bits on the {width}-bit pin {pin} of {name}")
                if direction == "inout" and bits:
                    raise Failure(f"{netlist.path}:{line}: inout pin {pin} of {name} is not supported")
                for position, bit in enumerate(bits):
                    net = find(bit)
                    label = f"{pin}[{len(bits) - 1 - position}]" if pin in cell.widths else pin
                    pins.append((pin, label, direction, net))
                    if direction == "output":
                        if net in self.drivers or net < 3:
                            raise Failure(f"{netlist.path}:{line}: net {netlist.net_names[net]} has more than one driver")
                        self.drivers[net] = index
                    else:
                        self.sinks[net].append((index, pin, label))
            self.pins.append(pins)
        for port, kind in netlist.ports.items():
            if kind == "inout":
                raise Failure(f"{netlist.path}: inout port {port} is not supported")
            if kind == "input":
                for key in netlist.bits_of(port, netlist.widths[port]):
                    if find(netlist.net_ids[key]) in self.drivers:
                        raise Failure(f"{netlist.path}: input port bit {key} is also driven by a cell")

    def values(self, index):
        return {pin: self.constants[net] for pin, _, direction, net in self.pins[index]
                if direction == "input" and net in self.constants}

    def behaviour(self, index):
        """Per cell and pattern of constant inputs: constant outputs, and the inputs each output follows."""
        cell = self.masters[index]
        values = self.values(index)
        key = tuple(sorted(values.items()))
        known = cell.cache.get(key)
        if known is not None:
            return known
        if cell.kind == "logic":
            constant = {}
            follows = {}
            for pin, expression in cell.functions.items():
                value = constant_value(expression, values)
                if value is not None:
                    constant[pin] = value
                follows[pin] = sensitized(expression, values)
            known = (constant, follows)
        elif cell.kind in ("flop", "latch"):
            clears = set()
            for expression in cell.asynchronous:
                if constant_value(expression, values) != 0:
                    clears |= sensitized(expression, values)
            reset_less = all(constant_value(expression, values) == 0 for expression in cell.asynchronous)
            data = set()
            for expression in cell.data:
                data |= sensitized(expression, values)
            known = (reset_less, clears, data)
        else:
            known = ()
        cell.cache[key] = known
        return known

    def propagate_constants(self):
        constants = self.constants
        constants[0], constants[1] = 0, 1
        pending = collections.deque(index for index, cell in enumerate(self.masters)
                                    if cell.kind == "logic" and not cell.inputs())
        pending.extend(index for net in list(constants) for index, _, _ in self.sinks.get(net, ()))
        while pending:
            index = pending.popleft()
            if self.masters[index].kind != "logic":
                continue
            constant, _ = self.behaviour(index)
            for pin, _, direction, net in self.pins[index]:
                if direction == "output" and pin in constant and net not in constants:
                    constants[net] = constant[pin]
                    pending.extend(sink for sink, _, _ in self.sinks.get(net, ()))

    def propagate_asynchronous(self):
        """Breadth first from the sources, so each net keeps a shortest path back to one."""
        origin = self.origin
        pending = collections.deque()
        for net, port in self.sources.items():
            if net in self.constants:
                raise Failure(f"the asynchronous source {port} is also held constant")
            origin[net] = None
            pending.append(net)
        while pending:
            net = pending.popleft()
            for index, pin, label in self.sinks.get(net, ()):
                cell = self.masters[index]
                outputs = [(out_pin, out_net) for out_pin, _, direction, out_net in self.pins[index]
                           if direction == "output"]
                if cell.kind == "logic":
                    _, follows = self.behaviour(index)
                    reached = [out_net for out_pin, out_net in outputs if pin in follows[out_pin]]
                elif cell.kind == "flop":
                    _, clears, _ = self.behaviour(index)
                    reached = [out_net for _, out_net in outputs] if pin in clears else []
                elif cell.kind == "latch":
                    # a transparent latch passes its data and enable as well
                    _, clears, data = self.behaviour(index)
                    reached = [out_net for _, out_net in outputs] if pin in clears | data else []
                else:
                    reached = []
                for out_net in reached:
                    if out_net not in origin and out_net not in self.constants:
                        origin[out_net] = (index, label, net)
                        pending.append(out_net)

    def find_macros(self, macro_cell, macro_instance, macro_count):
        pattern = re.compile(macro_instance)
        if macro_cell not in self.cells:
            raise Failure(f"no Liberty file defines the macro {macro_cell}")
        if self.cells[macro_cell].kind != "memory":
            raise Failure(f"{macro_cell} is not a memory in its Liberty file")
        macros = [index for index, cell in enumerate(self.masters)
                  if cell.name == macro_cell and pattern.search(self.names[index])]
        if len(macros) != macro_count:
            found = ", ".join(self.names[index] for index in macros) or "none"
            raise Failure(f"expected {macro_count} instances of {macro_cell} matching {macro_instance!r}, "
                          f"found {len(macros)} ({found})")
        return macros

    def find_capture(self):
        """Reset-less registers and gates whose output reaches a macro pin, directly or as a clock."""
        seen = set()
        clock_walks = []

        def walk(net):
            stack = [net]
            while stack:
                net = stack.pop()
                if net in seen or net in self.constants:
                    continue
                seen.add(net)
                index = self.drivers.get(net)
                if index is None:
                    continue
                cell = self.masters[index]
                if cell.kind == "logic":
                    _, follows = self.behaviour(index)
                    out_pin = next(pin for pin, _, direction, out in self.pins[index]
                                   if direction == "output" and out == net)
                    stack.extend(in_net for pin, _, direction, in_net in self.pins[index]
                                 if direction == "input" and pin in follows[out_pin])
                elif cell.kind in ("flop", "latch", "clock_gate"):
                    if cell.kind != "clock_gate" and not self.behaviour(index)[0]:
                        continue
                    if index not in self.capture:
                        self.capture.add(index)
                        clock_walks.append(index)

        for index in self.macros:
            for pin, label, direction, net in self.pins[index]:
                if direction == "input":
                    self.protected.append((index, label, net))
                    walk(net)
        while clock_walks:
            index = clock_walks.pop()
            cell = self.masters[index]
            clock_pins = set(cell.roles.get("clock", [])) | cell.clock_pins
            for pin, label, direction, net in self.pins[index]:
                if direction != "input" or net in self.constants:
                    continue
                self.protected.append((index, label, net))
                if pin in clock_pins:
                    walk(net)

    def cleared_drivers(self, net):
        """Registers with an asynchronous clear or set, and source ports, in the logic cone of a net."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            net = stack.pop()
            if net in seen or net not in self.origin:
                continue
            seen.add(net)
            if self.origin[net] is None:
                found.add(self.sources[net])
                continue
            index = self.drivers[net]
            if self.masters[index].kind == "logic":
                _, follows = self.behaviour(index)
                out_pin = next(pin for pin, _, direction, out in self.pins[index]
                               if direction == "output" and out == net)
                stack.extend(in_net for pin, _, direction, in_net in self.pins[index]
                             if direction == "input" and pin in follows[out_pin])
            else:
                found.add(register_name(self.names[index]))
        return found

    def path(self, net):
        hops = []
        while self.origin[net] is not None:
            index, label, net = self.origin[net]
            hops.append((index, label))
        hops.reverse()
        return self.sources[net], hops

    def report(self):
        lines = []
        out = lines.append
        findings = [(index, label, net) for index, label, net in self.protected if net in self.origin]
        macro_pins = sum(1 for index, _, _ in self.protected if index in self.macros)
        summary = (f"{macro_pins} macro pins on {len(self.macros)} macros, {len(self.capture)} capture cells, "
                   f"{len(self.origin)} asynchronous nets")
        if not findings:
            out(f"PASS: no asynchronous net reaches the macros or their interface registers ({summary})")
            return lines, 0

        by_register = collections.Counter()
        for index, label, net in sorted(findings, key=lambda finding: (self.names[finding[0]], finding[1])):
            source, hops = self.path(net)
            chain = " > ".join([source] + [f"{self.names[hop]} ({pin})" for hop, pin in hops])
            out(f"{self.names[index]} ({label}): {chain}")
            by_register.update(self.cleared_drivers(net))
        out("")
        out("Protected inputs reached by each register that a reset clears asynchronously")
        for name, count in sorted(by_register.items(), key=lambda item: (-item[1], item[0])):
            out(f"  {name:<60} {count:>6}")
        out("")
        out(f"FAIL: {len(findings)} protected inputs on {len({index for index, _, _ in findings})} cells "
            f"are reached by an asynchronous net ({summary})")
        return lines, 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat structural Verilog netlist")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file (repeat as needed)")
    parser.add_argument("--source", action="append",
                        help="asynchronous reset port (repeat; default rst_core_n, rst_fe_n and rst_reg_n)")
    parser.add_argument("--constant", action="append",
                        help="input port held in function mode, as PORT=0 or PORT=1 (default scan_en=0 and test_mode=0)")
    parser.add_argument("--macro-cell", default="RM_IHPSG13_1P_256x16_c2_bm_bist")
    parser.add_argument("--macro-instance", default=r"^u_poly\.u_coef[0-2]\.",
                        help="pattern of the macro instance names")
    parser.add_argument("--macro-count", type=int, default=3)
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()

    sources = args.source or ["rst_core_n", "rst_fe_n", "rst_reg_n"]
    constants = {}
    for setting in args.constant or ["scan_en=0", "test_mode=0"]:
        port, _, value = setting.partition("=")
        if value not in ("0", "1"):
            parser.error(f"--constant {setting}: expected PORT=0 or PORT=1")
        constants[port] = int(value)

    try:
        cells = load_libraries(args.lib)
        netlist = Netlist(args.netlist)
        check = Check(netlist, cells, sources, constants, args.macro_cell, args.macro_instance, args.macro_count)
        lines, status = check.report()
    except Failure as error:
        print(f"check_coef_reset: error: {error}", file=sys.stderr)
        return 2

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        try:
            Path(args.out).write_text(text)
        except OSError as error:
            print(f"check_coef_reset: error: cannot write {args.out}: {error.strerror}", file=sys.stderr)
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
