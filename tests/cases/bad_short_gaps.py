#!/usr/bin/env python3
"""Writes small GDS files for the short-edge gap check (scripts/short_edge_gaps.py).

    bad_short_gaps.py OUT_FOLDER

clean.gds: one 18 nm wide shape on each of M1 to M9 (M4 to M7 and M8 and M9 at
their own minimum widths), two parallel M2 wires 18 nm apart side to side
(rule S.1, not a short edge), and two M2 wires in line 31 nm tip to tip
(exactly the S.4 limit). The check must pass on it.

tip_side.gds: clean.gds with one more M2 wire whose 18 nm tip stands 20 nm from
the long side of a vertical M2 bar (tip-to-side under the 25 nm of M2.S.2),
and two M5 wires on adjacent tracks whose opposite tips are 24 nm apart along
the track (under the 40 nm of M5.S.3). The check must fail on both rules and
on no other.

Coordinates are in nm; the database unit is 0.25 nm as in the platform's GDS.
"""

import os
import sys

try:
    import klayout.db as db
except ImportError:
    import pya as db

LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}


def write(path, extra):
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("gap_case")

    def box(layer, x0, y0, x1, y1):
        index = layout.layer(LAYERS[layer], 0)
        top.shapes(index).insert(db.Box(x0 * 4, y0 * 4, x1 * 4, y1 * 4))

    # one lone shape per layer, far apart
    for number, (layer, width) in enumerate([("M1", 18), ("M2", 18), ("M3", 18), ("M4", 24), ("M5", 24),
                                              ("M6", 32), ("M7", 32), ("M8", 80), ("M9", 80)]):
        box(layer, 5000 + number * 2000, 5000, 5000 + number * 2000 + 1000, 5000 + width)
    # M2: side to side 18 nm, and tip to tip 31 nm in line
    box("M2", 0, 0, 1000, 18)
    box("M2", 0, 36, 1000, 54)
    box("M2", 1031, 0, 2000, 18)
    for shape in extra:
        box(*shape)
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    write(os.path.join(folder, "clean.gds"), [])
    write(os.path.join(folder, "tip_side.gds"), [
        ("M2", 0, 200, 1000, 218),       # horizontal wire, tip at x = 1000
        ("M2", 1020, 100, 1038, 400),    # vertical bar, its long side 20 nm from the tip
        ("M5", 3000, 0, 3024, 1000),     # M5 wire on one track, tip at y = 1000
        ("M5", 3048, 1024, 3072, 2000),  # M5 wire on the next track, tip at y = 1024
    ])


if __name__ == "__main__":
    main()
