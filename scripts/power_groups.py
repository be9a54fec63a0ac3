#!/usr/bin/env python3
"""Power at the workload by unit and by register group, from a sign-off run's power check
(power/instances.tsv) and the workload's activity (activity/activity.tcl).

A register group is a register name without its bit and array indices, in one unit. Each register's
clock pin is traced in the final netlist through buffers, inverters and clock muxes (first input) to
a clock port or a divider's register, and it is gated when a clock gate lies on that path. The group's clock duty is the share
of its own clock's cycles in which its clock pins toggle: 1.00 for a free-running clock, the enable
duty for a gated one. Its change rate is the highest toggle rate of any of its outputs per cycle of
its clock, a lower bound of its load duty. Standard cells that are not registers keep only flat
names after synthesis, so their power is given by kind for the whole chip.
"""
import argparse
import collections
import csv
import json
import re
import sys
from pathlib import Path

ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
CORE_CLOCK = "core_clk"
OUTPUTS = ("X", "Y", "Q", "GCLK", "p2c")


def clock_roots(netlist_path, top):
    """register instance -> (clock port, gated) by tracing each clock pin back to a port"""
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    import netlist
    module = netlist.read(netlist_path)[top]
    alias = {}
    for left, right in module.aliases:
        alias[left] = right
    driver = {}
    for name, (cell, pins) in module.instances.items():
        for pin, bits in pins.items():
            if pin in OUTPUTS:
                for bit in bits:
                    driver[bit] = (name, cell)

    def trace(net):
        gated = None
        for _ in range(200):
            net = alias.get(net, net)
            if net in module.ports:
                return net, gated
            if net not in driver:
                raise RuntimeError(f"clock net {net} has no driver")
            name, cell = driver[net]
            pins = module.instances[name][1]
            if re.match(r"sg13g2_s?lgcp", cell):
                gated = gated or name
                net = pins["CLK"][0]
            elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)", cell):
                net = pins["A"][0]
            elif re.match(r"sg13g2_mux2", cell):
                net = pins["A0"][0]
            elif "IOPad" in cell:
                net = pins["pad"][0]
            elif kind(cell) == "register":
                # a divided clock: its domain is the divider's output
                return f"{name}.Q", gated
            else:
                raise RuntimeError(f"clock net {net} is driven by {name} ({cell})")
        raise RuntimeError(f"clock path of {net} does not end")

    roots = {}
    for name, (cell, pins) in module.instances.items():
        if kind(cell) == "register" and not name.startswith("spare"):
            roots[name] = trace(pins["CLK"][0])
    return roots


def kind(cell):
    if re.match(r"sg13g2_(s?dfrbp|sdfrbpq|dllrq|dlhq)", cell):
        return "register"
    if re.match(r"sg13g2_s?lgcp", cell):
        return "clock gate"
    if "IOPad" in cell:
        return "pad"
    if cell.startswith("RM_IHPSG13"):
        return "macro"
    if re.match(r"sg13g2_(fill|decap|antenna)", cell):
        return "filler and antenna"
    return "logic and buffers"


def unit_of(instance):
    parts = instance.split(".")
    if parts[0] == "u_core" and len(parts) > 2:
        return parts[1]
    if len(parts) > 1:
        return parts[0]
    return None


def group_of(instance):
    parts = instance.split(".")
    body = parts[2:] if parts[0] == "u_core" else parts[1:]
    name = ".".join(body)
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+", "", name)


