#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import statistics
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_em  # noqa: E402
import layout_files  # noqa: E402
from layout_files import LayoutError  # noqa: E402

NETS = ("VDD", "VSS")
EDGE_UM = 0.01
STRUCTURES = {"RING": "core ring", "FOLLOWPIN": "follow-pin rails", "VIA": "via landings", "DRCFILL": "via landings", "CUT": "vias"}


def list_table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" if cell != "" else "     -" for cell in row[1:]]
    return lines


def number(value, digits=0):
    return f"{value:,.{digits}f}"


def share(value):
    return f"{100 * value:.1f}%"


def place(point):
    return f"({point[0]:,.2f}, {point[1]:,.2f})"


def plain(name):
    return name.replace("\\", "")


def short(instance):
    """An instance by its owner: the pad or macro wrapper above the kit cell."""
    name = plain(instance).removeprefix("u_core.")
    return re.sub(r"\.(gen_\w+\.)?u_io$|\.u_macro$", "", name)


# sign-off run

def read_report(run):
    path = run / "report.json"
    if not path.is_file():
        raise LayoutError(f"{path}: no sign-off report")
    report = json.loads(path.read_text())
    for check in ("power", "ir"):
        status = report.get("checks", {}).get(check, {}).get("status")
        if status not in ("pass", "fail", "open"):
            raise LayoutError(f"{path}: the {check} check did not run ({status or 'absent'})")
    return report


def figure(report, name):
    value = report.get("figures", {}).get(name)
    if value is None:
        raise LayoutError(f"report.json has no figure {name}")
    return float(value)


def item_text(report, check, name):
    for item in report["checks"][check]["items"]:
        if item["name"] == name:
            return item["text"]
    raise LayoutError(f"report.json: the {check} check has no item {name}")


# workload

def read_activity(run):
    log, command = run / "activity" / "run.log", run / "activity" / "run.log.cmd"
    for path in (log, command):
        if not path.is_file():
            raise LayoutError(f"{path}: the activity step left no log")
    text, line = log.read_text(), command.read_text().strip()
    found = {"figures": {}, "clocks": {}}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)", text, re.M):
        found["figures"][name] = float(value)
    for name, period, cycles in re.findall(r"^SIGNOFF clock (\w+) (\S+) (\d+)", text, re.M):
        found["clocks"][name] = (float(period), int(cycles))
    summary = re.search(r"^workload: (\d+) searches from DONE_STAMP, \S+ cycles each against (\S+), (\d+) records", text, re.M)
    if summary:
        found["timed"], found["limit"], found["records"] = int(summary.group(1)), float(summary.group(2)), int(summary.group(3))
    found["passed"] = "BENCH PASS" in text and "BENCH FAIL" not in text
    test = re.search(r"\+test=(\w+)", line)
    found["test"] = test.group(1) if test else ""
    root = re.match(r"cd (\S+) &&", line)
    found["root"] = Path(root.group(1)) if root else None
    for name in ("search_cycles", "lanes", "pairs_per_second"):
        if name not in found["figures"]:
            raise LayoutError(f"{log}: the run printed no FIGURE {name}")
    if "core_clk" not in found["clocks"]:
        raise LayoutError(f"{log}: no SIGNOFF clock line for core_clk")
    return found


def read_cases(path):
    """Pulses of each channel in a case file: time in samples and shape."""
    pulses = {}
    for line in path.read_text().splitlines():
        line = line.split("//")[0].strip()
        if not line:
            continue
        value = int(line, 16)
        if value >> 88 == 0x10:
            channel, shape = (value >> 48) & 3, (value >> 40) & 0xFF
            pulses.setdefault(channel, []).append(((value >> 64) & 0xFFFFFF, shape))
    return pulses


