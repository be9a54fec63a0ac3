#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_clock  # noqa: E402
import layout_files  # noqa: E402

HERE = Path(__file__).resolve().parent


def scaled_spef(spef, scale, out):
    """A copy of the parasitics with every capacitance multiplied by scale."""
    if scale == 1.0:
        return spef
    text = spef.read_text(errors="replace")
    unit = re.search(r"^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)", text, re.M)
    if not unit:
        raise RuntimeError(f"{spef} has no *C_UNIT line")
    value = float(unit.group(1)) * scale
    copy = out / f"{spef.stem}.x{scale:g}.spef"
    copy.write_text(text[:unit.start()] + f"*C_UNIT {value:.6g} {unit.group(2)}" + text[unit.end():])
    return copy


def main():
    parser = argparse.ArgumentParser(description="worst setup and hold slack, and the paths behind them, on the routed design")
    parser.add_argument("--config", default="signoff/pdl_chip.toml")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff-dir", type=Path)
    parser.add_argument("--flow-spef", default="build/pdl_chip/6_final.{corner}.spef")
    parser.add_argument("--cap-scale", type=float, default=1.0, help="multiply every extracted capacitance")
    parser.add_argument("--paths", type=int, default=5)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--gates", type=int, default=0, help="list the N thinnest setup slacks at clock gate enables")
    parser.add_argument("--lanes", type=int, default=0,
                        help="list the N thinnest setup slacks into the correlator's lane sums")
    parser.add_argument("--placement", action="store_true",
                        help="a placed DEF, timed with the placement estimate of the wires instead of a SPEF")
    parser.add_argument("--mode", help="one mode only")
    parser.add_argument("--corner", help="one corner only")
    parser.add_argument("--out", type=Path, default=Path("build/checks/slack"))
    args = parser.parse_args()

    config = check_clock.load_config(args.config)
    args.out.mkdir(parents=True, exist_ok=True)
    def session(mode, corner):
        if args.placement:
            if args.cap_scale != 1.0:
                raise SystemExit("--cap-scale needs extracted parasitics, not --placement")
            spef = None
        else:
            spef = scaled_spef(check_clock.find_spef(corner, args, config), args.cap_scale, args.out)
        environment = dict(os.environ)
        environment.update({
            "CLOCK_CHECK_LEFS": " ".join(str(Path(lef).resolve()) for lef in layout_files.kit_lefs()),
            "CLOCK_CHECK_LIBS": " ".join(str(lib.resolve()) for lib in check_clock.corner_libs(corner, config)),
            "CLOCK_CHECK_DEF": str(Path(args.def_file).resolve()),
            "CLOCK_CHECK_SPEF": str(spef.resolve()) if spef else "",
            "CLOCK_CHECK_RC": str(layout_files.PLATFORM_LEF_DIR.parent / "setRC.tcl"),
            "CLOCK_CHECK_SDC": " ".join(mode["sdc"]),
            "CLOCK_CHECK_ROOT": str(Path.cwd()),
            "REPORT_PATHS": str(args.paths),
            "REPORT_GATES": "1" if args.gates else "0",
            "REPORT_LANES": str(args.lanes),
        })
        log = args.out / f"{mode['name']}_{corner}.x{args.cap_scale:g}.log"
        with open(log, "w") as stream:
            result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "report_slack.tcl")], env=environment,
                                    stdout=stream, stderr=subprocess.STDOUT)
        return result.returncode, log

    sessions = [(mode, corner) for mode in config["mode"] for corner in config["corners"]
                if args.mode in (None, mode["name"]) and args.corner in (None, corner)]
    if not sessions:
        print("no mode and corner to time")
        return 1
    with ThreadPoolExecutor(args.jobs) as pool:
        outcomes = list(pool.map(lambda item: session(*item), sessions))

    failed = False
    print("placement estimate" if args.placement else f"capacitance x{args.cap_scale:g}")
    print(f"{'mode':<8} {'corner':<18} {'setup':>8} {'tns':>9} {'ends':>5} {'hold':>8} {'tns':>9} {'ends':>5}  thinnest hold ends")
    for (mode, corner), (code, log) in zip(sessions, outcomes):
        text = log.read_text(errors="replace")
        rows = [line.split()[1:] for line in text.splitlines() if line.startswith("SLACK_PATH ")]
        setup = [float(row[1]) for row in rows if row[0] == "max"]
        hold = [(float(row[1]), row[2]) for row in rows if row[0] == "min"]
        totals = {row[0]: (float(row[1]), int(row[2]))
                  for row in (line.split()[1:] for line in text.splitlines() if line.startswith("SLACK_TOTAL "))}
        if code or "SLACK_DONE" not in text or not setup or not hold or set(totals) != {"max", "min"}:
            print(f"{mode['name']:<8} {corner:<18} the timing session failed (exit {code}); see {log}")
            failed = True
            continue
        ends = ", ".join(f"{name} {slack:+.3f}" for slack, name in sorted(hold)[:3])
        (setup_tns, setup_ends), (hold_tns, hold_ends) = totals["max"], totals["min"]
        print(f"{mode['name']:<8} {corner:<18} {min(setup):>+8.3f} {setup_tns:>9.3f} {setup_ends:>5} "
              f"{min(hold)[0]:>+8.3f} {hold_tns:>9.3f} {hold_ends:>5}  {ends}")
        if args.gates:
            gates = sorted((float(line.split()[1]), line.split()[2])
                           for line in text.splitlines() if line.startswith("GATE_PATH "))
            if not gates:
                print(f"{mode['name']:<8} {corner:<18} no clock gate enable was timed; see {log}")
                failed = True
            for slack, gate in gates[:args.gates]:
                print(f"    gate enable {slack:+.3f}  {gate}")
        if args.lanes:
            lanes = sorted((float(line.split()[1]), line.split()[2], line.split()[3])
                           for line in text.splitlines() if line.startswith("LANE_PATH "))
            if not lanes:
                print(f"{mode['name']:<8} {corner:<18} no lane sum was timed; see {log}")
                failed = True
            for slack, end, start in lanes[:args.lanes]:
                print(f"    lane {slack:+.3f}  {start} -> {end}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
