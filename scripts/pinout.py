#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402
import netlist  # noqa: E402
import scan_shift  # noqa: E402
from layout_files import LayoutError  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
EDGE_UM = 0.01
# clockwise from the south-west corner, seen from above
WALK = (("west", False), ("north", False), ("east", True), ("south", True))
SUPPLY_KINDS = {"POWER": "power", "GROUND": "ground"}


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines + [""]


# ring

def side_of(box, die):
    gaps = {"west": box[0] - die[0], "south": box[1] - die[1], "east": die[2] - box[2], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def span(box, side):
    return (box[1], box[3]) if side in ("west", "east") else (box[0], box[2])


def read_ring(design, tech):
    """Pad cells, fillers, corners and bond pads of the ring, by side."""
    ring = {side: [] for side, _ in WALK}
    bond_pads = []
    for name, component in design.components.items():
        macro = tech.macros.get(component["master"])
        if macro is None or component["at"] is None or not macro.kind.startswith(("PAD", "COVER")):
            continue
        box = layout_files.instance_box(component, macro)
        if macro.kind.startswith("COVER"):
            bond_pads.append((name, box))
            continue
        kind = "pad" if macro.kind.split()[-1] != "SPACER" else "corner" if "corner" in macro.name.lower() else "filler"
        side = side_of(box, design.die)
        if kind != "corner":
            ring[side].append({"name": name, "master": macro.name, "kind": kind, "box": box, "span": span(box, side),
                               "class": macro.kind})
    if not bond_pads:
        raise LayoutError("the DEF has no bond pads (components of class COVER)")
    for side, cells in ring.items():
        cells.sort(key=lambda cell: cell["span"][0])
        for cell in cells:
            if cell["kind"] != "pad":
                continue
            centre = sum(cell["span"]) / 2
            found = [(name, box) for name, box in bond_pads if side_of(box, design.die) == side
                     and cell["span"][0] <= sum(span(box, side)) / 2 <= cell["span"][1]]
            if len(found) != 1:
                raise LayoutError(f"{cell['name']} faces {len(found)} bond pads")
            cell["bond"], cell["bond_box"] = found[0]
            cell["centre"] = centre
    return ring


def placement_blockages(path, units):
    boxes, inside = [], False
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:1] == ["BLOCKAGES"]:
                inside = True
            elif words[:2] == ["END", "BLOCKAGES"]:
                break
            elif inside and "PLACEMENT" in words and "RECT" in words:
                values = [float(word) / units for word in words[words.index("RECT") + 1:] if word not in ("(", ")", ";")]
                boxes.append((min(values[0], values[2]), min(values[1], values[3]), max(values[0], values[2]), max(values[1], values[3])))
    return boxes


def notch_spans(design, path):
    """The notch's extent along the north and the east side, from the placement blockage in the core's corner."""
    if not design.rows:
        raise LayoutError("the DEF has no rows to give the core outline")
    right = max(row["x"] + row["count"][0] * row["step"][0] for row in design.rows)
    top = max(row["y"] for row in design.rows)
    for x0, y0, x1, y1 in placement_blockages(path, design.units):
        if x1 >= right - 1.0 and y1 >= top:
            return {"north": (x0, x1), "east": (y0, y1)}
    raise LayoutError("no placement blockage in the core's northeast corner")


# signals

def nets_of(design):
    """The net of each connected instance; a bond pad has only the net of its port."""
    found = {}
    for net in list(design.special.values()) + list(design.nets.values()):
        for instance, _ in net.connections:
            if instance != "PIN":
                found[instance] = net
    return found


def scan_chains(module, nets, tech, inputs, outputs):
    """Each scan-in port with its chain length and tap, and the scan-out port that each tap reaches."""
    chains = {}
    for port in inputs:
        try:
            flops, _, tap = scan_shift.trace(module, nets, port, r"scan_tap")
        except netlist.NetlistError:
            continue
        chains[port] = (len(flops), tap)
    reached = {}
    for port, (_, tap) in chains.items():
        cell, connections = module.instances[tap]
        start = [nets.find(bits[0]) for pin, bits in connections.items()
                 if tech.macros[cell].pins.get(pin, {}).get("direction") == "OUTPUT"]
        reached[tap] = forward_to_port(module, nets, tech, start, outputs)
    return chains, reached


def forward_to_port(module, nets, tech, start, outputs, depth=8):
    frontier, seen, ports = list(start), set(), set()
    for _ in range(depth):
        following = []
        for net in frontier:
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in nets.sinks.get(net, []):
                cell, connections = module.instances[instance]
                macro = tech.macros.get(cell)
                if macro is None or any(entry.get("use") == "CLOCK" for entry in macro.pins.values()) or "CLK" in macro.pins:
                    continue
                for out, bits in connections.items():
                    if len(bits) == 1 and macro.pins.get(out, {}).get("direction") == "OUTPUT":
                        following.append(nets.find(bits[0]))
                if macro.kind.startswith("PAD"):
                    ports |= {outputs[nets.find(bits[0])] for out, bits in connections.items()
                              if out == "pad" and nets.find(bits[0]) in outputs}
        frontier = following
    if len(ports) != 1:
        raise LayoutError(f"a scan tap reaches {len(ports)} output ports: {', '.join(sorted(ports))}")
    return ports.pop()


