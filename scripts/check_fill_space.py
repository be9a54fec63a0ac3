#!/usr/bin/env python3
"""Measure the space between filler shapes of Metal2 to Metal5 in a GDS (the kit's M2Fil.b to
M5Fil.b, 0.42 um), as a check of the GDS stage.

Every filler shape of each layer (datatype 22) in the whole layout is measured, the kit's filler
cells and the design's own metal fill alike, as the rule does. The check fails if any two stand
closer than the space, if the design's fill cell (TOP_METAL_FILL) is missing or empty, or if it holds
anything but boxes.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db

FILLER_DATATYPE = 22
LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
SPACE_UM = 0.42


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("input", type=Path)
    parser.add_argument("--top", default="pdl_chip")
    parser.add_argument("--report", type=Path)
    parser.add_argument("--space", type=float, default=SPACE_UM, help="um")
    args = parser.parse_args()

    lines = []
    try:
        layout = db.Layout()
        layout.read(str(args.input))
        top = layout.cell(args.top)
        if top is None:
            raise RuntimeError(f"{args.input} has no cell {args.top}")
        fill = layout.cell(f"{args.top}_METAL_FILL")
        if fill is None:
            raise RuntimeError(f"{args.input} has no cell {args.top}_METAL_FILL")
        space = round(args.space / layout.dbu)
        for name, number in LAYERS.items():
            layer = layout.layer(number, FILLER_DATATYPE)
            squares = 0
            for shape in fill.shapes(layer).each():
                if not shape.is_box():
                    raise RuntimeError(f"{fill.name} holds a shape other than a box on {name}")
                squares += 1
            if squares == 0:
                raise RuntimeError(f"{fill.name} holds no square on {name}")
            close = db.Region(top.begin_shapes_rec(layer)).space_check(space).count()
            lines.append(f"{name} fill squares {squares}, filler space markers under {args.space} um: {close}")
            if close:
                lines.append(f"FAIL {name}: {close} markers of filler shapes closer than {args.space} um")
    except Exception as error:
        lines.append(f"FAIL cannot run: {error}")

    failed = any(line.startswith("FAIL") for line in lines)
    lines.append("FILL SPACE FAIL" if failed else "FILL SPACE PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
