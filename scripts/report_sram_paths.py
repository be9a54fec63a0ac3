#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_clock  # noqa: E402
import layout_files  # noqa: E402
from report_slack import scaled_spef  # noqa: E402

HERE = Path(__file__).resolve().parent


def session(args, mode, spef, scale):
    environment = dict(os.environ)
    environment.update({
        "CLOCK_CHECK_LEFS": " ".join(str(Path(lef).resolve()) for lef in layout_files.kit_lefs()),
        "CLOCK_CHECK_LIBS": " ".join(str(lib.resolve()) for lib in check_clock.corner_libs(args.corner, args.config_data)),
        "CLOCK_CHECK_DEF": str(Path(args.def_file).resolve()),
        "CLOCK_CHECK_SPEF": str(spef.resolve()),
        "CLOCK_CHECK_SDC": " ".join(mode["sdc"]),
        "CLOCK_CHECK_ROOT": str(Path.cwd()),
    })
    log = args.out / f"{args.mode}_{args.corner}.x{scale:g}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "report_sram_paths.tcl")], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = log.read_text(errors="replace")
    rows = {line.split()[1]: line.split()[2:] for line in text.splitlines() if line.startswith("SRAM_PATHS ")}
    errors = [line for line in text.splitlines() if line.startswith("SRAM_PATHS_ERROR")]
    if result.returncode or "SRAM_PATHS_DONE" not in text or errors or not rows:
        raise RuntimeError(f"the timing session at x{scale:g} failed (exit {result.returncode}); see {log}"
                           + "".join(f"\n{line}" for line in errors))
    return rows


def main():
    parser = argparse.ArgumentParser(description="clock lead and worst read-path setup slack of each SRAM macro")
    parser.add_argument("--config", default="signoff/pdl_chip.toml")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff-dir", type=Path)
    parser.add_argument("--flow-spef", default="build/pdl_chip/6_final.{corner}.spef")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--cap-scale", type=float, nargs="+", default=[1.0, 1.2],
                        help="capacitance scales to time at; the last one is judged")
    parser.add_argument("--macros", type=int, default=13, help="macros expected")
    parser.add_argument("--out", type=Path, default=Path("build/checks/sram_paths"))
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    try:
        args.config_data = check_clock.load_config(args.config)
        mode = next(entry for entry in args.config_data["mode"] if entry["name"] == args.mode)
        spef = check_clock.find_spef(args.corner, args, args.config_data)
        args.out.mkdir(parents=True, exist_ok=True)
        with ThreadPoolExecutor(len(args.cap_scale)) as pool:
            futures = [pool.submit(session, args, mode, scaled_spef(spef, scale, args.out), scale) for scale in args.cap_scale]
            tables = [future.result() for future in futures]
    except (OSError, ValueError, RuntimeError, KeyError, StopIteration, subprocess.TimeoutExpired) as error:
        print(f"report_sram_paths: cannot run: {error}")
        print("SRAM PATHS FAIL")
        return 1

    print(f"{args.mode} {args.corner}, parasitics {spef}")
    print(f"{'macro':<52} {'clock':>7} {'capture':>8} {'lead':>7} " + " ".join(f"{f'slack x{scale:g}':>11}" for scale in args.cap_scale))
    failures = []
    for name in sorted(tables[0]):
        clock, capture, _, ends = tables[0][name]
        lead = float(capture) - float(clock)
        slacks = [float(table[name][2]) if name in table else float("nan") for table in tables]
        print(f"{name:<52} {float(clock):>7.3f} {float(capture):>8.3f} {lead:>+7.3f} " + " ".join(f"{slack:>+11.3f}" for slack in slacks))
        if not slacks[-1] > 0.0:
            failures.append(f"{name}: read-path setup slack {slacks[-1]:+.3f} ns at x{args.cap_scale[-1]:g}")
    late = sum(1 for clock, capture, _, _ in tables[0].values() if float(capture) < float(clock))
    print(f"{late} of {len(tables[0])} macros are clocked after their first capture register")
    if len(tables[0]) != args.macros:
        failures.append(f"{len(tables[0])} macros timed, {args.macros} expected")
    for failure in failures:
        print(failure)
    worst = min(float(row[2]) for row in tables[-1].values())
    if failures:
        print(f"SRAM PATHS FAIL: {len(failures)} problems")
        return 1
    print(f"SRAM PATHS PASS: every read path keeps positive setup slack at x{args.cap_scale[-1]:g}, worst {worst:+.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
