#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402
from layout_files import LayoutError  # noqa: E402

LEFT_OUT = ("CORE SPACER", "CORE WELLTAP")


def core_box(design, tech, site):
    boxes = []
    for row in design.rows:
        if row["site"] != site:
            continue
        if site not in tech.sites:
            raise LayoutError(f"site {site} is in no LEF")
        width, height = tech.sites[site]
        count_x, count_y = row["count"]
        step_x, step_y = row["step"]
        span_x = (count_x - 1) * step_x + width if count_x > 1 else width
        span_y = (count_y - 1) * step_y + height if count_y > 1 else height
        boxes.append((row["x"], row["y"], row["x"] + span_x, row["y"] + span_y))
    if not boxes:
        raise LayoutError(f"no rows of site {site}")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description="standard-cell and macro utilization over the L-shaped core")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--band", nargs=2, type=float, required=True, metavar=("LOW", "HIGH"), help="allowed range in percent")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--site", default="CoreSite", help="site of the core rows")
    parser.add_argument("--notch", type=float, default=1 / 3, help="notch width and height as a share of the core box")
    args = parser.parse_args()

    try:
        tech = layout_files.read_lefs(args.lef or layout_files.kit_lefs())
        design = layout_files.read_def(args.def_file, wanted=("COMPONENTS",))
        if "COMPONENTS" not in design.sections:
            raise LayoutError(f"{args.def_file}: no COMPONENTS section")
        x0, y0, x1, y1 = core_box(design, tech, args.site)
        unknown = sorted({entry["master"] for entry in design.components.values() if entry["master"] not in tech.macros})
        if unknown:
            raise LayoutError(f"masters in no LEF: {', '.join(unknown[:5])}")
    except (LayoutError, OSError) as error:
        print(f"check_utilization: cannot run: {error}")
        print("UTILIZATION FAIL")
        return 1

    width, height = x1 - x0, y1 - y0
    notch = (width * args.notch) * (height * args.notch)
    area = width * height - notch
    cells = macros = 0.0
    count = 0
    for entry in design.components.values():
        macro = tech.macros[entry["master"]]
        if macro.kind == "BLOCK":
            macros += macro.width * macro.height
        elif macro.kind.startswith("CORE") and macro.kind not in LEFT_OUT:
            cells += macro.width * macro.height
            count += 1
    share = 100 * (cells + macros) / area
    low, high = args.band

    print(f"core box ({x0:g}, {y0:g}) to ({x1:g}, {y1:g}), {width:g} by {height:g} um")
    print(f"notch {width * args.notch:.1f} by {height * args.notch:.1f} um at the northeast corner, L area {area:.0f} um2")
    print(f"standard cells {count} ({cells:.0f} um2, fill and decap left out), macros {macros:.0f} um2")
    print(f"utilization over the L {share:.2f}% (band {low:g} to {high:g}%)")
    if not low <= share <= high:
        print("UTILIZATION FAIL")
        return 1
    print("UTILIZATION PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
