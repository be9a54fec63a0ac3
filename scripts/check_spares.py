#!/usr/bin/env python3
import argparse
import math
import re
import sys
from collections import Counter, defaultdict
from dataclasses import dataclass, field
from pathlib import Path

import numpy

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402
from layout_files import LayoutError, number  # noqa: E402

SPARE = re.compile(r"spare_(\d{3})_\S+$")
TIE_NET = re.compile(r"(spare_\d{3})_low\d+$")
KINDS = [("inverter", re.compile(r"sg13g2_inv_\w+$")),
         ("nand2", re.compile(r"sg13g2_nand2_\w+$")),
         ("nor2", re.compile(r"sg13g2_nor2_\w+$")),
         ("and-or-invert", re.compile(r"sg13g2_a\d+oi_\w+$")),
         ("or-and-invert", re.compile(r"sg13g2_o\d+ai_\w+$")),
         ("xor2", re.compile(r"sg13g2_xor2_\w+$")),
         ("mux2", re.compile(r"sg13g2_mux2_\w+$")),
         ("buffer", re.compile(r"sg13g2_buf_\w+$")),
         ("flop", re.compile(r"sg13g2_sdfrbpq_\w+$")),
         ("clock gate", re.compile(r"sg13g2_slgcp_\w+$")),
         ("tie", re.compile(r"sg13g2_tie(lo|hi)$"))]
FLOPS = 2
CLOCK_GATES = 1
TIE_LOAD = 8
LEFT_OUT = re.compile(r"sg13g2_(fill|decap)_")
HEADER = {"VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "HISTORY",
          "DIEAREA", "TRACKS", "GCELLGRID"}
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}

# row sampling steps, so the largest distance is within about 0.6 um of the true one
STEP_X = 0.5
STEP_Y = 1.0


@dataclass
class Layout:
    units: float = 1000.0
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    uses: dict = field(default_factory=dict)


def read_layout(path):
    """Read the COMPONENTS, NETS and ROWs of a DEF, and stop at any statement that is not understood."""
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path}: no such DEF file")
    with open(path, "rb") as stream:
        stream.seek(max(0, path.stat().st_size - 4096))
        tail = stream.read().decode(errors="replace")
    # a file cut mid-statement would otherwise stop on its last, partial line
    if not re.search(r"END\s+DESIGN\s*(#[^\n]*\s*)*$", tail):
        raise LayoutError(f"{path}: no END DESIGN at its end, so the file is cut short")
    layout, section, declared, held, ended = Layout(), None, 0, 0, False
    for tokens, line in layout_files.statements(path):
        where = f"{path.name}:{line}"
        while tokens and tokens[0] == "END":
            if len(tokens) < 2:
                raise LayoutError(f"{where}: END without a name")
            if tokens[1] == "DESIGN":
                ended = True
            elif tokens[1] == section:
                if section in ("COMPONENTS", "NETS") and held != declared:
                    raise LayoutError(f"{where}: {section} declares {declared} entries and holds {held}")
                section = None
            else:
                raise LayoutError(f"{where}: END {tokens[1]} outside its section")
            tokens = tokens[2:]
        if not tokens:
            continue
        if ended:
            raise LayoutError(f"{where}: text after END DESIGN")
        text = " ".join(tokens[:8])

        if section is None:
            head = tokens[0]
            if head in layout_files.SECTIONS:
                section, held = head, 0
                declared = int(number(tokens[1], where)) if len(tokens) > 1 else 0
            elif head == "UNITS":
                layout.units = number(tokens[-1], where)
            elif head == "ROW":
                layout.rows.append(read_row(tokens, where, layout.units))
            elif head not in HEADER:
                raise LayoutError(f"{where}: cannot parse '{text}'")
            continue

        if section not in ("COMPONENTS", "NETS"):
            continue
        if tokens[0] != "-" or len(tokens) < 2 or "-" in tokens[1:]:
            raise LayoutError(f"{where}: cannot parse '{text}'")
        held += 1
        if section == "COMPONENTS":
            name, entry = read_component(tokens, where, layout.units)
            layout.components[name] = entry
        else:
            name, connections, use = read_net(tokens, where)
            layout.nets[name] = connections
            layout.uses[name] = use

    if section:
        raise LayoutError(f"{path}: section {section} has no END, so the file is cut short")
    if not ended:
        raise LayoutError(f"{path}: no END DESIGN, so the file is cut short")
    return layout


