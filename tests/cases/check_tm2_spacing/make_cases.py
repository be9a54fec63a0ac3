#!/usr/bin/env python3
import sys
from pathlib import Path

import klayout.db as db

TOPMETAL2 = (134, 0)
FILL = (134, 22)


def write(path, boxes, fill=()):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("tm2_case")
    for layer, shapes in ((TOPMETAL2, boxes), (FILL, fill)):
        index = layout.layer(*layer)
        for x0, y0, x1, y1 in shapes:
            top.shapes(index).insert(db.DBox(x0, y0, x1, y1))
    layout.write(str(path))


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    ring = (0, 0, 400, 20)

    # ring segment, straps 5 um away, narrow lines close together, a short run and fill squares
    write(folder / "good.gds", [
        ring,
        (0, 25, 400, 29),
        (0, 34, 400, 36),
        (0, 38, 400, 40),
        (0, -7, 48, -3),
        (100, 20, 104, 60),
    ], fill=[(60, -6, 62, -4), (200, 31, 202, 33)])

    # a 20 um ring segment beside a 4 um strap at 2 um over 400 um
    write(folder / "wide_beside_narrow.gds", [ring, (0, 22, 400, 26)])

    # two wide straps 4 um apart over 60 um
    write(folder / "wide_beside_wide.gds", [(0, 0, 60, 8), (0, 12, 60, 20)])

    # a fill stripe beside the ring
    write(folder / "fill_beside_wide.gds", [ring], fill=[(10, 23, 90, 25)])


if __name__ == "__main__":
    main()
