#!/usr/bin/env python3
"""Captured states of two scan capture runs from the same loaded states, register by register."""

import argparse
import sys

from check import CaptureError, expectations, read_run


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('clean', help='capture run folder of the clean netlist')
    parser.add_argument('faulty', help='capture run folder of the netlist with the stuck enable')
    parser.add_argument('--gate', required=True, help='gate whose enable pin is tied high')
    parser.add_argument('--same', action='store_true', help='the captured states must not differ')
    parser.add_argument('--show', type=int, default=12, help='differing registers to list')
    options = parser.parse_args()

    try:
        plan, probes, clean = read_run(options.clean)
        faulty_plan, _, faulty = read_run(options.faulty)
    except CaptureError as error:
        sys.exit(f'compare: {error}')
    if plan['flops'] != faulty_plan['flops'] or plan['loads'] != faulty_plan['loads']:
        sys.exit('compare: the two runs did not load the same flops with the same states')

    # A register behind the tied gate loads D in the faulty run where the
    # clean gate was closed, which shows wherever D differs from its state.
    behind = [name for name in plan['flops'] if options.gate in plan['paths'][name]['gates']]
    expected = set()
    for state, bits in enumerate(probes):
        enable, values = expectations(plan, bits)
        if enable[options.gate]:
            continue
        for name in behind:
            data, held, _ = values[name]
            others = all(enable[gate] for gate in plan['paths'][name]['gates'] if gate != options.gate)
            if others and data != held:
                expected.add((state, name))

    differ = [(state, name, clean[state][name], faulty[state][name])
              for state in range(len(clean)) for name in plan['flops'] if clean[state][name] != faulty[state][name]]
    registers = sorted({name for _, name, _, _ in differ})
    states = sorted({state for state, _, _, _ in differ})
    print(f'compare: stuck enable at {options.gate}, {len(behind)} registers behind it')
    print(f'compare: {len(differ)} captured bits differ, in {len(registers)} registers and {len(states)} of {len(clean)} states')
    for state, name, good, bad in differ[:options.show]:
        print(f'compare:   state {state:>3}  {name}  clean {good}  stuck {bad}')
    if len(differ) > options.show:
        print(f'compare:   and {len(differ) - options.show} more')

    if options.same:
        if differ:
            sys.exit('compare: FAIL the stuck enable changed the captured state')
        print(f'compare: the stuck enable changed no captured bit, and {len(expected)} were due if the gate '
              'followed its enable')
        return
    found = {(state, name) for state, name, _, _ in differ}
    if not differ:
        sys.exit('compare: FAIL the stuck enable changed no captured bit')
    if found != expected:
        sys.exit(f'compare: FAIL {len(found - expected)} bits differ that the stuck enable does not explain, '
                 f'{len(expected - found)} it explains do not')
    print(f'compare: every differing bit is a register behind {options.gate} in a state where its enable was low '
          'and its D unlike its state')


if __name__ == '__main__':
    main()
