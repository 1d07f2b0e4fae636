#!/usr/bin/env python3
"""Copy pin shapes onto the drawing datatype of their metal in a GDS."""

import argparse
import sys

import klayout.db as kdb

# sky130 metals: li1 and met1 to met5, pins on datatype 16, drawing on 20
METALS = [67, 68, 69, 70, 71, 72]
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = kdb.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        sys.exit(f"gds_pins: no cell {args.top} in {args.gds}")

    copied = 0
    for metal in METALS:
        pin = layout.find_layer(metal, PIN_DATATYPE)
        if pin is None:
            continue
        drawing = layout.layer(metal, DRAWING_DATATYPE)
        shapes = cell.shapes(pin)
        for shape in shapes.each():
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                cell.shapes(drawing).insert(shape)
                copied += 1
    if copied == 0:
        sys.exit(f"gds_pins: {args.top} has no pin shapes on datatype {PIN_DATATYPE}")

    layout.write(args.out)
    print(f"gds_pins: {copied} pin shapes of {args.top} copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
