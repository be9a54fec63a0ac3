#!/usr/bin/env python3
import argparse
import multiprocessing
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

EDGE_SEAL = (39, 0)
FILLER_DATATYPE = 22
ACTIV_FILLER = (1, FILLER_DATATYPE)
POLY_FILLER = (5, FILLER_DATATYPE)

# Activ:filler squares of 3.4 um on a 5 um grid, each crossed by a GatPoly:filler bar with 0.2 um end caps
# (GFil.j asks for 0.18 um)
FEOL_FILL_PITCH = 5.0
# the widest keep-out around a cell's own shapes (AFil.i, 1.5 um from PWell:block)
OUTLINE_SPACE = 1.5
# Seal.b, 4.9 um from Activ to the ring, rounded up
SEAL_SPACE = 5.0

# second metal fill, 1 um squares (MFil.a1) 0.42 um apart and from the metal (MFil.b, MFil.c), in the gaps
# the kit's fill grid leaves between routes
METAL_FILL_LAYERS = {"Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
METAL_FILL_SIZE = 1.0
METAL_FILL_SPACE = 0.42
# MFil.d, 1 um from TRANS, also kept from the outlines of macros and pads
METAL_FILL_KEEP_OUT = 1.0
METAL_FILL_TILE = 200.0
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
METAL_FILL_INPUT = None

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


def placed_masters(def_file):
    counts = {}
    inside, statement = False, []
    with open(def_file) as stream:
        for line in stream:
            fields = line.split()
            if fields[:1] == ["COMPONENTS"]:
                inside = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                return counts
            elif inside and fields:
                statement += fields
                if statement[-1].endswith(";"):
                    if statement[0] == "-" and any(status in statement for status in ("PLACED", "FIXED", "COVER")):
                        counts[statement[2]] = counts.get(statement[2], 0) + 1
                    statement = []
    raise RuntimeError(f"{def_file}: no COMPONENTS section with its END")


def corner_picture(gds, picture, die, size):
    view = lay.LayoutView()
    view.load_layout(str(gds))
    view.load_layer_props(str(KLAYOUT_TECH / "tech" / "sg13g2.lyp"))
    view.max_hier()
    view.zoom_box(db.DBox(die.left, die.bottom, die.left + size, die.bottom + size))
    view.save_image(str(picture), 1200, 1200)


def fill_area(layout, top):
    dbu = layout.dbu
    seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL)))
    if seal.is_empty():
        raise RuntimeError(f"{top.name} has no seal ring")
    return seal.merged().holes().sized(-round(SEAL_SPACE / dbu))


def activ_poly_fill(layout, top, masters):
    dbu = layout.dbu
    # the keep-out is taken from the instances of the DEF's placed masters alone, so that a change in
    # the metals only (routing, vias, pins, metal fill) leaves this fill exactly as it is
    outlines = db.Region()
    found = {}
    for instance in top.each_inst():
        name = instance.cell.name
        if name in masters:
            outlines.insert(instance.bbox())
            found[name] = found.get(name, 0) + instance.size()
    if found != masters:
        differ = sorted(name for name in masters if found.get(name, 0) != masters[name])
        raise RuntimeError(f"the layout and the DEF's components disagree on the count of {len(differ)} masters, first {differ[:5]}")

    # every component outline is a keep-out, so only the seal ring is left to space from
    area = fill_area(layout, top) - outlines.sized(round(OUTLINE_SPACE / dbu))

    tile = layout.create_cell(f"{top.name}_ACTIV_POLY_FILL")
    tile.shapes(layout.layer(*ACTIV_FILLER)).insert(db.DBox(0.2, 0.0, 3.6, 3.4))
    tile.shapes(layout.layer(*POLY_FILLER)).insert(db.DBox(0.0, 0.8, 3.8, 2.6))
    footprint = db.DBox(0.0, 0.0, 3.8, 3.4).to_itype(dbu)
    step = round(FEOL_FILL_PITCH / dbu)
    top.fill_region(area, tile.cell_index(), footprint, db.Vector(step, 0), db.Vector(0, step),
                    db.Point(0, 0), None, db.Vector(0, 0), None)
    activ = db.Region(top.begin_shapes_rec(layout.layer(*ACTIV_FILLER))).area() * dbu * dbu
    poly = db.Region(top.begin_shapes_rec(layout.layer(*POLY_FILLER))).area() * dbu * dbu
    return area.area() * dbu * dbu, activ, poly


