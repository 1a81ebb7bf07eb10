#!/usr/bin/env python3
"""Check of a scan capture run: a register behind a closed gate keeps its state, every other loads D."""

import argparse
import collections
import json
import sys
from pathlib import Path


class CaptureError(Exception):
    pass


def read_run(folder):
    """Plan, probes and captured state of a run folder, by state."""
    folder = Path(folder)
    try:
        plan = json.loads((folder / 'plan.json').read_text())
        lines = (folder / 'capture.dump').read_text().split('\n')
    except (OSError, ValueError) as error:
        raise CaptureError(f'cannot read the run in {folder}: {error}')
    states = len(plan['loads'])
    probes = {}
    unloads = collections.defaultdict(dict)
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == 'probe' and len(fields) == 3:
            probes[int(fields[1])] = fields[2]
        elif fields[0] == 'unload' and len(fields) == 4:
            unloads[int(fields[1])][int(fields[2])] = fields[3]
        else:
            raise CaptureError(f'{folder}/capture.dump: cannot read "{line[:60]}"')
    missing = [state for state in range(states) if state not in probes or len(unloads[state]) != len(plan['chains'])]
    if missing:
        raise CaptureError(f'{folder}/capture.dump: state {missing[0]} is incomplete ({len(missing)} of {states})')

    # The bit seen in unload cycle c is flop L - 1 - c of a chain of length L,
    # through the inverters from that flop to scan_out.
    captured = []
    for state in range(states):
        values = {}
        for index, chain in enumerate(plan['chains']):
            bits = unloads[state][index]
            length = len(chain['flops'])
            if len(bits) < length:
                raise CaptureError(f'state {state}, chain {index}: {len(bits)} bits unloaded for {length} flops')
            for position, (name, parity) in enumerate(zip(chain['flops'], chain['parities'])):
                values[name] = int(bits[length - 1 - position]) ^ parity ^ chain['parity']
        captured.append(values)
    return plan, [probes[state] for state in range(states)], captured


def expectations(plan, probe_bits):
    """Enable, data input, loaded state and the open clock path of every flop in one state."""
    enable = {gate: probe_bits[index] == '1' for gate, index in plan['enable_probe'].items()}
    result = {}
    for name in plan['flops']:
        gates = plan['paths'][name]['gates']
        data = int(probe_bits[plan['data_probe'][name]])
        state = int(probe_bits[plan['state_probe'][name]])
        result[name] = (data, state, all(enable[gate] for gate in gates))
    return enable, result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('folder', help='run folder with plan.json and capture.dump')
    parser.add_argument('--report', required=True)
    parser.add_argument('--gates', help='table of every gate, states seen closed and open')
    options = parser.parse_args()

    try:
        plan, probes, captured = read_run(options.folder)
    except CaptureError as error:
        sys.exit(f'scan capture check: {error}')

    flops = plan['flops']
    gates = plan['gates']
    groups = collections.defaultdict(list)
    for name in flops:
        for gate in plan['paths'][name]['gates']:
            groups[gate].append(name)

    load_errors = []
    failures = collections.defaultdict(list)
    closed = collections.Counter()
    opened = collections.Counter()
    closed_seen = collections.Counter()
    opened_seen = collections.Counter()
    ungated = collections.Counter()
    for state, (bits, values) in enumerate(zip(probes, captured)):
        enable, expected = expectations(plan, bits)
        load = plan['loads'][state]
        for position, name in enumerate(flops):
            data, held, path_open = expected[name]
            if held != int(load[position]):
                load_errors.append((state, name))
            value = values[name]
            if path_open and value != data:
                kind = 'ungated register held' if not plan['paths'][name]['gates'] else 'open gate, register held'
                failures[kind].append((state, name, data, held, value))
            elif not path_open and value != held:
                failures['closed gate, register loaded'].append((state, name, data, held, value))
            if not plan['paths'][name]['gates'] and data != held:
                ungated[state] += 1

        # A state tells hold from load at a gate only where a register
        # behind it has D unlike its state.
        for gate in gates:
            telling = [name for name in groups[gate] if expected[name][0] != expected[name][1]]
            if enable[gate]:
                opened[gate] += 1
                opened_seen[gate] += any(expected[name][2] for name in telling)
            else:
                closed[gate] += 1
                closed_seen[gate] += bool(telling)

    states = len(probes)
    seen_closed = sum(1 for gate in gates if closed_seen[gate])
    seen_open = sum(1 for gate in gates if opened_seen[gate])
    seen_both = sum(1 for gate in gates if closed_seen[gate] and opened_seen[gate])
    registers = sum(len(groups[gate]) for gate in gates)
    lines = [
        f'netlist: {plan["netlist"]}',
        f'states: {states}, each loaded by shift and captured with one pulse on clk_core, clk_fe and clk_reg',
        f'flops: {len(flops)}, {registers} of them behind {len(gates)} clock gates',
        f'gates checked: {sum(1 for gate in gates if groups[gate])} of {len(gates)}',
        f'gate states closed: {sum(closed.values())}, open: {sum(opened.values())}',
        f'gates seen closed with a register whose D differs from its state: {seen_closed}',
        f'gates seen open with a register whose D differs from its state: {seen_open}',
        f'gates seen both ways: {seen_both}',
        f'gates never seen closed: {sum(1 for gate in gates if not closed[gate])}',
        f'gates never seen open: {sum(1 for gate in gates if not opened[gate])}',
        f'ungated registers with D unlike their state: {sum(ungated.values())} over all states',
        f'loaded states unlike the pattern: {len(load_errors)}',
    ]
    for kind in ('closed gate, register loaded', 'open gate, register held', 'ungated register held'):
        lines.append(f'{kind}: {len(failures[kind])}')
    problems = []
    if load_errors:
        state, name = load_errors[0]
        problems.append(f'{len(load_errors)} flops do not hold the loaded pattern (first {name} in state {state})')
    for kind, cases in failures.items():
        if cases:
            state, name, data, held, value = cases[0]
            problems.append(f'{kind}: {len(cases)} cases, first {name} in state {state} '
                            f'(D {data}, state {held}, captured {value})')
    if not seen_closed or not seen_open:
        problems.append('no gate was seen both closed and open with a telling register, so the check saw nothing')
    lines += [f'FAIL {problem}' for problem in problems]
    lines.append('scan capture: PASS' if not problems else 'scan capture: FAIL')
    Path(options.report).write_text('\n'.join(lines) + '\n')
    print('\n'.join(f'scan capture: {line}' if not line.startswith('scan capture') else line for line in lines))

    if options.gates:
        table = [f'{"gate":<72} {"flops":>5} {"closed":>6} {"open":>5} {"closed, telling":>15} {"open, telling":>13}']
        for gate in gates:
            table.append(f'{gate:<72} {len(groups[gate]):>5} {closed[gate]:>6} {opened[gate]:>5} '
                         f'{closed_seen[gate]:>15} {opened_seen[gate]:>13}')
        Path(options.gates).write_text('\n'.join(table) + '\n')
    if problems:
        sys.exit(1)


if __name__ == '__main__':
    main()
