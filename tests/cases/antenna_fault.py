#!/usr/bin/env python3
"""Writes a small GDS with two gates under a large Metal2 plate, one with a diode and one without."""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, PSD, METAL1, VIA1, METAL2 = (1, 0), (5, 0), (6, 0), (14, 0), (8, 0), (19, 0), (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    cell.shapes(layout.layer(*layer)).insert(db.DBox(x0, y0, x1, y1))


def gate_net(cell, layout, x, with_diode):
    # transistor: 0.2 x 0.5 um of gate, poly taken out to a contact above the active area
    box(cell, layout, ACTIV, x, 0.0, x + 1.0, 0.5)
    box(cell, layout, GATPOLY, x + 0.4, -0.3, x + 0.6, 1.4)
    box(cell, layout, CONT, x + 0.42, 1.1, x + 0.58, 1.26)
    box(cell, layout, METAL1, x + 0.35, 1.0, x + 0.65, 2.4)
    box(cell, layout, VIA1, x + 0.41, 2.1, x + 0.6, 2.29)

    # 40 um2 of Metal2, a ratio of 400 on the gate
    box(cell, layout, METAL2, x, 2.0, x + 4.0, 12.0)

    if with_diode:
        # n+ diffusion joined to the net on Metal1
        box(cell, layout, ACTIV, x + 2.0, 0.0, x + 2.8, 0.8)
        box(cell, layout, CONT, x + 2.32, 0.32, x + 2.48, 0.48)
        box(cell, layout, METAL1, x + 0.35, 0.25, x + 2.6, 0.55)
        box(cell, layout, METAL1, x + 0.35, 0.25, x + 0.65, 1.2)


def main():
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_fault")
    gate_net(top, layout, 0.0, with_diode=False)
    gate_net(top, layout, 20.0, with_diode=True)
    layout.write(sys.argv[1])


if __name__ == "__main__":
    main()
