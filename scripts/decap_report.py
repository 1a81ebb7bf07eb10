#!/usr/bin/env python3
"""Decoupling capacitance of a layout, in all and by floorplan region.

Each decoupling cell's capacitance comes from an AC simulation of the kit's
transistor netlist at the typical corner and nominal supply; its leakage is
the typical Liberty figure.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2"
SPICE = KIT / "libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice"
MODELS = KIT / "libs.tech/ngspice/models/cornerMOSlv.lib"
OSDI = KIT / "libs.tech/ngspice/osdi/psp103.osdi"
LIBERTY = KIT / "libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SUPPLY = 1.2
FREQUENCY = 1e6

TOWER = re.compile(r"^u_(binbuf|disc|rds|stereo|xform)\.")
FILTER_ROW = re.compile(r"^u_poly\.")
HALO = 11.0


def capacitance(cell):
    """Small-signal capacitance between VDD and VSS of one cell, in farads."""
    for path in (SPICE, MODELS, OSDI):
        if not path.is_file():
            sys.exit(f"decap_report: {path} is missing")
    deck = f"""* capacitance of {cell}
.control
pre_osdi {OSDI}
.endc
.lib {MODELS} mos_tt
.include {SPICE}
VDD vdd 0 DC {SUPPLY} AC 1
XCELL vdd 0 {cell}
.control
ac lin 1 {FREQUENCY} {FREQUENCY}
print -imag(i(VDD))/(2*pi*{FREQUENCY})
.endc
.end
"""
    with tempfile.TemporaryDirectory() as work:
        path = Path(work) / "deck.sp"
        path.write_text(deck)
        run = subprocess.run(["ngspice", "-b", str(path)], capture_output=True, text=True, timeout=120)
    match = re.search(r"^-imag\(i\(vdd\)\)/\(2\*pi\*[\d.e+]+\) = ([-\d.e+]+)", run.stdout, re.M)
    if run.returncode != 0 or not match:
        sys.exit(f"decap_report: no capacitance from the simulation of {cell}\n{run.stdout[-800:]}{run.stderr[-800:]}")
    value = float(match.group(1))
    if not 1e-15 < value < 1e-12:
        sys.exit(f"decap_report: {cell} reads {value} F, outside 1 fF to 1 pF")
    return value


def leakage(cell):
    """Typical leakage of one cell, in watts."""
    text = LIBERTY.read_text()
    match = re.search(r"cell \(" + re.escape(cell) + r"\) \{.*?cell_leakage_power : ([\d.]+);", text, re.S)
    unit = re.search(r'leakage_power_unit : "1pW"', text)
    if not match or not unit:
        sys.exit(f"decap_report: no leakage for {cell} in {LIBERTY}")
    return float(match.group(1)) * 1e-12


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if not body:
        sys.exit(f"decap_report: {path} has no COMPONENTS section")
    cells = []
    for item in body.group(1).split(";"):
        match = re.search(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", item, re.S)
        if match:
            name, master, x, y, _ = match.groups()
            cells.append((name, master, int(x) / units, int(y) / units))
    regions = {}
    section = re.search(r"^REGIONS \d+ ;\n(.*?)^END REGIONS", text, re.S | re.M)
    if section:
        for item in section.group(1).split(";"):
            match = re.search(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
            if match:
                regions[match.group(1)] = [int(v) / units for v in match.groups()[1:]]
    return cells, regions


def macro_box(cells, sizes, pattern):
    boxes = []
    for name, master, x, y in cells:
        if master in sizes and pattern.match(name):
            width, height = sizes[master]
            boxes.append((x, y, x + width, y + height))
    if not boxes:
        sys.exit(f"decap_report: no macro matches {pattern.pattern}")
    return (min(b[0] for b in boxes) - HALO, min(b[1] for b in boxes) - HALO,
            max(b[2] for b in boxes) + HALO, max(b[3] for b in boxes) + HALO)


def inside(box, x, y):
    return box[0] <= x < box[2] and box[1] <= y < box[3]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="macro LEFs, for their sizes")
    parser.add_argument("--regions", nargs="+", default=["discriminator_loop", "pilot_loop"])
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        text = Path(lef).read_text()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))

    cells, regions = read_def(args.def_path)
    for name in args.regions:
        if name not in regions:
            sys.exit(f"decap_report: region {name} is not in {args.def_path}")
    areas = [(name, regions[name]) for name in args.regions]
    areas.append(("SRAM tower", macro_box(cells, sizes, TOWER)))
    areas.append(("filter row", macro_box(cells, sizes, FILTER_ROW)))

    decaps = [cell for cell in cells if cell[1].startswith("sg13g2_decap")]
    if not decaps:
        sys.exit(f"decap_report: {args.def_path} holds no decoupling cell")
    masters = sorted({cell[1] for cell in decaps})
    farads = {master: capacitance(master) for master in masters}
    watts = {master: leakage(master) for master in masters}

    totals = {name: [0, 0.0, 0.0] for name, _ in areas}
    totals["elsewhere"] = [0, 0.0, 0.0]
    for _, master, x, y in decaps:
        where = next((name for name, box in areas if inside(box, x, y)), "elsewhere")
        totals[where][0] += 1
        totals[where][1] += farads[master]
        totals[where][2] += watts[master]

    for master in masters:
        count = sum(1 for cell in decaps if cell[1] == master)
        print(f"cell {master}: {count} placed, {farads[master] * 1e15:.2f} fF, "
              f"{watts[master] * 1e12:.1f} pW leakage (typical, {SUPPLY} V)")
    print(f"{'region':<20} {'cells':>8} {'capacitance nF':>15} {'leakage uW':>11}")
    for name, (count, cap, leak) in totals.items():
        print(f"{name:<20} {count:>8} {cap * 1e9:>15.3f} {leak * 1e6:>11.2f}")
    count = len(decaps)
    cap = sum(farads[cell[1]] for cell in decaps)
    leak = sum(watts[cell[1]] for cell in decaps)
    print(f"{'total':<20} {count:>8} {cap * 1e9:>15.3f} {leak * 1e6:>11.2f}")


if __name__ == "__main__":
    main()
