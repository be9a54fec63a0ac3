import os
from dataclasses import dataclass, field
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM_LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
# the flow and sign-off read the platform's technology LEF
TECH_LEF = PLATFORM_LEF_DIR / "sg13g2_tech.lef"
CELL_LEF = KIT / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef"
IO_LEF = KIT / "sg13g2_io" / "lef" / "sg13g2_io.lef"
SRAM_LEF_DIR = KIT / "sg13g2_sram" / "lef"


class LayoutError(Exception):
    pass


def kit_lefs():
    """The LEFs that make passes down (TECH_LEF, CELL_LEFS), else the kit's and the platform's bond pad."""
    if os.environ.get("TECH_LEF"):
        return [Path(os.environ["TECH_LEF"]), *(Path(name) for name in os.environ.get("CELL_LEFS", "").split())]
    bond_pad = PLATFORM_LEF_DIR / "bondpad_70x70.lef"
    return [TECH_LEF, CELL_LEF, IO_LEF, *sorted(SRAM_LEF_DIR.glob("*.lef")), *([bond_pad] if bond_pad.is_file() else [])]


def statements(path):
    """Yield each ';'-terminated statement of a LEF or DEF file as a token list with its line number."""
    tokens, start = [], 0
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            if "#" in line:
                line = line.split("#", 1)[0]
            for token in line.split():
                if not tokens:
                    start = number
                if token == ";":
                    yield tokens, start
                    tokens = []
                elif token.endswith(";") and not token.startswith('"'):
                    tokens.append(token[:-1])
                    yield tokens, start
                    tokens = []
                else:
                    tokens.append(token)
    if tokens:
        yield tokens, start


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise LayoutError(f"{where}: expected a number, found '{text}'") from None


@dataclass
class Layer:
    name: str
    kind: str
    width: float = 0.0
    spacing: float = 0.0
    direction: str = ""
    current: object = None


@dataclass
class Macro:
    name: str
    kind: str = ""
    width: float = 0.0
    height: float = 0.0
    pins: dict = field(default_factory=dict)


@dataclass
class Technology:
    layers: dict = field(default_factory=dict)
    order: list = field(default_factory=list)
    vias: dict = field(default_factory=dict)
    macros: dict = field(default_factory=dict)
    sites: dict = field(default_factory=dict)

    def cut_between(self, lower, upper):
        """The cut layers between two routing layers, lowest first."""
        first, second = sorted((self.order.index(lower), self.order.index(upper)))
        return [name for name in self.order[first + 1:second] if self.layers[name].kind == "CUT"]


def read_lefs(paths):
    tech = Technology()
    for path in paths:
        _read_lef(Path(path), tech)
    return tech


