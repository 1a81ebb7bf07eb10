#!/usr/bin/env python3
"""Worst slack of the paths from scan_en and test_mode into each clock domain, from flow/report_scan_en.tcl."""

import argparse
import re
import sys
from pathlib import Path

PORTS = ('scan_en', 'test_mode')
CLOCKS = ('clk_core', 'clk_fe', 'clk_reg')
CHECKS = {'setup': 'max', 'hold': 'min'}
KINDS = {'gate': 'gate test input', 'scan': 'scan enable', 'any': 'every endpoint'}

HEADER = re.compile(r'scan_en timing: constraints (\S+), (\w+) corner, wires extracted, capacitance x[\d.]+$')
COUNTS = re.compile(r'gate test inputs (\d+), scan enables (\d+)$')
SECTION = re.compile(r'section (\S+) (\S+) (\S+) (\S+)$')
POINT = re.compile(r'(Startpoint|Endpoint): (\S+)( \(.*\))?$')
WRAPPED = re.compile(r'\s+(\(.*\))$')
TYPE = re.compile(r'Path Type: (max|min)$')
ROW = re.compile(r'\s*-?\d+\.\d+\s+-?\d+\.\d+\s+[\^v]\s+(\S+) \((\S+)\)$')
ARRIVAL = re.compile(r'\s*-?\d+\.\d+\s+data arrival time$')
SLACK = re.compile(r'\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$')
CAPTURE = re.compile(r'(?:clocked by|clock) (\S+?)\)$')
# lines of a path report that carry nothing the check reads
OTHER = [
    re.compile(r'[\s-]*$'),
    re.compile(r'Path Group: \S.*$'),
    re.compile(r'(Corner|Scene): \S+$'),
    re.compile(r'\s*((Fanout|Cap|Slew|Delay|Time)\s+)+Description$'),
    re.compile(r'\s*(-?\d+\.\d+\s+)+[\^v]?\s*\S.*$'),
    re.compile(r'\[INFO [A-Z]+-\d+\] '),
]


class ReportError(Exception):
    pass


def parse_section(lines, where, port, clock, check, kind):
    """(worst slack, endpoint pin) of a section's paths, None when it has none."""
    body = [line for line in lines if line.strip() and not line.startswith('[INFO ')]
    if body == ['No paths found.']:
        return None
    slacks = []
    path = {}
    last_row = None
    index = 0
    while index < len(lines):
        line = lines[index]
        index += 1
        match = POINT.match(line)
        if match:
            kind_of_point, name, text = match.groups()
            if not text and index < len(lines) and WRAPPED.match(lines[index]):
                text = ' ' + WRAPPED.match(lines[index]).group(1)
                index += 1
            if not text:
                raise ReportError(f'{where}: {kind_of_point.lower()} without a description: {line.strip()}')
            if kind_of_point == 'Startpoint':
                if path:
                    raise ReportError(f'{where}: path without a slack line')
                path = {'start': name}
            else:
                path['end'] = name
                path['capture'] = text.strip()
            continue
        match = TYPE.match(line)
        if match:
            path['type'] = match.group(1)
            continue
        match = ROW.match(line)
        if match:
            last_row = match.groups()
            continue
        if ARRIVAL.match(line):
            path['pin'] = last_row
            continue
        match = SLACK.match(line)
        if match:
            if not path or not all(key in path for key in ('end', 'type', 'pin')) or not path['pin']:
                raise ReportError(f'{where}: slack line outside a whole path')
            if path['start'] != port:
                raise ReportError(f'{where}: path starts at {path["start"]}, not at {port}')
            if path['type'] != CHECKS[check]:
                raise ReportError(f'{where}: {path["type"]} path in a {check} section')
            captured = CAPTURE.search(path['capture'])
            if not captured or captured.group(1) != clock:
                raise ReportError(f'{where}: endpoint {path["end"]} {path["capture"]} not captured by {clock}')
            pin, cell = path['pin']
            if kind == 'gate' and not (pin.endswith('/SCE') and cell == 'sg13g2_slgcp_1'):
                raise ReportError(f'{where}: path ends at {pin} ({cell}), not at a gate test input')
            if kind == 'scan' and not (pin.endswith('/SCE') and cell.startswith('sg13g2_sdf')):
                raise ReportError(f'{where}: path ends at {pin} ({cell}), not at a scan enable')
            slacks.append((float(match.group(1)), pin))
            path = {}
            last_row = None
            continue
        if not any(pattern.match(line) for pattern in OTHER):
            raise ReportError(f'{where}: unparsed line: {line.strip()}')
    if path:
        raise ReportError(f'{where}: path without a slack line')
    if not slacks:
        raise ReportError(f'{where}: neither a path nor "No paths found."')
    return min(slacks)


