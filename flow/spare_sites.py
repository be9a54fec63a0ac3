#!/usr/bin/env python3
"""Choose the spare-cell island sites over the standard-cell rows of a floorplan DEF.

Islands stand on a staggered grid over the core. A grid point is taken where a free block of
rows lies within the snap distance of it, and dropped where it falls on a macro, a halo or the
notch. The rows that the grid leaves beyond the reach (the channels between macros and the
strips along the core's edges) then get one island each where it covers the most of them.
"""
import argparse
import math
import sys

import numpy as np

ROW_SAMPLE = 2.0


def read_rows(def_file):
    units, rows, blockages, in_blockages = None, [], [], False
    with open(def_file) as stream:
        for line in stream:
            fields = line.replace("(", " ").replace(")", " ").split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["ROW"]:
                x, y, count, step = int(fields[3]), int(fields[4]), int(fields[7]), int(fields[11])
                rows.append((y / units, x / units, (x + count * step) / units))
            elif fields[:1] == ["BLOCKAGES"]:
                in_blockages = True
            elif in_blockages and fields[:1] == ["END"]:
                in_blockages = False
            elif in_blockages and "PLACEMENT" in fields and "RECT" in fields:
                values = [int(value) / units for value in fields[fields.index("RECT") + 1:fields.index("RECT") + 5]]
                blockages.append(values)
            elif fields[:1] == ["COMPONENTS"]:
                break
    if not units or not rows:
        raise ValueError(f"{def_file}: no units or no rows")
    return rows, blockages


def main():
    parser = argparse.ArgumentParser(description="spare-cell island sites over the standard-cell rows")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--width", type=float, required=True, help="island width in um")
    parser.add_argument("--rows", type=int, required=True, help="island height in rows")
    parser.add_argument("--row-height", type=float, required=True)
    parser.add_argument("--site-width", type=float, required=True)
    parser.add_argument("--pitch", type=float, required=True, help="grid pitch along a grid row")
    parser.add_argument("--offset", type=float, nargs=2, required=True, help="first grid point from the core's corner")
    parser.add_argument("--snap", type=float, required=True, help="farthest move of a grid point onto free rows")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a row position to an island")
    args = parser.parse_args()

    rows, blockages = read_rows(args.def_file)
    segments = {}
    for y, x0, x1 in rows:
        segments.setdefault(round(y, 3), []).append((x0, x1))
    core_x0 = min(row[1] for row in rows)
    core_x1 = max(row[2] for row in rows)
    core_y0 = min(row[0] for row in rows)
    core_y1 = max(row[0] for row in rows) + args.row_height
    width, height = args.width, args.rows * args.row_height

    def blocked(x, y):
        return any(x < bx1 and x + width > bx0 and y < by1 and y + height > by0 for bx0, by0, bx1, by1 in blockages)

    def free(x, y):
        for index in range(args.rows):
            spans = segments.get(round(y + index * args.row_height, 3), [])
            if not any(x0 <= x + 1e-6 and x + width <= x1 + 1e-6 for x0, x1 in spans):
                return False
        return not blocked(x, y)

    # every free block of rows, at a step of ten sites
    step = 10 * args.site_width
    candidates = []
    for y in sorted(segments):
        for x0, x1 in segments[y]:
            x = x0
            while x + width <= x1 + 1e-6:
                if free(x, y):
                    candidates.append((round(x, 3), y))
                x += step
    if not candidates:
        raise ValueError("no free block of rows for an island")
    sites = np.array(candidates)
    centres = sites + np.array([width / 2, height / 2])

    samples = []
    for y, x0, x1 in rows:
        xs = np.append(np.arange(x0, x1, ROW_SAMPLE), x1)
        samples.append(np.stack([xs, np.full_like(xs, y + args.row_height / 2)], axis=1))
    points = np.concatenate(samples)

    def distance(points, site):
        x, y = site
        dx = np.maximum(np.maximum(x - points[:, 0], 0), points[:, 0] - (x + width))
        dy = np.maximum(np.maximum(y - points[:, 1], 0), points[:, 1] - (y + height))
        return np.hypot(dx, dy)

    def clear(index):
        x, y = sites[index]
        return all(abs(x - sites[other][0]) >= width or abs(y - sites[other][1]) >= height for other in chosen)

    # staggered grid
    chosen = []
    row_pitch = args.pitch * math.sqrt(3) / 2
    y, grid_row = core_y0 + args.offset[1], 0
    while y < core_y1:
        x = core_x0 + args.offset[0] + (args.pitch / 2 if grid_row % 2 else 0)
        while x < core_x1:
            moves = np.hypot(centres[:, 0] - x, centres[:, 1] - y)
            for best in np.argsort(moves):
                if moves[best] > args.snap:
                    break
                if clear(best):
                    chosen.append(int(best))
                    break
            x += args.pitch
        y += row_pitch
        grid_row += 1
    grid_count = len(chosen)

    # rows out of reach
    nearest = np.full(len(points), np.inf)
    for index in chosen:
        nearest = np.minimum(nearest, distance(points, sites[index]))
    while nearest.max() > args.reach:
        worst = points[nearest.argmax()]
        uncovered = points[nearest > args.reach]
        around = [index for index in np.where(np.hypot(centres[:, 0] - worst[0], centres[:, 1] - worst[1]) <= args.reach)[0]
                  if clear(index)]
        if not around:
            raise ValueError(f"no island site within {args.reach} um of the row at {worst[0]:.1f} {worst[1]:.1f}")
        gains = [(int((distance(uncovered, sites[index]) <= args.reach).sum()), -int(index)) for index in around]
        best = -max(gains)[1]
        chosen.append(best)
        nearest = np.minimum(nearest, distance(points, sites[best]))

    print(f"# {grid_count} grid islands and {len(chosen) - grid_count} channel islands, "
          f"largest distance {nearest.max():.1f} um")
    for index in chosen:
        x, y = sites[index]
        print(f"{x:.3f} {y:.3f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"spare_sites: {error}", file=sys.stderr)
        sys.exit(1)
