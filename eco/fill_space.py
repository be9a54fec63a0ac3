#!/usr/bin/env python3
"""Hold the second metal fill of a GDS to the kit's filler space rule (MxFil.b, 0.42 um).

The GDS stage fills the gaps left by the kit's filler with 1 um squares in two passes. Its second
pass aligns the squares of each gap on an origin of its own, so squares of two gaps that lie close
together can stand closer than 0.42 um, and the kit's extra rules (M2Fil.b to M5Fil.b) flag each such
pair. Release 1.1's GDS has them; release 1.2 changes the masks of Metal2 to Metal5 anyway, so its
GDS stage runs this script after the stream and takes them out there.

With --output, the squares of the design's fill cell (TOP_METAL_FILL) are taken in a fixed order
(left, bottom, right, top) and a square is kept only if it stands at least the space, corner to
corner as the deck measures, from every square kept before it. Nothing else in the layout changes.

Either way the script then measures the space between all filler shapes of each layer in the whole
layout (the kit's filler cells too, as the rule does) and exits 1 if any two stand closer, if the
fill cell is missing, or if it holds anything but boxes. Without --output it only measures, so it
fails on release 1.1's GDS.
"""
import argparse
import sys
from pathlib import Path

import klayout.db as db

FILLER_DATATYPE = 22
# Metal2 to Metal5, the layers of the second metal fill
LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
SPACE_UM = 0.42


def too_close(a, b, space):
    """True where two boxes overlap, touch or stand closer than space, corner to corner included"""
    dx = max(0, b.left - a.right, a.left - b.right)
    dy = max(0, b.bottom - a.top, a.bottom - b.top)
    return dx * dx + dy * dy < space * space


def keep_apart(boxes, space, bucket):
    """the boxes kept, in a fixed order, each at least space from all kept before it"""
    kept = []
    grid = {}
    for box in sorted(boxes, key=lambda b: (b.left, b.bottom, b.right, b.top)):
        x0, x1 = (box.left - space) // bucket, (box.right + space) // bucket
        y0, y1 = (box.bottom - space) // bucket, (box.top + space) // bucket
        clash = any(too_close(box, other, space)
                    for x in range(x0, x1 + 1) for y in range(y0, y1 + 1) for other in grid.get((x, y), ()))
        if clash:
            continue
        kept.append(box)
        for x in range(box.left // bucket, box.right // bucket + 1):
            for y in range(box.bottom // bucket, box.top // bucket + 1):
                grid.setdefault((x, y), []).append(box)
    return kept


def measure(layout, top, number, space):
    """markers (edge pairs, as the deck counts them) of filler shapes on one layer closer than space,
    over the whole layout"""
    region = db.Region(top.begin_shapes_rec(layout.layer(number, FILLER_DATATYPE)))
    return region.space_check(space).count()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("input", type=Path)
    parser.add_argument("--output", type=Path, help="write the layout with the close squares taken out")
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
        bucket = round(2.0 / layout.dbu)
        for name, number in LAYERS.items():
            shapes = fill.shapes(layout.layer(number, FILLER_DATATYPE))
            boxes = []
            for shape in shapes.each():
                if not shape.is_box():
                    raise RuntimeError(f"{fill.name} holds a shape other than a box on {name}")
                boxes.append(shape.box)
            if args.output:
                kept = keep_apart(boxes, space, bucket)
                shapes.clear()
                for box in kept:
                    shapes.insert(box)
                removed = len(boxes) - len(kept)
                area = sum(box.area() for box in boxes) - sum(box.area() for box in kept)
                lines.append(f"{name} squares {len(boxes)} removed {removed} "
                             f"({area * layout.dbu * layout.dbu:.1f} um2) kept {len(kept)}")
            close = measure(layout, top, number, space)
            lines.append(f"{name} filler space markers under {args.space} um: {close}")
            if close:
                lines.append(f"FAIL {name}: {close} markers of filler shapes closer than {args.space} um")
        if args.output:
            options = db.SaveLayoutOptions()
            options.write_context_info = False
            options.gds2_write_timestamps = False
            layout.write(str(args.output), options)
    except Exception as error:
        lines.append(f"FAIL cannot run: {error}")

    failed = any(line.startswith("FAIL") for line in lines)
    lines.append("FILL SPACE FAIL" if failed else "FILL SPACE PASS")
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        args.report.write_text(text)
    if failed and args.output and args.output.exists():
        args.output.unlink()
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
