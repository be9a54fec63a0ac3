#!/usr/bin/env python3
import argparse
import fnmatch
import os
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402

HERE = Path(__file__).resolve().parent
KIT = layout_files.KIT

# the kit's fast SRAM views are characterized at -55 C, not -40 C
SRAM_CORNER = {"slow_1p08V_125C": "slow_1p08V_125C", "typ_1p20V_25C": "typ_1p20V_25C", "fast_1p32V_m40C": "fast_1p32V_m55C"}


def load_config(path):
    merged = {"mode": [], "corner": [], "macro": [], "files": {}, "board_pins": []}
    seen = set()

    def take(file):
        if file in seen:
            return
        seen.add(file)
        with open(file, "rb") as stream:
            data = tomllib.load(stream)
        for included in [data.get("include")] if isinstance(data.get("include"), str) else data.get("include", []):
            take(Path(included))
        for key in ("mode", "corner", "macro"):
            merged[key] += data.get(key, [])
        for entry in data.get("timing", {}).get("macro_pin", []):
            merged["board_pins"] += entry.get("name", [])
        merged["files"].update(data.get("files", {}))
        merged.setdefault("name", data.get("name"))
    take(Path(path))
    corners = {}
    for entry in merged["corner"]:
        corners.setdefault(entry["name"], {"extra_lib": []})
        corners[entry["name"]]["extra_lib"] += entry.get("extra_lib", [])
    merged["corners"] = corners
    return merged


def expand(text):
    return os.path.expandvars(text.replace("$PDK_ROOT", str(KIT.parent.parent)))


def corner_libs(corner, config):
    libs = [KIT / "sg13g2_stdcell" / "lib" / f"sg13g2_stdcell_{corner}.lib"]
    for macro in config["macro"]:
        libs.append(KIT / "sg13g2_sram" / "lib" / f"{macro['name']}_{SRAM_CORNER.get(corner, corner)}.lib")
    libs += [Path(expand(lib)) for lib in config["corners"][corner]["extra_lib"]]
    missing = [str(lib) for lib in libs if not lib.is_file()]
    if missing:
        raise FileNotFoundError(f"corner {corner}: no Liberty file {missing[0]}")
    return libs


def find_spef(corner, args, config):
    name = config.get("name") or Path(args.config).stem
    folder = args.signoff_dir or Path("build/signoff") / name
    signed = folder / "parasitics" / f"{corner}.spef"
    if signed.is_file():
        return signed
    if args.flow_spef:
        flow = Path(args.flow_spef.format(corner=corner))
        if flow.is_file():
            return flow
    raise FileNotFoundError(f"corner {corner}: neither {signed} nor a flow SPEF ({args.flow_spef}) exists")


def session(mode, corner, args, config, lefs, def_file, log_folder):
    environment = dict(os.environ)
    environment.update({
        "CLOCK_CHECK_CLOCK": args.clock,
        "CLOCK_CHECK_LEFS": " ".join(str(Path(lef).resolve()) for lef in lefs),
        "CLOCK_CHECK_LIBS": " ".join(str(lib.resolve()) for lib in corner_libs(corner, config)),
        "CLOCK_CHECK_DEF": str(Path(def_file).resolve()),
        "CLOCK_CHECK_SPEF": str(find_spef(corner, args, config).resolve()),
        "CLOCK_CHECK_SDC": " ".join(mode["sdc"]),
        "CLOCK_CHECK_ROOT": str(Path.cwd()),
    })
    log = log_folder / f"{mode['name']}_{corner}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "check_clock.tcl")], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = log.read_text(errors="replace")
    if result.returncode or "CLOCK_CHECK_DONE" not in text:
        raise RuntimeError(f"{mode['name']} {corner}: the timing session failed (exit {result.returncode}); see {log}")
    sinks, slews, board_slews, limits = [], [], [], {}
    for line in text.splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "CLOCK_CHECK_SINK":
            sinks.append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "CLOCK_CHECK_SLEW":
            # the board side of an output pad and its bond pad is held to the pad's tables, as in
            # sign-off, where the configuration lists the pad pin
            board = fields[4].startswith("bondpad") or any(fnmatch.fnmatchcase(fields[1].replace("\\", ""), pattern)
                                                            for pattern in config.get("board_pins", []))
            (board_slews if board else slews).append((fields[1], float(fields[2]), float(fields[3])))
        elif fields[0] == "CLOCK_CHECK_LIMIT":
            limits[fields[1]] = float(fields[2])
    if not sinks:
        raise RuntimeError(f"{mode['name']} {corner}: {args.clock} reaches no register or macro clock pin; see {log}")
    return {"mode": mode["name"], "corner": corner, "sinks": sinks, "slews": slews, "board_slews": board_slews,
            "limits": limits, "log": log}


