#!/usr/bin/env python3
import argparse
import bisect
import csv
import math
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402
from layout_files import LayoutError  # noqa: E402

BUCKET = 20.0
TOLERANCE = 0.002
NEAR_VIA_UM = 12.0
HEADER = ["node0 layer", "node0 x location", "node0 y location", "node1 layer", "node1 x location", "node1 y location", "current"]


def density_limit(layer, key):
    """The LEF's DC limit for one wire width (mA per um) or one via (mA per cut)."""
    table = layer.current
    if table is None:
        raise LayoutError(f"{layer.name} has no DCCURRENTDENSITY in the technology LEF")
    if isinstance(table, float):
        return table
    kind, entries = table
    keys = [entry[0] for entry in entries]
    if key <= keys[0]:
        return entries[0][1]
    if key >= keys[-1]:
        return entries[-1][1]
    at = bisect.bisect_right(keys, key)
    (low, low_value), (high, high_value) = entries[at - 1], entries[at]
    return low_value + (high_value - low_value) * (key - low) / (high - low)


class Grid:
    def __init__(self):
        self.boxes = {}

    def add(self, layer, box, item):
        buckets = self.boxes.setdefault(layer, {})
        for i in range(math.floor(box[0] / BUCKET), math.floor(box[2] / BUCKET) + 1):
            for j in range(math.floor(box[1] / BUCKET), math.floor(box[3] / BUCKET) + 1):
                buckets.setdefault((i, j), []).append((box, item))

    def at(self, layer, point):
        buckets = self.boxes.get(layer, {})
        x, y = point
        return [(box, item) for box, item in buckets.get((math.floor(x / BUCKET), math.floor(y / BUCKET)), [])
                if box[0] - TOLERANCE <= x <= box[2] + TOLERANCE and box[1] - TOLERANCE <= y <= box[3] + TOLERANCE]


def via_cuts(name, design, tech):
    """The cut layer and number of cuts of a DEF or LEF via."""
    if name in design.vias:
        entry = design.vias[name]
        if entry.get("cut_layer"):
            return {entry["cut_layer"]: entry["cuts"]}
        return {layer: count for layer, count in entry.get("shapes", {}).items()
                if layer in tech.layers and tech.layers[layer].kind == "CUT"}
    if name in tech.vias:
        return dict(tech.vias[name]["cuts"])
    raise LayoutError(f"via {name} is defined neither in the DEF nor in the LEF")


def via_boxes(name, design, tech):
    if name in design.vias:
        return design.vias[name].get("boxes", [])
    return tech.vias.get(name, {}).get("boxes", [])


def index_net(net, design, tech):
    wires, vias, placed_vias = Grid(), Grid(), []
    for wire in net.wires:
        if wire["layer"] not in tech.layers:
            raise LayoutError(f"{net.name}: wire on unknown layer {wire['layer']}")
        box = layout_files.rectangle(wire)
        wires.add(wire["layer"], box, wire.get("shape") or "")
    for via in net.vias:
        x, y = via["at"]
        boxes = []
        for layer, box in via_boxes(via["via"], design, tech):
            if layer in tech.layers and tech.layers[layer].kind == "ROUTING":
                placed = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
                wires.add(layer, placed, "VIA")
                boxes.append(placed)
        outline = (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes),
                   max(box[3] for box in boxes)) if boxes else (x, y, x, y)
        for cut, count in via_cuts(via["via"], design, tech).items():
            placed_vias.append({"cut": cut, "cuts": count, "at": (x, y), "current": None})
            vias.add(cut, outline, len(placed_vias) - 1)
    return wires, vias, placed_vias


