#!/usr/bin/env python3
"""Worst path of each timing report, in a few lines: ends, slack, logic depth and place on the die."""

import argparse
import re
import sys
from pathlib import Path


def placements(def_path):
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit(f"worst_paths: {def_path} has no COMPONENTS section")
    places = {}
    for item in body.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", item, re.S)
        if match:
            name, master, x, y = match.groups()
            places[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
    return places


def worst_path(report, kind):
    text = Path(report).read_text()
    blocks = [block for block in text.split("Startpoint:")[1:] if f"Path Type: {kind}" in block]
    if not blocks:
        sys.exit(f"worst_paths: no {kind} path in {report}")
    worst = None
    for block in blocks:
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not slack:
            sys.exit(f"worst_paths: a path without a slack line in {report}")
        if worst is None or float(slack.group(1)) < worst[0]:
            worst = (float(slack.group(1)), block)
    slack, block = worst
    startpoint = re.match(r"\s*(\S+)", block).group(1)
    endpoint = re.search(r"Endpoint: (\S+)", block).group(1)
    arrival = block.split("data arrival time")[0]
    # the data path begins at the startpoint, after any clock tree stages
    body = arrival[arrival.find("\n", arrival.find("Path Type")):]
    at = body.find(" " + startpoint)
    arrival = body[at:] if at >= 0 else body
    stages = re.findall(r"[\^v] (\S+)/(\w+) \((\w+)\)", arrival)
    # a stage is a cell output; the first line is the clock pin of the launching register
    outputs = [stage for stage in stages if stage[1] not in ("CLK", "A_CLK", "B_CLK")]
    cells = [stage for stage in outputs if not stage[2].startswith("RM_IHPSG13")]
    return startpoint, endpoint, slack, outputs, cells


def where(places, pin):
    name = pin.rsplit("/", 1)[0] if "/" in pin else pin
    if name in places:
        master, x, y = places[name]
        return name, master, x, y
    return name, "port", None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("reports", nargs="+", help="LABEL=max:REPORT for setup, LABEL=min:REPORT for hold")
    args = parser.parse_args()

    places = placements(args.def_path)
    for entry in args.reports:
        label, rest = entry.split("=", 1)
        kind, report = rest.split(":", 1)
        if kind not in ("max", "min"):
            sys.exit(f"worst_paths: {entry} names neither max nor min")
        startpoint, endpoint, slack, outputs, cells = worst_path(report, kind)
        print(f"{label}: slack {slack:+.3f} ns, {len(cells)} cells deep")
        ends = []
        for role, pin in (("from", startpoint), ("to", endpoint)):
            name, master, x, y = where(places, pin)
            at = f"at ({x:.0f}, {y:.0f}) um" if x is not None else "at the port"
            print(f"  {role} {pin} ({master}) {at}")
            ends.append((x, y))
        if all(x is not None for x, _ in ends):
            distance = abs(ends[0][0] - ends[1][0]) + abs(ends[0][1] - ends[1][1])
            print(f"  ends {distance:.0f} um apart (Manhattan)")
        first = outputs[0] if outputs else None
        if first:
            print(f"  first stage {first[0]}/{first[1]} ({first[2]})")


if __name__ == "__main__":
    main()
