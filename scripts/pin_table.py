#!/usr/bin/env python3
"""Write the pin sides and orders of each revision's final DEF as an .rst page (make pin-table)."""

import argparse
import re
import sys

EDGES = ["south", "east", "north", "west"]


def read_pins(path):
    """Die outline in um and a list of pins: name, layer, centre (x, y) in um, special."""
    units, die, pins = None, None, []
    text = open(path).read()
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    units = int(match.group(1)) if match else None
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not match:
        sys.exit(f"pin_table: {path} has no UNITS or rectangular DIEAREA")
    die = [int(value) / units for value in match.groups()]
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"pin_table: {path} has no PINS section")
    for entry in re.split(r"\n\s*- ", "\n" + section.group(2))[1:]:
        name = entry.split()[0]
        special = "+ SPECIAL" in entry
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not layer or not place:
            if special:
                continue
            sys.exit(f"pin_table: {path}: pin {name} has no shape or placement")
        if place.group(3) != "N":
            sys.exit(f"pin_table: {path}: pin {name} is turned ({place.group(3)}), which this script does not read")
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        px, py = int(place.group(1)), int(place.group(2))
        box = [(px + x0) / units, (py + y0) / units, (px + x1) / units, (py + y1) / units]
        pins.append({"name": name, "layer": layer.group(1), "box": box, "special": special})
    if len(pins) == 0 or int(section.group(1)) < len(pins):
        sys.exit(f"pin_table: {path}: PINS count {section.group(1)} against {len(pins)} read")
    return die, pins


def edge_of(box, die):
    """Edge that the pin shape touches and its position along that edge."""
    x0, y0, x1, y1 = box
    left, bottom, right, top = die
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    touching = [edge for edge, hit in (("west", x0 <= left), ("east", x1 >= right),
                                       ("south", y0 <= bottom), ("north", y1 >= top)) if hit]
    if len(touching) != 1:
        return None, None
    edge = touching[0]
    return edge, centre[0] if edge in ("south", "north") else centre[1]


def split_bit(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def runs(pins):
    """Merge neighbours along an edge that are consecutive bits of one bus on one layer."""
    merged = []
    for pin in pins:
        base, bit = split_bit(pin["name"])
        last = merged[-1] if merged else None
        if (last and bit is not None and last["base"] == base and last["layer"] == pin["layer"]
                and last["step"] in (None, bit - last["bits"][-1]) and abs(bit - last["bits"][-1]) == 1):
            last["step"] = bit - last["bits"][-1]
            last["bits"].append(bit)
            last["places"].append(pin["place"])
        else:
            merged.append({"base": base, "bits": [bit], "step": None, "layer": pin["layer"],
                           "places": [pin["place"]]})
    return merged


def label(run):
    if run["bits"][0] is None:
        return f"``{run['base']}``"
    if len(run["bits"]) == 1:
        return f"``{run['base']}[{run['bits'][0]}]``"
    return f"``{run['base']}[{run['bits'][0]}]`` to ``[{run['bits'][-1]}]``"


def pitch(run):
    places = run["places"]
    if len(places) < 2:
        return ""
    steps = {round(b - a, 2) for a, b in zip(places, places[1:])}
    if len(steps) == 1:
        return f"{steps.pop():.2f}"
    return f"{min(steps):.2f} to {max(steps):.2f}"


def table(title, path):
    die, pins = read_pins(path)
    signals = [pin for pin in pins if not pin["special"]]
    by_edge = {edge: [] for edge in EDGES}
    for pin in signals:
        edge, place = edge_of(pin["box"], die)
        if edge is None:
            sys.exit(f"pin_table: {path}: pin {pin['name']} touches no single edge of the die")
        pin["place"] = place
        by_edge[edge].append(pin)

    lines = [title, "-" * len(title), ""]
    lines.append(f"Die {die[2] - die[0]:.2f} by {die[3] - die[1]:.2f} um, {len(signals)} signal pins. "
                 + ", ".join(f"{len(by_edge[edge])} on the {edge} edge" for edge in EDGES if by_edge[edge]) + ".")
    lines += ["", ".. list-table::", "   :header-rows: 1", "   :widths: 10 40 14 14 10 12", "",
              "   * - Edge", "     - Ports in order", "     - First (um)", "     - Last (um)",
              "     - Layer", "     - Pitch (um)"]
    for edge in EDGES:
        for run in runs(sorted(by_edge[edge], key=lambda pin: pin["place"])):
            lines += [f"   * - {edge}", f"     - {label(run)}", f"     - {run['places'][0]:.2f}",
                      f"     - {run['places'][-1]:.2f}" if len(run["places"]) > 1 else "     -", f"     - {run['layer']}", f"     - {pitch(run)}"]
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="defs", action="append", required=True, metavar="REVISION=FILE",
                        help="revision letter and its final DEF; may repeat")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    lines = [".. Generated by scripts/pin_table.py from the final DEF of each revision (make pin-table).",
             "   Edit the generator, not this page.", "",
             "Pin tables", "==========", "",
             "Every signal pin of fmd, read from the final DEF of each revision. Pins on the south and north",
             "edges are listed from west to east and their positions are x coordinates, pins on the west and",
             "east edges from south to north with y coordinates, all at the pin's centre from the die's",
             "lower left corner. Consecutive bits of one bus on one layer share a row. The supplies are on",
             "TopMetal1 straps over the whole block and are described in :doc:`integration`.", ""]
    for entry in args.defs:
        revision, _, path = entry.partition("=")
        if not path:
            sys.exit(f"pin_table: --def {entry}: expected REVISION=FILE")
        lines += table(f"Revision {revision.upper()}", path)
    with open(args.output, "w") as handle:
        handle.write("\n".join(line.rstrip() for line in lines))


if __name__ == "__main__":
    main()