def read_row(tokens, where, units):
    if len(tokens) < 6 or tokens[5] not in ORIENTS:
        raise LayoutError(f"{where}: cannot parse '{' '.join(tokens)}'")
    count, step = (1, 1), (0.0, 0.0)
    if "DO" in tokens:
        at = tokens.index("DO")
        if tokens[at + 2:at + 3] != ["BY"]:
            raise LayoutError(f"{where}: cannot parse '{' '.join(tokens)}'")
        count = (int(number(tokens[at + 1], where)), int(number(tokens[at + 3], where)))
    if "STEP" in tokens:
        at = tokens.index("STEP")
        step = (number(tokens[at + 1], where) / units, number(tokens[at + 2], where) / units)
    return {"name": tokens[1], "site": tokens[2], "x": number(tokens[3], where) / units,
            "y": number(tokens[4], where) / units, "count": count, "step": step}


def read_component(tokens, where, units):
    if len(tokens) < 3:
        raise LayoutError(f"{where}: component without a master")
    entry = {"master": tokens[2], "status": "UNPLACED", "at": None, "orient": "N"}
    for at, token in enumerate(tokens):
        if token in ("PLACED", "FIXED", "COVER") and tokens[at - 1] == "+":
            place = tokens[at + 1:at + 6]
            if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTS:
                raise LayoutError(f"{where}: cannot parse the placement of {tokens[1]}")
            entry["status"] = token
            entry["at"] = (number(place[1], where) / units, number(place[2], where) / units)
            entry["orient"] = place[4]
    return tokens[1], entry


def read_net(tokens, where):
    connections, use, at = [], "SIGNAL", 2
    while at < len(tokens) and tokens[at] != "+":
        if tokens[at] == "(":
            close = tokens.index(")", at) if ")" in tokens[at:] else -1
            if close < at + 3:
                raise LayoutError(f"{where}: cannot parse a connection of net {tokens[1]}")
            connections.append((tokens[at + 1], tokens[at + 2]))
            at = close + 1
        elif tokens[at] == "MUSTJOIN":
            at += 1
        else:
            raise LayoutError(f"{where}: cannot parse '{tokens[at]}' in net {tokens[1]}")
    if "USE" in tokens[at:]:
        use = tokens[tokens.index("USE", at) + 1]
    return tokens[1], connections, use


def kind_of(master):
    return next((kind for kind, pattern in KINDS if pattern.match(master)), None)


def find_islands(layout):
    islands, misnamed = defaultdict(list), []
    for name in layout.components:
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if match:
            islands[f"spare_{match.group(1)}"].append(name)
        else:
            misnamed.append(name)
    return dict(sorted(islands.items())), misnamed


def island_boxes(layout, tech, islands):
    names, boxes = [], []
    for island, members in islands.items():
        placed = [layout_files.instance_box(layout.components[name], tech.macros[layout.components[name]["master"]])
                  for name in members if layout.components[name]["at"]]
        if placed:
            names.append(island)
            boxes.append((min(box[0] for box in placed), min(box[1] for box in placed),
                          max(box[2] for box in placed), max(box[3] for box in placed)))
    return names, numpy.array(boxes, dtype=float).reshape(-1, 4)


def row_samples(layout, tech):
    """Points over each row's sites, as x and y arrays."""
    for row in layout.rows:
        if row["site"] not in tech.sites:
            raise LayoutError(f"site {row['site']} of row {row['name']} is in no LEF")
        width, height = tech.sites[row["site"]]
        (count_x, count_y), (step_x, step_y) = row["count"], row["step"]
        span_x = (count_x - 1) * (step_x or width) + width
        span_y = (count_y - 1) * (step_y or height) + height
        xs = numpy.linspace(row["x"], row["x"] + span_x, math.ceil(span_x / STEP_X) + 1)
        ys = numpy.linspace(row["y"], row["y"] + span_y, math.ceil(span_y / STEP_Y) + 1)
        yield xs, ys