def parse_report(path, sdc, corner):
    """{(port, clock, check, kind): (slack, endpoint) or None} of one report."""
    try:
        with open(path) as report:
            lines = report.read().split('\n')
    except OSError as error:
        raise ReportError(f'{path}: {error.strerror}')
    header = HEADER.match(lines[0]) if lines else None
    if not header:
        raise ReportError(f'{path}: no header line')
    if header.group(1) != sdc or header.group(2) != corner:
        raise ReportError(f'{path}: timed with {header.group(1)} at the {header.group(2)} corner, '
                          f'expected {sdc} at the {corner} corner')
    counts = COUNTS.match(lines[1]) if len(lines) > 1 else None
    if not counts or not int(counts.group(1)) or not int(counts.group(2)):
        raise ReportError(f'{path}: no count of gate test inputs and scan enables')
    while lines and lines[-1] == '':
        lines.pop()
    if lines[-1] != 'end of report':
        raise ReportError(f'{path}: report ends early')

    sections = {}
    name = None
    body = []
    for line in lines[2:-1] + [None]:
        match = SECTION.match(line) if line is not None else None
        if line is not None and not match:
            if name is None:
                raise ReportError(f'{path}: unparsed line before the first section: {line.strip()}')
            body.append(line)
            continue
        if name is not None:
            if name in sections:
                raise ReportError(f'{path}: section {" ".join(name)} twice')
            sections[name] = parse_section(body, f'{path}, section {" ".join(name)}', *name)
        name = match.groups() if match else None
        body = []

    expected = {(port, clock, check, kind) for port in PORTS for clock in CLOCKS for check in CHECKS for kind in KINDS}
    missing = expected - set(sections)
    if missing:
        raise ReportError(f'{path}: missing sections: {", ".join(" ".join(name) for name in sorted(missing))}')
    unknown = set(sections) - expected
    if unknown:
        raise ReportError(f'{path}: unknown sections: {", ".join(" ".join(name) for name in sorted(unknown))}')
    return sections


def cell(result):
    return 'none' if result is None else f'{result[0]:.3f}'


def worst(results):
    found = [result for result in results if result is not None]
    return min(found) if found else None


def evaluate(sdc, reports):
    """Tables and findings of (name, corner, report) triples."""
    failures = []
    tables = []
    for name, corner, path in reports:
        try:
            sections = parse_report(path, sdc, corner)
        except ReportError as error:
            failures.append(f'{name} {corner}: {error}')
            continue

        rows = []
        for clock in CLOCKS:
            for check in CHECKS:
                rows.append([clock, check] + [cell(worst(sections[(port, clock, check, kind)] for port in PORTS))
                                              for kind in KINDS])

                # every domain must time scan_en into its test inputs, both ways
                if all(sections[('scan_en', clock, check, kind)] is None for kind in ('gate', 'scan')):
                    failures.append(f'{name} {corner}: no timed {check} path from scan_en in {clock}')
                for port in PORTS:
                    for kind in KINDS:
                        result = sections[(port, clock, check, kind)]
                        finding = (f'{name} {corner}: {check} slack {result[0]:.3f} ns from {port} '
                                   f'to {result[1]} in {clock}') if result else ''
                        if result is not None and result[0] < 0 and finding not in failures:
                            failures.append(finding)
        tables.append((name, corner, rows))
    return tables, failures


