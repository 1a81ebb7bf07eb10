#!/usr/bin/env python3
"""Copy of a netlist with one clock gate's enable pin tied high, for the capture check's bad inputs."""

import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'scan_shift'))

from break_chain import connect  # noqa: E402


def pick(folder):
    """The gate seen open at least once that a clean run saw closed with a telling register most often."""
    rows = []
    for line in (Path(folder) / 'gates.txt').read_text().split('\n')[1:]:
        fields = line.split()
        if len(fields) == 6:
            rows.append((-int(fields[4] != '0' and fields[5] != '0'), -int(fields[4]), fields[0]))
    if not rows:
        sys.exit(f'stuck: no gates in {folder}/gates.txt')
    return min(rows)[2]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--clean', required=True, help='capture run folder of the clean netlist')
    parser.add_argument('--gate', help='gate instance, by default picked from the clean run')
    parser.add_argument('--output', required=True)
    options = parser.parse_args()

    gate = options.gate or pick(options.clean)
    plan = json.loads((Path(options.clean) / 'plan.json').read_text())
    if gate not in plan['enable_probe']:
        sys.exit(f'stuck: {gate} is no clock gate of the clean run')
    text = Path(options.netlist).read_text()
    text = connect(text, gate, 'GATE', 'capture_stuck_high')
    header = text.index(');', text.index('module')) + 2
    text = text[:header] + '\n wire capture_stuck_high;' + text[header:]
    text = text.replace('endmodule', ' sg13g2_tiehi capture_stuck_tie (.L_HI(capture_stuck_high));\nendmodule', 1)
    Path(options.output).write_text(text)
    (Path(options.output).parent / 'stuck_gate.txt').write_text(gate + '\n')
    print(f'stuck: GATE of {gate} tied high')


if __name__ == '__main__':
    main()
