#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402
from layout_files import LayoutError  # noqa: E402

EPSILON = 1e-6


def pin_direction(design, tech, instance, pin):
    macro = tech.macros.get(design.components[instance]["master"])
    if macro is None:
        raise LayoutError(f"{instance}: master {design.components[instance]['master']} is in no LEF")
    if pin not in macro.pins:
        raise LayoutError(f"{instance}: {macro.name} has no pin {pin}")
    return macro.pins[pin]["direction"], macro


def trace_trunk(design, tech, port):
    """Nets from the clock pad up to the input of the first cell whose output feeds more than one cell."""
    by_pin = {}
    for name, net in design.nets.items():
        for instance, pin in net.connections:
            if instance != "PIN":
                by_pin[(instance, pin)] = name
    start = next((name for name, net in design.nets.items() if ("PIN", port) in net.connections), None)
    if start is None and any(("PIN", port) in net.connections for net in design.special.values()):
        # a port on a special pin puts its net among the special nets
        start = next(name for name, net in design.special.items() if ("PIN", port) in net.connections)
        design.nets[start] = design.special[start]
    if start is None:
        raise LayoutError(f"no net connects to port {port}")

    def sinks_of(net_name):
        found = []
        for instance, pin in design.nets[net_name].connections:
            if instance == "PIN":
                continue
            direction, macro = pin_direction(design, tech, instance, pin)
            if direction != "OUTPUT" and macro.kind not in ("CORE ANTENNACELL", "COVER"):
                found.append((instance, pin, macro))
        return found

    path, outside, net_name = [], None, start
    sinks = sinks_of(start)
    pads = [sink for sink in sinks if sink[2].kind.startswith("PAD")]
    if pads:
        # the port's own net runs from the bond pad into the pad cell, outside the core
        if len(pads) != 1 or len(sinks) != 1:
            raise LayoutError(f"port {port} reaches {len(sinks)} cells, not one pad")
        outside = start
        path.append(("pad", pads[0][0], pads[0][2].name))
        net_name = next_output(design, tech, pads[0][0], by_pin)
        sinks = sinks_of(net_name)
    for _ in range(200):
        path.append(("net", net_name, ""))
        if len(sinks) != 1:
            return path, outside, sinks
        instance, pin, macro = sinks[0]
        outputs = [name for name, entry in macro.pins.items() if entry["direction"] == "OUTPUT" and (instance, name) in by_pin]
        if len(outputs) != 1 or macro.kind != "CORE":
            # a register, macro or cell with several outputs ends the trunk
            return path, outside, sinks
        following = by_pin[(instance, outputs[0])]
        ahead = sinks_of(following)
        path.append(("cell", instance, macro.name))
        if len(ahead) != 1:
            return path, outside, ahead
        net_name, sinks = following, ahead
    raise LayoutError(f"the trunk from {port} does not branch within 200 cells")


def next_output(design, tech, instance, by_pin):
    macro = tech.macros[design.components[instance]["master"]]
    outputs = [pin for pin, entry in macro.pins.items() if entry["direction"] == "OUTPUT" and (instance, pin) in by_pin]
    if len(outputs) != 1:
        raise LayoutError(f"pad {instance} has {len(outputs)} connected outputs")
    return by_pin[(instance, outputs[0])]


