#!/usr/bin/env python3
"""Picture of the spare-cell islands over the rows and macros of a DEF."""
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
}


def main():
    parser = argparse.ArgumentParser(description="picture of the spare-cell islands")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--output", type=Path, required=True)
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--grow", type=float, default=6.0, help="um added round each island so that it shows")
    args = parser.parse_args()

    try:
        tech = layout_files.read_lefs(layout_files.kit_lefs())
        design = layout_files.read_def(args.def_file, wanted=("COMPONENTS",))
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
    for box in islands.values():
        top.shapes(index["islands"]).insert(box.enlarged(args.grow, args.grow))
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
    print(f"{len(islands)} islands drawn into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
