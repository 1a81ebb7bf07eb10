#!/usr/bin/env python3
"""Puts drawn metal under every pin shape of a GDS's top cell, so that the DRC and the chip's wires see the pins."""

import argparse
import sys

import klayout.db as db

# IHP SG13G2 stream layers: drawn metal on datatype 0, pin shapes on 2
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
DRAWING = 0
PIN = 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("--check", action="store_true", help="only count the pins without metal; fail if there are any")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"gds pins: {len(tops)} top cells in {args.gds}, expected one")
        return 1
    top = tops[0]

    added = 0
    pins = 0
    for name, number in METALS.items():
        pin_layer = layout.find_layer(number, PIN)
        if pin_layer is None:
            continue
        pin = db.Region(top.shapes(pin_layer))
        pins += pin.count()
        drawing_layer = layout.layer(number, DRAWING)
        drawn = db.Region()
        for shape in pin.each():
            drawn.insert(db.Region(top.begin_shapes_rec_overlapping(drawing_layer, shape.bbox())))
        bare = pin - drawn
        if bare.is_empty():
            continue
        print(f"gds pins: {bare.count()} pin shapes on {name} have no drawn metal")
        added += bare.count()
        if not args.check:
            top.shapes(drawing_layer).insert(bare)

    print(f"gds pins: {pins} pin shapes in {top.name}, {added} without drawn metal"
          + ("" if args.check or not added else ", metal added"))
    if args.check:
        return 1 if added else 0
    if added:
        layout.write(args.gds)
    return 0


if __name__ == "__main__":
    sys.exit(main())
