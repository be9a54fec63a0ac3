#!/usr/bin/env python3
"""Hold a placed pdl_chip and the flow's settings to the floorplan and scan targets."""

import argparse
import glob
import os
import re
import sys
from pathlib import Path

CHECKS = ("utilization", "notch", "pads", "macros", "layers", "scan")

# the outline is set for 52% at synthesis, and the scan swap and placement repair add a few points;
# a figure outside the band means that the outline no longer follows the netlist. The ceiling is 58%,
# not 57%, since the outline stays frozen at the 8-lane synthesis while the 12-lane correlator and the
# 125 MHz grade's sizing add cells
TARGET_UTILIZATION = 52.0
UTILIZATION_BAND = (47.0, 58.0)

NOTCH_SHARE = 1.0 / 3.0
# the core ring on TopMetal1 and TopMetal2 may run along the notch's edges, above the blocked layers
BLOCKED_LAYERS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")
SIGNAL_LAYERS = BLOCKED_LAYERS

MACRO_COUNTS = {
    "RM_IHPSG13_1P_512x64_c2_bm_bist": 6,
    "RM_IHPSG13_1P_64x64_c2_bm_bist": 1,
    "RM_IHPSG13_2P_512x32_c2_bm_bist": 3,
    "RM_IHPSG13_2P_512x16_c2_bm_bist": 3,
}
# R0 and MX in DEF's names
MACRO_ORIENTS = {"N": "R0", "FS": "MX"}

SCAN_CHAINS = 8
SCAN_INS = [f"adc_a[{k}]" for k in range(4)] + [f"adc_c[{k}]" for k in range(4)]
SCAN_OUTS = [f"report_data[{k}]" for k in range(8)]

PAD_SIDES = {
    "west": ["adc_clk"] + [f"adc_a[{k}]" for k in range(10)],
    "north": [f"adc_b[{k}]" for k in range(10)],
    "south": [f"adc_c[{k}]" for k in range(10)] + ["report_clk", "report_valid"] + [f"report_data[{k}]" for k in range(8)],
    "east": ["core_clk", "rst_n", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "scan_en", "test_mode"],
}
PADS_PER_SIDE = {"west": 17, "north": 12, "south": 26, "east": 15}
SUPPLY_PADS_PER_SIDE = {
    "west": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "north": {"sg13g2_IOPadVdd": 0, "sg13g2_IOPadVss": 0, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "south": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
    "east": {"sg13g2_IOPadVdd": 2, "sg13g2_IOPadVss": 2, "sg13g2_IOPadIOVdd": 1, "sg13g2_IOPadIOVss": 1},
}

NOT_PLACED_CELLS = re.compile(r"sg13g2_(fill|decap)_")
# buffers, inverters and delay cells, whose names run on past dlygate (sg13g2_dlygate4sd3_1)
PASS_THROUGH_CELLS = re.compile(r"sg13g2_(buf_|dlygate|inv_)")
SCAN_FLOP = re.compile(r"sg13g2_sdf")
SPARE_PREFIX = "spare_"
PLAIN_FLOP = re.compile(r"sg13g2_df")
SYNCHRONIZER_FIRST_STAGE = re.compile(r"(sync|reset)[^/]*\.stage1\b")


def default_lefs():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
    lefs = [kit / "sg13g2_stdcell/lef/sg13g2_stdcell.lef", kit / "sg13g2_io/lef/sg13g2_io.lef"]
    lefs += [Path(name) for name in sorted(glob.glob(str(kit / "sg13g2_sram/lef/*.lef")))]
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
    if platform.exists():
        lefs.append(platform)
    return lefs


def read_lefs(paths):
    masters = {}
    for path in paths:
        name, pin = None, None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] in ("MACRO", "SITE") and len(words) == 2:
                name, pin = words[1], None
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                masters[name]["class"] = words[1]
            elif words[0] == "SIZE" and pin is None:
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                masters[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return masters


def unescape(name):
    return name.replace("\\", "")


def statements(text):
    """The DEF's statements, each a list of words, with the section that holds it."""
    section, words, closing = None, [], False
    for token in re.findall(r'"[^"]*"|[^\s;]+|;', re.sub(r"#.*", "", text)):
        if closing:
            section, closing = None, False
            continue
        if token == "END" and not words:
            closing = True
            continue
        if token != ";":
            words.append(token)
            continue
        if words and words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "PINS", "BLOCKAGES") and section is None and len(words) == 2:
            section = words[0]
        elif words:
            yield section, words
        words = []