def read_activity(path):
    rates = {}
    for line in path.open():
        match = ACTIVITY.match(line.rstrip("\n"))
        if match:
            rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if CORE_CLOCK not in rates:
        raise RuntimeError(f"{path}: no activity of {CORE_CLOCK}")
    return rates


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("run", type=Path, help="a sign-off run folder with power/ and activity/")
    parser.add_argument("--netlist", type=Path, required=True, help="the final netlist that the run signed off")
    parser.add_argument("--top", default="pdl_chip")
    parser.add_argument("--json", type=Path, help="write the tables as JSON too")
    parser.add_argument("--groups", type=int, default=60, help="largest register groups to list")
    args = parser.parse_args()

    report = json.loads((args.run / "report.json").read_text()) if (args.run / "report.json").exists() else None
    rates = read_activity(args.run / "activity" / "activity.tcl")
    roots = clock_roots(args.netlist, args.top)
    rows = list(csv.DictReader((args.run / "power" / "instances.tsv").open(), delimiter="\t"))
    if not rows:
        raise RuntimeError("no instances in the power table")

    by_kind = collections.defaultdict(float)
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    groups = collections.defaultdict(lambda: {"flops": 0, "gated": 0, "mw": 0.0, "clock": 0.0, "change": 0.0, "domain": ""})
    gates = {}
    missing = 0
    for row in rows:
        instance, cell = row["instance"], row["cell"]
        milliwatts = float(row["total_w"]) * 1e3
        cell_kind = kind(cell)
        by_kind[cell_kind] += milliwatts
        unit = unit_of(instance)
        if unit is not None and cell_kind in ("register", "clock gate", "macro"):
            by_unit[unit][cell_kind] += milliwatts
        if cell_kind != "register" or instance.startswith("spare"):
            continue
        clock = rates.get(f"{instance}.CLK")
        change = rates.get(f"{instance}.Q")
        if clock is None or change is None or instance not in roots:
            missing += 1
            continue
        domain, gate = roots[instance]
        cycles = rates[domain] / 2
        group = groups[(unit or "top", group_of(instance))]
        group["flops"] += 1
        group["gated"] += gate is not None
        if gate is not None:
            entry = gates.setdefault(gate, {"flops": 0, "mw": 0.0, "clock": 0.0, "domain": domain})
            entry["flops"] += 1
            entry["mw"] += milliwatts
            entry["clock"] += clock / 2 / cycles
        group["domain"] = domain
        group["mw"] += milliwatts
        group["clock"] += clock / 2 / cycles
        group["change"] = max(group["change"], change / cycles)
    if missing:
        raise RuntimeError(f"{missing} registers have no clock or output activity")

    total = sum(by_kind.values())
    pads = by_kind["pad"]
    print(f"run {args.run}")
    if report:
        figures = report.get("figures", {})
        print(f"sign-off power_mw {figures.get('power_mw', float('nan')):.3f}, pad_power_mw "
              f"{figures.get('pad_power_mw', float('nan')):.3f}, core {figures.get('power_mw', 0) - figures.get('pad_power_mw', 0):.3f}")
    print(f"instances total {total:.3f} mW, pads {pads:.3f} mW, core {total - pads:.3f} mW")
    print()
    print("by kind (mW)")
    for name, value in sorted(by_kind.items(), key=lambda item: -item[1]):
        print(f"  {name:22s} {value:8.3f}")
    print()
    print("by unit: registers, clock gates, macros (mW); registers gated / all")
    unit_flops = collections.defaultdict(lambda: [0, 0])
    for (unit, _), group in groups.items():
        unit_flops[unit][1] += group["flops"]
        unit_flops[unit][0] += group["gated"]
    for unit, values in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        gated, flops = unit_flops.get(unit, [0, 0])
        print(f"  {unit:26s} {values['register']:7.3f} {values['clock gate']:6.3f} {values['macro']:6.3f}"
              f"   {gated:5d} / {flops:5d}")
    all_gated = sum(value[0] for value in unit_flops.values())
    all_flops = sum(value[1] for value in unit_flops.values())
    print(f"  registers gated: {all_gated} of {all_flops} ({100 * all_gated / all_flops:.1f}%)")
    print()
    print(f"register groups, largest {args.groups} by power: clock, flops, gated, mW, clock duty, change rate")
    ordered = sorted(groups.items(), key=lambda item: -item[1]["mw"])
    for (unit, name), group in ordered[:args.groups]:
        share = group["clock"] / group["flops"]
        print(f"  {unit:20s} {name:34s} {group['domain']:10s} {group['flops']:5d} {group['gated']:5d} {group['mw']:7.3f}"
              f" {share:6.3f} {group['change']:7.4f}")

    print()
    print("clock gates: registers behind, their power (mW) and the gate's enable duty")
    for gate, entry in sorted(gates.items()):
        print(f"  {re.sub(r'^u_core[.]', '', gate):44s} {entry['domain']:10s} {entry['flops']:5d} {entry['mw']:7.3f}"
              f" {entry['clock'] / entry['flops']:7.4f}")

    if args.json:
        args.json.write_text(json.dumps({
            "by_kind": by_kind, "by_unit": by_unit, "core_mw": total - pads,
            "groups": [{"unit": unit, "group": name, **group} for (unit, name), group in ordered],
            "gates": gates,
        }, indent=1))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, RuntimeError, KeyError, ValueError) as error:
        print(f"power_groups: cannot run: {error}", file=sys.stderr)
        sys.exit(1)