def squared_distances(xs, ys, boxes):
    """Squared distance from each point of the grid xs by ys to each box, shaped (ys, boxes, xs)."""
    dx = numpy.maximum(numpy.maximum(boxes[:, 0, None] - xs[None, :], xs[None, :] - boxes[:, 2, None]), 0.0)
    dy = numpy.maximum(numpy.maximum(boxes[:, 1, None] - ys[None, :], ys[None, :] - boxes[:, 3, None]), 0.0)
    return (dx * dx)[None, :, :] + (dy * dy).T[:, :, None]


def farthest_position(layout, tech, boxes):
    """The row position farthest from its nearest box: distance, (x, y) and the box's index."""
    best = (-1.0, None, -1)
    for xs, ys in row_samples(layout, tech):
        squared = squared_distances(xs, ys, boxes)
        nearest = squared.min(axis=1)
        at = numpy.unravel_index(numpy.argmax(nearest), nearest.shape)
        if nearest[at] > best[0]:
            best = (float(nearest[at]), (float(xs[at[1]]), float(ys[at[0]])), int(numpy.argmin(squared[at[0], :, at[1]])))
    if best[1] is None:
        raise LayoutError("the DEF has no ROW")
    return math.sqrt(best[0]), best[1], best[2]


def distance_without_each(layout, tech, boxes):
    """For each box, the largest row distance to the nearest of the other boxes."""
    count = len(boxes)
    if count < 2:
        return [math.inf] * count
    first, second = numpy.zeros(count), numpy.zeros(count)
    for xs, ys in row_samples(layout, tech):
        squared = squared_distances(xs, ys, boxes)
        nearest = numpy.argmin(squared, axis=1).ravel()
        two = numpy.partition(squared, 1, axis=1)
        numpy.maximum.at(first, nearest, two[:, 0, :].ravel())
        numpy.maximum.at(second, nearest, two[:, 1, :].ravel())
    result = []
    for index in range(count):
        others = numpy.delete(first, index)
        result.append(math.sqrt(max(others.max(), second[index])))
    return result


def pin_use(tech, layout, instance, pin):
    macro = tech.macros[layout.components[instance]["master"]]
    if pin not in macro.pins:
        raise LayoutError(f"{instance}: {macro.name} has no pin {pin}")
    entry = macro.pins[pin]
    return entry["direction"], entry["use"]


def is_supply(use):
    return use in ("POWER", "GROUND")


@dataclass
class Wiring:
    island_of: dict
    nets: dict
    net_of: dict
    ties: dict
    used: dict


def read_wiring(layout, tech, islands):
    """Signal nets, the net on each spare pin, the islands' tie nets and the spares in use."""
    island_of = {name: island for island, members in islands.items() for name in members}

    # antenna diodes that the router adds to a tie net carry no signal, so they are left out
    nets, net_of = {}, {}
    for net, connections in layout.nets.items():
        for instance, _ in connections:
            if instance != "PIN" and instance not in layout.components:
                raise LayoutError(f"net {net} connects to {instance}, which is in no COMPONENTS entry")
        if is_supply(layout.uses[net]):
            continue
        nets[net] = [(instance, pin) for instance, pin in connections
                     if instance == "PIN" or tech.macros[layout.components[instance]["master"]].kind != "CORE ANTENNACELL"]
        for instance, pin in nets[net]:
            if instance in island_of:
                net_of[(instance, pin)] = net

    # a tie net belongs to the island of its tie cell, or to the island in its name when it has lost that cell
    ties = {}
    for net, connections in nets.items():
        owners = [island_of[instance] for instance, _ in connections
                  if instance in island_of and kind_of(layout.components[instance]["master"]) == "tie"]
        named = TIE_NET.match(net)
        if owners or named:
            ties[net] = owners[0] if owners else named.group(1)

    used = {}
    for island, members in islands.items():
        for name in members:
            if kind_of(layout.components[name]["master"]) == "tie":
                continue
            pins = signal_pins(tech, layout, name)
            for pin, direction in pins.items():
                net = net_of.get((name, pin))
                if net is None:
                    continue
                loads = [connection for connection in nets[net] if connection != (name, pin)]
                if ties.get(net) != island or (direction.startswith(("OUTPUT", "INOUT")) and loads):
                    order = sorted(pins, key=lambda pin: pins[pin] != "INPUT")
                    used[name] = {pin: net_of.get((name, pin)) for pin in order}
                    break
    return Wiring(island_of, nets, net_of, ties, used)


