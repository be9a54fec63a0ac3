#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_clock  # noqa: E402
import layout_files  # noqa: E402

HERE = Path(__file__).resolve().parent


def main():
    parser = argparse.ArgumentParser(description="clock lead and worst read-path setup slack of each SRAM macro")
    parser.add_argument("--config", default="signoff/pdl_chip.toml")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff-dir", type=Path)
    parser.add_argument("--flow-spef", default="build/pdl_chip/6_final.{corner}.spef")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", type=Path, default=Path("build/checks/sram_paths"))
    args = parser.parse_args()

    config = check_clock.load_config(args.config)
    mode = next(entry for entry in config["mode"] if entry["name"] == args.mode)
    spef = check_clock.find_spef(args.corner, args, config)
    environment = dict(os.environ)
    environment.update({
        "CLOCK_CHECK_LEFS": " ".join(str(Path(lef).resolve()) for lef in layout_files.kit_lefs()),
        "CLOCK_CHECK_LIBS": " ".join(str(lib.resolve()) for lib in check_clock.corner_libs(args.corner, config)),
        "CLOCK_CHECK_DEF": str(Path(args.def_file).resolve()),
        "CLOCK_CHECK_SPEF": str(spef.resolve()),
        "CLOCK_CHECK_SDC": " ".join(mode["sdc"]),
        "CLOCK_CHECK_ROOT": str(Path.cwd()),
    })
    args.out.mkdir(parents=True, exist_ok=True)
    log = args.out / f"{args.mode}_{args.corner}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "report_sram_paths.tcl")], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    rows = [line.split()[1:] for line in text.splitlines() if line.startswith("SRAM_PATHS ")]
    errors = [line for line in text.splitlines() if line.startswith("SRAM_PATHS_ERROR")]
    if result.returncode or "SRAM_PATHS_DONE" not in text or errors or not rows:
        print(f"report_sram_paths: the timing session failed (exit {result.returncode}); see {log}")
        for line in errors:
            print(line)
        return 1
    print(f"{args.mode} {args.corner}, parasitics {spef}")
    print(f"{'macro':<52} {'clock':>7} {'capture':>8} {'lead':>7} {'read slack':>11} {'ends':>5}")
    for name, clock, capture, slack, ends in sorted(rows):
        lead = float(capture) - float(clock)
        print(f"{name:<52} {float(clock):>7.3f} {float(capture):>8.3f} {lead:>+7.3f} {float(slack):>+11.3f} {ends:>5}")
    late = sum(1 for row in rows if float(row[2]) < float(row[1]))
    print(f"{late} of {len(rows)} macros are clocked after their first capture register")
    return 0


if __name__ == "__main__":
    sys.exit(main())
