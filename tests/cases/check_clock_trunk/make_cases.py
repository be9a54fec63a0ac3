#!/usr/bin/env python3
import sys
from pathlib import Path

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
"""


def trunk_def(width=400, spacing=420, rule=True, taper=False):
    rules = ["NONDEFAULTRULES 1 ;", "    - clock_trunk_2w2s",
             f"      + LAYER Metal2 WIDTH {width} SPACING {spacing}",
             f"      + LAYER Metal3 WIDTH {width} SPACING {spacing}",
             f"      + LAYER Metal4 WIDTH {width} SPACING {spacing} ;",
             "END NONDEFAULTRULES"]
    components = [("u_pad_core_clk", "sg13g2_IOPadIn", 0, 300000, "E"),
                  ("clkroot", "sg13g2_buf_8", 200000, 300000, "N"),
                  ("clktrunk", "sg13g2_buf_8", 300000, 300000, "N"),
                  ("clkbranch", "sg13g2_buf_8", 400000, 300000, "N"),
                  ("clkleaf_0", "sg13g2_buf_4", 450000, 200000, "N"),
                  ("clkleaf_1", "sg13g2_buf_4", 450000, 400000, "N"),
                  ("reg_0", "sg13g2_dfrbpq_1", 500000, 200000, "N"),
                  ("reg_1", "sg13g2_dfrbpq_1", 500000, 400000, "N"),
                  ("diode_0", "sg13g2_antennanp", 250000, 300000, "N")]
    lines = [HEAD] + rules + [f"COMPONENTS {len(components)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;" for name, master, x, y, orient in components]
    lines += ["END COMPONENTS", "PINS 1 ;", "    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;", "END PINS"]

    def routed(name, connections, points, layer="Metal2"):
        use_rule = f" + NONDEFAULTRULE clock_trunk_2w2s" if rule else ""
        text = [f"    - {name} {connections} + USE CLOCK{use_rule}"]
        first = True
        for (x0, y0), (x1, y1) in points:
            keyword = "+ ROUTED" if first else "NEW"
            tapered = " TAPER" if taper and not first else ""
            text.append(f"      {keyword} {layer}{tapered} ( {x0} {y0} ) ( {x1} {y1} )")
            first = False
        text[-1] += " ;"
        return text

    nets = []
    nets += [f"    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) + USE CLOCK ;"]
    nets += routed("core_clk_core", "( u_pad_core_clk p2c ) ( clkroot A ) ( diode_0 A )",
                   [((180000, 300500), (180000, 301000)), ((180000, 301000), (200500, 301000))])
    nets += routed("clknet_root", "( clkroot X ) ( clktrunk A )", [((203000, 301000), (300500, 301000))])
    nets += routed("clknet_trunk", "( clktrunk X ) ( clkbranch A )", [((303000, 301000), (400500, 301000))])
    nets += ["    - clknet_branch ( clkbranch X ) ( clkleaf_0 A ) ( clkleaf_1 A ) + USE CLOCK",
             "      + ROUTED Metal2 ( 403000 301000 ) ( 403000 200500 )",
             "      NEW Metal2 ( 403000 301000 ) ( 403000 400500 ) ;",
             "    - clknet_leaf_0 ( clkleaf_0 X ) ( reg_0 CLK ) + USE CLOCK ;",
             "    - clknet_leaf_1 ( clkleaf_1 X ) ( reg_1 CLK ) + USE CLOCK ;"]
    lines += [f"NETS 7 ;"] + nets + ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    (folder / "trunk.def").write_text(trunk_def())
    # the rule doubles the width but keeps the minimum spacing
    (folder / "single_spacing.def").write_text(trunk_def(spacing=210))
    # the rule keeps the minimum width
    (folder / "single_width.def").write_text(trunk_def(width=200))
    # the trunk nets carry no rule
    (folder / "no_rule.def").write_text(trunk_def(rule=False))
    # later segments are tapered to the default width
    (folder / "tapered.def").write_text(trunk_def(taper=True))


if __name__ == "__main__":
    main()
