#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
KLAYOUT_TECH = KIT / "libs.tech" / "klayout"
KIT_SCRIPTS = KLAYOUT_TECH / "tech" / "scripts"

# the kit's SRAM layouts hold placeholder cells with no shapes
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)(\$\d+)?")


def merge(def_file, lefs, cell_gds, layer_map, top, output):
    options = db.LoadLayoutOptions()
    lefdef = options.lefdef_config
    # every LEF is named by its full path, since the reader would look for relative ones beside the DEF
    lefdef.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    lefdef.read_lef_with_def = False
    lefdef.map_file = str(Path(layer_map).resolve())
    lefdef.macro_layout_files = [str(Path(gds).resolve()) for gds in cell_gds]
    lefdef.produce_lef_pins = True
    layout = db.Layout()
    layout.read(str(def_file), options)

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise RuntimeError(f"the merged layout has top cells {tops}, not {top} alone")
    empty = sorted(cell.name for cell in layout.each_cell()
                   if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name) and cell.name != top)
    if empty:
        raise RuntimeError(f"{len(empty)} cells have no layout, first {empty[:5]}")
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(output), options)


def die_area(def_file):
    units = None
    with open(def_file) as stream:
        for line in stream:
            fields = line.replace("(", " ").replace(")", " ").replace(";", " ").split()
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[:1] == ["DIEAREA"] and units:
                values = [float(value) / units for value in fields[1:]]
                xs, ys = values[0::2], values[1::2]
                return db.DBox(min(xs), min(ys), max(xs), max(ys))
            elif fields[:1] == ["COMPONENTS"]:
                break
    raise RuntimeError(f"{def_file}: no DIEAREA ahead of the components")


def corner_picture(gds, picture, die, size):
    view = lay.LayoutView()
    view.load_layout(str(gds))
    view.load_layer_props(str(KLAYOUT_TECH / "tech" / "sg13g2.lyp"))
    view.max_hier()
    view.zoom_box(db.DBox(die.left, die.bottom, die.left + size, die.bottom + size))
    view.save_image(str(picture), 1200, 1200)


def kit_script(script, arguments, log, files=()):
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(KIT.parent), KLAYOUT_PATH=str(KLAYOUT_TECH))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(KIT_SCRIPTS / script)]
    for key, value in arguments:
        command += ["-rd", key if value is None else f"{key}={value}"]
    command += [str(file) for file in files]
    with open(log, "w") as stream:
        subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, check=True)


def main():
    parser = argparse.ArgumentParser(description="stream the routed DEF with its cells, seal ring and metal fill")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", type=Path, action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", type=Path, required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--picture", type=Path, help="PNG of the die's southwest corner, with seal ring, pads and fill")
    args = parser.parse_args()

    folder = args.output.parent
    merged = folder / f"{args.output.stem}.merged.gds"
    sealed = folder / f"{args.output.stem}.sealed.gds"
    lines = []

    start = time.time()
    die = die_area(args.def_file)
    merge(args.def_file, args.lef, args.gds, args.map, args.top, merged)
    lines.append(f"merge_s {time.time() - start:.0f}")
    lines.append(f"die_um {die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f}")

    # seal ring
    # the ring is drawn from the die's corner to its full width, so its outer edge is the die edge
    start = time.time()
    kit_script("sealring.py", [("width", f"{die.width():.3f}"), ("height", f"{die.height():.3f}"),
                               ("offset_x", f"{die.left:.3f}"), ("offset_y", f"{die.bottom:.3f}"),
                               ("input", merged), ("output", sealed)], folder / "6_seal_ring.log")
    lines.append(f"seal_ring_s {time.time() - start:.0f}")

    # metal fill
    # on a die of this size the kit's Activ and poly fill runs for more than 27 minutes, so only the
    # metals are filled here
    start = time.time()
    kit_script("filler.py", [("output_file", args.output), ("no_activ", None)], folder / "6_fill.log", [sealed])
    lines.append(f"fill_s {time.time() - start:.0f}")

    layout = db.Layout()
    layout.read(str(args.output))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise RuntimeError(f"the final layout has top cells {tops}, not {args.top} alone")
    lines.append(f"cells {layout.cells()}")
    if args.picture:
        corner_picture(args.output, args.picture, die, 400.0)
    args.report.write_text("\n".join(lines) + "\n")
    merged.unlink()
    sealed.unlink()
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
