#!/usr/bin/env python3
# ============================================================================
# make_cases.py - small layouts for the strict antenna check's own test
# ============================================================================
#
# Writes three GDS files, each one gate of 0.2 um2 whose poly climbs to a
# 10 x 10 um Metal3 plate (a ratio of 500 from Metal3 on):
#   nodiode.gds   no diode on the net                    -> the check fails
#   m1diode.gds   a diode joined to the gate on Metal1    -> the check passes
#   m4diode.gds   a diode that only Metal4 joins          -> the check fails
# Usage: make_cases.py OUTPUT_DIR

import os
import sys

import klayout.db as kdb

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0),
    "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0), "Metal3": (30, 0),
    "Via3": (49, 0), "Metal4": (50, 0),
}


def box(cell, layout, name, x1, y1, x2, y2):
    index = layout.layer(*LAYERS[name])
    cell.shapes(index).insert(kdb.DBox(x1, y1, x2, y2))


def stack(cell, layout, x, y, top):
    """Cont to Metal1, then vias and pads up to metal number TOP at (x, y)."""
    box(cell, layout, "Cont", x - 0.08, y - 0.08, x + 0.08, y + 0.08)
    box(cell, layout, "Metal1", x - 0.2, y - 0.2, x + 0.2, y + 0.2)
    for level in range(2, top + 1):
        box(cell, layout, "Via%d" % (level - 1), x - 0.1, y - 0.1, x + 0.1, y + 0.1)
        box(cell, layout, "Metal%d" % level, x - 0.2, y - 0.2, x + 0.2, y + 0.2)


def case(path, diode):
    layout = kdb.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")

    # Gate: poly across the active area, 0.2 x 1.0 um, its poly contacted
    # beyond the active area and stacked to the Metal3 plate
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.9, -0.5, 1.1, 3.0)
    box(cell, layout, "GatPoly", 0.7, 2.4, 1.3, 3.0)
    gate_top = 4 if diode == "m4" else 3
    stack(cell, layout, 1.0, 2.7, gate_top)
    box(cell, layout, "Metal3", 0.8, 2.5, 10.8, 12.5)

    if diode:
        # Diode: 1 um2 of n+ active, contacted, 5 um to the east
        box(cell, layout, "Activ", 5.0, -0.5, 6.0, 0.5)
        if diode == "m1":
            stack(cell, layout, 5.5, 0.0, 1)
            box(cell, layout, "Metal1", 0.8, -0.2, 5.7, 0.2)
            box(cell, layout, "Metal1", 0.8, -0.2, 1.2, 2.9)
        else:
            stack(cell, layout, 5.5, 0.0, 4)
            box(cell, layout, "Metal4", 0.8, -0.2, 5.7, 0.2)
            box(cell, layout, "Metal4", 0.8, -0.2, 1.2, 2.9)
    layout.write(path)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: make_cases.py OUTPUT_DIR")
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    case(os.path.join(out, "nodiode.gds"), None)
    case(os.path.join(out, "m1diode.gds"), "m1")
    case(os.path.join(out, "m4diode.gds"), "m4")


if __name__ == "__main__":
    main()