def _read_lef(path, tech):
    if not path.is_file():
        raise LayoutError(f"{path}: no such LEF file")
    block, name, macro, pin, current_table, open_group = None, None, None, None, None, False
    for tokens, line in statements(path):
        where = f"{path.name}:{line}"
        while tokens and tokens[0] == "END":
            if open_group:
                # PORT and OBS close with a bare END
                open_group = False
                tokens = tokens[1:]
                continue
            ended = tokens[1] if len(tokens) > 1 else ""
            tokens = tokens[2:]
            if block == "MACRO" and pin and ended == pin:
                pin = None
            elif ended == name or ended == "LIBRARY":
                block, name, macro, pin = None, None, None, None
        if not tokens:
            continue
        if block is None:
            head = tokens[0].upper()
            if head in ("PROPERTYDEFINITIONS", "UNITS", "SPACING", "BEGINEXT"):
                block, name = "SKIP", head
                continue
            if head in ("VIARULE", "NONDEFAULTRULE"):
                block, name = "SKIP", tokens[1]
                continue
            if head not in ("LAYER", "VIA", "MACRO", "SITE") or len(tokens) < 2:
                continue
            block, name = head, tokens[1]
            if head == "LAYER":
                tech.layers[name] = Layer(name, "")
                tech.order.append(name)
            elif head == "VIA":
                tech.vias[name] = {"cuts": {}, "layers": []}
            elif head == "MACRO":
                macro = tech.macros[name] = Macro(name)
            tokens = [token for token in tokens[2:] if token != "DEFAULT"] if head == "VIA" else tokens[2:]
            if not tokens:
                continue
        if tokens[0] in ("PORT", "OBS"):
            open_group = True
            tokens = tokens[1:]
            if not tokens:
                continue
        head = tokens[0]
        if block == "LAYER":
            layer = tech.layers[name]
            if head == "TYPE":
                layer.kind = tokens[1]
            elif head == "WIDTH" and len(tokens) == 2:
                layer.width = number(tokens[1], where)
            elif head == "DIRECTION":
                layer.direction = tokens[1]
            elif head == "SPACING" and len(tokens) >= 2:
                value = number(tokens[1], where)
                layer.spacing = min(layer.spacing, value) if layer.spacing else value
            elif head == "SPACINGTABLE":
                widths = tokens.index("WIDTH") if "WIDTH" in tokens else -1
                if widths > 0:
                    smallest = number(tokens[widths + 2], where)
                    layer.spacing = min(layer.spacing, smallest) if layer.spacing else smallest
            elif head == "DCCURRENTDENSITY":
                if len(tokens) >= 3 and tokens[1] == "AVERAGE" and tokens[2] not in ("WIDTH", "CUTAREA"):
                    layer.current = number(tokens[2], where)
                elif len(tokens) >= 3:
                    current_table = (tokens[2], [number(value, where) for value in tokens[3:]])
            elif head == "TABLEENTRIES" and current_table:
                values = [number(value, where) for value in tokens[1:]]
                if len(values) != len(current_table[1]):
                    raise LayoutError(f"{where}: DCCURRENTDENSITY table of {name} has {len(current_table[1])} keys and {len(values)} entries")
                layer.current = (current_table[0], list(zip(current_table[1], values)))
                current_table = None
        elif block == "VIA":
            if head == "LAYER":
                tech.vias[name]["layers"].append(tokens[1])
            elif head in ("RECT", "POLYGON") and tech.vias[name]["layers"]:
                on = tech.vias[name]["layers"][-1]
                tech.vias[name]["cuts"][on] = tech.vias[name]["cuts"].get(on, 0) + 1
                if head == "RECT":
                    x0, y0, x1, y1 = (number(value, where) for value in tokens[1:5])
                    tech.vias[name].setdefault("boxes", []).append((on, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        elif block == "SITE":
            if head == "SIZE":
                tech.sites[name] = (number(tokens[1], where), number(tokens[3], where))
        elif block == "MACRO":
            if head == "CLASS":
                macro.kind = " ".join(tokens[1:])
            elif head == "SIZE":
                macro.width, macro.height = number(tokens[1], where), number(tokens[3], where)
            elif head == "PIN":
                pin = tokens[1]
                macro.pins[pin] = {"direction": "", "use": "SIGNAL"}
                rest = tokens[2:]
                if rest[:1] == ["DIRECTION"]:
                    macro.pins[pin]["direction"] = rest[1]
            elif head == "DIRECTION" and pin:
                macro.pins[pin]["direction"] = tokens[1]
            elif head == "USE" and pin:
                macro.pins[pin]["use"] = tokens[1]
    for via in tech.vias.values():
        via["cuts"] = {layer: count for layer, count in via["cuts"].items() if layer in tech.layers and tech.layers[layer].kind == "CUT"}


@dataclass
class Design:
    units: float = 1000.0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    vias: dict = field(default_factory=dict)
    rules: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    special: dict = field(default_factory=dict)
    blockages: list = field(default_factory=list)
    sections: set = field(default_factory=set)


@dataclass
class Net:
    name: str
    connections: list = field(default_factory=list)
    use: str = "SIGNAL"
    rule: str = ""
    wires: list = field(default_factory=list)
    vias: list = field(default_factory=list)
    routed: bool = False


SECTIONS = {"VIAS", "COMPONENTS", "PINS", "NETS", "SPECIALNETS", "NONDEFAULTRULES", "BLOCKAGES",
            "PROPERTYDEFINITIONS", "GROUPS", "REGIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
            "COMPONENTMASKSHIFT", "SLOTS", "BEGINEXT"}


def read_def(path, wanted=("COMPONENTS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "PINS"), nets=None, routed=None):
    """Read the parts of a DEF that the checks use. nets limits the nets that are kept, routed the nets whose wiring is read."""
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"{path}: no such DEF file")
    design, section, ended = Design(), None, False
    for tokens, line in statements(path):
        where = f"{path.name}:{line}"
        if not tokens:
            continue
        while tokens and tokens[0] == "END":
            ended = ended or tokens[1:2] == ["DESIGN"]
            if section and tokens[1:2] == [section]:
                design.sections.add(section)
                section = None
            tokens = tokens[2:]
        if not tokens:
            continue
        if section is None:
            head = tokens[0]
            if head in SECTIONS:
                section = head
                continue
            if head == "UNITS":
                design.units = number(tokens[-1], where)
            elif head == "DIEAREA":
                points = _points(tokens[1:], where, design.units)
                xs, ys = [point[0] for point in points], [point[1] for point in points]
                design.die = (min(xs), min(ys), max(xs), max(ys))
            elif head == "ROW":
                _row(tokens, where, design)
            continue
        if section not in wanted or tokens[0] != "-":
            continue
        if section == "COMPONENTS":
            _component(tokens, where, design)
        elif section == "VIAS":
            _via_definition(tokens, where, design)
        elif section == "NONDEFAULTRULES":
            _rule(tokens, where, design)
        elif section == "PINS":
            _pin(tokens, where, design)
        elif section == "BLOCKAGES":
            _blockage(tokens, where, design)
        elif section in ("NETS", "SPECIALNETS"):
            name = tokens[1]
            if section == "NETS" and nets is not None and name not in nets:
                continue
            wiring = section == "SPECIALNETS" or routed is None or name in routed
            net = _net(tokens, where, design, special=section == "SPECIALNETS", wiring=wiring)
            (design.special if section == "SPECIALNETS" else design.nets)[name] = net
    if not ended:
        raise LayoutError(f"{path}: no END DESIGN, so the file is cut short")
    if section:
        raise LayoutError(f"{path}: section {section} has no END")
    return design


def _points(tokens, where, units):
    values = [token for token in tokens if token not in ("(", ")")]
    if len(values) % 2:
        raise LayoutError(f"{where}: odd number of coordinates")
    return [(number(values[i], where) / units, number(values[i + 1], where) / units) for i in range(0, len(values), 2)]


def _row(tokens, where, design):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    site, x, y = tokens[2], number(tokens[3], where), number(tokens[4], where)
    count_x, count_y, step_x, step_y = 1, 1, 0.0, 0.0
    if "DO" in tokens:
        at = tokens.index("DO")
        count_x, count_y = int(number(tokens[at + 1], where)), int(number(tokens[at + 3], where))
    if "STEP" in tokens:
        at = tokens.index("STEP")
        step_x, step_y = number(tokens[at + 1], where), number(tokens[at + 2], where)
    design.rows.append({"name": tokens[1], "site": site, "x": x / design.units, "y": y / design.units,
                        "count": (count_x, count_y), "step": (step_x / design.units, step_y / design.units)})


def _component(tokens, where, design):
    name, master = tokens[1], tokens[2]
    entry = {"master": master, "status": "UNPLACED", "at": None, "orient": "N"}
    for status in ("PLACED", "FIXED", "COVER"):
        if status in tokens:
            at = tokens.index(status)
            entry["status"] = status
            entry["at"] = (number(tokens[at + 2], where) / design.units, number(tokens[at + 3], where) / design.units)
            entry["orient"] = tokens[at + 5]
    design.components[name] = entry


def _pin(tokens, where, design):
    entry = {"net": "", "direction": "", "use": "SIGNAL"}
    for key in ("NET", "DIRECTION", "USE"):
        if key in tokens:
            entry[key.lower()] = tokens[tokens.index(key) + 1]
    design.pins[tokens[1]] = entry


def _blockage(tokens, where, design):
    kind = "PLACEMENT" if "PLACEMENT" in tokens else "LAYER"
    layer = tokens[tokens.index("LAYER") + 1] if "LAYER" in tokens else ""
    for at, token in enumerate(tokens):
        if token == "RECT":
            (x0, y0), (x1, y1) = _points(tokens[at + 1:at + 7], where, design.units)
            design.blockages.append({"kind": kind, "layer": layer, "box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)),
                                     "soft": "SOFT" in tokens or "PARTIAL" in tokens})


def _via_definition(tokens, where, design):
    name = tokens[1]
    entry = {"layers": [], "cuts": 0, "cut_layer": "", "cut_size": None}
    if "LAYERS" in tokens:
        at = tokens.index("LAYERS")
        entry["layers"] = tokens[at + 1:at + 4]
        entry["cut_layer"] = tokens[at + 2]
        rows, columns = 1, 1
        if "ROWCOL" in tokens:
            at = tokens.index("ROWCOL")
            rows, columns = int(number(tokens[at + 1], where)), int(number(tokens[at + 2], where))
        if "CUTSIZE" in tokens:
            at = tokens.index("CUTSIZE")
            entry["cut_size"] = (number(tokens[at + 1], where) / design.units, number(tokens[at + 2], where) / design.units)
        entry["cuts"] = rows * columns
        if "PATTERN" in tokens:
            raise LayoutError(f"{where}: via {name} has a cut PATTERN, which this reader does not count")

        def values(key, count):
            if key not in tokens:
                return [0.0] * count
            at = tokens.index(key)
            return [number(value, where) / design.units for value in tokens[at + 1:at + 1 + count]]

        size_x, size_y = entry["cut_size"] or (0.0, 0.0)
        space_x, space_y = values("CUTSPACING", 2)
        enclosure = values("ENCLOSURE", 4)
        origin = values("ORIGIN", 2)
        offset = values("OFFSET", 4)
        half_x = (columns * size_x + (columns - 1) * space_x) / 2
        half_y = (rows * size_y + (rows - 1) * space_y) / 2
        entry["boxes"] = []
        for side, layer in enumerate((entry["layers"][0], entry["layers"][2])):
            center_x, center_y = origin[0] + offset[2 * side], origin[1] + offset[2 * side + 1]
            grow_x, grow_y = enclosure[2 * side], enclosure[2 * side + 1]
            entry["boxes"].append((layer, (center_x - half_x - grow_x, center_y - half_y - grow_y,
                                           center_x + half_x + grow_x, center_y + half_y + grow_y)))
    else:
        shapes, boxes = {}, []
        for at, token in enumerate(tokens):
            if token in ("RECT", "POLYGON"):
                layer = tokens[at + 1]
                shapes[layer] = shapes.get(layer, 0) + 1
                if token == "RECT":
                    (x0, y0), (x1, y1) = _points(tokens[at + 2:at + 8], where, design.units)
                    boxes.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        entry["shapes"] = shapes
        entry["boxes"] = boxes
    design.vias[name] = entry


def _rule(tokens, where, design):
    name = tokens[1]
    rule = {"hardspacing": "HARDSPACING" in tokens, "layers": {}}
    at = 2
    while at < len(tokens):
        if tokens[at] == "LAYER":
            layer = tokens[at + 1]
            values = {}
            at += 2
            while at < len(tokens) and tokens[at] not in ("+", "LAYER"):
                if tokens[at] in ("WIDTH", "DIAGWIDTH", "SPACING", "WIREEXT"):
                    values[tokens[at].lower()] = number(tokens[at + 1], where) / design.units
                    at += 2
                else:
                    at += 1
            rule["layers"][layer] = values
        else:
            at += 1
    design.rules[name] = rule


def _net(tokens, where, design, special, wiring=True):
    net = Net(tokens[1])
    at = 2
    while at < len(tokens) and tokens[at] != "+":
        if tokens[at] == "(":
            close = tokens.index(")", at)
            net.connections.append(tuple(tokens[at + 1:close][:2]))
            at = close + 1
        else:
            at += 1
    while at < len(tokens):
        token = tokens[at]
        if token == "+" and at + 1 < len(tokens):
            key = tokens[at + 1]
            if key == "USE":
                net.use = tokens[at + 2]
                at += 3
                continue
            if key == "NONDEFAULTRULE":
                net.rule = tokens[at + 2]
                at += 3
                continue
            if key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                net.routed = True
                if not wiring:
                    break
                at = _wiring(tokens, at + 2, where, design, net, special)
                continue
            if key == "SHIELD":
                at = _wiring(tokens, at + 3, where, design, net, special)
                continue
            if key == "RECT" and special:
                (x0, y0), (x1, y1) = _points(tokens[at + 3:at + 9], where, design.units)
                net.wires.append({"layer": tokens[at + 2], "start": (min(x0, x1), min(y0, y1)), "end": (max(x0, x1), max(y0, y1)),
                                  "width": None, "patch": True, "taper": "", "shape": ""})
                at += 9
                continue
            if key == "POLYGON" and special:
                raise LayoutError(f"{where}: supply net {net.name} has a POLYGON, which this reader does not take")
        at += 1
    return net


def _wiring(tokens, at, where, design, net, special):
    """Read one wiring statement up to the next '+ KEY' that is not a shape; returns the position after it."""
    units = design.units
    while at < len(tokens):
        if tokens[at] == "+":
            return at
        layer = tokens[at]
        at += 1
        width = None
        taper = ""
        if special:
            width = number(tokens[at], where) / units
            at += 1
        shape = ""
        last = None
        while at < len(tokens) and tokens[at] != "NEW":
            token = tokens[at]
            if token == "+":
                key = tokens[at + 1] if at + 1 < len(tokens) else ""
                if key == "SHAPE":
                    shape = tokens[at + 2]
                    at += 3
                    continue
                if key in ("MASK", "STYLE"):
                    at += 3
                    continue
                return at
            if token in ("TAPER",):
                taper = "TAPER"
                at += 1
            elif token == "TAPERRULE":
                taper = tokens[at + 1]
                at += 2
            elif token == "MASK":
                at += 2
            elif token == "RECT":
                # a patch: RECT ( dx0 dy0 dx1 dy1 ) relative to the last point
                values = [number(value, where) / units for value in tokens[at + 2:at + 6]]
                at += 7
                if last:
                    net.wires.append({"layer": layer, "start": (last[0] + values[0], last[1] + values[1]),
                                      "end": (last[0] + values[2], last[1] + values[3]), "width": None,
                                      "patch": True, "taper": "", "shape": shape})
            elif token == "VIRTUAL":
                last = (number(tokens[at + 2], where) / units, number(tokens[at + 3], where) / units)
                at += 5
            elif token == "(":
                close = tokens.index(")", at)
                values = tokens[at + 1:close]
                at = close + 1
                x = last[0] if values[0] == "*" else number(values[0], where) / units
                y = last[1] if values[1] == "*" else number(values[1], where) / units
                point = (x, y)
                if last is not None and point != last or (last is not None and len(values) > 2):
                    net.wires.append({"layer": layer, "start": last, "end": point, "width": width, "patch": False,
                                      "taper": taper, "shape": shape,
                                      "extension": number(values[2], where) / units if len(values) > 2 else None})
                last = point
            else:
                # a via at the last point, maybe as an array: DO nx BY ny STEP sx sy
                via = token
                at += 1
                orient = "N"
                if at < len(tokens) and tokens[at] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = tokens[at]
                    at += 1
                placed = [last]
                if at < len(tokens) and tokens[at] == "DO":
                    count_x, count_y = int(number(tokens[at + 1], where)), int(number(tokens[at + 3], where))
                    step_x, step_y = number(tokens[at + 6], where) / units, number(tokens[at + 7], where) / units
                    placed = [(last[0] + i * step_x, last[1] + j * step_y) for i in range(count_x) for j in range(count_y)]
                    at += 8
                if last is None:
                    raise LayoutError(f"{where}: via {via} of net {net.name} has no point")
                for point in placed:
                    net.vias.append({"via": via, "at": point, "layer": layer, "shape": shape})
        if at < len(tokens) and tokens[at] == "NEW":
            at += 1
    return at


def rectangle(wire):
    """The box of a wire path segment, with its end extension (half the width unless given)."""
    (x0, y0), (x1, y1), width = wire["start"], wire["end"], wire["width"]
    if wire.get("patch"):
        return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
    half = width / 2
    extension = wire.get("extension")
    extension = half if extension is None else extension
    if y0 == y1:
        return (min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half)
    if x0 == x1:
        return (x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension)
    raise LayoutError(f"segment ({x0}, {y0}) to ({x1}, {y1}) on {wire['layer']} is not upright or level")


def instance_box(component, macro):
    x, y = component["at"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        return (x, y, x + macro.height, y + macro.width)
    return (x, y, x + macro.width, y + macro.height)
