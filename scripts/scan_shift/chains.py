#!/usr/bin/env python3
"""Scan chains of a flat netlist, traced from scan_in[i] to scan_out[i]."""

import argparse
import re
import sys

import cells as liberty

CONNECTION = re.compile(r'\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(\{[^{}]*\}|\\\S+|[^(){}\s]+)?\s*\)')
DECLARATION = re.compile(r'^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.*)$', re.S)
INSTANCE = re.compile(r'^([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$', re.S)
ASSIGNMENT = re.compile(r'^assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$', re.S)


class ChainError(Exception):
    pass


class Netlist:
    def __init__(self, path):
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.alias = {}
        with open(path) as handle:
            text = re.sub(r'/\*.*?\*/|//[^\n]*', '', handle.read(), flags=re.S)
        body = text[text.index(');', text.index('module')) + 2:text.rindex('endmodule')]
        for statement in body.split(';'):
            statement = statement.strip()
            if not statement:
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                kind, bus, high, low, names = declaration.groups()
                for name in (item.strip() for item in names.split(',')):
                    if kind in ('input', 'output'):
                        bits = [name]
                        if bus:
                            bits = [f'{name}[{bit}]' for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
                        (self.inputs if kind == 'input' else self.outputs).update(bits)
                continue
            assignment = ASSIGNMENT.match(statement)
            if assignment:
                self.alias[assignment.group(1).strip()] = assignment.group(2).strip()
                continue
            instance = INSTANCE.match(statement)
            if not instance:
                raise ChainError(f'netlist: cannot read "{statement[:80]}"')
            master, name, connections = instance.groups()
            if CONNECTION.sub('', connections).replace(',', '').strip():
                raise ChainError(f'netlist: cannot read the connections of {name}')
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                if net.startswith('{'):
                    bits = [item.strip() for item in net[1:-1].split(',')]
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f'{pin}[{offset}]'] = bit
                elif net:
                    pins[pin] = net.strip()
            self.instances[name] = (master, pins)

    def resolve(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net


class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.driver = {}
        self.port_of = {}
        for port in netlist.outputs:
            self.port_of.setdefault(netlist.resolve(port), []).append(port)
        missing = sorted({master for master, _ in netlist.instances.values()} - set(cells))
        if missing:
            raise ChainError(f'no Liberty view for {", ".join(missing)}')
        for name, (master, pins) in netlist.instances.items():
            cell = cells[master]
            outputs = set(cell.output_bits())
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def master(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def pin_net(self, instance, pin):
        net = self.netlist.instances[instance][1].get(pin)
        return None if net is None else self.netlist.resolve(net)

    def buffer_parity(self, cell):
        """0 for a buffer, 1 for an inverter, None for any other cell."""
        if cell.storage() or len(cell.inputs()) != 1 or len(cell.outputs()) != 1:
            return None
        function = liberty.expression(cell.pin(cell.outputs()[0]).attribute('function') or '0').strip('()')
        source = cell.inputs()[0]
        return {source: 0, f'~{source}': 1}.get(function)

    def scan_pin(self, cell):
        for name in cell.inputs():
            if cell.pin(name).attribute('nextstate_type') == 'scan_in':
                return name
        return None

    def flop_outputs(self, cell):
        """Output pins of a flip-flop with their inversion against the state."""
        flops = cell.group.children('ff')
        if len(flops) != 1:
            return []
        state, inverse = flops[0].args
        result = []
        for name in cell.outputs():
            function = cell.pin(name).attribute('function')
            if function in (state, inverse):
                result.append((name, int(function == inverse)))
        return result

    def follow(self, net, parity):
        """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
        ends = []
        pending = [(net, parity)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.port_of.get(net, []):
                if port.startswith('scan_out['):
                    ends.append(('port', port, parity))
            for instance, pin in self.loads.get(net, []):
                cell = self.master(instance)
                step = self.buffer_parity(cell)
                if step is not None:
                    output = self.pin_net(instance, cell.outputs()[0])
                    if output is not None:
                        pending.append((output, parity ^ step))
                elif pin == self.scan_pin(cell):
                    ends.append(('flop', instance, parity))
        return ends

    def clock_port(self, instance):
        """Clock port of a flop, through buffers, inverters and clock gates."""
        cell = self.master(instance)
        clock_pins = [name for name in cell.inputs() if cell.pin(name).attribute('clock') == 'true']
        if len(clock_pins) != 1:
            raise ChainError(f'{instance}: no single clock pin')
        net = self.pin_net(instance, clock_pins[0])
        parity = 0
        for _ in range(1000):
            if net in self.netlist.inputs:
                return net, parity
            if net not in self.driver:
                raise ChainError(f'clock of {instance} has no driver on net {net}')
            source, _ = self.driver[net]
            cell = self.master(source)
            step = self.buffer_parity(cell)
            if step is not None:
                parity ^= step
                net = self.pin_net(source, cell.inputs()[0])
            elif cell.group.attribute('clock_gating_integrated_cell'):
                gate_clock = [name for name in cell.inputs() if cell.pin(name).attribute('clock_gate_clock_pin') == 'true']
                if len(gate_clock) != 1:
                    raise ChainError(f'{cell.name}: no single clock pin')
                net = self.pin_net(source, gate_clock[0])
            else:
                raise ChainError(f'clock of {instance} passes through {cell.name} {source}')
        raise ChainError(f'clock of {instance} does not reach a port')

    def trace(self, index):
        start = f'scan_in[{index}]'
        if start not in self.netlist.inputs:
            raise ChainError(f'chain {index}: no port {start}')
        flops = []
        visited = set()
        ends = self.follow(self.netlist.resolve(start), 0)
        while True:
            where = flops[-1][0] if flops else start
            if not ends:
                raise ChainError(f'chain {index}: {where} reaches neither a scan input nor scan_out[{index}]')
            if len(ends) > 1:
                names = ', '.join(name for _, name, _ in ends[:4])
                raise ChainError(f'chain {index}: {where} forks to {len(ends)} ends ({names})')
            kind, name, parity = ends[0]
            if kind == 'port':
                if name != f'scan_out[{index}]':
                    raise ChainError(f'chain {index}: ends at {name}')
                return flops, parity
            if name in visited:
                raise ChainError(f'chain {index}: loops back to {name}')
            visited.add(name)
            flops.append((name, parity))
            ends = []
            for pin, step in self.flop_outputs(self.master(name)):
                if self.pin_net(name, pin):
                    ends += self.follow(self.pin_net(name, pin), parity ^ step)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--blackbox-lib', action='append', default=[])
    parser.add_argument('--chains', type=int, default=8)
    parser.add_argument('--report', required=True)
    parser.add_argument('--plusargs', required=True)
    parser.add_argument('--listing', help='chain order, one flop a line')
    options = parser.parse_args()

    try:
        cells = liberty.read_cells(options.lib + options.blackbox_lib)
        design = Design(Netlist(options.netlist), cells)

        lines = [f'{"chain":>5}  {"clock":<8} {"flops":>6}  {"inverted":>8}  first / last']
        arguments = []
        order = []
        on_chain = set()
        failures = []
        for index in range(options.chains):
            try:
                flops, parity = design.trace(index)
            except ChainError as error:
                failures.append(str(error))
                continue
            clocks = {design.clock_port(name) for name, _ in flops}
            if len(clocks) != 1:
                failures.append(f'chain {index}: flops on {len(clocks)} clocks ({sorted(clocks)[:4]})')
                continue
            clock, clock_parity = clocks.pop()
            clock_text = clock if not clock_parity else f'~{clock}'
            on_chain.update(name for name, _ in flops)
            order += [f'{index} {clock} {name}' for name, _ in flops]
            lines.append(f'{index:>5}  {clock_text:<8} {len(flops):>6}  {parity:>8}  {flops[0][0]} / {flops[-1][0]}')
            arguments += [f'+length{index}={len(flops)}', f'+invert{index}={parity}']

        flops = [name for name, (master, _) in design.netlist.instances.items()
                 if cells[master].group.children('ff') or cells[master].group.children('latch')]
        plain = [name for name in flops if design.scan_pin(design.master(name)) is None]
        left = [name for name in flops if name not in on_chain and name not in plain]
        if plain:
            failures.append(f'{len(plain)} flops or latches without a scan input (first {plain[0]})')
        if left and not failures:
            failures.append(f'{len(left)} scan flops on no chain (first {left[0]})')
        lines.append(f'{len(on_chain)} of {len(flops)} flops on {options.chains} chains')
    except (ChainError, SyntaxError, OSError) as error:
        sys.exit(f'chains: {error}')

    for failure in failures:
        lines.append(f'FAIL {failure}')
    with open(options.report, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    print('\n'.join(f'chains: {line}' for line in lines))
    if failures:
        sys.exit(1)
    with open(options.plusargs, 'w') as handle:
        handle.write(' '.join(arguments) + '\n')
    if options.listing:
        with open(options.listing, 'w') as handle:
            handle.write('\n'.join(order) + '\n')


if __name__ == '__main__':
    main()