def read_currents(path, tech):
    if not path.is_file():
        raise LayoutError(f"{path}: no such current file")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None or [name.strip().lower() for name in header] != HEADER:
            raise LayoutError(f"{path}: header is not {', '.join(HEADER)}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise LayoutError(f"{path}:{number}: {len(row)} fields where 7 are expected")
            try:
                first, second = (row[0], float(row[1]), float(row[2])), (row[3], float(row[4]), float(row[5]))
                current = abs(float(row[6]))
            except ValueError:
                raise LayoutError(f"{path}:{number}: unreadable number in {','.join(row)}") from None
            for layer in (first[0], second[0]):
                if layer not in tech.layers:
                    raise LayoutError(f"{path}:{number}: unknown layer {layer}")
            if not math.isfinite(current):
                raise LayoutError(f"{path}:{number}: current is not finite")
            rows.append((first, second, current))
    if not rows:
        raise LayoutError(f"{path}: no segments")
    return rows


def check_net(name, rows, design, tech, instances, scale, results, problems):
    wires, vias, placed_vias = index_net(design.special[name], design, tech)
    skipped = 0
    for first, second, current in rows:
        start, end = first[1:], second[1:]
        middle = ((start[0] + end[0]) / 2, (start[1] + end[1]) / 2)
        if first[0] == second[0]:
            layer = tech.layers[first[0]]
            if start == end:
                continue
            ends = {other for other, _ in wires.at(layer.name, end)}
            holding = [(box, shape) for box, shape in wires.at(layer.name, start) if box in ends]
            if start[1] == end[1]:
                width, box, shape = max(((box[3] - box[1], box, shape) for box, shape in holding), default=(0.0, None, ""))
            elif start[0] == end[0]:
                width, box, shape = max(((box[2] - box[0], box, shape) for box, shape in holding), default=(0.0, None, ""))
            else:
                width, box, shape = max(((min(box[2] - box[0], box[3] - box[1]), box, shape) for box, shape in holding),
                                        default=(0.0, None, ""))
            if width <= 0 and instances.at("cells", start) and instances.at("cells", end):
                skipped += 1
                record_skipped(results, layer.name, current * scale * 1e3, middle, name)
                continue
            if width <= 0:
                # across two abutting shapes: take the narrower side of each shape under the middle
                width, box, shape = max(((min(box[2] - box[0], box[3] - box[1]), box, shape) for box, shape in wires.at(layer.name, middle)),
                                        default=(0.0, None, ""))
            if width <= 0:
                problems.append(f"{name}: {layer.name} segment ({start[0]:g}, {start[1]:g}) to ({end[0]:g}, {end[1]:g}) lies on no supply wire of the DEF")
                continue
            limit = density_limit(layer, width) * width
            record(results, layer.name, current * scale * 1e3, limit, f"{width:g} um", middle, name, shape, box)
            continue

        cuts = tech.cut_between(first[0], second[0])
        if not cuts:
            problems.append(f"{name}: no cut layer between {first[0]} and {second[0]}")
            continue
        for cut in cuts:
            # the solver splits a wide via array into several resistors, so their currents add up per via
            found = {index for point in (start, end) for _, index in vias.at(cut, point)}
            if not found and not (instances.at("cells", start) or instances.at("cells", end)):
                # the solver may hang a large array on a node just beside it: take the nearest array
                # of that cut whose centre lies within NEAR_VIA_UM of the resistor's middle
                near = [index for index, via in enumerate(placed_vias)
                        if via["cut"] == cut and math.dist(via["at"], middle) <= NEAR_VIA_UM]
                if near:
                    found = {min(near, key=lambda item: math.dist(placed_vias[item]["at"], middle))}
                    results.setdefault("_near", 0)
                    results["_near"] += 1
            if not found:
                if instances.at("cells", start) or instances.at("cells", end):
                    skipped += 1
                    record_skipped(results, cut, current * scale * 1e3, middle, name)
                    continue
                problems.append(f"{name}: no {cut} via at ({start[0]:g}, {start[1]:g})")
                continue
            index = min(found, key=lambda item: math.dist(placed_vias[item]["at"], middle))
            placed_vias[index]["current"] = (placed_vias[index]["current"] or 0.0) + current
    for via in placed_vias:
        if via["current"] is not None:
            limit = density_limit(tech.layers[via["cut"]], via["cuts"]) * via["cuts"]
            record(results, via["cut"], via["current"] * scale * 1e3, limit, f"{via['cuts']} cuts", via["at"], name, "CUT")
    return skipped


def record(results, layer, amps, limit, size, point, net, shape="", box=None):
    entry = results.setdefault(layer, {"items": 0, "worst": None, "over": 0})
    entry["items"] += 1
    use = amps / limit
    if entry["worst"] is None or use > entry["worst"][0]:
        entry["worst"] = (use, amps, limit, size, point, net)
    entry["over"] += use > results["cap"]
    if "_items" in results:
        results["_items"].append((layer, shape, box, amps, limit, size, point, net))


def record_skipped(results, layer, amps, point, net):
    if "_items" in results:
        results["_items"].append((layer, "SKIPPED", None, amps, None, "", point, net))


def instance_grid(design, tech):
    grid = Grid()
    for name, component in design.components.items():
        macro = tech.macros.get(component["master"])
        if macro is None or component["at"] is None:
            continue
        grid.add("cells", layout_files.instance_box(component, macro), name)
    return grid


def table(results, tech, cap, scale):
    lines = [f"Current density at {scale:g} times the workload current, against {cap:.0%} of the technology LEF's DC limit",
             "",
             f"{'layer':<10} {'items':>7} {'worst mA':>10} {'size':>10} {'limit mA':>10} {'use':>7} {'margin':>7} {'over':>5}  worst at",
             ]
    names = [name for name in tech.order if tech.layers[name].kind in ("ROUTING", "CUT") and tech.layers[name].current is not None]
    for name in names:
        entry = results.get(name)
        if not entry:
            lines.append(f"{name:<10} {0:>7} {'-':>10} {'-':>10} {'-':>10} {'-':>7} {'-':>7} {'-':>5}")
            continue
        use, amps, limit, size, point, net = entry["worst"]
        lines.append(f"{name:<10} {entry['items']:>7} {amps:>10.4g} {size:>10} {limit:>10.4g} {use:>7.1%} {cap - use:>7.1%} "
                     f"{entry['over']:>5}  {net} ({point[0]:g}, {point[1]:g})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="supply current density per layer against the derated DC limit")
    parser.add_argument("--ir", type=Path, default=Path("build/signoff/pdl_chip/ir"), help="folder with NET.current.csv")
    parser.add_argument("--def", dest="def_file", type=Path, default=Path("build/pdl_chip/6_final.def"))
    parser.add_argument("--lef", type=Path, action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale", type=float, default=1.25, help="peak-workload factor on the currents")
    parser.add_argument("--cap", type=float, default=0.60, help="allowed share of the LEF limit")
    parser.add_argument("--table", type=Path, help="also write the per-layer table here")
    args = parser.parse_args()

    try:
        tech = layout_files.read_lefs(args.lef or layout_files.kit_lefs())
        currents = {net: read_currents(args.ir / f"{net}.current.csv", tech) for net in args.nets}
        design = layout_files.read_def(args.def_file, wanted=("SPECIALNETS", "VIAS", "COMPONENTS"))
        missing = [net for net in args.nets if net not in design.special]
        if missing:
            raise LayoutError(f"{args.def_file}: no special net {', '.join(missing)}")
        instances = instance_grid(design, tech)
        results, problems, skipped = {"cap": args.cap}, [], 0
        for net in args.nets:
            skipped += check_net(net, currents[net], design, tech, instances, args.scale, results, problems)
    except (LayoutError, OSError) as error:
        print(f"check_em: cannot run: {error}")
        print("EM FAIL")
        return 1

    lines = table(results, tech, args.cap, args.scale)
    if skipped:
        lines += ["", f"{skipped} segments inside cell, macro or pad outlines are not grid wiring and are left out"]
    if results.get("_near"):
        lines += [f"{results['_near']} via resistors start beside their array and were given to the nearest array within {NEAR_VIA_UM:g} um"]
    print("\n".join(lines))
    if args.table:
        args.table.parent.mkdir(parents=True, exist_ok=True)
        args.table.write_text("\n".join(lines) + "\n")

    over = sum(entry["over"] for name, entry in results.items() if isinstance(entry, dict))
    for problem in problems[:20]:
        print(f"error: {problem}")
    if len(problems) > 20:
        print(f"error: {len(problems) - 20} more")
    if over or problems or len(results) == 1:
        print(f"EM FAIL: {over} items over {args.cap:.0%} of the LEF limit, {len(problems)} segments not judged")
        return 1
    print("EM PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
