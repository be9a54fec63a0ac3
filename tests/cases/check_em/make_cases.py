#!/usr/bin/env python3
import sys
from pathlib import Path

VIAS = [
    ("v12", "Metal1 Via1 Metal2", 190, 220, (1, 4), "50 125 5 50"),
    ("v23", "Metal2 Via2 Metal3", 190, 220, (1, 4), "5 50 50 5"),
    ("v34", "Metal3 Via3 Metal4", 190, 220, (1, 4), "50 5 5 50"),
    ("v45", "Metal4 Via4 Metal5", 190, 220, (1, 4), "5 50 50 5"),
    ("v56", "Metal5 TopVia1 TopMetal1", 420, 420, (1, 2), "100 100 610 420"),
    ("v67", "TopMetal1 TopVia2 TopMetal2", 900, 1060, (2, 2), "500 500 500 500"),
]
STACK = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]


def grid_def():
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN em_case ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 200000 200000 ) ;", f"VIAS {len(VIAS)} ;"]
    for name, layers, cut, spacing, (rows, columns), enclosure in VIAS:
        lines.append(f"    - {name} + VIARULE {name}_rule + CUTSIZE {cut} {cut} + LAYERS {layers} + CUTSPACING {spacing} {spacing} "
                     f"+ ENCLOSURE {enclosure} + ROWCOL {rows} {columns} ;")
    lines += ["END VIAS", "SPECIALNETS 2 ;"]
    for net, offset in (("VDD", 0), ("VSS", 20000)):
        ring = 10000 + offset
        rail = 50000 + offset
        lines.append(f"    - {net} ( * {net} ) + USE {'POWER' if net == 'VDD' else 'GROUND'}")
        lines.append(f"      + ROUTED TopMetal2 5000 + SHAPE RING ( {ring} {ring} ) ( 190000 {ring} )")
        lines.append(f"      NEW TopMetal1 5000 + SHAPE RING ( {ring} {ring} ) ( {ring} 190000 )")
        lines.append(f"      NEW TopMetal1 0 + SHAPE RING ( {ring} {ring} ) v67")
        lines.append(f"      NEW Metal1 440 + SHAPE FOLLOWPIN ( {ring} {rail} ) ( 190000 {rail} )")
        for name, layers, *_ in VIAS[:-1]:
            lines.append(f"      NEW {layers.split()[0]} 0 + SHAPE STRIPE ( {ring} {rail} ) {name}")
        lines[-1] += " ;"
    lines += ["END SPECIALNETS", "END DESIGN", ""]
    return "\n".join(lines)


def currents(net, ring_amps, via_amps, rail_amps, garble=False):
    offset = 0 if net == "VDD" else 20
    ring, rail = 10 + offset, 50 + offset
    rows = ["Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"]
    rows.append(f"TopMetal2,{ring:.4f},{ring:.4f},TopMetal2,100.0000,{ring:.4f},{ring_amps:.3e}")
    rows.append(f"TopMetal2,100.0000,{ring:.4f},TopMetal2,190.0000,{ring:.4f},{ring_amps / 2:.3e}")
    rows.append(f"TopMetal1,{ring:.4f},{ring:.4f},TopMetal2,{ring:.4f},{ring:.4f},{ring_amps:.3e}")
    rows.append(f"TopMetal1,{ring:.4f},{ring:.4f},TopMetal1,{ring:.4f},{rail:.4f},{ring_amps:.3e}")
    for lower, upper in zip(STACK, STACK[1:]):
        rows.append(f"{lower},{ring:.4f},{rail:.4f},{upper},{ring:.4f},{rail:.4f},{via_amps:.3e}")
    rows.append(f"Metal1,{ring:.4f},{rail:.4f},Metal1,100.0000,{rail:.4f},{rail_amps:.3e}")
    rows.append(f"Metal1,100.0000,{rail:.4f},Metal1,190.0000,{rail:.4f},{rail_amps / 2:.3e}")
    if garble:
        rows.insert(3, "TopMetal1,10.0000,ten,TopMetal1,10.0000,50.0000,1.0e-3")
    return "\n".join(rows) + "\n"


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    (folder / "grid.def").write_text(grid_def())
    cases = {
        # ring 10 mA of 80, vias 0.5 mA of 1.6, rail 0.1 mA of 0.44
        "good": (10e-3, 0.5e-3, 0.1e-4),
        # the rings and their corner via carry 60 mA, 75 mA at the peak factor, well over 60% of the LEF limit
        "ring_over": (60e-3, 0.5e-3, 0.1e-4),
        # the via stack carries 0.9 mA, 70% of four Via1 cuts at the peak factor
        "via_over": (10e-3, 0.9e-3, 0.1e-4),
    }
    for name, values in cases.items():
        (folder / name).mkdir(exist_ok=True)
        for net in ("VDD", "VSS"):
            (folder / name / f"{net}.current.csv").write_text(currents(net, *values))
    (folder / "garbled").mkdir(exist_ok=True)
    (folder / "garbled" / "VDD.current.csv").write_text(currents("VDD", *cases["good"], garble=True))
    (folder / "garbled" / "VSS.current.csv").write_text(currents("VSS", *cases["good"]))
    # VSS.current.csv is missing
    (folder / "missing").mkdir(exist_ok=True)
    (folder / "missing" / "VDD.current.csv").write_text(currents("VDD", *cases["good"]))


if __name__ == "__main__":
    main()
