#!/usr/bin/env python3
# Gate whose diode joins only on Metal3
import argparse

import klayout.db as db

# Layers as (layer, datatype) in the kit's GDS map
ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
METAL2 = (10, 0)
VIA1 = (19, 0)
VIA2 = (29, 0)
METAL3 = (30, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", default="antenna_late_diode")
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(args.top)

    def box(layer, left, bottom, right, top_edge):
        index = layout.layer(*layer)
        top.shapes(index).insert(db.DBox(left, bottom, right, top_edge))

    # Draw a 0.13 x 0.5 um gate with its contact above the active area
    box(ACTIV, 0.0, 0.0, 2.0, 0.5)
    box(GATPOLY, 0.935, -0.2, 1.065, 1.2)
    box(GATPOLY, 0.8, 0.9, 1.2, 1.3)
    box(CONT, 0.92, 1.02, 1.08, 1.18)
    box(METAL1, 0.85, 0.95, 1.15, 1.25)

    # Join a 5 x 5 um Metal2 plate to it, a ratio of about 380
    box(VIA1, 0.905, 1.005, 1.095, 1.195)
    box(METAL2, 0.5, 0.9, 5.5, 5.9)

    # Join a diode of 0.5 um2 to the plate only through Metal3
    box(VIA2, 5.2, 5.5, 5.39, 5.69)
    box(METAL3, 5.1, 5.4, 10.5, 5.8)
    box(VIA2, 10.2, 5.5, 10.39, 5.69)
    box(METAL2, 10.1, 5.4, 10.5, 5.8)
    box(VIA1, 10.2, 5.5, 10.39, 5.69)
    box(METAL1, 10.1, 4.0, 10.5, 5.8)
    box(CONT, 10.22, 4.2, 10.38, 4.36)
    box(ACTIV, 10.0, 4.0, 11.0, 4.5)

    layout.write(args.out)
    print(f"wrote {args.out}, top cell {args.top}")


if __name__ == "__main__":
    main()
