#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_clock  # noqa: E402
import layout_files  # noqa: E402
from report_slack import scaled_spef  # noqa: E402

HERE = Path(__file__).resolve().parent
NUMBER = r"-?\d+\.\d+"
PIN_ROW = re.compile(rf"^\s*(?:(\d+)\s+({NUMBER})\s+)?({NUMBER})\s+({NUMBER})\s+({NUMBER}) ([v^]) (\S+) \((\S+)\)$")
# an ideal clock's edge row carries a slew as well
EDGE_ROW = re.compile(rf"^\s*(?:{NUMBER}\s+)?({NUMBER})\s+({NUMBER})\s+clock (\S+) \((rise|fall) edge\)$")
LATENCY_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+clock network delay \((propagated|ideal)\)$")
TERM_ROW = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+(?:[v^] )?(input external delay|output external delay|clock uncertainty|"
                      r"clock reconvergence pessimism|library setup time|library recovery time|library hold time|"
                      r"library removal time|max_delay|min_delay|time borrowed from endpoint|clock gating setup time|"
                      r"clock gating hold time)$")
CAPTURE_PIN_ROW = re.compile(rf"^\s*({NUMBER}) ([v^]) (\S+) \((\S+)\)$")
TIME_ROW = re.compile(rf"^\s*({NUMBER})\s+(data arrival time|data required time)$")
SLACK_ROW = re.compile(rf"^\s*({NUMBER})\s+slack \((MET|VIOLATED)\)$")
HEADER = re.compile(r"^\s*Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description\s*$")
QUIET = re.compile(r"^(-+|\s*|No paths found\.)$")


class ReportError(Exception):
    pass


@dataclass
class Stage:
    instance: str
    cell: str
    delay: float
    wire: float
    fanout: int
    cap: float


@dataclass
class TimingPath:
    startpoint: str = ""
    endpoint: str = ""
    start_clock: str = ""
    end_clock: str = ""
    group: str = ""
    slack: float = 0.0
    launch_latency: float = 0.0
    capture_latency: float = 0.0
    pessimism: float = 0.0
    terms: dict = field(default_factory=dict)
    stages: list = field(default_factory=list)
    start_cell: str = ""
    end_cell: str = ""
    end_pin: str = ""
    latency_rows: int = 0


def parse_paths(lines, where):
    """Paths of an OpenSTA full report; a line that fits no known row stops the reading."""
    paths = []
    path = None
    pending_wire = 0.0
    previous_kind = None
    in_data = False
    for number, line in lines:
        text = line.rstrip("\n")
        if text.startswith("Startpoint: "):
            if path is not None:
                raise ReportError(f"{where}:{number}: a new path starts before the slack of the last")
            path = TimingPath(startpoint=text.split()[1])
            pending_wire, previous_kind, in_data = 0.0, None, True
            continue
        if path is None:
            if not QUIET.match(text):
                raise ReportError(f"{where}:{number}: unparsed line outside a path: {text.strip()}")
            continue
        clocked = re.match(r"^\s+\((.*)\)$", text)
        if clocked:
            owner = re.search(r"clocked by (\S+?)\)?$", clocked.group(1))
            if owner:
                if path.endpoint:
                    path.end_clock = owner.group(1)
                else:
                    path.start_clock = owner.group(1)
            continue
        if text.startswith("Endpoint: "):
            path.endpoint = text.split()[1]
            owner = re.search(r"clocked by (\S+?)\)$", text)
            if owner:
                path.end_clock = owner.group(1)
            continue
        if text.startswith("Startpoint"):
            continue
        if text.startswith("Path Group: "):
            path.group = text[len("Path Group: "):].strip()
            continue
        if text.startswith("Path Type: ") or HEADER.match(text) or QUIET.match(text):
            continue
        match = EDGE_ROW.match(text)
        if match:
            continue
        match = LATENCY_ROW.match(text)
        if match:
            if path.latency_rows == 0:
                path.launch_latency = float(match.group(1))
            else:
                path.capture_latency = float(match.group(1))
            path.latency_rows += 1
            continue
        match = TERM_ROW.match(text)
        if match:
            name = match.group(3)
            path.terms[name] = path.terms.get(name, 0.0) + float(match.group(1))
            if name == "clock reconvergence pessimism":
                path.pessimism = float(match.group(1))
            continue
        match = PIN_ROW.match(text)
        if match and in_data:
            fanout, cap, _, delay, _, _, pin, cell = match.groups()
            delay = float(delay)
            instance = pin.rsplit("/", 1)[0] if "/" in pin else pin
            if fanout is None:
                if previous_kind is None and cell != "out":
                    path.start_cell = cell
                else:
                    pending_wire += delay
                    path.end_cell, path.end_pin = cell, pin
                previous_kind = "input"
            else:
                if not path.stages and cell != "in":
                    path.start_cell = path.start_cell or cell
                path.stages.append(Stage(instance, cell, delay, pending_wire, int(fanout), float(cap)))
                pending_wire = 0.0
                previous_kind = "output"
            continue
        match = TIME_ROW.match(text)
        if match:
            if match.group(2) == "data arrival time":
                path.terms["wire"] = pending_wire + sum(stage.wire for stage in path.stages)
                in_data = False
            continue
        match = CAPTURE_PIN_ROW.match(text)
        if match and not in_data:
            continue
        match = SLACK_ROW.match(text)
        if match:
            path.slack = float(match.group(1))
            if not path.endpoint or not path.group or previous_kind is None:
                raise ReportError(f"{where}:{number}: path to {path.endpoint or '?'} ends without its header or rows")
            paths.append(path)
            path = None
            continue
        raise ReportError(f"{where}:{number}: unparsed line: {text.strip()}")
    if path is not None:
        raise ReportError(f"{where}: the last path has no slack line")
    return paths