def main():
    parser = argparse.ArgumentParser(description="clock insertion, skew and clock-tree slew on the routed design")
    parser.add_argument("--config", default="signoff/pdl_chip.toml", help="sign-off configuration with modes, corners and macros")
    parser.add_argument("--def", dest="def_file", help="routed DEF (default: the configuration's files.def)")
    parser.add_argument("--lef", action="append", help="LEF files, technology first (default: the kit's)")
    parser.add_argument("--signoff-dir", type=Path, help="sign-off run folder (default: build/signoff/NAME)")
    parser.add_argument("--flow-spef", default="build/pdl_chip/6_final.{corner}.spef", help="flow SPEF, {corner} is replaced")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--max-insertion", type=float, default=3.5)
    parser.add_argument("--max-skew", type=float, default=0.6)
    parser.add_argument("--latency-modes", nargs="+", help="modes judged for insertion and skew (default: the first)")
    parser.add_argument("--out", type=Path, default=Path("build/checks/clock"), help="folder for the session logs")
    parser.add_argument("--show", nargs="+", default=[], help="clock pins (patterns) whose own insertion is listed")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    try:
        config = load_config(args.config)
        modes, corners = config["mode"], list(config["corners"])
        if not modes or not corners:
            raise ValueError(f"{args.config}: no [[mode]] or [[corner]]")
        def_file = args.def_file or config["files"].get("def")
        if not def_file or not Path(def_file).is_file():
            raise FileNotFoundError(f"no routed DEF {def_file}")
        lefs = args.lef or layout_files.kit_lefs()
        args.out.mkdir(parents=True, exist_ok=True)
        with ThreadPoolExecutor(args.jobs) as pool:
            futures = [pool.submit(session, mode, corner, args, config, lefs, def_file, args.out) for mode in modes for corner in corners]
            results = [future.result() for future in futures]
    except (OSError, ValueError, RuntimeError, KeyError, subprocess.TimeoutExpired, tomllib.TOMLDecodeError) as error:
        print(f"check_clock: cannot run: {error}")
        print("CLOCK FAIL")
        return 1

    judged = args.latency_modes or [modes[0]["name"]]
    failures = []
    print(f"{args.clock}: insertion from the port to register and macro clock pins, skew over them, slew on the clock network")
    print(f"{'mode':<8} {'corner':<18} {'sinks':>6} {'insertion':>10} {'earliest':>9} {'skew':>7} {'worst slew':>11} {'limit':>6}  judged")
    for result in results:
        latest = max(result["sinks"], key=lambda sink: sink[1])
        earliest = min(result["sinks"], key=lambda sink: sink[2])
        skew = latest[1] - earliest[2]
        worst = max(result["slews"], key=lambda slew: slew[1] - slew[2], default=None)
        latency = result["mode"] in judged
        print(f"{result['mode']:<8} {result['corner']:<18} {len(result['sinks']):>6} {latest[1]:>10.3f} {earliest[2]:>9.3f} {skew:>7.3f} "
              + (f"{worst[1]:>11.3f} {worst[2]:>6.3f}" if worst else f"{'-':>11} {'-':>6}")
              + ("  insertion, skew" if latency else "  ") + (", slew" if worst else ""))
        where = f"{result['mode']} {result['corner']}"
        shown = [sink for sink in result["sinks"]
                 if any(fnmatch.fnmatchcase(sink[0].replace("\\", ""), pattern) for pattern in args.show)]
        for pin, late, early in sorted(shown):
            print(f"  {pin}: insertion {late:.3f} ns late, {early:.3f} ns early")
        if args.show and not shown:
            failures.append(f"{where}: no clock pin matches {' '.join(args.show)}")
        if latency and latest[1] > args.max_insertion:
            failures.append(f"{where}: insertion {latest[1]:.3f} ns at {latest[0]} over {args.max_insertion:g} ns")
        if latency and skew > args.max_skew:
            failures.append(f"{where}: skew {skew:.3f} ns between {latest[0]} and {earliest[0]} over {args.max_skew:g} ns")
        for pin, slew, limit in result["slews"]:
            if slew > limit:
                failures.append(f"{where}: slew {slew:.3f} ns at {pin} over {limit:g} ns")
        if not result["limits"]:
            print(f"  {where}: the constraints set no clock-path transition limit")
        if result["board_slews"]:
            pin, slew, _ = max(result["board_slews"], key=lambda entry: entry[1])
            print(f"  {where}: {len(result['board_slews'])} board-side pad pins held to the pad's tables, not judged "
                  f"(worst {slew:.3f} ns at {pin})")
    for failure in failures[:30]:
        print(f"error: {failure}")
    if len(failures) > 30:
        print(f"error: {len(failures) - 30} more")
    if failures:
        print(f"CLOCK FAIL: {len(failures)} items over their limits")
        return 1
    print(f"CLOCK PASS: insertion within {args.max_insertion:g} ns and skew within {args.max_skew:g} ns in {', '.join(judged)}, "
          "clock slew within its limits")
    return 0


if __name__ == "__main__":
    sys.exit(main())
