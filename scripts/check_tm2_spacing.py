#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

LAYER_MAP = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.map"


def topmetal2_layers(path):
    """Drawn and fill GDS layers of TopMetal2 from the kit's layer map."""
    found = set()
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) < 4 or fields[0].startswith("#") or fields[0] != "TopMetal2":
                continue
            purposes = fields[1].split(",")
            if "NET" in purposes or "FILL" in purposes:
                found.add((int(fields[2]), int(fields[3])))
    if not found:
        raise ValueError(f"{path}: no TopMetal2 drawing layer")
    return sorted(found)


def run_length(pair):
    """Length over which the two edges of a pair face each other, along the first edge."""
    first, second = pair.first, pair.second
    dx, dy = first.dx(), first.dy()
    length = (dx * dx + dy * dy) ** 0.5
    if length == 0:
        return 0.0

    def along(point):
        return ((point.x - first.p1.x) * dx + (point.y - first.p1.y) * dy) / length

    low = max(0.0, min(along(second.p1), along(second.p2)))
    high = min(length, max(along(second.p1), along(second.p2)))
    return max(0.0, high - low)


def main():
    parser = argparse.ArgumentParser(description="TopMetal2 spacing beside wide lines on the final GDS")
    parser.add_argument("gds", type=Path)
    parser.add_argument("--top", help="top cell (default: the only one)")
    parser.add_argument("--map", type=Path, default=LAYER_MAP, help="the kit's GDS layer map")
    parser.add_argument("--wide", type=float, default=5.0, help="width in um from which a line counts as wide")
    parser.add_argument("--space", type=float, default=5.0, help="least spacing in um beside a wide line")
    parser.add_argument("--run", type=float, default=50.0, help="parallel run in um above which the spacing applies")
    args = parser.parse_args()

    try:
        layers = topmetal2_layers(args.map)
        if not args.gds.is_file():
            raise ValueError(f"{args.gds}: no such file")
        layout = db.Layout()
        layout.read(str(args.gds))
        if args.top:
            top = layout.cell(args.top)
            if top is None:
                raise ValueError(f"{args.gds}: no cell {args.top}")
        else:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise ValueError(f"{args.gds}: {len(tops)} top cells; name one with --top")
            top = tops[0]
    except (ValueError, OSError, RuntimeError) as error:
        print(f"check_tm2_spacing: cannot run: {error}")
        print("TM2 SPACING FAIL")
        return 1

    unit = layout.dbu
    metal = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal.insert(db.Region(top.begin_shapes_rec(index)))
    metal.merge()
    if metal.is_empty():
        print(f"check_tm2_spacing: cannot run: {args.gds} has no TopMetal2 shape on {layers}")
        print("TM2 SPACING FAIL")
        return 1

    # opening by just under half the width keeps every part that is at least that wide
    half = round(args.wide / 2 / unit) - 1
    wide = metal.sized(-half).sized(half) & metal
    # without shielding, since the wide parts are also in the other input and would shield themselves
    pairs = wide.separation_check(metal, round(args.space / unit), False, db.Region.Euclidian, None, None, None, False)

    found = set()
    for pair in pairs.each():
        run = run_length(pair) * unit
        if run > args.run:
            box = pair.bbox()
            found.add((round(pair.distance() * unit, 3), round(run, 3), round(box.center().x * unit, 3), round(box.center().y * unit, 3)))
    found = sorted(found)

    print(f"TopMetal2 layers {', '.join(f'{layer}/{datatype}' for layer, datatype in layers)} in {top.name}: "
          f"{metal.count()} shapes, {wide.count()} with parts {args.wide:g} um wide or more")
    for distance, run, x, y in found[:20]:
        print(f"  {distance:.3f} um apart over {run:.1f} um at ({x:.2f}, {y:.2f})")
    if len(found) > 20:
        print(f"  {len(found) - 20} more")
    if found:
        print(f"TM2 SPACING FAIL: {len(found)} places under {args.space:g} um beside a wide line over more than {args.run:g} um")
        return 1
    print(f"TM2 SPACING PASS: every TopMetal2 line beside a wide one is {args.space:g} um away or runs {args.run:g} um or less")
    return 0


if __name__ == "__main__":
    sys.exit(main())
