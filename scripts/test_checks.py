#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASES = Path("tests/cases")
PYTHON = sys.executable


def cases(out):
    em, tm2, trunk, share = CASES / "check_em", CASES / "check_tm2_spacing", CASES / "check_clock_trunk", CASES / "check_utilization"
    clock, scan, reset = CASES / "check_clock", CASES / "scan_shift", CASES / "reset_sim"
    spares, classes = CASES / "check_spares", CASES / "timing_classes"
    em_command = [PYTHON, "scripts/check_em.py", "--def", str(em / "grid.def"), "--ir"]
    spares_command = [PYTHON, "scripts/check_spares.py", "--share", "300", "600"]
    clock_command = [PYTHON, "scripts/check_clock.py", "--signoff-dir", str(out / "no_signoff_run")]
    classes_command = [PYTHON, "scripts/timing_classes.py", "--def", str(CASES / "absent.def"), "--out", str(out / "timing_classes")]
    return [
        ("check_em", "good", em_command + [str(em / "good")], True, "EM PASS"),
        ("check_em", "ring_over", em_command + [str(em / "ring_over")], False, "over 60%"),
        ("check_em", "via_over", em_command + [str(em / "via_over")], False, "over 60%"),
        ("check_em", "garbled", em_command + [str(em / "garbled")], False, "unreadable number"),
        ("check_em", "missing", em_command + [str(em / "missing")], False, "no such current file"),

        ("check_tm2_spacing", "good", [PYTHON, "scripts/check_tm2_spacing.py", str(tm2 / "good.gds")], True, "SPACING PASS"),
        ("check_tm2_spacing", "wide_beside_narrow", [PYTHON, "scripts/check_tm2_spacing.py", str(tm2 / "wide_beside_narrow.gds")], False, "2.000 um apart"),
        ("check_tm2_spacing", "wide_beside_wide", [PYTHON, "scripts/check_tm2_spacing.py", str(tm2 / "wide_beside_wide.gds")], False, "4.000 um apart"),
        ("check_tm2_spacing", "fill_beside_wide", [PYTHON, "scripts/check_tm2_spacing.py", str(tm2 / "fill_beside_wide.gds")], False, "3.000 um apart"),
        ("check_tm2_spacing", "missing", [PYTHON, "scripts/check_tm2_spacing.py", str(tm2 / "absent.gds")], False, "cannot run"),

        ("check_clock", "balanced", clock_command + ["--config", str(clock / "clock.toml"), "--flow-spef", str(clock / "balanced.spef"),
                                                     "--out", str(out / "clock_balanced")], True, "CLOCK PASS"),
        ("check_clock", "late_branch", clock_command + ["--config", str(clock / "clock.toml"), "--flow-spef", str(clock / "late_branch.spef"),
                                                        "--out", str(out / "clock_late")], False, "skew 0.9"),
        ("check_clock", "slow_branch", clock_command + ["--config", str(clock / "clock.toml"), "--flow-spef", str(clock / "slow_branch.spef"),
                                                        "--out", str(out / "clock_slow")], False, "insertion 5."),
        ("check_clock", "tight_slew", clock_command + ["--config", str(clock / "tight_slew.toml"), "--flow-spef", str(clock / "balanced.spef"),
                                                       "--out", str(out / "clock_tight")], False, "slew 0.1"),
        ("check_clock", "no_parasitics", clock_command + ["--config", str(clock / "clock.toml"), "--flow-spef", str(clock / "absent.spef"),
                                                          "--out", str(out / "clock_absent")], False, "cannot run"),

        ("check_clock_trunk", "trunk", [PYTHON, "scripts/check_clock_trunk.py", str(trunk / "trunk.def")], True, "TRUNK PASS"),
        ("check_clock_trunk", "single_spacing", [PYTHON, "scripts/check_clock_trunk.py", str(trunk / "single_spacing.def")], False, "spaces Metal2 at 0.21"),
        ("check_clock_trunk", "single_width", [PYTHON, "scripts/check_clock_trunk.py", str(trunk / "single_width.def")], False, "0.2 um wide"),
        ("check_clock_trunk", "no_rule", [PYTHON, "scripts/check_clock_trunk.py", str(trunk / "no_rule.def")], False, "no non-default rule"),
        ("check_clock_trunk", "tapered", [PYTHON, "scripts/check_clock_trunk.py", str(trunk / "tapered.def")], False, "(tapered)"),

        ("check_utilization", "within_band", [PYTHON, "scripts/check_utilization.py", str(share / "within_band.def"), "--band", "47", "57"], True, "51.93%"),
        ("check_utilization", "over_band", [PYTHON, "scripts/check_utilization.py", str(share / "over_band.def"), "--band", "47", "57"], False, "66.78%"),
        ("check_utilization", "cut_short", [PYTHON, "scripts/check_utilization.py", str(share / "cut_short.def"), "--band", "47", "57"], False, "cut short"),

        ("check_spares", "good", spares_command + [str(spares / "good.def")], True, "SPARES PASS"),
        ("check_spares", "chip_band", [PYTHON, "scripts/check_spares.py", str(spares / "good.def")], False, "outside the band 1 to 3%"),
        ("check_spares", "island_removed", spares_command + [str(spares / "island_removed.def")], False, "from the nearest island"),
        ("check_spares", "untied_input", spares_command + [str(spares / "untied_input.def")], False, "B is not tied"),
        ("check_spares", "tied_elsewhere", spares_command + [str(spares / "tied_elsewhere.def")], False, "tied from island spare_001"),
        ("check_spares", "spare_in_chain", spares_command + [str(spares / "spare_in_chain.def")], False, "joins spare spare_002_cell08"),
        ("check_spares", "not_fixed", spares_command + [str(spares / "not_fixed.def")], False, "PLACED, not FIXED"),
        ("check_spares", "missing_kind", spares_command + [str(spares / "missing_kind.def")], False, "has no mux2"),
        ("check_spares", "overloaded_tie", spares_command + [str(spares / "overloaded_tie.def")], False, "drives 9 pins, over 8"),
        ("check_spares", "used_spare", spares_command + [str(spares / "used_spare.def")], True, "A q0, B q1, Y eco_y"),
        ("check_spares", "used_tied_input", spares_command + [str(spares / "used_tied_input.def")], False, "input B is still on tie net spare_001_low0"),
        ("check_spares", "used_open_input", spares_command + [str(spares / "used_open_input.def")], False, "input B is on no net"),
        ("check_spares", "island_used_up", spares_command + [str(spares / "island_used_up.def")], False, "from the nearest island spare_001"),
        ("check_spares", "cut_short", spares_command + [str(spares / "cut_short.def")], False, "cut short"),
        ("check_spares", "missing", spares_command + [str(spares / "absent.def")], False, "cannot run"),

        ("scan_shift", "chains", [PYTHON, "scripts/scan_shift.py", "--netlist", str(scan / "chains.v"), "--out", str(out / "scan_chains")], True, "SCAN PASS"),
        ("scan_shift", "dead_enable", [PYTHON, "scripts/scan_shift.py", "--netlist", str(scan / "dead_enable.v"), "--out", str(out / "scan_dead")], False, "chain 2: cycle"),
        ("scan_shift", "broken_chain", [PYTHON, "scripts/scan_shift.py", "--netlist", str(scan / "broken_chain.v"), "--out", str(out / "scan_broken")], False, "reaches 0 scan inputs"),

        ("report_sram_paths", "missing", [PYTHON, "scripts/report_sram_paths.py", "--def", str(CASES / "absent.def"),
                                          "--signoff-dir", str(out / "no_signoff_run"), "--flow-spef", str(CASES / "absent.spef"),
                                          "--out", str(out / "sram_paths_absent")], False, "cannot run"),
        ("timing_classes", "two_paths", classes_command + ["--from-log", str(classes / "two_paths.log")], True, "TIMING CLASSES DONE"),
        ("timing_classes", "unknown_row", classes_command + ["--from-log", str(classes / "unknown_row.log")], False, "unparsed line"),
        ("timing_classes", "unclosed", classes_command + ["--from-log", str(classes / "unclosed.log")], False, "not closed"),
        ("timing_classes", "miscount", classes_command + ["--from-log", str(classes / "miscount.log")], False, "3 expected"),
        ("timing_classes", "missing", classes_command + ["--signoff-dir", str(out / "no_signoff_run"), "--flow-spef", str(CASES / "absent.spef")],
         False, "cannot run"),
        ("pinout", "missing", [PYTHON, "scripts/pinout.py", "--def", str(CASES / "absent.def"), "--netlist", str(CASES / "absent.v")],
         False, "cannot run"),
        ("power_em_report", "missing", [PYTHON, "scripts/power_em_report.py", str(out / "no_signoff_run"), "--def", str(CASES / "absent.def")],
         False, "cannot run"),

        ("reset_sim", "rtl", [PYTHON, "scripts/reset_sim.py", "--rtl", str(reset / "chip_rtl.sv"), "--out", str(out / "reset_rtl")], True, "RESET PASS"),
        ("reset_sim", "unreset_valid_rtl", [PYTHON, "scripts/reset_sim.py", "--rtl", str(reset / "unreset_valid_rtl.sv"), "--out", str(out / "reset_rtl_bad")], False, "report_valid x"),
        ("reset_sim", "netlist", [PYTHON, "scripts/reset_sim.py", "--netlist", str(reset / "chip_netlist.v"), "--out", str(out / "reset_netlist")], True, "RESET PASS"),
        ("reset_sim", "unreset_irq_netlist", [PYTHON, "scripts/reset_sim.py", "--netlist", str(reset / "unreset_irq_netlist.v"), "--out", str(out / "reset_netlist_bad")], False, "irq x"),
    ]


