#!/usr/bin/env python3
import argparse
import importlib.util
import multiprocessing
import os
import re
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
FILLERS = {"Activ": (1, 22), "GatPoly": (5, 22)}

# a wiring item runs up to the next '+ KEY' that is not one of its own (SHAPE, MASK, STYLE), or to the end
WIRING_START = r"\+\s+(?:ROUTED|FIXED|COVER|SHIELD|NOSHIELD|RECT|POLYGON|VIA)\s"
WIRING = re.compile(WIRING_START + r".*?(?=\+\s+(?!SHAPE\s|MASK\s|STYLE\s)|;\s*$)", re.S)
LEFT_OVER = re.compile(WIRING_START + r"|\sNEW\s")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*(?:\+\s*SYNTHESIZED\s*)?\)")
KEYWORD = re.compile(r"\s\+\s+(?!SYNTHESIZED\b)")

FLOW = None


def load_flow(path):
    spec = importlib.util.spec_from_file_location("gds", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def read_placement(def_file):
    units, rows, components = 1000.0, [], []
    inside = False
    with open(def_file) as stream:
        for line in stream:
            fields = line.replace("(", " ").replace(")", " ").split()
            if not fields:
                continue
            if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(fields[3])
            elif fields[0] == "ROW":
                count, step = (1, 1), (0.0, 0.0)
                if "DO" in fields:
                    at = fields.index("DO")
                    count = (int(fields[at + 1]), int(fields[at + 3]))
                if "STEP" in fields:
                    at = fields.index("STEP")
                    step = (float(fields[at + 1]) / units, float(fields[at + 2]) / units)
                rows.append((float(fields[3]) / units, float(fields[4]) / units, count, step))
            elif fields[0] == "COMPONENTS":
                inside = True
            elif fields[:2] == ["END", "COMPONENTS"]:
                return rows, components
            elif inside and fields[0] == "-":
                for status in ("PLACED", "FIXED", "COVER"):
                    if status in fields:
                        at = fields.index(status)
                        components.append((fields[1], float(fields[at + 1]) / units, float(fields[at + 2]) / units))
                        break
    raise RuntimeError(f"{def_file}: no COMPONENTS section with its END")


def core_point(rows):
    # the row site nearest to the centre of all row sites
    if not rows:
        raise RuntimeError("the DEF has no ROW, so no point in the core can be chosen")
    total = sum(count[0] * count[1] for _, _, count, _ in rows)
    middle_x = sum((x + (count[0] - 1) * step[0] / 2) * count[0] * count[1] for x, _, count, step in rows) / total
    middle_y = sum((y + (count[1] - 1) * step[1] / 2) * count[0] * count[1] for _, y, count, step in rows) / total

    def nearest(start, count, step, target):
        index = min(max(round((target - start) / step), 0), count - 1) if step else 0
        return start + index * step

    sites = [(nearest(x, count[0], step[0], middle_x), nearest(y, count[1], step[1], middle_y)) for x, y, count, step in rows]
    return min(sites, key=lambda site: (site[0] - middle_x) ** 2 + (site[1] - middle_y) ** 2)


def derive(def_file, routing_free, cells_removed, removed):
    wired = {"NETS": 0, "SPECIALNETS": 0}
    totals = {"NETS": 0, "SPECIALNETS": 0}
    section, lines = None, []
    with open(def_file) as stream, open(routing_free, "w") as first, open(cells_removed, "w") as second:
        for line in stream:
            if section is None:
                fields = line.split()
                if fields[:1] == ["COMPONENTS"]:
                    section = "COMPONENTS"
                    first.write(line)
                    second.write(f"COMPONENTS {int(fields[1]) - len(removed)} ;\n")
                    continue
                if fields[:1] in (["NETS"], ["SPECIALNETS"]):
                    section = fields[0]
                first.write(line)
                second.write(line)
                continue
            if line.strip() == f"END {section}":
                if lines:
                    raise RuntimeError(f"{def_file}: statement in {section} has no ';' ahead of its END")
                section = None
                first.write(line)
                second.write(line)
                continue

            lines.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = "".join(lines)
            lines = []
            if section == "COMPONENTS":
                first.write(text)
                if text.split()[1] not in removed:
                    second.write(text)
                continue

            # routing-free copy
            totals[section] += 1
            stripped, count = WIRING.subn("", text)
            if count:
                wired[section] += 1
                if LEFT_OVER.search(stripped):
                    raise RuntimeError(f"{def_file}: wiring of {text.split()[1]} is left after stripping")
            first.write(stripped)

            # copy without the removed cells
            split = KEYWORD.search(text)
            head, tail = (text[:split.start()], text[split.start():]) if split else (text, "")
            if any(match.group(1) in removed for match in CONNECTION.finditer(head)):
                head = CONNECTION.sub(lambda match: "" if match.group(1) in removed else match.group(0), head)
            second.write(head + tail)
    if section or lines:
        raise RuntimeError(f"{def_file}: section {section} has no END, so the file is cut short")
    return wired, totals


def fill_case(job):
    name, def_file, folder, settings = job
    folder.mkdir(parents=True, exist_ok=True)
    merged, sealed = folder / "merged.gds", folder / "sealed.gds"
    times = []

    start = time.time()
    die = FLOW.die_area(def_file)
    FLOW.merge(def_file, settings["lefs"], settings["gds"], settings["map"], settings["top"], merged)
    times.append(time.time() - start)

    start = time.time()
    FLOW.seal_ring(merged, sealed, die, folder / "seal_ring.log")
    times.append(time.time() - start)

    start = time.time()
    layout = db.Layout()
    layout.read(str(sealed))
    top = layout.top_cell()
    FLOW.activ_poly_fill(layout, top, FLOW.placed_masters(def_file))
    times.append(time.time() - start)

    # flat fill shapes only, for the comparison
    result = db.Layout()
    result.dbu = layout.dbu
    cell = result.create_cell("fill")
    for number, datatype in FILLERS.values():
        cell.shapes(result.layer(number, datatype)).insert(db.Region(top.begin_shapes_rec(layout.layer(number, datatype))))
    result.write(str(folder / "fill.gds"))
    merged.unlink()
    sealed.unlink()
    return name, times


def fill_regions(layout, path):
    layout.read(str(path))
    cell = layout.cell("fill")
    return {name: db.Region(cell.begin_shapes_rec(layout.layer(*layer))) for name, layer in FILLERS.items()}


def run(args):
    global FLOW
    for path in (args.def_file, args.flow):
        if not path.is_file():
            raise RuntimeError(f"{path}: no such file")
    FLOW = load_flow(args.flow)

    # inputs as the gds rule passes them, with the SRAM macros that the DEF places
    masters = FLOW.placed_masters(args.def_file)
    macros = sorted(name for name in masters if name.startswith("RM_IHPSG13_"))
    lefs = args.lef or [PLATFORM_DIR / "lef" / "sg13g2_tech.lef", KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
                        KIT / "sg13g2_io" / "lef" / "sg13g2_io.lef", PLATFORM_DIR / "lef" / "bondpad_70x70.lef",
                        *(KIT / "sg13g2_sram" / "lef" / f"{macro}.lef" for macro in macros)]
    cell_gds = args.gds or [KIT / "sg13g2_stdcell" / "gds" / "sg13g2_stdcell.gds", KIT / "sg13g2_io" / "gds" / "sg13g2_io.gds",
                            PLATFORM_DIR / "gds" / "bondpad_70x70.gds",
                            *(KIT / "sg13g2_sram" / "gds" / f"{macro}.gds" for macro in macros)]
    layer_map = args.map or PLATFORM_DIR / "sg13g2.map"
    for path in [*lefs, *cell_gds, layer_map]:
        if not path.is_file():
            raise RuntimeError(f"{path}: no such file")

    # cells to remove for the control
    rows, components = read_placement(args.def_file)
    if args.at:
        x, y = args.at
    else:
        # the placed component nearest the row site at the core's centre, since a placement at
        # 60% density can leave a box of 30 um around that site empty (release 4.0's does)
        centre_x, centre_y = core_point(rows)
        if not components:
            raise RuntimeError(f"{args.def_file}: no placed component")
        _, x, y = min(components, key=lambda item: (item[1] - centre_x) ** 2 + (item[2] - centre_y) ** 2)
    half = args.box / 2
    removed = {name for name, left, bottom in components if abs(left - x) <= half and abs(bottom - y) <= half}
    if not removed:
        print(f"no component is placed within the {args.box:g} um box at ({x:.3f}, {y:.3f}), so the comparison is blind")
        return ["blind control"]

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    start = time.time()
    routing_free, cells_removed = out / "B_no_routing.def", out / "C_cells_removed.def"
    wired, totals = derive(args.def_file, routing_free, cells_removed, removed)
    print(f"A: {args.def_file}")
    print(f"B: {routing_free}, wiring removed from {wired['NETS']} of {totals['NETS']} nets "
          f"and {wired['SPECIALNETS']} of {totals['SPECIALNETS']} special nets")
    print(f"C: {cells_removed}, {len(removed)} of {len(components)} components removed within the "
          f"{args.box:g} um box at ({x:.3f}, {y:.3f})")
    print(f"derived in {time.time() - start:.0f} s")
    if not wired["NETS"] + wired["SPECIALNETS"]:
        print("A has no routing, so B equals A and proves nothing")
        return ["no routing in A"]

    settings = {"lefs": lefs, "gds": cell_gds, "map": layer_map, "top": args.top}
    jobs = [(name, path, out / name, settings) for name, path in (("A", args.def_file), ("B", routing_free), ("C", cells_removed))]
    with multiprocessing.get_context("fork").Pool(min(args.jobs, len(jobs))) as pool:
        results = pool.map(fill_case, jobs, chunksize=1)
    print(f"{'case':<5} {'merge_s':>8} {'seal_s':>7} {'fill_s':>7}")
    for name, times in results:
        print(f"{name:<5} {times[0]:>8.0f} {times[1]:>7.0f} {times[2]:>7.0f}")

    # a region read this way refers to its layout, so every layout is kept while the regions are used
    fills, layouts = {}, {}
    for name, _, folder, _ in jobs:
        layouts[name] = db.Layout()
        fills[name] = fill_regions(layouts[name], folder / "fill.gds")
    dbu = layouts["A"].dbu
    print(f"{'layer':<8} {'case':<8} {'shapes':>8} {'area_um2':>12}")
    for layer in FILLERS:
        for name in ("A", "B", "C"):
            print(f"{layer:<8} {name:<8} {fills[name][layer].count():>8} {fills[name][layer].area() * dbu * dbu:>12.3f}")

    problems, messages, control = [], [], False
    for layer in FILLERS:
        for other in ("B", "C"):
            xor = fills["A"][layer] ^ fills[other][layer]
            print(f"{layer:<8} {'A xor ' + other:<8} {xor.count():>8} {xor.area() * dbu * dbu:>12.3f}")
            differs = not xor.is_empty() or fills["A"][layer].count() != fills[other][layer].count()
            if other == "B" and differs:
                messages.append(f"{layer} fill of B (routing removed) differs from A: {xor.count()} shapes, "
                                f"{xor.area() * dbu * dbu:.3f} um2 in the XOR, {fills['A'][layer].count()} against "
                                f"{fills['B'][layer].count()} shapes")
                problems.append(f"routing changes the {layer} fill")
            control = control or (other == "C" and differs)
    if not control:
        messages.append("C (cells removed) gives the same fill as A, so the comparison is blind")
        problems.append("blind control")
    for message in messages:
        print(message)
    return problems


def main():
    parser = argparse.ArgumentParser(description="show that the Activ and GatPoly fill of flow/gds.py follows the placed cells "
                                                 "and not the routing")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--lef", type=Path, action="append", help="technology LEF first (default: as the gds rule)")
    parser.add_argument("--gds", type=Path, action="append", help="layouts of the cells and macros (default: as the gds rule)")
    parser.add_argument("--map", type=Path, help="layer map of the kit (default: the platform's)")
    parser.add_argument("--top", default="pdl_chip")
    parser.add_argument("--out", type=Path, required=True, help="folder for the derived DEFs and the fill of each")
    parser.add_argument("--at", type=float, nargs=2, metavar=("X", "Y"),
                        help="centre in um of the cells removed for the control (default: the placed component nearest the "
                             "row site at the core's centre)")
    parser.add_argument("--box", type=float, default=30.0, help="side in um of the square of cells removed")
    parser.add_argument("--flow", type=Path, default=ROOT / "flow" / "gds.py", help="the GDS script whose fill is tested")
    parser.add_argument("--jobs", type=int, default=3, help="cases run at once")
    args = parser.parse_args()

    try:
        problems = run(args)
    except Exception as error:
        print(f"test_base_fill: cannot run: {error}")
        print("BASE FILL FAIL: cannot run")
        return 1
    if problems:
        print(f"BASE FILL FAIL: {'; '.join(problems)}")
        return 1
    print("BASE FILL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