def judge_net(net, design, tech, pin_taper):
    problems, layers, segments, patches = [], {}, 0, 0
    pin_access = 0
    if not net.wires:
        return [f"{net.name}: not routed"], layers
    rule = design.rules.get(net.rule) if net.rule else None
    if rule is None:
        problems.append(f"{net.name}: no non-default rule" if not net.rule else f"{net.name}: rule {net.rule} is not in NONDEFAULTRULES")
    for wire in net.wires:
        if wire.get("patch"):
            patches += 1
            continue
        layer = tech.layers.get(wire["layer"])
        if layer is None:
            problems.append(f"{net.name}: unknown layer {wire['layer']}")
            continue
        segments += 1
        # the router narrows the rule's wire only where it enters a pin; a short taper is that
        # access, and a longer one is a thin trunk
        length = abs(wire["end"][0] - wire["start"][0]) + abs(wire["end"][1] - wire["start"][1])
        if wire["taper"] and length <= pin_taper + EPSILON:
            pin_access += 1
            continue
        width = layer.width
        if wire["taper"] == "" and rule and wire["layer"] in rule["layers"]:
            width = rule["layers"][wire["layer"]].get("width", layer.width)
        elif wire["taper"] not in ("", "TAPER") and wire["taper"] in design.rules:
            width = design.rules[wire["taper"]]["layers"].get(wire["layer"], {}).get("width", layer.width)
        spacing = rule["layers"].get(wire["layer"], {}).get("spacing", 0.0) if rule else 0.0
        entry = layers.setdefault(wire["layer"], {"segments": 0, "width": width, "spacing": spacing})
        entry["segments"] += 1
        entry["width"] = min(entry["width"], width)
        if width < 2 * layer.width - EPSILON:
            where = wire["start"]
            problems.append(f"{net.name}: {wire['layer']} segment at ({where[0]:g}, {where[1]:g}) is {width:g} um wide, "
                            f"under twice the minimum {layer.width:g} um" + (" (tapered)" if wire["taper"] else ""))
    for name, entry in layers.items():
        least = tech.layers[name].spacing
        if rule and entry["spacing"] < 2 * least - EPSILON:
            problems.append(f"{net.name}: rule {net.rule} spaces {name} at {entry['spacing']:g} um, under twice the minimum {least:g} um")
    if patches:
        layers["patches"] = patches
    if pin_access:
        layers["pin access tapers"] = pin_access
    return problems, layers


def main():
    parser = argparse.ArgumentParser(description="double width and spacing on the clock trunk of a routed DEF")
    parser.add_argument("def_file", type=Path, metavar="DEF")
    parser.add_argument("--port", default="core_clk")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--pin-taper", type=float, default=1.0, help="longest tapered segment taken as pin access, um")
    args = parser.parse_args()

    try:
        tech = layout_files.read_lefs(args.lef or layout_files.kit_lefs())
        design = layout_files.read_def(args.def_file, wanted=("COMPONENTS", "NETS", "SPECIALNETS"), routed=set())
        path, outside, branches = trace_trunk(design, tech, args.port)
        trunk = [item[1] for item in path if item[0] == "net"]
        routed = layout_files.read_def(args.def_file, wanted=("NETS", "NONDEFAULTRULES"), nets=set(trunk), routed=set(trunk))
    except (LayoutError, OSError) as error:
        print(f"check_clock_trunk: cannot run: {error}")
        print("CLOCK TRUNK FAIL")
        return 1

    steps = [args.port] + [f"{item[1]} ({item[2]})" if item[0] != "net" else item[1] for item in path]
    print("trunk: " + " -> ".join(steps))
    print(f"branches into {len(branches)} cells: " + ", ".join(f"{instance}/{pin}" for instance, pin, _ in branches[:6])
          + (" ..." if len(branches) > 6 else ""))
    if outside:
        print(f"{outside} joins the bond pad to the pad cell and is not judged")

    problems = []
    for name in trunk:
        net = routed.nets.get(name)
        if net is None:
            problems.append(f"{name}: not among the routed nets")
            continue
        found, layers = judge_net(net, routed, tech, args.pin_taper)
        problems += found
        used = ", ".join(f"{layer} {entry['segments']} segments {entry['width']:g} um wide, spaced {entry['spacing']:g} um"
                         for layer, entry in layers.items() if isinstance(entry, dict))
        access = f"; {layers['pin access tapers']} pin access tapers" if "pin access tapers" in layers else ""
        print(f"  {name}: rule {net.rule or '-'}; {used or 'no wires'}{access}")
    for problem in problems[:30]:
        print(f"error: {problem}")
    if len(problems) > 30:
        print(f"error: {len(problems) - 30} more")
    if problems:
        print(f"CLOCK TRUNK FAIL: {len(problems)} faults on {len(trunk)} trunk nets")
        return 1
    print(f"CLOCK TRUNK PASS: {len(trunk)} nets at double width and spacing")
    return 0


if __name__ == "__main__":
    sys.exit(main())
