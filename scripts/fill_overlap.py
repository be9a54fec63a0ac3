#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

# GDS layer numbers of the routing metals, bottom up
METALS = [("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67), ("TopMetal1", 126)]
FILLER_DATATYPE = 22


def main():
    parser = argparse.ArgumentParser(description="share of the routed wires of each metal that has fill beside, above or below it")
    parser.add_argument("gds")
    parser.add_argument("--top", default="pdl_chip")
    parser.add_argument("--near", type=float, default=2.0, help="reach beside a wire on its own layer, um")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"fill_overlap: no cell {args.top} in {args.gds}")
        return 1
    dbu = layout.dbu

    def wires(number):
        # the router's wires and the grid lie in the top cell itself
        return db.Region(top.shapes(layout.layer(number, 0)))

    def fill(number):
        return db.Region(top.begin_shapes_rec(layout.layer(number, FILLER_DATATYPE)))

    fills = {name: fill(number) for name, number in METALS}
    print(f"{'layer':<10} {'wire um2':>12} {'fill below':>11} {'fill above':>11} {'fill within':>12}")
    for index in range(1, len(METALS) - 1):
        name, number = METALS[index]
        routed = wires(number)
        area = routed.area()
        if area == 0:
            print(f"{name:<10} no routed shapes")
            continue
        below = (routed & fills[METALS[index - 1][0]]).area() / area
        above = (routed & fills[METALS[index + 1][0]]).area() / area
        beside = (routed & fills[name].sized(round(args.near / dbu))).area() / area
        print(f"{name:<10} {area * dbu * dbu:>12.0f} {100 * below:>10.1f}% {100 * above:>10.1f}% {100 * beside:>11.1f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