def signal_pins(tech, layout, instance):
    macro = tech.macros[layout.components[instance]["master"]]
    return {pin: entry["direction"] for pin, entry in macro.pins.items() if not is_supply(entry["use"])}


def drivers(wiring, layout, tech, net):
    found = []
    for instance, pin in wiring.nets[net]:
        if instance == "PIN":
            found.append((instance, pin))
        elif pin_use(tech, layout, instance, pin)[0].startswith(("OUTPUT", "INOUT")):
            found.append((instance, pin))
    return found


def is_live(wiring, tech, layout, name):
    """Whether a used spare takes at least one input from a net that is no tie net."""
    return any(direction == "INPUT" and wiring.used[name][pin] and wiring.used[name][pin] not in wiring.ties
               for pin, direction in signal_pins(tech, layout, name).items())


def check_wiring(layout, tech, islands, wiring):
    problems = []
    island_of, nets, net_of = wiring.island_of, wiring.nets, wiring.net_of

    for island, members in islands.items():
        for name in members:
            entry = layout.components[name]
            macro = tech.macros[entry["master"]]
            if entry["status"] != "FIXED":
                problems.append(f"{name} is {entry['status']}, not FIXED")
            tie = kind_of(entry["master"]) == "tie"
            for pin, pin_entry in macro.pins.items():
                if is_supply(pin_entry["use"]):
                    continue
                net = net_of.get((name, pin))
                others = [connection for connection in nets[net] if connection != (name, pin)] if net else []
                if pin_entry["direction"] == "INPUT" and not tie:
                    if name in wiring.used and net not in wiring.ties:
                        continue
                    sources = drivers(wiring, layout, tech, net) if net else []
                    if not sources:
                        problems.append(f"{name} {pin} is not tied ({f'net {net} has no driver' if net else 'on no net'})")
                    elif len(sources) > 1:
                        problems.append(f"{name} {pin} is on net {net} with {len(sources)} drivers")
                    else:
                        source, source_pin = sources[0]
                        if source == "PIN":
                            problems.append(f"{name} {pin} is driven by port {source_pin}, not by a tie cell of {island}")
                        elif source not in island_of:
                            problems.append(f"{name} {pin} is driven by {source}, not by a tie cell of {island}")
                        elif kind_of(layout.components[source]["master"]) != "tie":
                            problems.append(f"{name} {pin} is driven by {source}, which is no tie cell")
                        elif island_of[source] != island:
                            problems.append(f"{name} {pin} is tied from island {island_of[source]}, not from {island}")
                elif pin_entry["direction"].startswith("OUTPUT") and others:
                    if tie:
                        if len(others) > TIE_LOAD:
                            problems.append(f"tie cell {name} drives {len(others)} pins, over {TIE_LOAD}")
                    elif not is_live(wiring, tech, layout, name):
                        more = f"{len(others)} more {'pin' if len(others) == 1 else 'pins'}"
                        problems.append(f"output {name} {pin} is connected to {more} (net {net})")

    # a used spare whose inputs are all still tied drives a constant into the logic, so its output is judged as an idle spare's
    for net, connections in nets.items():
        if not any(instance in island_of for instance, _ in connections):
            continue
        spares, ordinary = [], []
        for instance, pin in connections:
            if instance == "PIN":
                ordinary.append(f"port {pin}")
                continue
            direction, use = pin_use(tech, layout, instance, pin)
            if is_supply(use):
                continue
            if instance not in island_of:
                ordinary.append(instance)
            elif instance not in wiring.used or (direction.startswith("OUTPUT") and not is_live(wiring, tech, layout, instance)):
                spares.append(instance)
        if spares and ordinary:
            problems.append(f"net {net} joins spare {spares[0]} to {ordinary[0]}, which is no spare")
    return problems


