#!/usr/bin/env python3
import sys
from pathlib import Path

# core box 600 x 604.8 um from 160 rows of CoreSite (0.48 x 3.78 um), so the L is 322,560 um2;
# one 512x64 macro (150,102 um2) and 2,400 cells of 7.26 um2 give 51.9%
ROWS = 160
SITES = 1250
CELL = "sg13g2_nand2_1"
MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


def chip_def(cells, fill=400):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN utilization_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 800000 800000 ) ;"]
    for row in range(ROWS):
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"ROW ROW_{row} CoreSite 100000 {100000 + row * 3780} {orient} DO {SITES} BY 1 STEP 480 0 ;")
    components = [f"    - u_sram {MACRO} + FIXED ( 110000 110000 ) N ;"]
    components += [f"    - u_cell_{index} {CELL} + PLACED ( {300000 + (index % 200) * 1920} {300000 + (index // 200) * 3780} ) N ;"
                   for index in range(cells)]
    components += [f"    - FILLER_{index} sg13g2_fill_8 + PLACED ( {100000 + (index % 50) * 3840} {700000 - (index // 50) * 3780} ) N ;"
                   for index in range(fill)]
    lines += [f"COMPONENTS {len(components)} ;"] + components + ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    (folder / "within_band.def").write_text(chip_def(2400))
    # 9,000 cells give 66.8%
    (folder / "over_band.def").write_text(chip_def(9000))
    # a DEF cut short before its end
    text = chip_def(2400)
    (folder / "cut_short.def").write_text(text[: len(text) // 2])


if __name__ == "__main__":
    main()
