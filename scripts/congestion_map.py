#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402

HERE = Path(__file__).resolve().parent


def read_map(path):
    cells = []
    with open(path) as stream:
        header = stream.readline()
        if not header.startswith("x0,y0,x1,y1"):
            raise SystemExit(f"{path}: not a heat map dump ({header.strip()})")
        for number, line in enumerate(stream, 2):
            fields = line.strip().split(",")
            if len(fields) != 5:
                raise SystemExit(f"{path}:{number}: cannot read '{line.strip()}'")
            cells.append(tuple(float(field) for field in fields))
    if not cells:
        raise SystemExit(f"{path}: the heat map is empty")
    return cells


def summary(cells):
    values = sorted(cell[4] for cell in cells)
    count = len(values)
    return {
        "gcells": count,
        "mean": sum(values) / count,
        "p99": values[int(0.99 * (count - 1))],
        "max": values[-1],
        "over_90": sum(1 for value in values if value > 90.0),
        "over_100": sum(1 for value in values if value > 100.0),
    }


def main():
    parser = argparse.ArgumentParser(description="global-route congestion of a placed or clocked DEF, over the core "
                                                 "and over the region of one unit")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--unit", default="u_core.u_correlator.*", help="pattern of the unit's cell names")
    parser.add_argument("--out", type=Path, default=Path("build/checks/congestion"))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for old in args.out.glob("*"):
        old.unlink()
    environment = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    environment.update({
        "MAP_LEFS": " ".join(str(Path(lef).resolve()) for lef in layout_files.kit_lefs()),
        "MAP_DEF": str(Path(args.def_file).resolve()),
        "MAP_OUT": str(args.out.resolve()),
        "MAP_UNIT": args.unit,
    })
    log = args.out / "congestion_map.log"
    with open(log, "w") as stream:
        result = subprocess.run(["openroad", "-gui", "-no_init", "-exit", str(HERE / "congestion_map.tcl")],
                                env=environment, stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    if result.returncode or "[ERROR" in text:
        print(f"the congestion session failed (exit {result.returncode}); see {log}")
        return 1
    for name in ("routing.csv", "region.txt", "congestion.png", "unit.png", "unit_congestion.png"):
        if not (args.out / name).is_file():
            print(f"the congestion session wrote no {name}; see {log}")
            return 1

    region = {}
    blocked = []
    for line in (args.out / "region.txt").read_text().splitlines():
        key, _, value = line.partition(" ")
        if key == "macro_um":
            blocked.append(tuple(float(number) for number in value.split()))
        else:
            region[key] = value
    x0, y0, x1, y1 = (float(value) for value in region["box_um"].split())

    # gcells over macros and the notch carry no cells and read as full
    def open_gcell(cell):
        return not any(cell[0] < box[2] and cell[2] > box[0] and cell[1] < box[3] and cell[3] > box[1] for box in blocked)
    cells = [cell for cell in read_map(args.out / "routing.csv") if open_gcell(cell)]
    inside = [cell for cell in cells if cell[0] >= x0 and cell[2] <= x1 and cell[1] >= y0 and cell[3] <= y1]
    if not inside:
        print(f"no gcell lies inside the region {region['box_um']}")
        return 1
    overflow = (args.out / "overflow.rpt")
    overflow_edges = overflow.read_text().count("violation type") if overflow.is_file() else 0

    print(f"global-route congestion of {args.def_file}, usage per gcell in percent of the adjusted capacity, "
          f"outside macros and blockages")
    print(f"region of {region['unit']}: {region['cells']} named cells, box {x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um")
    print(f"{'area':<8} {'gcells':>7} {'mean':>6} {'p99':>6} {'max':>6} {'>90%':>6} {'>100%':>6}")
    for name, group in (("core", cells), ("region", inside)):
        figures = summary(group)
        print(f"{name:<8} {figures['gcells']:>7} {figures['mean']:>6.1f} {figures['p99']:>6.1f} {figures['max']:>6.1f} "
              f"{figures['over_90']:>6} {figures['over_100']:>6}")
    print(f"overflow edges {overflow_edges}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
