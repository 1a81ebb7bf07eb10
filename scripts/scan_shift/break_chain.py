#!/usr/bin/env python3
"""Copy of a netlist with one scan chain broken, for the check's bad inputs."""

import argparse
import re
import sys


def instance_span(text, name):
    match = re.search(r'^\s*\S+\s+' + re.escape(name) + r'\s*\(', text, re.M)
    if not match:
        sys.exit(f'break_chain: no instance {name}')
    return match.start(), text.index(');', match.end()) + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r'\.' + pin + r'\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', text[start:end])
    if not match:
        sys.exit(f'break_chain: {name} has no pin {pin}')
    return match.group(1)


def connect(text, name, pin, net):
    start, end = instance_span(text, name)
    body, count = re.subn(r'\.' + pin + r'\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)', lambda _: f'.{pin}({net})', text[start:end])
    if count != 1:
        sys.exit(f'break_chain: {name} has no pin {pin}')
    return text[:start] + body + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--listing', required=True, help='chain order from chains.py')
    parser.add_argument('--chain', type=int, required=True)
    parser.add_argument('--fault', choices=['skip', 'enable'], required=True)
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    with open(options.listing) as handle:
        flops = [line.split(maxsplit=2)[2].strip() for line in handle if line.split()[0] == str(options.chain)]
    if len(flops) < 3:
        sys.exit(f'break_chain: chain {options.chain} has {len(flops)} flops')
    victim = flops[len(flops) // 2]
    with open(options.netlist) as handle:
        text = handle.read()

    # skip: the middle flop takes its scan input from the net that feeds the
    # flop before it, so one flop drops out of the chain.
    # enable: the middle flop's scan enable is tied low, so it captures its
    # functional input while the others shift.
    if options.fault == 'skip':
        text = connect(text, victim, 'SCD', pin_net(text, flops[len(flops) // 2 - 1], 'SCD'))
    else:
        text = connect(text, victim, 'SCE', 'scan_break_low')
        header = text.index(');', text.index('module')) + 2
        text = text[:header] + '\n wire scan_break_low;' + text[header:]
        text = text.replace('endmodule', ' sg13g2_tielo scan_break_tie (.L_LO(scan_break_low));\nendmodule', 1)

    with open(options.output, 'w') as handle:
        handle.write(text)
    print(f'break_chain: chain {options.chain}, {options.fault} at {victim}')


if __name__ == '__main__':
    main()
