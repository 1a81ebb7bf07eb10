#!/usr/bin/env python3
"""Chains, clock gate groups, load patterns and probes of a netlist, for the scan capture testbench."""

import argparse
import json
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scan_shift'))

import cells as liberty  # noqa: E402
from chains import ChainError, Design, Netlist  # noqa: E402

CHAINS = 8

# Share of ones in the loaded state, by state. Skewed states open and close
# gates whose enables are wide products or sums of register bits.
BIASES = (0.5, 0.5, 0.75, 0.25, 0.9, 0.1)


def role_pin(cell, role):
    pins = [name for name in cell.inputs() + cell.outputs() if cell.pin(name).attribute(role) == 'true']
    if len(pins) != 1:
        raise ChainError(f'{cell.name}: no single {role}')
    return pins[0]


def is_gate(cell):
    return cell.group.attribute('clock_gating_integrated_cell') is not None


def data_pin(cell):
    pins = [name for name in cell.inputs() if cell.pin(name).attribute('nextstate_type') == 'data']
    if len(pins) != 1:
        raise ChainError(f'{cell.name}: no single data pin')
    return pins[0]


def clock_path(design, instance):
    """Clock port of a flop and the clock gates between them, nearest first."""
    cell = design.master(instance)
    pins = [name for name in cell.inputs() if cell.pin(name).attribute('clock') == 'true']
    if len(pins) != 1:
        raise ChainError(f'{instance}: no single clock pin')
    net = design.pin_net(instance, pins[0])
    gates = []
    parity = 0
    for _ in range(1000):
        if net in design.netlist.inputs:
            return net, parity, gates
        if net not in design.driver:
            raise ChainError(f'clock of {instance} has no driver on net {net}')
        source, _ = design.driver[net]
        cell = design.master(source)
        step = design.buffer_parity(cell)
        if step is not None:
            parity ^= step
            net = design.pin_net(source, cell.inputs()[0])
        elif is_gate(cell):
            gates.append(source)
            net = design.pin_net(source, role_pin(cell, 'clock_gate_clock_pin'))
        else:
            raise ChainError(f'clock of {instance} passes through {cell.name} {source}')
    raise ChainError(f'clock of {instance} does not reach a port')


def gate_loads(design, gate):
    """Masters of the cells that a gate's output clocks, through buffers and inverters."""
    cell = design.master(gate)
    pending = [design.pin_net(gate, role_pin(cell, 'clock_gate_out_pin'))]
    masters = set()
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for instance, _ in design.loads.get(net, []):
            load = design.master(instance)
            if design.buffer_parity(load) is not None:
                pending.append(design.pin_net(instance, load.outputs()[0]))
            else:
                masters.add(load.name)
    return masters


def xmr(instance, pin):
    return f'dut.{instance} .{pin}' if instance.startswith('\\') else f'dut.{instance}.{pin}'


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--blackbox-lib', action='append', default=[])
    parser.add_argument('--states', type=int, default=24)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--output', required=True, help='folder for plan.json, load.mem and probes.svh')
    options = parser.parse_args()
    output = Path(options.output)

    try:
        cells = liberty.read_cells(options.lib + options.blackbox_lib)
        design = Design(Netlist(options.netlist), cells)

        chains = []
        for index in range(CHAINS):
            flops, parity = design.trace(index)
            chains.append({'flops': [name for name, _ in flops], 'parities': [bit for _, bit in flops],
                           'parity': parity})
        flops = [name for chain in chains for name in chain['flops']]

        paths = {}
        inverted = []
        for name in flops:
            port, parity, gates = clock_path(design, name)
            if parity:
                inverted.append(name)
            paths[name] = {'clock': port, 'gates': gates}
        if inverted:
            raise ChainError(f'{len(inverted)} flops on an inverted clock (first {inverted[0]}), '
                             'which a single capture pulse does not cover')

        gates = sorted(name for name, (master, _) in design.netlist.instances.items() if is_gate(cells[master]))
        clocking = {gate for path in paths.values() for gate in path['gates']}
        idle = {gate: sorted(gate_loads(design, gate)) for gate in gates if gate not in clocking}
    except (ChainError, SyntaxError, OSError) as error:
        sys.exit(f'plan: {error}')

    # probes: every gate's enable, then every flop's data input and state
    probes = []
    enable_pins = {}
    for gate in gates:
        enable_pins[gate] = len(probes)
        probes.append(xmr(gate, role_pin(design.master(gate), 'clock_gate_enable_pin')))
    data_probe = {}
    state_probe = {}
    for name in flops:
        cell = design.master(name)
        data_probe[name] = len(probes)
        probes.append(xmr(name, data_pin(cell)))
        state_probe[name] = len(probes)
        probes.append(xmr(name, cell.outputs()[0]))
    for name in flops:
        outputs = design.flop_outputs(design.master(name))
        if [pin for pin, _ in outputs][:1] != [design.master(name).outputs()[0]] or outputs[0][1]:
            sys.exit(f'plan: {name} has no true output as its first pin')

    # Load patterns. The bit driven in shift cycle c of CYCLES ends up in
    # flop CYCLES - 1 - c of every chain that long.
    cycles = max(len(chain['flops']) for chain in chains)
    generator = random.Random(options.seed)
    loads = []
    rows = []
    for state in range(options.states):
        bias = BIASES[state % len(BIASES)]
        values = {name: int(generator.random() < bias) for name in flops}
        loads.append(''.join(str(values[name]) for name in flops))
        columns = [['0'] * cycles for _ in chains]
        for index, chain in enumerate(chains):
            for position, (name, parity) in enumerate(zip(chain['flops'], chain['parities'])):
                columns[index][cycles - 1 - position] = str(values[name] ^ parity)
        rows += [''.join(columns[index][cycle] for index in reversed(range(CHAINS))) for cycle in range(cycles)]

    output.mkdir(parents=True, exist_ok=True)
    (output / 'load.mem').write_text('\n'.join(rows) + '\n')
    lines = [f'// Generated by scripts/scan_capture/plan.py from {options.netlist}',
             f'localparam int STATES = {options.states};',
             f'localparam int CYCLES = {cycles};',
             f'localparam int PROBES = {len(probes)};',
             '',
             'logic [PROBES-1:0] probe;',
             '']
    lines += [f'assign probe[{index}] = {reference};' for index, reference in enumerate(probes)]
    (output / 'probes.svh').write_text('\n'.join(lines) + '\n')
    plan = {
        'netlist': options.netlist,
        'cycles': cycles,
        'chains': chains,
        'flops': flops,
        'paths': paths,
        'gates': gates,
        'idle_gates': idle,
        'enable_probe': enable_pins,
        'data_probe': data_probe,
        'state_probe': state_probe,
        'loads': loads,
    }
    (output / 'plan.json').write_text(json.dumps(plan) + '\n')

    gated = sum(1 for path in paths.values() if path['gates'])
    nested = sum(1 for path in paths.values() if len(path['gates']) > 1)
    print(f'plan: {len(flops)} flops on {CHAINS} chains, {gated} behind a clock gate ({nested} behind two or more)')
    print(f'plan: {len(gates)} clock gates, {len(clocking)} clocking flops, {len(idle)} clocking none')
    print(f'plan: {options.states} states of {cycles} shift cycles, {len(probes)} probes')


if __name__ == '__main__':
    main()