def unit_of(name):
    """The core unit that holds an instance or pin, or the interface for a port."""
    if name.startswith("u_core."):
        parts = name.split(".")
        return parts[1] if len(parts) > 2 and parts[1].startswith("u_") else "u_core"
    if name.startswith("u_pad_"):
        return "pad " + re.sub(r"_\d+$", "", name.split(".")[0][len("u_pad_"):])
    if "/" not in name and "." not in name:
        return "port " + re.sub(r"\[\d+\]$", "", name)
    return "top"


def breakdown(path, macros):
    """Where the path's delay goes, in ns."""
    parts = defaultdict(float)
    for index, stage in enumerate(path.stages):
        parts["wire"] += stage.wire
        if stage.cell in macros:
            parts["macro clock-to-output"] += stage.delay
        elif index == 0 and stage.cell != "in" and path.start_cell == stage.cell:
            parts["register clock-to-output"] += stage.delay
        elif stage.cell.startswith("sg13g2_IOPad") or stage.cell == "in":
            parts["pad and port"] += stage.delay
        elif stage.cell.startswith("sg13g2_dlygate"):
            parts["delay cells"] += stage.delay
        elif stage.cell.startswith("sg13g2_buf"):
            parts["buffers"] += stage.delay
        else:
            parts["logic"] += stage.delay
    parts["wire"] += path.terms.get("wire", 0.0) - sum(stage.wire for stage in path.stages)
    skew = path.launch_latency - path.capture_latency - path.pessimism
    if path.latency_rows >= 2:
        parts["clock skew"] = skew
    for term in ("library setup time", "library recovery time", "clock uncertainty", "input external delay",
                 "output external delay"):
        if term in path.terms:
            parts[term.replace("library ", "")] = abs(path.terms[term])
    return dict(parts)


def cause(path, macros):
    parts = breakdown(path, macros)
    logic_cells = sum(1 for stage in path.stages if stage.cell not in macros and stage.cell not in ("in",))
    fanout = max((stage.fanout for stage in path.stages), default=0)
    ranked = sorted(((value, name) for name, value in parts.items()
                     if name not in ("setup time", "recovery time", "clock uncertainty")), reverse=True)
    main = ", ".join(f"{name} {value:.2f}" for value, name in ranked[:3])
    return f"{main}; {logic_cells} cells, fanout up to {fanout}"


def macro_role(path, macros):
    if path.start_cell in macros:
        return "from macro"
    if path.end_cell in macros:
        return "into macro"
    if any(stage.cell in macros for stage in path.stages):
        return "through macro"
    return "-"


def stage_text(stage):
    wire = f" (wire {stage.wire:.2f})" if stage.wire >= 0.05 else ""
    return f"{stage.instance} {stage.cell} {stage.delay:.2f}{wire}"