def read_sdc(path):
    text = path.read_text()
    values = dict(re.findall(r"^\s*set\s+(\w+)\s+([\d.]+)\s*$", text, re.M))
    cases = {port: int(value) for value, port in re.findall(r"set_case_analysis\s+([01])\s+\[get_ports\s+\{?([\w\[\]]+)\}?\]", text)}
    clocks = {}
    for period, port in re.findall(r"create_clock\b[^\n]*-period\s+(\S+)[^\n]*\[get_ports\s+\{?(\w+)\}?\]", text):
        clocks[port] = float(values.get(period.lstrip("$"), period) if period.startswith("$") else period)
    return cases, clocks


def modes_text(modes):
    return " and ".join([", ".join(modes[:-1]), modes[-1]] if len(modes) > 1 else modes)


def test_roles(sdcs):
    """Roles of the test pins from the case analysis and clocks of each mode."""
    cases, clocks = {}, {}
    for path in sorted(sdcs, key=lambda path: path.name.split(".")[-2] != "func"):
        mode = path.name.split(".")[-2]
        mode_cases, mode_clocks = read_sdc(path)
        for port, value in mode_cases.items():
            cases.setdefault(port, {}).setdefault(value, []).append(mode)
        if mode != "func":
            for port, period in mode_clocks.items():
                clocks.setdefault((port, period), []).append(mode)
    roles = {}
    for port, by_value in cases.items():
        roles[port] = ", ".join(f"{value} in {modes_text(modes)}" for value, modes in by_value.items())
    for (port, period), modes in clocks.items():
        roles[port] = f"{modes_text(modes)} clock, {period:g} ns" + (f", {roles[port]}" if port in roles else "")
    return roles


def cell_type(master, pins):
    drive = re.search(r"Out(\d+)mA", master)
    if drive:
        return f"output, {drive.group(1)} mA"
    if master.endswith(("IOVdd", "IOVss")):
        return "I/O supply"
    if master.endswith(("Vdd", "Vss")):
        return "core supply"
    return "input" if pins.get("p2c") else master