def self_test(scratch, path):
    """Broken copies of a whole report, each of which must be refused for its own reason."""
    text = Path(path).read_text()
    header = HEADER.match(text.split('\n')[0])
    if not header:
        sys.exit(f'self-test: {path} has no header line')
    sdc, corner = header.groups()
    tables, failures = evaluate(sdc, [('a', corner, path)])
    if not tables:
        sys.exit(f'self-test: {path} is not a whole report: {failures[0]}')

    section = 'section scan_en clk_core setup scan\n'
    start = text.index(section)
    end = text.index('section ', start + len(section))
    path_text = text[start + len(section):end]
    if 'slack (' not in path_text:
        sys.exit(f'self-test: {path} has no path from scan_en to a scan enable in clk_core')
    broken = {
        'missing section': (text[:start] + text[end:], 'missing sections: scan_en clk_core setup scan'),
        'cut short': (text.replace('end of report', ''), 'report ends early'),
        'stray line': (text[:end] + 'stray line\n' + text[end:], 'unparsed line: stray line'),
        'no slack line': (text[:start] + section + re.sub(r'.*slack \((MET|VIOLATED)\)\n', '', path_text) + text[end:],
                          'path without a slack line'),
        'negative slack': (text[:start] + section + re.sub(r'-?\d+\.\d+(\s+slack \()MET', r'-0.123\1VIOLATED',
                                                           path_text) + text[end:],
                           'setup slack -0.123 ns from scan_en'),
        'other corner': (text.replace(f', {corner} corner,', f', {"fast" if corner == "slow" else "slow"} corner,', 1),
                         'expected'),
    }
    Path(scratch).mkdir(parents=True, exist_ok=True)
    passed = 0
    for number, (name, (copy, reason)) in enumerate(broken.items()):
        copy_path = Path(scratch) / f'broken_{number}.rpt'
        copy_path.write_text(copy)
        _, failures = evaluate(sdc, [('a', corner, str(copy_path))])
        if any(reason in failure for failure in failures):
            print(f'PASS {name}: {next(failure for failure in failures if reason in failure)}')
            passed += 1
        else:
            print(f'FAIL {name}: not refused for "{reason}" ({"; ".join(failures) or "no findings"})')
    print(f'scan-en-timing self-test: {passed} passed, {len(broken) - passed} failed')
    return 0 if passed == len(broken) else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--sdc', help='constraints every report must have been timed with')
    parser.add_argument('--self-test', nargs=2, metavar=('SCRATCH', 'REPORT'),
                        help='refusals of broken copies of a whole report, written to SCRATCH')
    parser.add_argument('reports', nargs='*', metavar='NAME:CORNER=REPORT',
                        help='report of one database at one corner, e.g. a:slow=build/compact/timing/scan_en/a_slow.rpt')
    options = parser.parse_args()
    if options.self_test:
        return self_test(*options.self_test)
    if not options.sdc or not options.reports:
        parser.error('--sdc and at least one report are needed')

    reports = []
    for argument in options.reports:
        match = re.match(r'(\w+):(slow|fast)=(.+)$', argument)
        if not match:
            parser.error(f'not NAME:CORNER=REPORT: {argument}')
        reports.append(match.groups())
    tables, failures = evaluate(options.sdc, reports)

    for name, corner, rows in tables:
        print(f'revision {name}, {corner} corner, worst slack in ns from scan_en and test_mode')
        print(f'  {"clock":<9} {"check":<6} ' + ' '.join(f'{KINDS[kind]:>16}' for kind in KINDS))
        for row in rows:
            print(f'  {row[0]:<9} {row[1]:<6} ' + ' '.join(f'{value:>16}' for value in row[2:]))
    for failure in failures:
        print(f'FAIL {failure}')
    if failures:
        print(f'scan-en-timing: FAIL ({len(failures)} findings)')
        return 1
    print(f'scan-en-timing: PASS ({len(tables)} reports)')
    return 0


if __name__ == '__main__':
    sys.exit(main())