def workload_blocks(run, report, cases):
    activity = read_activity(run)
    period, cycles = activity["clocks"]["core_clk"]
    search_cycles = activity["figures"]["search_cycles"]
    run_ns = figure(report, "workload_ns")
    rows = [
        ["testbench run", f"``+test={activity['test']}``, {'BENCH PASS' if activity['passed'] else 'not passed'}"],
        ["length", f"{number(run_ns / 1e3, 1)} us, {number(cycles)} ``core_clk`` cycles of {period:g} ns"],
        ["LANES (from CONFIG)", number(activity["figures"]["lanes"])],
        ["cycles per search (from DONE_STAMP)", number(search_cycles, 1) + (f", limit {number(activity['limit'])}" if "limit" in activity else "")],
        ["searches per second", f"{number(1e9 / (search_cycles * period))}, from the cycles per search and the period"],
        ["matched pairs per second", f"{number(activity['figures']['pairs_per_second'])}, as printed by the testbench"],
    ]
    if "timed" in activity:
        saturated = activity["timed"] * search_cycles * period
        rows.append(["searches timed while saturated", f"{activity['timed']}, over {number(saturated / 1e3, 1)} us "
                     f"({share(saturated / run_ns)} of the run)"])
        rows.append(["records sent in the run", number(activity["records"])])
    blocks = {"workload": list_table(["Item", "Value"], rows, (40, 60))}

    # the simulated period is the nominal one rounded to whole picoseconds per half period
    case_file = cases
    if not case_file and activity["root"]:
        sets = [folder for folder in (activity["root"] / "tests" / "cases").glob("core_*ps")
                if abs(int(folder.name[5:-2]) - period * 1000) <= 1.0]
        case_file = sets[0] / f"{activity['test']}.hex" if len(sets) == 1 else None
    if not case_file or not case_file.is_file():
        raise LayoutError(f"no case file of the activity run at {case_file}; give --cases")
    rows = []
    for channel, pulses in sorted(read_cases(case_file).items()):
        times = [time for time, _ in pulses]
        discharges = sorted(time for time, shape in pulses if shape == 0)
        gaps = [second - first for first, second in zip(discharges, discharges[1:])]
        rows.append(["ABC"[channel], number(len(times)), number(len(discharges)),
                     f"{statistics.median(gaps) / 100:,.0f} us" if gaps else "-",
                     f"{min(times) / 100:,.0f} to {max(times) / 100:,.0f} us"])
    blocks["pulses"] = list_table(["Channel", "Pulses", "Discharges (shape 0)", "Discharge spacing", "Pulses after the first sample"],
                                  rows, (14, 14, 22, 20, 30))
    facts = {"cycles": search_cycles, "limit": activity.get("limit")}
    return blocks, facts


# power