def metal_gaps(layout, top, number, area, outlines, tile):
    dbu = layout.dbu
    space = round(METAL_FILL_SPACE / dbu)
    size = round(METAL_FILL_SIZE / dbu)
    keep_out = round(METAL_FILL_KEEP_OUT / dbu)
    probe = tile.enlarged(db.Vector(keep_out + space, keep_out + space))
    blocked = db.Region()
    for datatype in (0, 2, FILLER_DATATYPE):
        blocked.insert(db.Region(top.begin_shapes_rec_touching(layout.layer(number, datatype), probe)))
    blocked = blocked.sized(space)
    for layer in (TRANS, NO_METAL_FILLER, (number, 23), (number, 24)):
        blocked.insert(db.Region(top.begin_shapes_rec_touching(layout.layer(*layer), probe)).sized(keep_out))
    # the tile edge is pulled in by half a space, so squares from neighbouring tiles stay apart
    free = (area & db.Region(tile.enlarged(db.Vector(-space // 2, -space // 2)))) - blocked - outlines

    # two grids fixed to the die, the second offset by half a pitch into what the first leaves; a
    # grid per gap would let squares of neighbouring gaps stand closer than the filler space
    square = layout.create_cell("square")
    square.shapes(layout.layer(number, FILLER_DATATYPE)).insert(db.Box(0, 0, size, size))
    target = layout.create_cell("target")
    pitch = size + space
    row, column, margin = db.Vector(pitch, 0), db.Vector(0, pitch), db.Vector(space, space)
    left = db.Region()
    target.fill_region(free, square.cell_index(), square.bbox(), row, column, db.Point(0, 0), left, margin, None)
    target.fill_region(left, square.cell_index(), square.bbox(), row, column, db.Point(pitch // 2, pitch // 2),
                       None, margin, None)
    boxes = [polygon.bbox() for polygon in db.Region(target.begin_shapes_rec(layout.layer(number, FILLER_DATATYPE))).each()]
    layout.delete_cell(target.cell_index())
    layout.delete_cell(square.cell_index())
    return boxes


def metal_tiles_fill(job):
    number, tiles = job
    layout, top, area, outlines = METAL_FILL_INPUT
    boxes = []
    for tile in tiles:
        boxes += [(box.left, box.bottom, box.right, box.top) for box in metal_gaps(layout, top, number, area, outlines[number], tile)]
    return number, boxes


def metal_fill(layout, top, workers):
    global METAL_FILL_INPUT
    dbu = layout.dbu
    area = fill_area(layout, top)
    keep_out = round(METAL_FILL_KEEP_OUT / dbu)
    outlines = {}
    for number in METAL_FILL_LAYERS.values():
        layer = layout.layer(number, 0)
        outlines[number] = db.Region([instance.bbox() for instance in top.each_inst()
                                      if not instance.cell.name.startswith("VIA_") and not instance.cell.bbox(layer).empty()
                                      and instance.cell.bbox(layout.layer(*EDGE_SEAL)).empty()]).sized(keep_out)
    extent = area.bbox()
    step = round(METAL_FILL_TILE / dbu)
    tiles = [db.Box(x, y, min(x + step, extent.right), min(y + step, extent.top))
             for x in range(extent.left, extent.right, step) for y in range(extent.bottom, extent.top, step)]
    METAL_FILL_INPUT = (layout, top, area, outlines)
    # the workers are forked, so they share the layout read here
    jobs = [(number, tiles[part::workers]) for number in METAL_FILL_LAYERS.values() for part in range(workers)]
    with multiprocessing.get_context("fork").Pool(workers) as pool:
        results = pool.map(metal_tiles_fill, jobs, chunksize=1)
    fill = layout.create_cell(f"{top.name}_METAL_FILL")
    added = {}
    for number, boxes in results:
        shapes = fill.shapes(layout.layer(number, FILLER_DATATYPE))
        for box in boxes:
            shapes.insert(db.Box(*box))
        added[number] = added.get(number, 0) + len(boxes) * METAL_FILL_SIZE * METAL_FILL_SIZE
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))
    return added


def kit_script(script, arguments, log, files=()):
    environment = dict(os.environ, PDK="ihp-sg13g2", PDK_ROOT=str(KIT.parent), KLAYOUT_PATH=str(KLAYOUT_TECH))
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", str(KIT_SCRIPTS / script)]
    for key, value in arguments:
        command += ["-rd", key if value is None else f"{key}={value}"]
    command += [str(file) for file in files]
    with open(log, "w") as stream:
        subprocess.run(command, env=environment, stdout=stream, stderr=subprocess.STDOUT, check=True)


def seal_ring(merged, sealed, die, log):
    # the ring is drawn from the die's corner to its full width, so its outer edge is the die edge
    kit_script("sealring.py", [("width", f"{die.width():.3f}"), ("height", f"{die.height():.3f}"),
                               ("offset_x", f"{die.left:.3f}"), ("offset_y", f"{die.bottom:.3f}"),
                               ("input", merged), ("output", sealed)], log)


def main():
    parser = argparse.ArgumentParser(description="stream the routed DEF with its cells, seal ring and fill")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="technology LEF first")
    parser.add_argument("--gds", type=Path, action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--map", type=Path, required=True, help="layer map of the kit")
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--report", type=Path, required=True)
    parser.add_argument("--threads", type=int, default=4, help="workers for the second metal fill")
    parser.add_argument("--picture", type=Path, help="PNG of the die's southwest corner, with seal ring, pads and fill")
    args = parser.parse_args()

    folder = args.output.parent
    merged = folder / f"{args.output.stem}.merged.gds"
    sealed = folder / f"{args.output.stem}.sealed.gds"
    filled = folder / f"{args.output.stem}.filled.gds"
    lines = []

    start = time.time()
    die = die_area(args.def_file)
    merge(args.def_file, args.lef, args.gds, args.map, args.top, merged)
    lines.append(f"merge_s {time.time() - start:.0f}")
    lines.append(f"die_um {die.left:.3f} {die.bottom:.3f} {die.right:.3f} {die.top:.3f}")

    # seal ring
    start = time.time()
    seal_ring(merged, sealed, die, folder / "6_seal_ring.log")
    lines.append(f"seal_ring_s {time.time() - start:.0f}")

    # metal fill
    # the kit's Activ and poly fill runs for more than 27 minutes on a die of this size, so it is
    # replaced by the tiled fill below
    start = time.time()
    kit_script("filler.py", [("output_file", filled), ("no_activ", None)], folder / "6_fill.log", [sealed])
    lines.append(f"fill_s {time.time() - start:.0f}")

    # activ and poly fill
    start = time.time()
    layout = db.Layout()
    layout.read(str(filled))
    area, activ, poly = activ_poly_fill(layout, layout.top_cell(), placed_masters(args.def_file))
    lines.append(f"feol_fill_s {time.time() - start:.0f}")

    # second metal fill
    start = time.time()
    added = metal_fill(layout, layout.top_cell(), args.threads)
    lines.append(f"metal_fill_s {time.time() - start:.0f}")
    # no dates in the stream, so that a release rebuilt from its commit gives the same bytes
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    layout.write(str(args.output), options)
    lines.append(f"feol_fill_area_um2 {area:.0f}")
    lines.append(f"activ_fill_um2 {activ:.0f} ({100 * activ / die.area():.1f} % of the die)")
    lines.append(f"poly_fill_um2 {poly:.0f} ({100 * poly / die.area():.1f} % of the die)")
    for name, number in METAL_FILL_LAYERS.items():
        lines.append(f"{name.lower()}_second_fill_um2 {added[number]:.0f}")

    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.top]:
        raise RuntimeError(f"the final layout has top cells {tops}, not {args.top} alone")
    lines.append(f"cells {layout.cells()}")
    if args.picture:
        corner_picture(args.output, args.picture, die, 400.0)
    args.report.write_text("\n".join(lines) + "\n")
    merged.unlink()
    sealed.unlink()
    filled.unlink()
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
