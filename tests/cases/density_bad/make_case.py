#!/usr/bin/env python3
"""Writes the bad case of tests/metal_density.py: a 900 x 900 um block (prBoundary 189/0) with an
820 x 820 um Metal3 plate at (40,40) of 9.2 um lines on a 10 um pitch, so 92 % Metal3 over it,
and sparse 2 x 2 um squares on a 20 um pitch (1 %) on Metal1..Metal5 and TopMetal1 elsewhere.
Every 800 x 800 um window inside the plate is at 92 % Metal3, above the 75 % of M3Fil.k, which
fill cannot mend, so the script must exit 1 and name a Metal3 window above the maximum.

Usage: make_case.py OUT.gds   (run with a python that has klayout.db)
"""

import sys

import klayout.db as db

BLOCK = 900.0
PLATE_AT, PLATE = 40.0, 820.0
LINE, PITCH = 9.2, 10.0          # 92 % Metal3 over the plate
DOT, DOT_PITCH = 2.0, 20.0       # 1 % on the sparse layers
METAL3 = (30, 0)
SPARSE = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (126, 0)]  # Metal1..Metal5, TopMetal1 drawing
PRBOUNDARY = (189, 0)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    ly = db.Layout()
    ly.dbu = 0.001
    top = ly.create_cell("density_bad")
    um = lambda v: int(round(v / ly.dbu))

    top.shapes(ly.layer(*PRBOUNDARY)).insert(db.Box(0, 0, um(BLOCK), um(BLOCK)))

    # The plate as a cell of its own, as a macro would be
    plate = ly.create_cell("m3_plate")
    m3 = ly.layer(*METAL3)
    n = int(round(PLATE / PITCH))
    for i in range(n):
        plate.shapes(m3).insert(db.Box(um(i * PITCH), 0, um(i * PITCH + LINE), um(PLATE)))
    top.insert(db.CellInstArray(plate.cell_index(), db.Trans(um(PLATE_AT), um(PLATE_AT))))

    # Sparse dots in an array, skipping Metal3 over the plate
    dot = ly.create_cell("dot")
    dot_m3 = ly.create_cell("dot_m3")
    for layer in SPARSE:
        target = dot_m3 if layer == METAL3 else dot
        target.shapes(ly.layer(*layer)).insert(db.Box(0, 0, um(DOT), um(DOT)))
    k = int(BLOCK // DOT_PITCH)
    top.insert(db.CellInstArray(dot.cell_index(), db.Trans(um(5), um(5)),
                                db.Vector(um(DOT_PITCH), 0), db.Vector(0, um(DOT_PITCH)), k, k))
    for i in range(k):
        for j in range(k):
            x, y = 5 + i * DOT_PITCH, 5 + j * DOT_PITCH
            if PLATE_AT - DOT <= x <= PLATE_AT + PLATE and PLATE_AT - DOT <= y <= PLATE_AT + PLATE:
                continue
            top.insert(db.CellInstArray(dot_m3.cell_index(), db.Trans(um(x), um(y))))

    ly.write(sys.argv[1])
    print(f"wrote {sys.argv[1]}: {BLOCK:g} x {BLOCK:g} um block, Metal3 plate "
          f"({PLATE_AT:g},{PLATE_AT:g})-({PLATE_AT + PLATE:g},{PLATE_AT + PLATE:g}) um at {100 * LINE / PITCH:g} %")


if __name__ == "__main__":
    main()