def power_blocks(run, report, before=None):
    total = item_text(report, "power", "total")
    corner = re.search(r"corner (\S+)", total)
    groups = [("clock network", "clock_power_mw"), ("sequential", "sequential_power_mw"),
              ("combinational", "combinational_power_mw"), ("macros", "macro_power_mw"), ("pads", "pad_power_mw")]
    power = figure(report, "power_mw")
    values = {name: figure(report, key) for name, key in groups}
    rows = [[name, number(values[name], 2), share(values[name] / power)] for name, _ in groups]
    logic = values["sequential"] + values["combinational"]
    rows.insert(3, ["logic (sequential and combinational)", number(logic, 2), share(logic / power)])
    rows.append(["total", number(power, 2), "100%"])
    kinds = ", ".join(f"{name} {figure(report, f'{name}_power_mw'):.2f}" for name in ("internal", "switching", "leakage"))
    rows.append([f"corner ``{corner.group(1) if corner else '?'}``", "", f"of which {kinds} mW"])
    blocks = {"power": list_table(["Group", "Power (mW)", "Share"], rows, (44, 20, 36))}
    if before:
        label, earlier = before
        rows = []
        for name, key in groups + [("core (total less pads)", None), ("total", "power_mw")]:
            if key is None:
                old_value = figure(earlier, "power_mw") - figure(earlier, "pad_power_mw")
                new_value = power - values["pads"]
            else:
                old_value, new_value = figure(earlier, key), figure(report, key)
            rows.append([name, number(old_value, 2), number(new_value, 2), f"{new_value - old_value:+.2f}"])
        blocks["power_change"] = list_table(["Group", f"{label} (mW)", "This run (mW)", "Change (mW)"], rows, (40, 20, 20, 20))

    # macros and pads by cell, from the run's own table of instances
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise LayoutError(f"{path}: no power table of instances")
    cells, summed = {}, 0.0
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream, delimiter="\t"):
            watts = float(row["total_w"])
            summed += watts
            if row["cell"].startswith(("RM_", "sg13g2_IOPad")):
                entry = cells.setdefault(row["cell"], {"count": 0, "watts": 0.0, "largest": (0.0, "")})
                entry["count"] += 1
                entry["watts"] += watts
                entry["largest"] = max(entry["largest"], (watts, row["instance"]))
    if not math.isclose(summed * 1e3, power, rel_tol=0.01):
        raise LayoutError(f"{path}: its instances add up to {summed * 1e3:.2f} mW against {power:.2f} mW in report.json")
    rows = [[f"``{cell}``", str(entry["count"]), number(entry["watts"] * 1e3, 3),
             f"``{short(entry['largest'][1])}`` {entry['largest'][0] * 1e3:.3f}" if entry["count"] > 1 else ""]
            for cell, entry in sorted(cells.items(), key=lambda pair: -pair[1]["watts"]) if round(entry["watts"] * 1e3, 3) > 0]
    blocks["cells"] = list_table(["Cell", "Count", "Power (mW)", "Largest instance (mW)"], rows, (40, 10, 16, 34))
    return blocks, {"power": power, "corner": corner.group(1) if corner else "?"}


# static drop

def read_ir_log(path):
    if not path.is_file():
        raise LayoutError(f"{path}: no IR log")
    text = path.read_text()
    found = {}
    for key, label in (("power", "Total power"), ("supply", "Supply voltage"), ("drop", "Worstcase IR drop")):
        match = re.search(rf"{label}\s*:\s*(\S+)", text)
        if not match:
            raise LayoutError(f"{path}: no '{label}' line")
        found[key] = float(match.group(1))
    return found


