#!/usr/bin/env python3
import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError as error:
    db, IMPORT_ERROR = None, error

# metal and via masks by GDS layer number, any datatype, and every other layer is a base layer
METAL_MASKS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4",
               66: "Via4", 67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
KIT_PROPERTIES = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
PLATFORM_PROPERTIES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "sg13g2.lyp"
MAX_THREADS = 4


class CompareError(Exception):
    pass


def layer_names(path):
    """Names such as Metal2.drawing by GDS layer and datatype, from a KLayout layer properties file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if not name or not source:
            continue
        numbers = source.split("@")[0].strip().split("/")
        if len(numbers) == 2 and all(part.isdigit() for part in numbers):
            names.setdefault((int(numbers[0]), int(numbers[1])), name.strip())
    return names


def read_gds(path):
    if not path.is_file():
        raise CompareError(f"{path}: no such GDS file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise CompareError(f"{path}: cannot be read ({str(error).splitlines()[0]})") from None
    tops = layout.top_cells()
    if len(tops) != 1:
        found = ", ".join(sorted(cell.name for cell in tops)[:5]) or "none"
        raise CompareError(f"{path}: {len(tops)} top cells ({found}), so the chip is not defined")
    return layout, tops[0]


def layers_with_shapes(layout):
    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if any(not cell.shapes(index).is_empty() for cell in layout.each_cell()):
            found[(info.layer, info.datatype)] = index
    return found


def compare(first, second, threads):
    """XOR each layer of two chips flat, in deep mode; yields one row per layer."""
    (first_layout, first_top), (second_layout, second_top) = first, second
    if abs(first_layout.dbu - second_layout.dbu) > 1e-12:
        raise CompareError(f"database units differ ({first_layout.dbu:g} and {second_layout.dbu:g} um)")
    first_layers, second_layers = layers_with_shapes(first_layout), layers_with_shapes(second_layout)
    if not first_layers and not second_layers:
        raise CompareError("neither file has a shape on any layer")

    # texts take part as 2 dbu boxes, so a moved or lost label shows, though its string is not compared
    store = db.DeepShapeStore()
    store.threads = threads
    store.text_enlargement = 1

    def region(layout, top, index):
        return db.Region(top.begin_shapes_rec(index), store) if index is not None else db.Region()

    for key in sorted(set(first_layers) | set(second_layers)):
        start = time.monotonic()
        row = {"key": key, "polygons": None, "count": None, "area": None, "error": ""}
        try:
            one = region(first_layout, first_top, first_layers.get(key))
            other = region(second_layout, second_top, second_layers.get(key))
            row["polygons"] = (one.count(), other.count())
            difference = one ^ other
            row["count"] = difference.count()
            row["area"] = difference.area() * first_layout.dbu ** 2
        except Exception as error:
            row["error"] = str(error).splitlines()[0] if str(error) else repr(error)
        row["seconds"] = time.monotonic() - start
        yield row


def held_masks(names):
    masks = {name.strip() for part in names or [] for name in part.split(",") if name.strip()}
    unknown = sorted(masks - set(METAL_MASKS.values()))
    if unknown:
        raise CompareError(f"--held takes metal and via layers ({', '.join(METAL_MASKS.values())}), not {', '.join(unknown)}")
    return masks


def run(args):
    if db is None:
        raise CompareError(f"the klayout module cannot be imported ({IMPORT_ERROR})")
    held = held_masks(args.held)
    properties = args.layer_properties or next((path for path in (KIT_PROPERTIES, PLATFORM_PROPERTIES) if path.is_file()), None)
    names = layer_names(properties) if properties else {}
    if not names:
        print("no layer properties found, so the layers are named by number and the metal masks by the table")

    def name_of(key):
        return names.get(key) or (f"{METAL_MASKS[key[0]]}.{key[1]}" if key[0] in METAL_MASKS else f"{key[0]}/{key[1]}")

    def mask_of(key):
        return METAL_MASKS.get(key[0]) or name_of(key).split(".")[0]

    start = time.monotonic()
    first, second = read_gds(args.first), read_gds(args.second)
    print(f"read {args.first} ({first[1].name}) and {args.second} ({second[1].name}) in {time.monotonic() - start:.1f} s")
    if first[1].name != second[1].name:
        print(f"note: the top cells are named differently ({first[1].name} and {second[1].name})")

    problems, changed, count = [], [], 0
    print(f"{'layer':<8} {'name':<20} {'kind':<6} {'polygons':>21} {'xor polygons':>12} {'xor area um2':>13} {'time s':>7}  result")
    for row in compare(first, second, args.threads):
        count += 1
        key = row["key"]
        label = f"{name_of(key)} ({key[0]}/{key[1]})"
        base = key[0] not in METAL_MASKS
        if row["error"]:
            result = "NOT COMPARED"
            problems.append(f"{label} could not be compared: {row['error']}")
        elif row["count"] == 0:
            result = "same"
        else:
            changed.append(row)
            result = "DIFFERS"
            if base:
                problems.append(f"{label} differs in {row['count']} polygons, {row['area']:.3f} um2, and is a base layer")
            elif mask_of(key) in held:
                problems.append(f"{label} differs in {row['count']} polygons, {row['area']:.3f} um2, and {mask_of(key)} is held")
            else:
                result = "differs"
        polygons = "%d / %d" % row["polygons"] if row["polygons"] else "-"
        xor_count = "-" if row["count"] is None else str(row["count"])
        area = "-" if row["area"] is None else f"{row['area']:.3f}"
        print(f"{f'{key[0]}/{key[1]}':<8} {name_of(key):<20} {'base' if base else 'metal':<6} {polygons:>21} {xor_count:>12} "
              f"{area:>13} {row['seconds']:>7.1f}  {result}", flush=True)

    masks = sorted({mask_of(row["key"]) for row in changed})
    table = [f"{'layer':<8} {'name':<20} {'mask':<10} {'xor polygons':>12} {'xor area um2':>13}"]
    table += [f"{'%d/%d' % row['key']:<8} {name_of(row['key']):<20} {mask_of(row['key']):<10} {row['count']:>12} {row['area']:>13.3f}"
              for row in changed]
    print(f"changed layers: {len(changed)} of {count}, masks: {', '.join(masks) or 'none'}")
    if changed:
        print("\n".join(table))
    if args.report:
        text = [f"{args.first} against {args.second}", ""]
        text += table if changed else ["no layer differs"]
        text += ["", f"masks: {', '.join(masks) or 'none'}", f"held: {', '.join(sorted(held)) or 'none'}",
                 f"verdict: {'FAIL' if problems else 'PASS'}"]
        args.report.parent.mkdir(parents=True, exist_ok=True)
        args.report.write_text("\n".join(text) + "\n")

    print(f"compared in {time.monotonic() - start:.1f} s with {args.threads} threads")
    for problem in problems:
        print(problem)
    if problems:
        print(f"LAYERS FAIL: {len(problems)} problems")
        return 1
    print(f"LAYERS PASS: no base layer{' and no held layer' if held else ''} differs")
    return 0


def main():
    parser = argparse.ArgumentParser(description="per-layer XOR of two chip GDS files; base layers and held metal layers must not differ")
    parser.add_argument("first", type=Path, metavar="GDS", help="the changed chip, such as the ECO's")
    parser.add_argument("second", type=Path, metavar="REFERENCE", help="the chip it is compared with, such as the release's")
    parser.add_argument("--held", nargs="+", metavar="LAYER", help="metal or via layers that must not differ (Metal2, Via1, TopMetal1)")
    parser.add_argument("--report", type=Path, help="file for the table of changed layers")
    parser.add_argument("--layer-properties", type=Path, help="KLayout layer properties for the layer names (default: the kit's)")
    parser.add_argument("--threads", type=int, default=MAX_THREADS, choices=range(1, MAX_THREADS + 1))
    args = parser.parse_args()

    try:
        return run(args)
    except Exception as error:
        print(f"compare_layers: cannot run: {error if isinstance(error, (CompareError, OSError, ElementTree.ParseError)) else repr(error)}")
        print("LAYERS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
