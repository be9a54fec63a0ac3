#!/usr/bin/env python3
"""Picture of the spare-cell islands over the rows and macros of a DEF, and the wiring of given nets."""
import argparse
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402

LAYERS = {
    "die": ((1, 0), 0x404040, 0x000000),
    "rows": ((2, 0), 0x30506a, 0x30506a),
    "macros": ((3, 0), 0x9aa0a6, 0x5f6368),
    "islands": ((4, 0), 0xff3030, 0xff3030),
    "used": ((5, 0), 0x30ff30, 0x30ff30),
    "nets": ((6, 0), 0xffff00, 0xffff00),
}


def main():
    parser = argparse.ArgumentParser(description="picture of the spare-cell islands")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--grow", type=float, default=6.0, help="um added round each island so that it shows")
    parser.add_argument("--nets", type=Path, help="file listing nets whose wiring is drawn, one a line")
    parser.add_argument("--wire-width", type=float, default=3.0, help="um drawn for each wire so that it shows")
    args = parser.parse_args()

    try:
        tech = layout_files.read_lefs(layout_files.kit_lefs())
        names = None
        if args.nets:
            names = {name for name in args.nets.read_text().split() if name}
            if not names:
                raise layout_files.LayoutError(f"{args.nets} lists no net")
        wanted = ("COMPONENTS", "NETS") if names else ("COMPONENTS",)
        design = layout_files.read_def(args.def_file, wanted=wanted, nets=names, routed=names)
        if names and set(design.nets) != names:
            missing = sorted(names - set(design.nets))
            raise layout_files.LayoutError(f"{len(missing)} listed nets are not in the DEF, such as {missing[0]}")
    except (OSError, layout_files.LayoutError) as error:
        print(f"spare_map: cannot run: {error}")
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    index = {name: layout.layer(*spec[0]) for name, spec in LAYERS.items()}
    die = db.DBox(*design.die) if len(design.die) == 4 else None
    for row in design.rows:
        width = row["count"][0] * max(row["step"][0], 0.48)
        top.shapes(index["rows"]).insert(db.DBox(row["x"], row["y"], row["x"] + width, row["y"] + 3.78))

    islands = {}
    for name, component in design.components.items():
        macro = tech.macros.get(component["master"])
        if macro is None or component["at"] is None:
            continue
        box = db.DBox(*layout_files.instance_box(component, macro))
        if name.startswith(args.prefix):
            key = name[:len(args.prefix) + 3]
            islands[key] = islands.get(key, db.DBox()) + box
        elif component["master"].startswith("RM_"):
            top.shapes(index["macros"]).insert(box)
    # an island with a cell on one of the drawn nets is shown as used
    used = set()
    for net in design.nets.values():
        for instance, _ in net.connections:
            if instance.startswith(args.prefix):
                used.add(instance[:len(args.prefix) + 3])
    for key, box in islands.items():
        top.shapes(index["used" if key in used else "islands"]).insert(box.enlarged(args.grow, args.grow))
    wires = 0
    for net in design.nets.values():
        for wire in net.wires:
            (x0, y0), (x1, y1) = wire["start"], wire["end"]
            half = args.wire_width / 2
            box = db.DBox(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            top.shapes(index["nets"]).insert(box)
            wires += 1
    if names and not wires:
        print(f"spare_map: the listed nets carry no wiring in {args.def_file}")
        return 1
    if not islands:
        print(f"spare_map: no component named {args.prefix}* in {args.def_file}")
        return 1
    if die is None:
        die = top.dbbox()
    top.shapes(index["die"]).insert(die)

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for name, ((number, datatype), fill, frame) in LAYERS.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{number}/{datatype}@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.name = name
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(die.enlarged(20, 20))
    args.output.parent.mkdir(parents=True, exist_ok=True)
    view.save_image(str(args.output), args.width, args.width)
    print(f"{len(islands)} islands ({len(used)} used) and {wires} wire segments of {len(design.nets)} nets drawn into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