def check_used(layout, tech, wiring):
    problems = []
    for name, pins in wiring.used.items():
        tied, open_inputs = [], []
        for pin, direction in signal_pins(tech, layout, name).items():
            if direction != "INPUT":
                continue
            net = pins[pin]
            if net is None:
                open_inputs.append(pin)
            elif net in wiring.ties:
                tied.append((pin, net))
            else:
                sources = drivers(wiring, layout, tech, net)
                cells = [source for source in sources if source[0] != "PIN"]
                # a port on the net is taken as its driver, since the DEF's pin directions are not read
                if not sources:
                    problems.append(f"{name} is used, but its input {pin} is on net {net}, which has no driver")
                elif len(cells) > 1:
                    problems.append(f"{name} is used, but its input {pin} is on net {net} with {len(cells)} drivers")
        if len(tied) == 1:
            problems.append(f"{name} is used, but its input {tied[0][0]} is still on tie net {tied[0][1]}")
        elif tied:
            problems.append(f"{name} is used, but its inputs {', '.join(pin for pin, _ in tied)} are still on tie nets "
                            f"({', '.join(sorted({net for _, net in tied}))})")
        for pin in open_inputs:
            problems.append(f"{name} is used, but its input {pin} is on no net")
    return problems


def report_used(layout, islands, wiring):
    if not wiring.used:
        print("spares used: none")
        return
    touched = [island for island, members in islands.items() if any(name in wiring.used for name in members)]
    cells, places = len(wiring.used), len(touched)
    print(f"spares used: {cells} {'cell' if cells == 1 else 'cells'} in {places} {'island' if places == 1 else 'islands'}")
    for island in touched:
        print(f"  {island}")
        for name in islands[island]:
            if name in wiring.used:
                pins = ", ".join(f"{pin} {net or '(no net)'}" for pin, net in wiring.used[name].items())
                print(f"    {name:<20} {layout.components[name]['master']:<18} {pins}")


def report_left(layout, islands, wiring):
    left = {island: Counter(layout.components[name]["master"] for name in members
                            if name not in wiring.used and kind_of(layout.components[name]["master"]) != "tie")
            for island, members in islands.items()}
    masters = sorted({master for counts in left.values() for master in counts} |
                     {layout.components[name]["master"] for name in wiring.used})
    heads = [master.removeprefix("sg13g2_") for master in masters]
    widths = [max(len(head), 4) for head in heads]
    print("spare cells left by island (tie cells not counted)")
    print(f"  {'island':<10}" + "".join(f" {head:>{width}}" for head, width in zip(heads, widths)) + f" {'all':>5}")
    total = Counter()
    for island, counts in left.items():
        total.update(counts)
        print(f"  {island:<10}" + "".join(f" {counts[master]:>{width}}" for master, width in zip(masters, widths))
              + f" {sum(counts.values()):>5}")
    print(f"  {'total':<10}" + "".join(f" {total[master]:>{width}}" for master, width in zip(masters, widths))
          + f" {sum(total.values()):>5}")
    return {island for island, counts in left.items() if counts}


def check_islands(layout, islands, misnamed):
    problems = [f"{name} does not follow the spare_NNN_ROLE naming" for name in misnamed]
    for island, members in islands.items():
        kinds = Counter()
        for name in members:
            master = layout.components[name]["master"]
            kind = kind_of(master)
            if kind is None:
                problems.append(f"{name} is {master}, which is no spare kind")
            kinds[kind] += 1
        for kind, _ in KINDS:
            if kinds[kind] == 0 and kind not in ("flop", "clock gate"):
                problems.append(f"island {island} has no {kind}")
        if kinds["flop"] != FLOPS:
            problems.append(f"island {island} has {kinds['flop']} flops (sg13g2_sdfrbpq_*), not {FLOPS}")
        if kinds["clock gate"] != CLOCK_GATES:
            problems.append(f"island {island} has {kinds['clock gate']} clock gates (sg13g2_slgcp_*), not {CLOCK_GATES}")
    return problems