class Design:
    def __init__(self, def_path, masters):
        self.masters = masters
        self.units = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.blockages = []
        self.nets = {}
        self.wires = []
        self.special_wires = []
        self.ports = {}
        for section, words in statements(Path(def_path).read_text(errors="replace")):
            if section is None:
                self._header(words)
            elif section == "COMPONENTS":
                self._component(words)
            elif section == "BLOCKAGES":
                self._blockage(words)
            elif section == "NETS":
                self._net(words, special=False)
            elif section == "SPECIALNETS":
                self._net(words, special=True)
            elif section == "PINS":
                self._pin(words)

    def um(self, value):
        return float(value) / self.units

    def _points(self, words):
        points, last = [], (0.0, 0.0)
        index = 0
        while index < len(words):
            if words[index] == "(":
                x, y = words[index + 1], words[index + 2]
                last = (last[0] if x == "*" else self.um(x), last[1] if y == "*" else self.um(y))
                points.append(last)
                index += 4 if index + 4 <= len(words) and words[index + 3] == ")" else 5
            else:
                index += 1
        return points

    def _header(self, words):
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            self.units = float(words[3])
        elif words[0] == "DIEAREA":
            points = self._points(words)
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            self.die = (min(xs), min(ys), max(xs), max(ys))
        elif words[0] == "ROW":
            site = self.masters.get(words[2])
            x, y = self.um(words[3]), self.um(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = self.um(words[11]) if len(words) > 11 else 0.0
            width = count_x * step_x if step_x else 0.0
            height = site["size"][1] if site else 0.0
            self.rows.append((x, y, x + width, y + height * count_y))

    def _component(self, words):
        name, master = unescape(words[1]), words[2]
        status, place, orient = None, None, "N"
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and index + 5 < len(words):
                status = word
                place = (self.um(words[index + 2]), self.um(words[index + 3]))
                orient = words[index + 5]
        self.components[name] = {"master": master, "status": status, "place": place, "orient": orient}

    def box_of(self, name):
        component = self.components[name]
        master = self.masters.get(component["master"])
        if master is None or component["place"] is None:
            return None
        width, height = master["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = component["place"]
        return (x, y, x + width, y + height)

    def _blockage(self, words):
        kind = words[1]
        layer = words[2] if kind == "LAYER" else None
        points = self._points(words)
        for first, second in zip(points[0::2], points[1::2]):
            self.blockages.append((kind, layer, (min(first[0], second[0]), min(first[1], second[1]),
                                                 max(first[0], second[0]), max(first[1], second[1]))))

    def _pin(self, words):
        name = unescape(words[1])
        net = unescape(words[words.index("NET") + 1]) if "NET" in words else name
        direction = words[words.index("DIRECTION") + 1] if "DIRECTION" in words else ""
        self.ports[name] = {"net": net, "direction": direction}

    def _net(self, words, special):
        name = unescape(words[1])
        index, pins = 2, []
        while index < len(words) and words[index] == "(":
            pins.append((unescape(words[index + 1]), words[index + 2]))
            index += 4
        pins = [pin for pin in pins if pin[0] != "*"]
        if pins:
            self.nets[name] = self.nets.get(name, []) + pins
        index = 0
        while index < len(words):
            if words[index] in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(words):
                start = index + 1
                if words[index] == "SHIELD":
                    start += 1
                layer = words[start]
                width = 0.0
                if special and start + 1 < len(words) and re.fullmatch(r"\d+", words[start + 1]):
                    width = self.um(words[start + 1])
                stop = start + 1
                while stop < len(words) and words[stop] != "NEW" and not (
                        words[stop] == "+" and stop + 1 < len(words) and words[stop + 1] not in ("SHAPE", "MASK", "STYLE")):
                    stop += 1
                chunk = words[start + 1:stop]
                if "RECT" in chunk:
                    at = chunk.index("RECT")
                    box = self._points(chunk[at:])
                    (self.special_wires if special else self.wires).append((name, layer, box, 0.0, True))
                else:
                    points = self._points(chunk)
                    (self.special_wires if special else self.wires).append((name, layer, points, width, False))
                index = stop
            else:
                index += 1


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def wire_boxes(wire):
    _, _, points, width, is_rect = wire
    if is_rect:
        if len(points) == 2:
            yield points[0] + points[1]
        return
    half = width / 2.0
    if len(points) == 1:
        x, y = points[0]
        yield (x - half, y - half, x + half, y + half)
    for (x1, y1), (x2, y2) in zip(points, points[1:]):
        yield (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


class Report:
    def __init__(self, pending):
        self.pending = pending
        self.results = []

    def item(self, check, name, passed, text):
        key = f"check_floorplan.{check}"
        state = "PASS" if passed else ("OPEN" if key in self.pending else "FAIL")
        self.results.append((state, check, name, text))
        print(f"{state:4} {check}/{name}: {text}")

    def note(self, check, text):
        print(f"note {check}: {text}")


def core_box(design):
    if not design.rows:
        return None
    xs = [row[0] for row in design.rows] + [row[2] for row in design.rows]
    ys = [row[1] for row in design.rows] + [row[3] for row in design.rows]
    return (min(xs), min(ys), max(xs), max(ys))


def notch_box(design, core):
    """The notch as its placement blockage gives it, else as the plan's share of the core."""
    for kind, _, box in design.blockages:
        if kind == "PLACEMENT" and abs(box[2] - core[2]) < 1.0 and abs(box[3] - core[3]) < 1.0:
            return box, "placement blockage"
    width, height = core[2] - core[0], core[3] - core[1]
    return (core[2] - width * NOTCH_SHARE, core[3] - height * NOTCH_SHARE, core[2], core[3]), "plan's share"


def check_utilization(design, settings, report):
    core = core_box(design)
    if core is None:
        report.item("utilization", "rows", False, "the DEF has no rows, so the core is unknown")
        return
    notch, _ = notch_box(design, core)
    l_area = (core[2] - core[0]) * (core[3] - core[1]) - (notch[2] - notch[0]) * (notch[3] - notch[1])
    cell_area, macro_area, unknown = 0.0, 0.0, set()
    for component in design.components.values():
        master = design.masters.get(component["master"])
        if master is None:
            unknown.add(component["master"])
            continue
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif master["class"] == "CORE" and not NOT_PLACED_CELLS.match(component["master"]):
            cell_area += area
    if unknown:
        report.note("utilization", f"no LEF for {len(unknown)} masters, left out: {', '.join(sorted(unknown)[:4])}")
    percent = 100.0 * (cell_area + macro_area) / l_area if l_area > 0 else 0.0
    low, high = UTILIZATION_BAND
    report.item("utilization", "l_area", low <= percent <= high,
                f"{percent:.2f}% of the L ({cell_area:.0f} um2 cells, {macro_area:.0f} um2 macros, L {l_area:.0f} um2); "
                f"target {TARGET_UTILIZATION:g}%, band {low:g} to {high:g}%")
    if settings is not None:
        target = settings.get("target_utilization")
        report.item("utilization", "setting", target is not None and abs(float(target) * 100.0 - TARGET_UTILIZATION) < 0.01,
                    f"target_utilization is {target}, the plan's is {TARGET_UTILIZATION / 100.0:g}")


def check_notch(design, settings, report):
    core = core_box(design)
    if core is None:
        report.item("notch", "rows", False, "the DEF has no rows, so the core is unknown")
        return
    notch, source = notch_box(design, core)
    width, height = core[2] - core[0], core[3] - core[1]
    notch_width, notch_height = notch[2] - notch[0], notch[3] - notch[1]
    # the flow snaps the notch corner to the row and site grid
    slack = 2 * 3.78
    report.item("notch", "size", abs(notch_width - width * NOTCH_SHARE) < slack and abs(notch_height - height * NOTCH_SHARE) < slack,
                f"{notch_width:.2f} by {notch_height:.2f} um from the {source}, a third of {width:.2f} by {height:.2f} um")
    inside = (notch[0] + 0.01, notch[1] + 0.01, notch[2] - 0.01, notch[3] - 0.01)

    cells = sorted(name for name in design.components if (box := design.box_of(name)) and overlap(box, inside))
    report.item("notch", "cells", not cells, f"{len(cells)} cells or macros in the notch" + (f": {', '.join(cells[:5])}" if cells else ""))

    wires = sorted({(name, layer) for name, layer, *_ in (wire for wire in design.wires + design.special_wires
                    if wire[1] in BLOCKED_LAYERS and any(overlap(box, inside) for box in wire_boxes(wire)))})
    report.item("notch", "wires", not wires,
                f"{len(wires)} nets have wires on {BLOCKED_LAYERS[0]} to {BLOCKED_LAYERS[-1]} in the notch"
                + (f": {', '.join(f'{name} ({layer})' for name, layer in wires[:5])}" if wires else ""))
    upper = sorted({layer for _, layer, *_ in (wire for wire in design.special_wires if wire[1] not in BLOCKED_LAYERS
                    and any(overlap(box, inside) for box in wire_boxes(wire)))})
    if upper:
        report.note("notch", f"supply wires on {', '.join(upper)} reach into the notch")

    def covered(kind, layer):
        return any(found == kind and (layer is None or on == layer) and box[0] <= notch[0] + 0.01 and box[1] <= notch[1] + 0.01
                   and box[2] >= notch[2] - 0.01 and box[3] >= notch[3] - 0.01 for found, on, box in design.blockages)

    missing = ([] if covered("PLACEMENT", None) else ["placement"]) + [layer for layer in BLOCKED_LAYERS if not covered("LAYER", layer)]
    report.item("notch", "blockages", not missing, "the notch is blocked for placement and on every routing layer up to Metal5"
                if not missing else f"no blockage over the notch for {', '.join(missing)}")
    if settings is not None:
        share = settings.get("notch_share")
        layers = tuple(str(settings.get("notch_blocked_layers", "")).split())
        report.item("notch", "settings", share is not None and abs(float(share) - NOTCH_SHARE) < 1e-6 and layers == BLOCKED_LAYERS,
                    f"notch_share {share}, notch_blocked_layers {' '.join(layers) or 'unset'}")


def pad_of(design, port):
    net = design.ports.get(port, {}).get("net", port)
    for instance, _ in design.nets.get(net, []):
        component = design.components.get(instance)
        if component and component["master"].startswith("sg13g2_IOPad"):
            return instance
    return None


def side_of(design, box):
    die = design.die
    gaps = {"west": box[0] - die[0], "east": die[2] - box[2], "south": box[1] - die[1], "north": die[3] - box[3]}
    return min(gaps, key=gaps.get)


def check_pads(design, settings, report):
    if design.die is None:
        report.item("pads", "die", False, "the DEF has no DIEAREA")
        return
    core = core_box(design)
    notch = notch_box(design, core)[0] if core else None
    wrong, missing = [], []
    for side, ports in PAD_SIDES.items():
        for port in ports:
            instance = pad_of(design, port)
            box = design.box_of(instance) if instance else None
            if box is None:
                missing.append(port)
                continue
            found = side_of(design, box)
            if found != side:
                wrong.append(f"{port} is on the {found} side, the plan's is {side}")
            elif notch and side == "north" and box[2] > notch[0]:
                wrong.append(f"{port} stands beside the notch, east of x = {notch[0]:.1f}")
            elif notch and side == "east" and box[3] > notch[1]:
                wrong.append(f"{port} stands beside the notch, above y = {notch[1]:.1f}")
    report.item("pads", "signal_pads", not missing, "every signal port has a placed pad" if not missing
                else f"{len(missing)} ports have no placed pad: {', '.join(missing[:6])}")
    report.item("pads", "signal_sides", not wrong, "every placed signal pad on its side" if not wrong else "; ".join(wrong[:6]))

    counts = {side: {} for side in PADS_PER_SIDE}
    beside = []
    for name, component in design.components.items():
        master = component["master"]
        if not master.startswith("sg13g2_IOPad") or (box := design.box_of(name)) is None:
            continue
        side = side_of(design, box)
        counts[side][master] = counts[side].get(master, 0) + 1
        if notch and (side == "north" and box[2] > notch[0] or side == "east" and box[3] > notch[1]):
            beside.append(name)
    totals = {side: sum(found.values()) for side, found in counts.items()}
    report.item("pads", "per_side", totals == PADS_PER_SIDE, ", ".join(f"{side} {totals[side]} (plan {PADS_PER_SIDE[side]})" for side in PADS_PER_SIDE))
    supply = [f"{side} {master} {counts[side].get(master, 0)} (plan {want})" for side, wanted in SUPPLY_PADS_PER_SIDE.items()
              for master, want in wanted.items() if counts[side].get(master, 0) != want]
    report.item("pads", "supplies", not supply, "supply pads as planned on every side" if not supply else "; ".join(supply))
    report.item("pads", "beside_notch", not beside, "only fillers beside the notch" if not beside else f"pads beside the notch: {', '.join(sorted(beside)[:5])}")


def check_macros(design, settings, report):
    found, turned = {}, []
    for name, component in sorted(design.components.items()):
        master = design.masters.get(component["master"])
        if not master or master["class"] != "BLOCK":
            continue
        found[component["master"]] = found.get(component["master"], 0) + 1
        if component["orient"] not in MACRO_ORIENTS:
            turned.append(f"{name} {component['orient']}")
    report.item("macros", "orientation", not turned, "every macro is R0 or MX" if not turned else f"not R0 or MX: {', '.join(turned[:6])}")
    report.item("macros", "count", found == MACRO_COUNTS, ", ".join(f"{master} {found.get(master, 0)} (plan {count})"
                                                                   for master, count in MACRO_COUNTS.items()))


def layer_range(text):
    ends = str(text).split("-")
    return ends if len(ends) == 2 else None


def check_layers(design, settings, report):
    stray = sorted({(name, layer) for name, layer, *_ in design.wires if layer not in SIGNAL_LAYERS})
    routed = len(design.wires)
    report.item("layers", "signal_wires", not stray, f"{routed} signal wire pieces, all on Metal1 to Metal5" if not stray
                else f"signal wires above Metal5: {', '.join(f'{name} ({layer})' for name, layer in stray[:5])}")
    if settings is not None:
        ends = layer_range(settings.get("routing_layers", ""))
        report.item("layers", "setting", bool(ends) and all(end in SIGNAL_LAYERS for end in ends),
                    f"routing_layers {settings.get('routing_layers')}, within Metal1 to Metal5")


class Netlist:
    def __init__(self, design):
        self.design = design
        self.net_of = {}
        for net, pins in design.nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def direction(self, instance, pin):
        if instance == "PIN":
            return "INPUT" if self.design.ports.get(pin, {}).get("direction") == "INPUT" else "OUTPUT"
        master = self.design.masters.get(self.design.components.get(instance, {}).get("master"))
        return master["pins"].get(pin, "") if master else ""

    def driver(self, net):
        for instance, pin in self.design.nets.get(net, []):
            if instance == "PIN":
                if self.direction(instance, pin) == "INPUT":
                    return instance, pin
            elif self.direction(instance, pin) == "OUTPUT":
                return instance, pin
        return None

    def loads(self, net):
        return [(instance, pin) for instance, pin in self.design.nets.get(net, [])
                if (instance != "PIN" and self.direction(instance, pin) == "INPUT") or (instance == "PIN" and self.direction(instance, pin) == "OUTPUT")]

    def master(self, instance):
        return self.design.components.get(instance, {}).get("master", "")

    def source(self, instance, pin):
        """The register or pad that drives a pin, through buffers and delay cells."""
        for _ in range(64):
            net = self.net_of.get((instance, pin))
            found = self.driver(net) if net else None
            if found is None:
                return None
            instance, pin = found
            if instance != "PIN" and PASS_THROUGH_CELLS.match(self.master(instance)):
                pin = "A"
                continue
            return found
        return None

    def port_of_pad(self, instance):
        for pin in ("pad",):
            net = self.net_of.get((instance, pin))
            for other, name in self.design.nets.get(net, []):
                if other == "PIN":
                    return name
            if net in self.design.ports:
                return net
        return None

    def output_ports(self, instance, pin):
        """Output ports that a pin reaches through any logic, up to the pads."""
        seen, waiting, found = set(), [(instance, pin)], set()
        while waiting:
            instance, pin = waiting.pop()
            net = self.net_of.get((instance, pin))
            for load, load_pin in self.loads(net) if net else []:
                if load == "PIN":
                    found.add(load_pin)
                    continue
                master = self.master(load)
                if master.startswith("sg13g2_IOPadOut"):
                    found.add(self.port_of_pad(load) or load)
                    continue
                if load in seen or SCAN_FLOP.match(master) or PLAIN_FLOP.match(master):
                    continue
                seen.add(load)
                cell = self.design.masters.get(master)
                for out, direction in (cell["pins"].items() if cell else []):
                    if direction == "OUTPUT":
                        waiting.append((load, out))
        return found


def check_scan(design, settings, report):
    netlist = Netlist(design)
    flops = sorted(name for name, component in design.components.items() if SCAN_FLOP.match(component["master"]))
    plain = [name for name, component in design.components.items() if PLAIN_FLOP.match(component["master"])]
    if plain:
        report.note("scan", f"{len(plain)} flops have no scan twin: {', '.join(sorted(plain)[:3])}")
    taps = sorted(name for name in design.components if "scan_tap" in name and PASS_THROUGH_CELLS.match(design.components[name]["master"]))
    chains, problems = {}, []
    for tap in taps:
        outputs = sorted(netlist.output_ports(tap, "X"))
        tail = netlist.source(tap, "A")
        if tail is None or tail[0] == "PIN" or not SCAN_FLOP.match(netlist.master(tail[0])):
            problems.append(f"{tap} is not stitched to a chain")
            continue
        members, instance = [], tail[0]
        while instance and instance not in members:
            members.append(instance)
            head = netlist.source(instance, "SCD")
            if head is None:
                instance = None
                scan_in = None
            elif head[0] == "PIN":
                instance, scan_in = None, head[1]
            elif design.components[head[0]]["master"].startswith("sg13g2_IOPadIn"):
                instance, scan_in = None, netlist.port_of_pad(head[0])
            elif SCAN_FLOP.match(netlist.master(head[0])):
                instance = head[0]
            else:
                instance, scan_in = None, None
        members.reverse()
        chains[tap] = {"in": scan_in, "out": outputs, "flops": members}
    if not taps:
        problems.append("no scan tap found")

    if chains and not problems:
        report.item("scan", "stitched", True, f"{len(chains)} chains traced from their taps")
    else:
        report.item("scan", "stitched", False, "; ".join(problems[:4]) or "no chain is stitched")
    if not chains:
        return

    report.item("scan", "count", len(chains) == SCAN_CHAINS, f"{len(chains)} chains (plan {SCAN_CHAINS})")
    lengths = sorted(len(chain["flops"]) for chain in chains.values())
    report.item("scan", "lengths", lengths[-1] - lengths[0] <= 1, f"chains of {lengths[0]} to {lengths[-1]} flops")
    ends = []
    for tap, chain in sorted(chains.items(), key=lambda item: str(item[1]["in"])):
        if chain["in"] not in SCAN_INS:
            ends.append(f"{tap} starts at {chain['in'] or 'no port'}")
            continue
        wanted = SCAN_OUTS[SCAN_INS.index(chain["in"])]
        if chain["out"] != [wanted]:
            ends.append(f"chain from {chain['in']} leaves on {', '.join(chain['out']) or 'no port'}, the plan's is {wanted}")
    starts = [chain["in"] for chain in chains.values()]
    ends += [f"{port} starts {starts.count(port)} chains" for port in SCAN_INS if starts.count(port) > 1]
    report.item("scan", "ports", not ends, "chain k runs from its scan-in to report_data[k]" if not ends else "; ".join(ends[:4]))
    chained = {flop for chain in chains.values() for flop in chain["flops"]}
    spares = {flop for flop in flops if flop.startswith(SPARE_PREFIX)}
    outside = sorted(set(flops) - chained - spares)
    report.item("scan", "coverage", not outside, f"{len(chained - spares)} of {len(flops) - len(spares)} scan flops in chains"
                + (f"; outside: {', '.join(outside[:3])}" if outside else ""))
    spares_chained = sorted(spares & chained)
    report.item("scan", "spares", not spares_chained, f"none of {len(spares)} spare flops in a chain" if not spares_chained
                else f"spare flops in chains: {', '.join(spares_chained[:3])}")
    synchronizers = [chain["flops"][-1] for chain in chains.values() if SYNCHRONIZER_FIRST_STAGE.search(chain["flops"][-1])]
    report.item("scan", "last_flops", not synchronizers, "no chain ends on a synchronizer's first stage" if not synchronizers
                else f"chains end on {', '.join(synchronizers)}")
    if settings is not None:
        count = settings.get("scan_chains")
        ports = str(settings.get("scan_in_ports", "")).split()
        report.item("scan", "settings", str(count) == str(SCAN_CHAINS) and ports == SCAN_INS,
                    f"scan_chains {count}, scan_in_ports {' '.join(ports) or 'unset'}")


def read_settings(path):
    """Plain 'set NAME VALUE' lines of a Tcl settings file, braces and simple expr included."""
    text = Path(path).read_text()
    settings = {}
    pattern = re.compile(r"^\s*set\s+(\w+)\s+", re.M)
    for found in pattern.finditer(text):
        start = found.end()
        if text[start] == "{":
            depth, stop = 0, start
            while stop < len(text):
                depth += {"{": 1, "}": -1}.get(text[stop], 0)
                if depth == 0:
                    break
                stop += 1
            value = " ".join(text[start + 1:stop].split())
        elif text[start] == "[":
            stop = text.index("\n", start)
            value = text[start:stop].strip()
            expression = re.fullmatch(r"\[expr\s*\{([\d.\s/*+-]+)\}\]", value)
            if expression:
                value = repr(eval(expression.group(1), {"__builtins__": {}}))
        else:
            stop = text.find("\n", start)
            value = text[start:stop if stop >= 0 else None].strip()
        settings[found.group(1)] = value
    return settings


def read_pending(path):
    keys = set()
    if path and Path(path).exists():
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF, such as build/pdl_chip/4_place.def")
    parser.add_argument("--settings", help="the flow's settings, such as flow/settings.tcl")
    parser.add_argument("--lef", action="append", help="LEF files (default: the kit's cells, pads and SRAMs)")
    parser.add_argument("--only", help="checks, with commas between them: " + ", ".join(CHECKS))
    parser.add_argument("--pending", help="rows 'check_floorplan.CHECK reason' that may fail, such as signoff/pending")
    arguments = parser.parse_args()

    if not Path(arguments.def_file).exists():
        print(f"FAIL def: {arguments.def_file} does not exist")
        print("0 passed, 1 failed")
        return 1
    masters = read_lefs(arguments.lef or default_lefs())
    design = Design(arguments.def_file, masters)
    settings = read_settings(arguments.settings) if arguments.settings else None
    report = Report(read_pending(arguments.pending))
    chosen = arguments.only.split(",") if arguments.only else CHECKS
    for name in chosen:
        if name not in CHECKS:
            parser.error(f"no check named {name}")
        globals()[f"check_{name}"](design, settings, report)

    failed = [result for result in report.results if result[0] == "FAIL"]
    opened = [result for result in report.results if result[0] == "OPEN"]
    passed = [result for result in report.results if result[0] == "PASS"]
    listed = {f"check_floorplan.{check}" for _, check, *_ in report.results if check in chosen}
    for key in sorted(report.pending & listed - {f"check_floorplan.{check}" for _, check, *_ in failed + opened}):
        print(f"note pending: {key} is listed but nothing under it fails, so the row can go")
    print(f"{len(passed)} passed, {len(failed)} failed" + (f", {len(opened)} open" if opened else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
