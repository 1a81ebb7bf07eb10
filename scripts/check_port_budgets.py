#!/usr/bin/env python3
"""Port budgets of a timing report against a sign-off configuration's [[timing.port]] entries.

Reads the paths of a report written by flow/report_timing.tcl, takes the external delay of each
path that starts at an input port or ends at an output port, and fails where that delay is below
the entry's share of the clock period (input_pct or output_pct, the second value).
"""

import argparse
import fnmatch
import re
import sys
import tomllib

CLOCK_LINE = re.compile(r"create_clock -name (\w+) -period ([\d.]+)")


def periods(sdc_path):
    found = {}
    with open(sdc_path) as stream:
        for line in stream:
            match = CLOCK_LINE.search(line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if not found:
        sys.exit(f"check_port_budgets: no create_clock in {sdc_path}")
    return found


def budgets(config_path, mode):
    with open(config_path, "rb") as stream:
        config = tomllib.load(stream)
    entries = []
    for entry in config.get("timing", {}).get("port", []):
        if mode not in entry.get("modes", [mode]):
            continue
        names = entry["name"] if isinstance(entry["name"], list) else [entry["name"]]
        for kind in ("input", "output"):
            if f"{kind}_pct" in entry:
                entries.append((names, kind, float(entry[f"{kind}_pct"][1])))
    if not entries:
        sys.exit(f"check_port_budgets: no port budget for mode {mode} in {config_path}")
    return entries


def paths(report_path):
    """Yields (port, kind, clock, external delay) for each setup path of the report. An output's
    delay stands in the required time, subtracted."""
    start = end = clock = None
    setup = False
    with open(report_path) as stream:
        for line in stream:
            words = line.split()
            if line.startswith("Startpoint:"):
                start, end, clock, setup = words[1], None, None, False
            elif line.startswith("Endpoint:"):
                end = words[1]
            elif line.startswith("Path Type:"):
                setup = words[2] == "max"
            elif not setup:
                continue
            elif "clock" in words and "(rise" in line and "edge)" in line and clock is None:
                clock = words[words.index("clock") + 1]
            elif line.rstrip().endswith("input external delay") and start:
                yield start, "input", clock, float(words[0])
            elif line.rstrip().endswith("output external delay") and end:
                yield end, "output", clock, -float(words[0])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report of flow/report_timing.tcl")
    parser.add_argument("--config", required=True, help="sign-off configuration with [[timing.port]]")
    parser.add_argument("--sdc", default="constraints/fmd_flow.sdc", help="SDC with the clocks")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--ports", nargs="+", required=True, help="port patterns that must be judged")
    arguments = parser.parse_args()

    clock_periods = periods(arguments.sdc)
    entries = budgets(arguments.config, arguments.mode)
    judged = {pattern: 0 for pattern in arguments.ports}
    failures = 0
    for port, kind, clock, delay in paths(arguments.report):
        share = None
        for names, entry_kind, percent in entries:
            if entry_kind == kind and any(fnmatch.fnmatchcase(port, name) for name in names):
                share = percent
                break
        if share is None:
            continue
        if clock not in clock_periods:
            sys.exit(f"check_port_budgets: path of {port} has no known clock ({clock})")
        for pattern in judged:
            if fnmatch.fnmatchcase(port, pattern):
                judged[pattern] += 1
        need = share / 100.0 * clock_periods[clock]
        verdict = "PASS" if delay >= need - 1e-3 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} {port} {kind} delay {delay:.3f} ns, budget {share:g}% of {clock_periods[clock]:g} = {need:.3f} ns")
    for pattern, count in judged.items():
        if count == 0:
            print(f"FAIL no path of the report judges {pattern}")
            failures += 1
    print("port budgets: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