def session(args, spef):
    environment = dict(os.environ)
    environment.update({
        "CLOCK_CHECK_LEFS": " ".join(str(Path(lef).resolve()) for lef in layout_files.kit_lefs()),
        "CLOCK_CHECK_LIBS": " ".join(str(lib.resolve()) for lib in check_clock.corner_libs(args.corner, args.config_data)),
        "CLOCK_CHECK_DEF": str(Path(args.def_file).resolve()),
        "CLOCK_CHECK_SPEF": str(spef.resolve()) if spef else "",
        "CLOCK_CHECK_RC": str(layout_files.PLATFORM_LEF_DIR.parent / "setRC.tcl"),
        "CLOCK_CHECK_SDC": " ".join(args.mode_data["sdc"]),
        "CLOCK_CHECK_ROOT": str(Path.cwd()),
        "CLASS_KIND": args.kind,
        "CLASS_BELOW": str(args.below),
        "CLASS_WORST": str(max(args.worst, 1)),
        "CLASS_INTERFACES": "1" if args.interfaces else "0",
    })
    scale = "placed" if args.placement else f"x{args.cap_scale:g}"
    log = args.out / f"classes_{args.mode}_{args.corner}_{args.kind}.{scale}.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-no_init", "-exit", str(HERE / "timing_classes.tcl")], env=environment,
                                stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    text = log.read_text(errors="replace")
    if result.returncode or "CLASS_DONE" not in text:
        raise ReportError(f"the timing session failed (exit {result.returncode}); see {log}")
    return log, text.splitlines(keepends=True)


def read_log(log, lines, args):
    macros = {line.split()[1] for line in lines if line.startswith("CLASS_MACRO_CELL ")}
    totals = [line.split()[1:] for line in lines if line.startswith("CLASS_TOTAL ")]
    expected = [line.split()[1:] for line in lines if line.startswith("CLASS_EXPECTED ")]
    if not macros or len(totals) != 1 or len(expected) != 1:
        raise ReportError(f"{log}: the session left no macro list, total or path count")
    marks = [index for index, line in enumerate(lines) if line.strip() in ("CLASS_REPORT_BEGIN", "CLASS_REPORT_END")]
    if len(marks) != 2:
        raise ReportError(f"{log}: the path report is not closed")
    body = [(index + 1, lines[index]) for index in range(marks[0] + 1, marks[1])]
    paths = parse_paths(body, log)
    if len(paths) != int(expected[0][0]):
        raise ReportError(f"{log}: {len(paths)} paths read, {expected[0][0]} expected")
    interfaces = {}
    begin = None
    for index, line in enumerate(lines):
        if line.startswith("INTERFACE_BEGIN "):
            _, name, count, failing = line.split()
            begin = (name, int(count), int(failing), index)
        elif line.startswith("INTERFACE_END ") and begin:
            name, count, failing, start = begin
            found = parse_paths([(number + 1, lines[number]) for number in range(start + 1, index)], log)
            if count and not found:
                raise ReportError(f"{log}: interface {name} has {count} endpoints and no reported path")
            interfaces[name] = (count, failing, min(found, key=lambda path: path.slack) if found else None)
            begin = None
    if args.interfaces and len(interfaces) != 8:
        raise ReportError(f"{log}: {len(interfaces)} of 8 interfaces reported")
    return macros, (float(totals[0][0]), int(totals[0][1])), paths, interfaces