def without_island(source, target):
    """Copy a placed DEF without the island whose loss leaves a row position farthest from the rest."""
    sys.path.insert(0, str(ROOT / "scripts"))
    import check_spares
    import layout_files

    tech = layout_files.read_lefs(layout_files.kit_lefs())
    layout = check_spares.read_layout(source)
    islands, _ = check_spares.find_islands(layout)
    names, boxes = check_spares.island_boxes(layout, tech, islands)
    if not names:
        raise layout_files.LayoutError(f"{source}: no placed island")
    left = check_spares.distance_without_each(layout, tech, boxes)
    island = names[max(range(len(names)), key=left.__getitem__)]
    removed = set(islands[island])
    emptied = {net for net, connections in layout.nets.items()
               if connections and all(instance in removed for instance, _ in connections)}

    # connections may carry + SYNTHESIZED inside the parentheses
    connection = re.compile(r"\(\s*(\S+)\s+\S+(\s+\+\s+SYNTHESIZED)?\s*\)")
    section, statement = None, []
    with open(source, errors="replace") as stream, open(target, "w") as out:
        for line in stream:
            head = line.split()[:1]
            if section is None and head == ["COMPONENTS"]:
                section, line = "COMPONENTS", f"COMPONENTS {len(layout.components) - len(removed)} ;\n"
            elif section is None and head == ["NETS"]:
                section, line = "NETS", f"NETS {len(layout.nets) - len(emptied)} ;\n"
            elif section and head == ["END"]:
                section = None
            elif section:
                statement.append(line)
                if not line.rstrip().endswith(";"):
                    continue
                text, statement = "".join(statement), []
                name = text.split()[1]
                if name in (removed if section == "COMPONENTS" else emptied):
                    continue
                if section == "NETS":
                    text = connection.sub(lambda match: "" if match.group(1) in removed else match.group(0), text)
                line = text
            out.write(line)
    return island, max(left)


