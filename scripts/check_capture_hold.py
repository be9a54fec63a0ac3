#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402
from check_clock import corner_libs, find_spef, load_config  # noqa: E402

HERE = Path(__file__).resolve().parent


def session(corner, args, config, lefs, def_file):
    environment = dict(os.environ)
    environment.update({
        "CAPTURE_CHECK_LEFS": " ".join(str(Path(lef).resolve()) for lef in lefs),
        "CAPTURE_CHECK_LIBS": " ".join(str(lib.resolve()) for lib in corner_libs(corner, config)),
        "CAPTURE_CHECK_DEF": str(Path(def_file).resolve()),
        "CAPTURE_CHECK_SPEF": str(find_spef(corner, args, config).resolve()),
        "CAPTURE_CHECK_SDC": args.sdc,
        "CAPTURE_CHECK_ROOT": str(Path.cwd()),
    })
    log = args.out / f"capture_{corner}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "check_capture_hold.tcl")], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = log.read_text(errors="replace")
    if result.returncode or "CAPTURE_CHECK_DONE" not in text:
        raise RuntimeError(f"{corner}: the timing session failed (exit {result.returncode}); see {log}")
    figures = {}
    for line in text.splitlines():
        fields = line.split()
        if fields and fields[0].startswith("CAPTURE_CHECK_") and len(fields) == 2:
            figures[fields[0]] = float(fields[1])
    for key in ("CAPTURE_CHECK_ENDPOINTS", "CAPTURE_CHECK_HOLD", "CAPTURE_CHECK_VIOLATORS"):
        if key not in figures:
            raise RuntimeError(f"{corner}: no {key} line in {log}")
    if figures["CAPTURE_CHECK_ENDPOINTS"] == 0:
        raise RuntimeError(f"{corner}: no register endpoints; see {log}")
    return corner, figures, log


def main():
    parser = argparse.ArgumentParser(description="hold in scan capture, every domain on core_clk, at every corner")
    parser.add_argument("--config", default="signoff/pdl_chip.toml", help="sign-off configuration with corners and macros")
    parser.add_argument("--sdc", default="constraints/pdl_chip.capture.sdc")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: the configuration's files.def)")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the flow's)")
    parser.add_argument("--signoff-dir", type=Path, help="sign-off run folder (default: build/signoff/NAME)")
    parser.add_argument("--flow-spef", default="build/pdl_chip/6_final.{corner}.spef", help="flow SPEF, {corner} is replaced")
    parser.add_argument("--out", type=Path, default=Path("build/checks/capture"), help="folder for the session logs")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        config = load_config(args.config)
        corners = list(config["corners"])
        if not corners:
            raise ValueError(f"{args.config}: no [[corner]]")
        if not Path(args.sdc).is_file():
            raise FileNotFoundError(f"no constraints {args.sdc}")
        def_file = args.def_file or config["files"].get("def")
        if not def_file or not Path(def_file).is_file():
            raise FileNotFoundError(f"no routed DEF {def_file}")
        lefs = args.lef or layout_files.kit_lefs()
        args.out.mkdir(parents=True, exist_ok=True)
        with ThreadPoolExecutor(len(corners)) as pool:
            results = list(pool.map(lambda corner: session(corner, args, config, lefs, def_file), corners))
    except (OSError, ValueError, RuntimeError, KeyError, subprocess.TimeoutExpired) as error:
        print(f"check_capture_hold: cannot run: {error}")
        print("CAPTURE HOLD FAIL")
        return 1

    failed = False
    print(f"{'corner':<18} {'endpoints':>9} {'hold WNS (ns)':>14} {'violators':>9}")
    for corner, figures, log in results:
        print(f"{corner:<18} {int(figures['CAPTURE_CHECK_ENDPOINTS']):>9} {figures['CAPTURE_CHECK_HOLD']:>14.3f} "
              f"{int(figures['CAPTURE_CHECK_VIOLATORS']):>9}")
        if figures["CAPTURE_CHECK_HOLD"] < 0.0 or figures["CAPTURE_CHECK_VIOLATORS"] > 0:
            print(f"error: {corner}: hold misses in capture; paths in {log}")
            failed = True
    if failed:
        print("CAPTURE HOLD FAIL")
        return 1
    print("CAPTURE HOLD PASS: no hold miss in capture at any corner")
    return 0


if __name__ == "__main__":
    sys.exit(main())