def main():
    parser = argparse.ArgumentParser(description="failing endpoints by start unit, end unit and macro, with the cause of each class")
    parser.add_argument("--config", default="signoff/pdl_chip.toml")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--signoff-dir", type=Path)
    parser.add_argument("--flow-spef", default="build/pdl_chip/6_final.{corner}.spef")
    parser.add_argument("--cap-scale", type=float, default=1.0, help="multiply every extracted capacitance")
    parser.add_argument("--placement", action="store_true",
                        help="a placed DEF, timed with the placement estimate of the wires instead of a SPEF")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--kind", choices=("max", "min"), default="max", help="setup (max) or hold (min)")
    parser.add_argument("--below", type=float, default=0.0, help="class the endpoints whose slack is under this, in ns")
    parser.add_argument("--worst", type=int, default=20, help="list the stages of this many worst paths")
    parser.add_argument("--interfaces", action="store_true",
                        help="also the report port and the bounded crossings and pins")
    parser.add_argument("--out", type=Path, default=Path("build/checks/classes"))
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--from-log", type=Path, help="read the log of an earlier session instead of timing again")
    args = parser.parse_args()

    try:
        args.config_data = check_clock.load_config(args.config)
        args.mode_data = next(entry for entry in args.config_data["mode"] if entry["name"] == args.mode)
        args.out.mkdir(parents=True, exist_ok=True)
        if args.placement or args.from_log:
            if args.placement and args.cap_scale != 1.0:
                raise ReportError("--cap-scale needs extracted parasitics, not --placement")
            spef = None
        else:
            spef = scaled_spef(check_clock.find_spef(args.corner, args, args.config_data), args.cap_scale, args.out)
        if args.from_log:
            log, lines = args.from_log, args.from_log.read_text(errors="replace").splitlines(keepends=True)
        else:
            log, lines = session(args, spef)
        macros, (total, violations), paths, interfaces = read_log(log, lines, args)
        failing = [path for path in paths if path.slack < args.below]
        negative = {path.endpoint for path in paths if path.slack < 0.0}
        if args.below >= 0.0 and len(negative) != violations:
            raise ReportError(f"{len(negative)} failing endpoints read, the timer counts {violations}")
    except (OSError, KeyError, StopIteration, RuntimeError, ReportError, subprocess.TimeoutExpired) as error:
        print(f"timing_classes: cannot run: {error}")
        print("TIMING CLASSES FAIL")
        return 1

    source = f"log {args.from_log}" if args.from_log else "placement estimate" if args.placement else f"parasitics {spef}"
    print(f"{args.mode} {args.corner} {args.kind}, {source}")
    print(f"total negative slack {total:.3f} ns over {violations} endpoints; {len(failing)} endpoints under {args.below:+.3f} ns")

    classes = defaultdict(list)
    for path in failing:
        classes[(unit_of(path.startpoint), unit_of(path.endpoint), macro_role(path, macros))].append(path)
    if classes:
        print()
        print(f"{'start':<22} {'end':<22} {'macro':<13} {'ends':>5} {'worst':>8} {'tns':>9}  cause of the worst path")
        for key, members in sorted(classes.items(), key=lambda item: min(path.slack for path in item[1])):
            worst = min(members, key=lambda path: path.slack)
            tns = sum(min(path.slack, 0.0) for path in members)
            print(f"{key[0]:<22} {key[1]:<22} {key[2]:<13} {len(members):>5} {worst.slack:>+8.3f} {tns:>9.3f}  {cause(worst, macros)}")
    else:
        print(f"no endpoint under {args.below:+.3f} ns")

    if args.worst:
        print()
        print(f"worst {args.worst} paths")
        for rank, path in enumerate(sorted(paths, key=lambda path: path.slack)[:args.worst], 1):
            cells = sum(1 for stage in path.stages if stage.cell != "in")
            largest = sorted(path.stages, key=lambda stage: stage.delay + stage.wire, reverse=True)[:3]
            parts = breakdown(path, macros)
            print(f"{rank:>2} {path.slack:+.3f} {path.group}: {path.startpoint} -> {path.end_pin or path.endpoint}")
            print(f"   {cells} cells, skew {parts.get('clock skew', 0.0):+.3f}, "
                  + ", ".join(f"{name} {value:.3f}" for name, value in sorted(parts.items(), key=lambda item: -item[1])
                              if name != "clock skew" and value >= 0.005))
            print("   largest: " + "; ".join(stage_text(stage) for stage in largest))

    if args.interfaces:
        print()
        print(f"{'interface':<14} {'ends':>5} {'failing':>7} {'worst':>8}  worst path")
        for name, (count, failing_count, path) in interfaces.items():
            if path is None:
                print(f"{name:<14} {count:>5} {failing_count:>7} {'-':>8}  no path")
                continue
            print(f"{name:<14} {count:>5} {failing_count:>7} {path.slack:>+8.3f}  {path.startpoint} -> {path.end_pin or path.endpoint}; "
                  f"{cause(path, macros)}")

    print("TIMING CLASSES DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