def main():
    parser = argparse.ArgumentParser(description="pinout of the pad ring, in ring order, from the final DEF and netlist")
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="final netlist, for the scan chains")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--sdc", type=Path, action="append", help="constraints of each mode (default: constraints/*.sdc)")
    parser.add_argument("--top", default="pdl_chip")
    parser.add_argument("--out", type=Path, help="also write the tables here")
    parser.add_argument("--update", type=Path, help="replace the generated tables in this document")
    args = parser.parse_args()

    try:
        tech = layout_files.read_lefs(args.lef or layout_files.kit_lefs())
        design = layout_files.read_def(args.def_file, wanted=("COMPONENTS", "PINS", "SPECIALNETS", "NETS"), routed=set())
        ring = read_ring(design, tech)
        notch = notch_spans(design, args.def_file)
        by_instance = nets_of(design)
        sdcs = args.sdc or sorted((ROOT / "constraints").glob("*.sdc"))
        roles = test_roles(sdcs)
        module = netlist.read(args.netlist).get(args.top)
        if module is None:
            raise LayoutError(f"{args.netlist}: no module {args.top}")
        nets = netlist.Nets(module)
        nets.connect(scan_shift.OUTPUT_PINS)
        inputs = [port for port, entry in design.pins.items() if entry["direction"] == "INPUT"]
        outputs = {nets.find(port): port for port, entry in design.pins.items() if entry["direction"] == "OUTPUT"}
        chains, reached = scan_chains(module, nets, tech, inputs, outputs)
    except (LayoutError, netlist.NetlistError, OSError, ValueError) as error:
        print(f"pinout: cannot run: {error}")
        return 1

    for port, (length, tap) in chains.items():
        number = re.search(r"scan_tap_(\d+)", tap)
        chain = number.group(1) if number else tap
        roles[port] = f"scan in, chain {chain} ({length} flops)"
        roles[reached[tap]] = f"scan out, chain {chain}"

    faults, rows, counts, held = [], [], {}, {}
    index = 0
    for side, backwards in WALK:
        cells = ring[side][::-1] if backwards else ring[side]
        counts[side] = {"signal": 0, "core supply": 0, "I/O supply": 0}
        run = []
        for position, cell in enumerate(cells):
            if cell["kind"] == "filler":
                run.append(cell)
                if position + 1 < len(cells):
                    continue
            if run:
                low, high = min(item["span"][0] for item in run), max(item["span"][1] for item in run)
                if side in notch and low < notch[side][1] and high > notch[side][0]:
                    held[side] = (low, high, len(run))
                    rows.append(["", side, f"{low:,.1f} to {high:,.1f}", f"{len(run)} fillers",
                                 "held for the next revision", "", "", ""])
                run = []
            if cell["kind"] != "pad":
                continue
            index += 1
            net = by_instance.get(cell["bond"])
            if net is None:
                faults.append(f"bond pad {cell['bond']} is on no net")
                continue
            macro = tech.macros[cell["master"]]
            kind = cell_type(cell["master"], macro.pins)
            counts[side]["signal" if "supply" not in kind else kind] += 1
            direction = SUPPLY_KINDS.get(net.use, design.pins.get(net.name, {}).get("direction", "").lower().replace("put", ""))
            bond = cell["bond_box"]
            if abs(sum(span(bond, side)) / 2 - cell["centre"]) > EDGE_UM:
                faults.append(f"{cell['name']}: bond pad {cell['bond']} is off the pad cell's centre")
            rows.append([str(index), side, f"{cell['centre']:,.1f}", f"``{cell['master']}``", f"``{net.name}``", direction, kind,
                         roles.get(net.name, "")])

        # a supply pad keeps a filler to each neighbour, and no pad stands beside the notch
        for position, cell in enumerate(ring[side]):
            if cell["kind"] == "pad" and "POWER" in cell["class"]:
                neighbours = [ring[side][step] for step in (position - 1, position + 1) if 0 <= step < len(ring[side])]
                if any(item["kind"] == "pad" for item in neighbours):
                    faults.append(f"supply pad {cell['name']} abuts another pad")
            if cell["kind"] == "pad" and side in notch and cell["span"][1] > notch[side][0] and cell["span"][0] < notch[side][1]:
                faults.append(f"pad {cell['name']} stands beside the notch")
    for side in notch:
        if side not in held:
            faults.append(f"the {side} side has no fillers beside the notch")

    header = ["No.", "Side", "Position (um)", "Pad cell", "Signal", "Dir", "Type", "Scan and test role"]
    pinout = list_table(header, rows, (5, 7, 14, 22, 16, 7, 12, 17))
    summary = []
    for side, _ in WALK:
        total = sum(counts[side].values())
        extra = f"{held[side][1] - held[side][0]:,.1f} um of fillers" if side in held else ""
        summary.append([side, str(counts[side]["signal"]), str(counts[side]["core supply"]), str(counts[side]["I/O supply"]),
                        str(total), extra])
    summary.append(["total"] + [str(sum(int(row[column]) for row in summary)) for column in range(1, 5)]
                   + [""])
    sides = list_table(["Side", "Signal", "Core supply", "I/O supply", "Total", "Held beside the notch"], summary, (14, 12, 14, 14, 12, 34))

    pad = next(cell for cells in ring.values() for cell in cells if cell["kind"] == "pad")
    size = tech.macros[pad["master"]]
    bond = pad["bond_box"]
    die = design.die
    notes = [f".. pad cells {size.width:g} x {size.height:g} um, bond pads {bond[2] - bond[0]:g} x {bond[3] - bond[1]:g} um "
             f"with centres {min((bond[0] + bond[2]) / 2 - die[0], (bond[1] + bond[3]) / 2 - die[1], die[2] - (bond[0] + bond[2]) / 2, die[3] - (bond[1] + bond[3]) / 2):g} um "
             f"from the die edge, die {die[2] - die[0]:g} x {die[3] - die[1]:g} um",
             f".. notch along the north side {notch['north'][0]:,.2f} to {notch['north'][1]:,.2f} um, "
             f"along the east side {notch['east'][0]:,.2f} to {notch['east'][1]:,.2f} um"]
    blocks = {"pads by side": sides, "pinout": pinout}
    text = []
    for name, lines in blocks.items():
        text += [f".. generated by scripts/pinout.py: {name}", ""] + lines + [f".. end of {name}", ""]
    print("\n".join(text + notes))
    # the ring rules are the floorplan's; here they only mark a table that would describe another ring
    for fault in faults:
        print(f"note: {fault}")

    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(text + notes) + "\n")
    if args.update:
        try:
            update(args.update, blocks)
        except (LayoutError, OSError) as error:
            print(f"pinout: cannot update {args.update}: {error}")
            return 1
    print(f"pinout of {index} pads written" + (f", with {len(faults)} notes on the ring" if faults else ""))
    return 0


def update(path, blocks):
    lines = path.read_text().splitlines()
    for name, block in blocks.items():
        start, end = f".. generated by scripts/pinout.py: {name}", f".. end of {name}"
        if start not in lines or end not in lines:
            raise LayoutError(f"no block '{name}' between '{start}' and '{end}'")
        first, last = lines.index(start), lines.index(end)
        lines[first:last + 1] = [start, ""] + block + [end]
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    sys.exit(main())
