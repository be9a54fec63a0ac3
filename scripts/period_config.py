#!/usr/bin/env python3
"""Writes a sign-off configuration whose design runs core_clk at another period, for the function checks
(bench, gatesim, mutants, coverage) at a faster grade. The limits stay those of the nominal period, so the
configuration serves only with --only."""
import argparse
import json
import os
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("period_ns", type=float)
    parser.add_argument("--layout", help="results folder of a layout whose netlists gatesim reads (1_synth.v, 6_final.odb)")
    parser.add_argument("--out", type=Path, help="default build/period_<ps>ps")
    args = parser.parse_args()

    picoseconds = round(args.period_ns * 1000)
    if not (ROOT / "tests" / "cases" / f"core_{picoseconds}ps" / "period.hex").exists():
        sys.exit(f"no case set for {args.period_ns} ns under tests/cases")
    out = args.out or ROOT / "build" / f"period_{picoseconds}ps"
    out.mkdir(parents=True, exist_ok=True)

    design = json.loads((ROOT / "design.json").read_text())
    clocks = [c for c in design["clocks"] if c["port"] == "core_clk"]
    if len(clocks) != 1 or design["clocks"][0] is not clocks[0]:
        sys.exit("design.json must give core_clk first, since the bench takes the first clock's period")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")

    lines = ['include = ["signoff/pdl_chip.limits.toml", "signoff/pdl_chip.common.toml"]',
             f'name = "pdl_chip_{picoseconds}ps"',
             f'design = "{os.path.relpath(out / "design.json", ROOT)}"']
    if args.layout:
        layout = Path(args.layout).resolve()
        for name in ("1_synth.v", "6_final.odb"):
            if not (layout / name).exists():
                sys.exit(f"{layout / name} is missing")
        lines += ["", "[files]", f'synth = "{layout / "1_synth.v"}"', f'odb = "{layout / "6_final.odb"}"']
    (out / "pdl_chip.toml").write_text("\n".join(lines) + "\n")
    print(out / "pdl_chip.toml")


if __name__ == "__main__":
    main()
