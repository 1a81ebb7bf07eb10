#!/usr/bin/env python3
"""Functional Verilog models, from Liberty, of the cells that a netlist uses."""

import argparse
import re
import sys

TOKEN = re.compile(r'\n|[ \t\r\f\v]+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def attribute(self, name, default=None):
        return self.attributes.get(name, default)

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    if text.startswith('"') and text.endswith('"'):
        text = text[1:-1]
    return text.replace('\\\n', ' ').strip()


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token == '\n' or not (token.isspace() or token.startswith(('/*', '//', '\\\n'))):
            yield token


def parse_liberty(path):
    with open(path) as handle:
        stream = list(tokens(handle.read()))
    position = 0

    # A simple attribute ends at a semicolon or, where that is left out, at
    # the end of its line, so line ends are tokens here.
    def skip_lines():
        nonlocal position
        while position < len(stream) and stream[position] == '\n':
            position += 1

    def body(group):
        nonlocal position
        while True:
            skip_lines()
            if position >= len(stream):
                break
            name = stream[position]
            position += 1
            if name == '}':
                return
            skip_lines()
            mark = stream[position]
            position += 1
            if mark == ':':
                value = []
                while stream[position] not in (';', '\n', '}'):
                    value.append(stream[position])
                    position += 1
                if stream[position] == ';':
                    position += 1
                group.attributes[name] = unquote(' '.join(value))
            elif mark == '(':
                args = []
                while stream[position] != ')':
                    if stream[position] not in (',', '\n'):
                        args.append(unquote(stream[position]))
                    position += 1
                position += 1
                skip_lines()
                if position < len(stream) and stream[position] == '{':
                    position += 1
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                elif position < len(stream) and stream[position] == ';':
                    position += 1
            else:
                raise SyntaxError(f'{path}: unexpected "{mark}" after "{name}"')
        if group.kind != 'file':
            raise SyntaxError(f'{path}: group {group.kind} {group.args} not closed')

    top = Group('file', [])
    body(top)
    libraries = top.children('library')
    if len(libraries) != 1:
        raise SyntaxError(f'{path}: expected one library group')
    return libraries[0]


# Liberty Boolean expressions to Verilog

EXPRESSION = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[!'*&+|^()])")


def expression(text):
    """Parses a Liberty function and returns it as a Verilog expression."""
    items = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION.match(text, position)
        if not match:
            raise SyntaxError(f'cannot read function "{text}" at "{text[position:]}"')
        items.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    index = 0

    def peek():
        return items[index] if index < len(items) else None

    def take():
        nonlocal index
        index += 1
        return items[index - 1] if index <= len(items) else None

    def starts_operand(item):
        return item is not None and (item == '(' or item == '!' or item not in "'*&+|^)")

    def primary():
        item = take()
        if item == '!':
            return f'~{primary()}'
        if item == '(':
            inner = disjunction()
            if take() != ')':
                raise SyntaxError(f'unbalanced parentheses in "{text}"')
            result = inner if re.fullmatch(r"[\w\[\].']+", inner) else f'({inner})'
        elif item in ('0', '1'):
            result = f"1'b{item}"
        elif item is None or item in "'*&+|^)":
            raise SyntaxError(f'operand expected in "{text}"')
        else:
            result = item
        while peek() == "'":
            take()
            result = f'~{result}'
        return result

    def exclusive():
        result = primary()
        while peek() == '^':
            take()
            result = f'({result} ^ {primary()})'
        return result

    def conjunction():
        result = exclusive()
        while peek() in ('*', '&') or starts_operand(peek()):
            if peek() in ('*', '&'):
                take()
            result = f'({result} & {exclusive()})'
        return result

    def disjunction():
        result = conjunction()
        while peek() in ('+', '|'):
            take()
            result = f'({result} | {conjunction()})'
        return result

    result = disjunction()
    if index != len(items):
        raise SyntaxError(f'cannot read function "{text}"')
    return result


# cell views

class Cell:
    def __init__(self, group, library):
        self.name = group.args[0]
        self.group = group
        self.pins = []
        self.buses = []
        for pin in group.children('pin'):
            direction = pin.attribute('direction')
            if direction in ('input', 'output', 'inout'):
                self.pins.append(pin)
        for bus in group.children('bus'):
            kind = bus.attribute('bus_type')
            types = [item for item in library.children('type') if item.args[0] == kind]
            if len(types) != 1:
                raise SyntaxError(f'{self.name}: bus {bus.args[0]} has no type {kind}')
            first = int(types[0].attribute('bit_from'))
            last = int(types[0].attribute('bit_to'))
            self.buses.append((bus, first, last))

    def pin(self, name):
        for pin in self.pins:
            if pin.args[0] == name:
                return pin
        return None

    def inputs(self):
        return [pin.args[0] for pin in self.pins if pin.attribute('direction') == 'input']

    def outputs(self):
        return [pin.args[0] for pin in self.pins if pin.attribute('direction') == 'output']

    def output_bits(self):
        bits = []
        for bus, first, last in self.buses:
            if bus.attribute('direction') == 'output':
                bits += [f'{bus.args[0]}[{bit}]' for bit in range(min(first, last), max(first, last) + 1)]
        return self.outputs() + bits

    def storage(self):
        return self.group.children('ff') + self.group.children('latch') + self.group.children('statetable')


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(path)
        for group in library.children('cell'):
            cells[group.args[0]] = Cell(group, library)
    return cells


def netlist_masters(path):
    """Masters instantiated in a flat structural netlist."""
    masters = set()
    instance = re.compile(r'^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(')
    keywords = {'module', 'input', 'output', 'inout', 'wire', 'assign', 'endmodule'}
    with open(path) as handle:
        for line in handle:
            match = instance.match(line)
            if match and match.group(1) not in keywords:
                masters.add(match.group(1))
    return masters


# model writers

def level(value, cell):
    values = {'L': "1'b0", 'H': "1'b1"}
    if value not in values:
        raise SyntaxError(f'{cell}: state value "{value}" is not supported')
    return values[value]


def flip_flop(cell, group, lines):
    state, inverse = group.args
    clock = expression(group.attribute('clocked_on'))
    following = expression(group.attribute('next_state'))
    clear = group.attribute('clear')
    preset = group.attribute('preset')
    lines.append(f'  reg {state}, {inverse};')
    lines.append(f'  wire {state}_clock = {clock};')
    events = [f'posedge {state}_clock']
    if clear:
        lines.append(f'  wire {state}_clear = {expression(clear)};')
        events.append(f'posedge {state}_clear')
    if preset:
        lines.append(f'  wire {state}_preset = {expression(preset)};')
        events.append(f'posedge {state}_preset')
    lines.append(f'  always @({" or ".join(events)}) begin')
    branch = 'if'
    if clear and preset:
        both_state = level(group.attribute('clear_preset_var1'), cell.name)
        both_inverse = level(group.attribute('clear_preset_var2'), cell.name)
        lines.append(f'    if ({state}_clear && {state}_preset) begin')
        lines.append(f'      {state} <= {both_state};')
        lines.append(f'      {inverse} <= {both_inverse};')
        lines.append('    end')
        branch = 'else if'
    if clear:
        lines.append(f'    {branch} ({state}_clear) begin')
        lines.append(f"      {state} <= 1'b0;")
        lines.append(f"      {inverse} <= 1'b1;")
        lines.append('    end')
        branch = 'else if'
    if preset:
        lines.append(f'    {branch} ({state}_preset) begin')
        lines.append(f"      {state} <= 1'b1;")
        lines.append(f"      {inverse} <= 1'b0;")
        lines.append('    end')
    lines.append('    else begin' if clear or preset else '    begin')
    lines.append(f'      {state} <= {following};')
    lines.append(f'      {inverse} <= ~{following};')
    lines.append('    end')
    lines.append('  end')


def latch(cell, group, lines):
    state, inverse = group.args
    if group.attribute('clear') and group.attribute('preset'):
        raise SyntaxError(f'{cell.name}: latch with clear and preset is not supported')
    lines.append(f'  reg {state};')
    lines.append(f'  wire {inverse} = ~{state};')
    lines.append('  always_latch begin')
    branch = 'if'
    if group.attribute('clear'):
        lines.append(f"    if ({expression(group.attribute('clear'))}) {state} = 1'b0;")
        branch = 'else if'
    if group.attribute('preset'):
        lines.append(f"    if ({expression(group.attribute('preset'))}) {state} = 1'b1;")
        branch = 'else if'
    lines.append(f"    {branch} ({expression(group.attribute('enable'))}) {state} = {expression(group.attribute('data_in'))};")
    lines.append('  end')


def state_table(cell, group, lines):
    inputs = group.args[0].split()
    nodes = group.args[1].split()
    if len(nodes) != 1:
        raise SyntaxError(f'{cell.name}: state table with {len(nodes)} nodes is not supported')
    node = nodes[0]
    terms = {'H': [], 'L': []}
    for row in unquote(group.attribute('table')).split(','):
        fields = [field.split() for field in row.split(':')]
        if len(fields) != 3 or len(fields[0]) != len(inputs):
            raise SyntaxError(f'{cell.name}: cannot read state table row "{row}"')
        if fields[1] != ['-']:
            raise SyntaxError(f'{cell.name}: state table rows that read the current state are not supported')
        result = fields[2][0]
        if result == 'N':
            continue
        if result not in terms:
            raise SyntaxError(f'{cell.name}: state table output "{result}" is not supported')
        factors = []
        for name, value in zip(inputs, fields[0]):
            if value == 'H':
                factors.append(name)
            elif value == 'L':
                factors.append(f'~{name}')
            elif value != '-':
                raise SyntaxError(f'{cell.name}: state table input "{value}" is not supported')
        terms[result].append(' & '.join(factors) if factors else "1'b1")
    high = ' | '.join(f'({term})' for term in terms['H']) or "1'b0"
    low = ' | '.join(f'({term})' for term in terms['L']) or "1'b0"
    lines.append(f'  reg {node};')
    lines.append('  always_latch begin')
    lines.append(f"    if ({high}) {node} = 1'b1;")
    lines.append(f"    else if ({low}) {node} = 1'b0;")
    lines.append('  end')


def functional_model(cell):
    ports = []
    for pin in cell.pins:
        ports.append(f"{pin.attribute('direction')} {pin.args[0]}")
    lines = [f'module {cell.name} ({", ".join(ports)});']
    for group in cell.storage():
        if group.kind == 'ff':
            flip_flop(cell, group, lines)
        elif group.kind == 'latch':
            latch(cell, group, lines)
        else:
            state_table(cell, group, lines)
    for pin in cell.pins:
        if pin.attribute('direction') == 'input':
            continue
        function = pin.attribute('function') or pin.attribute('state_function')
        if function is None:
            if pin.attribute('direction') == 'output':
                raise SyntaxError(f'{cell.name}: output {pin.args[0]} has no function')
            continue
        value = expression(function)
        enable = pin.attribute('three_state')
        if enable:
            value = f"({expression(enable)}) ? 1'bz : {value}"
        lines.append(f'  assign {pin.args[0]} = {value};')
    lines.append('endmodule')
    return lines


def black_box(cell):
    ports = []
    ties = []
    for pin in cell.pins:
        ports.append(f"{pin.attribute('direction')} {pin.args[0]}")
        if pin.attribute('direction') == 'output':
            ties.append(f"  assign {pin.args[0]} = 1'b0;")
    for bus, first, last in cell.buses:
        ports.append(f"{bus.attribute('direction')} [{first}:{last}] {bus.args[0]}")
        if bus.attribute('direction') == 'output':
            ties.append(f"  assign {bus.args[0]} = '0;")
    return [f'module {cell.name} ({", ".join(ports)});'] + ties + ['endmodule']


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True, help='Liberty of the standard cells')
    parser.add_argument('--blackbox-lib', action='append', default=[], help='Liberty of a macro')
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    cells = read_cells(options.lib)
    macros = read_cells(options.blackbox_lib)
    masters = netlist_masters(options.netlist)
    unknown = sorted(masters - set(cells) - set(macros))
    if unknown:
        sys.exit(f'cells: no Liberty view for {", ".join(unknown)}')

    lines = [f'// Generated by scripts/scan_shift/cells.py from {", ".join(options.lib + options.blackbox_lib)}']
    for name in sorted(masters):
        lines.append('')
        try:
            lines.extend(black_box(macros[name]) if name in macros else functional_model(cells[name]))
        except SyntaxError as error:
            sys.exit(f'cells: {error}')
    with open(options.output, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print(f'cells: {len(masters)} cell types, {len(masters & set(macros))} of them black boxes, in {options.output}')


if __name__ == '__main__':
    main()