def worst_node(path, ground, named):
    """The node of the largest drop; among equal ones, the instance that sign-off names."""
    if not path.is_file():
        raise LayoutError(f"{path}: no voltage file")
    worst, nodes = None, {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            key = float(row["Voltage"]) * (1 if ground else -1)
            if worst is None or key > worst[0]:
                worst = (key, row)
            if plain(row["Instance"]) == named:
                nodes[key] = row
    if worst is None:
        raise LayoutError(f"{path}: no nodes")
    return nodes.get(worst[0], worst[1])


def drop_blocks(run, report, scale, limit_pct):
    logs = {net: read_ir_log(run / "ir" / f"{net}.log") for net in NETS}
    supply = logs["VDD"]["supply"]
    rows, worst = [], (0.0, "")
    for net in NETS:
        named = re.search(r" at (\S+) \(", item_text(report, "ir", f"drop/{net}"))
        node = worst_node(run / "ir" / f"{net}.voltage.csv", logs[net]["supply"] == 0.0, named.group(1) if named else None)
        drop = abs(float(node["Voltage"]) - logs[net]["supply"])
        if not math.isclose(drop, logs[net]["drop"], rel_tol=0.02, abs_tol=2e-5):
            raise LayoutError(f"{net}: the worst node of the voltage file ({drop:.5f} V) is not the log's ({logs[net]['drop']:.5f} V)")
        peak = drop * scale
        worst = max(worst, (100 * peak / supply, net))
        rows.append([net, f"{number(drop * 1e3, 2)} mV, {100 * drop / supply:.2f}%", f"{number(peak * 1e3, 2)} mV, {100 * peak / supply:.2f}%",
                     f"{limit_pct - 100 * peak / supply:.2f}%",
                     f"``{plain(node['Instance'])}`` (pin {node['Terminal']}), {node['Layer']}, "
                     f"({float(node['X location']):,.2f}, {float(node['Y location']):,.2f})"])
    rows.append(["load", f"{logs['VDD']['power'] * 1e3:.1f} mW at {supply:g} V", "", "", "the cells' power, the pads' own left out"])
    return {"static drop": list_table(["Rail", "At the workload", f"At {scale:g} times", f"Margin to {limit_pct:g}%",
                                       "Worst node (x and y in um)"], rows, (8, 18, 16, 14, 44))}, {"drop": worst}


def pad_blocks(run, design, tech, scale):
    """Current into each bond pad of a rail: the sum over the resistors that leave its box."""
    rows, busiest = [], (0.0, "")
    for net in NETS:
        pads = []
        for instance, _ in design.special[net].connections:
            component = design.components.get(instance)
            macro = tech.macros.get(component["master"]) if component else None
            if macro and macro.kind.startswith("COVER"):
                pads.append((instance, layout_files.instance_box(component, macro)))
        if not pads:
            raise LayoutError(f"{net}: no bond pads among the net's connections")
        amps = [0.0] * len(pads)
        with open(run / "ir" / f"{net}.current.csv", newline="") as stream:
            reader = csv.reader(stream)
            next(reader, None)
            for row in reader:
                ends = ((float(row[1]), float(row[2])), (float(row[4]), float(row[5])))
                for index, (_, box) in enumerate(pads):
                    inside = [box[0] - EDGE_UM <= x <= box[2] + EDGE_UM and box[1] - EDGE_UM <= y <= box[3] + EDGE_UM for x, y in ends]
                    if inside[0] != inside[1]:
                        amps[index] += abs(float(row[6]))
        for (instance, box), current in sorted(zip(pads, amps), key=lambda pair: -pair[1]):
            busiest = max(busiest, (current * scale * 1e3, short(instance.removeprefix("IO_BOND_"))))
            rows.append([net, f"``{short(instance.removeprefix('IO_BOND_'))}``",
                         f"({(box[0] + box[2]) / 2:,.0f}, {(box[1] + box[3]) / 2:,.0f})",
                         number(current * 1e3, 2), number(current * scale * 1e3, 2)])
        rows.append([net, "all six", "", number(sum(amps) * 1e3, 2), number(sum(amps) * scale * 1e3, 2)])
    return {"supply pads": list_table(["Rail", "Pad", "Bond pad centre (um)", "Workload (mA)", f"{scale:g} times (mA)"],
                                      rows, (10, 30, 24, 18, 18))}, {"pad": busiest}


# current density

def ring_box(net):
    boxes = [layout_files.rectangle(wire) for wire in net.wires if wire.get("shape") == "RING" and not wire.get("patch")]
    if not boxes:
        raise LayoutError(f"{net.name} has no core ring")
    return (min(box[0] for box in boxes), min(box[1] for box in boxes), max(box[2] for box in boxes), max(box[3] for box in boxes))


def structure(layer, shape, box, ring):
    if box and (box[0] < ring[0] - EDGE_UM or box[1] < ring[1] - EDGE_UM or box[2] > ring[2] + EDGE_UM or box[3] > ring[3] + EDGE_UM):
        return "pad connections"
    if shape in STRUCTURES:
        return STRUCTURES[shape]
    if shape == "STRIPE":
        return "macro stripes" if layer == "Metal5" else "core straps" if layer.startswith("TopMetal") else "stripes"
    return "other wires"


def limit_text(layer):
    unit = "mA per cut" if layer.kind == "CUT" else "mA/um of width"
    if isinstance(layer.current, float):
        return f"{layer.current:g} {unit}"
    return f"table by {layer.current[0].lower()}, {unit}"


def density_blocks(run, design, tech, scale, cap):
    currents = {net: check_em.read_currents(run / "ir" / f"{net}.current.csv", tech) for net in NETS}
    instances = check_em.instance_grid(design, tech)
    results, problems = {"cap": cap, "_items": []}, []
    for net in NETS:
        check_em.check_net(net, currents[net], design, tech, instances, scale, results, problems)
    if problems:
        raise LayoutError(f"{len(problems)} segments not judged, the first: {problems[0]}")
    rings = {net: ring_box(design.special[net]) for net in NETS}

    layers = [name for name in tech.order[tech.order.index("Metal1"):] if tech.layers[name].current is not None]
    by_layer, by_structure, skipped = {}, {}, {}
    for layer, shape, box, amps, limit, size, point, net in results["_items"]:
        if shape == "SKIPPED":
            count, largest = skipped.get(layer, (0, 0.0))
            skipped[layer] = (count + 1, max(largest, amps))
            continue
        item = (amps / limit, amps, limit, size, point, net)
        kind = structure(layer, shape, box, rings[net])
        for table, key in ((by_layer, layer), (by_structure, (kind, layer))):
            entry = table.setdefault(key, {"items": 0, "worst": item, "kinds": set()})
            entry["items"] += 1
            entry["kinds"].add(kind)
            if item[0] > entry["worst"][0]:
                entry["worst"] = item

    rows = []
    for name in layers:
        entry = by_layer.get(name)
        if entry is None:
            rows.append([name, "no supply current", "0", "", "", "", "", ""])
            continue
        use, amps, limit, size, point, net = entry["worst"]
        rows.append([name, ", ".join(sorted(entry["kinds"])), number(entry["items"]), f"{amps:.3g} mA in {size}",
                     f"{limit:.3g} mA", share(use), share(cap - use), f"{net} {place(point)}"])
    blocks = {"layers": list_table(["Layer", "Carries", "Items", "Worst", "LEF limit", "Share", f"Margin to {cap:.0%}",
                                    "Worst at (um)"], rows, (10, 18, 9, 16, 9, 8, 9, 21))}

    rows = []
    for (kind, name), entry in sorted(by_structure.items(), key=lambda pair: (pair[0][0], layers.index(pair[0][1]))):
        if kind in ("vias", "via landings"):
            continue
        use, amps, limit, size, point, net = entry["worst"]
        rows.append([kind, name, number(entry["items"]), size, share(use), share(cap - use), f"{net} {place(point)}"])
    blocks["structures"] = list_table(["Structure", "Layer", "Items", "Worst item", "Share", f"Margin to {cap:.0%}", "Worst at (um)"],
                                      rows, (20, 12, 10, 14, 10, 12, 22))

    blocks["limits"] = list_table(["Layer", "DCCURRENTDENSITY as applied", f"{cap:.0%}"],
                                  [[name, limit_text(tech.layers[name]),
                                    f"{cap * tech.layers[name].current:.3g}" if isinstance(tech.layers[name].current, float) else ""]
                                   for name in layers], (20, 56, 24))

    rows = [[layer, number(count), f"{largest:.3g}"] for layer, (count, largest) in sorted(skipped.items(), key=lambda pair: layers.index(pair[0]))]
    if results.get("_near"):
        rows.append(["vias given to the nearest array", str(results["_near"]), f"within {check_em.NEAR_VIA_UM:g} um"])
    blocks["left out"] = list_table(["Layer", "Resistors inside cell, macro or pad outlines", f"Largest current at {scale:g} times (mA)"],
                                    rows, (20, 44, 36))
    over = sum(entry["over"] for entry in results.values() if isinstance(entry, dict))
    worst = max((entry["worst"][0], name, kind) for (kind, name), entry in by_structure.items())
    return blocks, {"over": over, "density": worst}


def summary(facts, scale, cap, limit_pct):
    use, layer, kinds = facts["density"]
    rows = [
        ["power at the workload", "", f"{number(facts['power'], 1)} mW at ``{facts['corner']}``"],
        [f"static drop at {scale:g} times, worse rail", f"{limit_pct:g}% of the supply", f"{facts['drop'][0]:.2f}% ({facts['drop'][1]})"],
        [f"current density at {scale:g} times, worst layer", f"{cap:.0%} of the LEF DC limit", f"{share(use)} ({layer}, {kinds})"],
        [f"current of the busiest supply pad at {scale:g} times", "none given by the kit", f"{facts['pad'][0]:.1f} mA (``{facts['pad'][1]}``)"],
        ["cycles per search while saturated", number(facts["limit"]) if facts["limit"] else "", number(facts["cycles"])],
    ]
    return list_table(["Item", "Limit", "Measured"], rows, (40, 26, 34))


def update(path, blocks):
    lines = path.read_text().splitlines()
    for name, block in blocks.items():
        start, end = f".. generated by scripts/power_em_report.py: {name}", f".. end of {name}"
        if start not in lines or end not in lines:
            raise LayoutError(f"{path}: no block '{name}' between '{start}' and '{end}'")
        first, last = lines.index(start), lines.index(end)
        lines[first:last + 1] = [start, ""] + block + ["", end]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="power, static drop and supply current density of a sign-off run, as tables")
    parser.add_argument("run", type=Path, help="sign-off run folder (report.json, ir/, power/, activity/)")
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="routed DEF with the supply nets")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--cases", type=Path, help="case file of the activity run (default: found from its command)")
    parser.add_argument("--scale", type=float, default=1.25, help="peak factor on the workload current")
    parser.add_argument("--cap", type=float, default=0.60, help="allowed share of the LEF limit")
    parser.add_argument("--ir-limit", type=float, default=2.0, help="static drop limit at the peak factor, percent")
    parser.add_argument("--out", type=Path, help="also write the tables here")
    parser.add_argument("--update", type=Path, help="replace the generated tables in this document")
    parser.add_argument("--before", metavar="LABEL=REPORT", help="an earlier run's report.json, for a table of power by group before and after")
    args = parser.parse_args()

    try:
        report = read_report(args.run)
        tech = layout_files.read_lefs(args.lef or layout_files.kit_lefs())
        design = layout_files.read_def(args.def_file, wanted=("SPECIALNETS", "VIAS", "COMPONENTS"))
        missing = [net for net in NETS if net not in design.special]
        if missing:
            raise LayoutError(f"{args.def_file}: no special net {', '.join(missing)}")
        before = None
        if args.before:
            label, _, path = args.before.partition("=")
            if not path:
                raise ValueError("--before takes LABEL=REPORT")
            before = (label, json.loads(Path(path).read_text()))
        blocks, facts = {"summary": []}, {}
        for part in (workload_blocks(args.run, report, args.cases), power_blocks(args.run, report, before),
                     drop_blocks(args.run, report, args.scale, args.ir_limit), pad_blocks(args.run, design, tech, args.scale),
                     density_blocks(args.run, design, tech, args.scale, args.cap)):
            blocks.update(part[0])
            facts.update(part[1])
        blocks["summary"] = summary(facts, args.scale, args.cap, args.ir_limit)
        if args.update:
            update(args.update, blocks)
    except (LayoutError, OSError, ValueError, KeyError) as error:
        print(f"power_em_report: cannot run: {error}")
        return 1
    over = facts["over"]

    text = []
    for name, block in blocks.items():
        text += [f".. generated by scripts/power_em_report.py: {name}", ""] + block + ["", f".. end of {name}", ""]
    print("\n".join(text))
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text("\n".join(text))
    if over:
        print(f"{over} items over {args.cap:.0%} of the LEF limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
