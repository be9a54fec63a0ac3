#!/usr/bin/env python3
"""Static drop of each supply beside the charge macros' pin edges, from a sign-off run's drop results.

For each histogram's charge macro, the box over the macro's width and the given depth beyond its pin
edge (the rows of the update stage nearest the pins) is searched for the instance terminal with the
largest drop on VDD and on VSS; the whole die's worst terminal is given beside it. The drop is taken
against the supply's nominal voltage (VDD) or 0 V (VSS), as a percentage of VDD.

    channel_drop.py --def 6_final.def --ir RUN/ir [--depth 25] [--vdd 1.2]
"""
import argparse
import csv
import re
import sys
from pathlib import Path

CHARGE = re.compile(r"^- (\S*u_histogram_([abc])\.u_charge\.u_macro) (\S+) .*?\( (-?\d+) (-?\d+) \) (\S+)")


def lef_size(lef_path, master):
    text = Path(lef_path).read_text()
    match = re.search(rf"MACRO {re.escape(master)}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"no SIZE of {master} in {lef_path}")
    return float(match.group(1)), float(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", required=True, help="the charge macro's LEF")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--depth", type=float, default=25.0)
    parser.add_argument("--vdd", type=float, default=1.2)
    args = parser.parse_args()

    text = Path(args.def_path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        sys.exit("the DEF has no UNITS line")
    dbu = float(units.group(1))
    boxes = {}
    for line in text.splitlines():
        match = CHARGE.match(line.strip())
        if not match:
            continue
        name, channel, master, x, y, orient = match.groups()
        width, height = lef_size(args.lef, master)
        x0, y0 = int(x) / dbu, int(y) / dbu
        x1, y1 = x0 + width, y0 + height
        # the pins lie on the macro's own bottom edge: up in the die for a flipped macro
        if orient in ("FS", "MX", "S", "R180"):
            boxes[channel] = (x0, y1, x1, y1 + args.depth)
        else:
            boxes[channel] = (x0, y0 - args.depth, x1, y0)
    if len(boxes) != 3:
        sys.exit(f"found {len(boxes)} charge macros in {args.def_path}, not 3")

    print(f"{'net':4} {'place':12} {'worst drop %':>12}  terminal")
    for net in ("VDD", "VSS"):
        path = Path(args.ir) / f"{net}.voltage.csv"
        if not path.exists():
            sys.exit(f"no {path}")
        worst = {key: (-1.0, "") for key in list(boxes) + ["die"]}
        rows = 0
        with open(path, newline="") as stream:
            for row in csv.DictReader(stream):
                rows += 1
                volts = float(row["Voltage"])
                drop = (args.vdd - volts) if net == "VDD" else volts
                x, y = float(row["X location"]), float(row["Y location"])
                where = f"{row['Instance']} ({x:.1f}, {y:.1f})"
                if drop > worst["die"][0]:
                    worst["die"] = (drop, where)
                for channel, (bx0, by0, bx1, by1) in boxes.items():
                    if bx0 <= x <= bx1 and by0 <= y <= by1 and drop > worst[channel][0]:
                        worst[channel] = (drop, where)
        if not rows:
            sys.exit(f"{path} holds no terminals")
        for key in list(boxes) + ["die"]:
            drop, where = worst[key]
            if drop < 0:
                sys.exit(f"no {net} terminal beside the histogram_{key} charge macro")
            place = "whole die" if key == "die" else f"histogram_{key}"
            print(f"{net:4} {place:12} {100 * drop / args.vdd:12.3f}  {where}")


if __name__ == "__main__":
    main()