def main():
    parser = argparse.ArgumentParser(description="run each project check on its good and bad inputs")
    parser.add_argument("--only", nargs="+", help="checks to run")
    parser.add_argument("-v", "--verbose", action="store_true", help="print each check's output")
    parser.add_argument("--out", type=Path, default=Path("build/checks/tests"), help="folder for the checks' own files")
    parser.add_argument("--placed", type=Path, metavar="DEF", help="placed DEF with spare islands for check_spares")
    args = parser.parse_args()

    out = args.out if args.out.is_absolute() else ROOT / args.out
    out.mkdir(parents=True, exist_ok=True)
    failed = 0
    selected = cases(out)
    if args.placed and (not args.only or "check_spares" in args.only):
        placed = args.placed if args.placed.is_absolute() else ROOT / args.placed
        copy = out / "spares_island_removed.def"
        selected.append(("check_spares", "placed", [PYTHON, "scripts/check_spares.py", str(placed)], True, "SPARES PASS"))
        try:
            island, distance = without_island(placed, copy)
            print(f"-- {copy.name}: {placed.name} without {island}, which leaves {distance:.1f} um")
            selected.append(("check_spares", "placed_minus_island", [PYTHON, "scripts/check_spares.py", str(copy)],
                             False, "from the nearest island"))
        except Exception as error:
            failed += 1
            print(f"BAD {'check_spares':<18} {'placed_minus_island':<20} no copy without an island: {error}")
    for check, name, command, passes, marker in selected:
        if args.only and check not in args.only:
            continue
        start = time.monotonic()
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
        output = result.stdout + result.stderr
        # a bad input must fail for the reason it was made for, not for some other one
        right = (result.returncode == 0) == passes and marker in output
        failed += not right
        expected = "pass" if passes else "fail"
        seen = "passed" if result.returncode == 0 else "failed"
        print(f"{'ok ' if right else 'BAD'} {check:<18} {name:<20} expected to {expected}, {seen} ({time.monotonic() - start:.1f} s)")
        if args.verbose or not right:
            print("    " + "\n    ".join(output.strip().splitlines()[-12:]))
    if not args.placed and (not args.only or "check_spares" in args.only):
        print("-- check_spares on a placed DEF and on it without an island: not run (no --placed)")
    print(f"{'CHECK TESTS PASS' if not failed else f'CHECK TESTS FAIL: {failed} cases'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