def run(args):
    tech = layout_files.read_lefs(args.lef or layout_files.kit_lefs())
    layout = read_layout(args.def_file)
    unknown = sorted({entry["master"] for entry in layout.components.values() if entry["master"] not in tech.macros})
    if unknown:
        raise LayoutError(f"masters in no LEF: {', '.join(unknown[:5])}")
    islands, misnamed = find_islands(layout)
    wiring = read_wiring(layout, tech, islands)
    problems = [] if islands else ["no island: no component is named spare_NNN_*"]
    problems += check_islands(layout, islands, misnamed)
    problems += check_wiring(layout, tech, islands, wiring)
    problems += check_used(layout, tech, wiring)

    masters = Counter()
    for members in islands.values():
        masters.update(layout.components[name]["master"] for name in members)
    print(f"islands {len(islands)}, spare cells {sum(masters.values())}")
    for master, count in sorted(masters.items()):
        print(f"  {master:<20} {count}")
    report_used(layout, islands, wiring)
    kept = report_left(layout, islands, wiring)

    # the tie cells of an island count as left for as long as it keeps an unused cell for them to hold
    left = {name for island in kept for name in islands[island] if name not in wiring.used}
    spare_area = logic_area = 0.0
    spares = {name for members in islands.values() for name in members}
    for name, entry in layout.components.items():
        macro = tech.macros[entry["master"]]
        area = macro.width * macro.height
        if name in left:
            spare_area += area
        elif name not in spares and macro.kind.split()[:1] == ["CORE"] and not LEFT_OUT.match(entry["master"]):
            logic_area += area
    names, boxes = island_boxes(layout, tech, {island: islands[island] for island in islands if island in kept})
    farthest = farthest_position(layout, tech, boxes) if len(boxes) else None

    low, high = args.share
    share = 100 * spare_area / logic_area if logic_area else math.inf
    print(f"logic cell area {logic_area:.0f} um2, taken as every CORE cell other than spares, fill (sg13g2_fill_*) "
          f"and decap (sg13g2_decap_*)")
    print(f"unused spare area {spare_area:.0f} um2, {share:.2f}% of the logic cell area (band {low:g} to {high:g}%), "
          f"from {len(kept)} islands with a cell left")
    if islands and not low <= share <= high:
        problems.append(f"spare share {share:.2f}% is outside the band {low:g} to {high:g}%")
    if farthest:
        distance, (x, y), index = farthest
        print(f"largest distance from a row site to an island with a cell left {distance:.1f} um, at ({x:.1f}, {y:.1f}) "
              f"to {names[index]} (limit {args.max_distance:g} um)")
        if distance > args.max_distance:
            problems.append(f"row position ({x:.1f}, {y:.1f}) is {distance:.1f} um from the nearest island {names[index]}, "
                            f"over the {args.max_distance:g} um limit")
    elif kept:
        problems.append("no island is placed, so the distance to the rows is not measured")
    elif islands:
        problems.append("no island has an unused cell left, so no row position is within reach of a spare")

    for problem in problems:
        print(problem)
    if problems:
        print(f"SPARES FAIL: {len(problems)} problems")
        return 1
    print("SPARES PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="spare-cell islands: contents, ties, spares used by an ECO, spread and share of the logic area")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--lef", type=Path, action="append", help="a LEF file, technology first, once per file (default: the kit's)")
    parser.add_argument("--max-distance", type=float, default=150.0, help="largest distance in um from a row site to an island")
    parser.add_argument("--share", nargs=2, type=float, default=[1.0, 3.0], metavar=("LOW", "HIGH"),
                        help="spare area as a percentage of the logic cell area")
    args = parser.parse_args()

    try:
        return run(args)
    except Exception as error:
        print(f"check_spares: cannot run: {error if isinstance(error, (LayoutError, OSError)) else repr(error)}")
        print("SPARES FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
