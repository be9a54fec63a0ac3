#!/usr/bin/env python3
import sys
from pathlib import Path

# an L of 16 rows: the lower 8 are 480 um long, the upper 8 stop at 240 um, so the notch is in the northeast;
# islands sit southwest, southeast and northwest, and with a handful of ordinary cells the spare share is far
# above the chip's band, so the cases pass their own
SITE_X, SITE_Y = 480, 3780
ROWS, LOWER_ROWS = 16, 8
ROW_X, ROW_Y = 10000, 10000
ISLAND_WIDTH = 75
SITES = {"sg13g2_inv_1": 3, "sg13g2_nand2_1": 4, "sg13g2_nor2_1": 4, "sg13g2_a21oi_1": 5, "sg13g2_o21ai_1": 5,
         "sg13g2_xor2_1": 8, "sg13g2_mux2_1": 10, "sg13g2_buf_1": 4, "sg13g2_sdfrbpq_1": 35, "sg13g2_slgcp_1": 17,
         "sg13g2_tielo": 4}
GATES = [("sg13g2_inv_1", ["A"]), ("sg13g2_nand2_1", ["A", "B"]), ("sg13g2_nor2_1", ["A", "B"]),
         ("sg13g2_a21oi_1", ["A1", "A2", "B1"]), ("sg13g2_o21ai_1", ["A1", "A2", "B1"]), ("sg13g2_xor2_1", ["A", "B"]),
         ("sg13g2_mux2_1", ["A0", "A1", "S"]), ("sg13g2_buf_1", ["A"]),
         ("sg13g2_sdfrbpq_1", ["CLK", "D", "RESET_B", "SCD", "SCE"]), ("sg13g2_sdfrbpq_1", ["CLK", "D", "RESET_B", "SCD", "SCE"]),
         ("sg13g2_slgcp_1", ["GATE", "SCE", "CLK"])]
ISLANDS = {1: (200, 2), 2: (780, 2), 3: (200, 12)}
PORTS = [("clk", "INPUT"), ("rst_n", "INPUT"), ("scan_in", "INPUT"), ("data_out", "OUTPUT")]


def good():
    components, nets = [], {}
    for island, (column, row) in ISLANDS.items():
        prefix = f"spare_{island:03d}"
        cells = [(f"{prefix}_cell{index:02d}", master, inputs) for index, (master, inputs) in enumerate(GATES)]
        loads = [(name, pin) for name, _, inputs in cells for pin in inputs]
        ties = [(f"{prefix}_tie{index}", "sg13g2_tielo", []) for index in range((len(loads) + 7) // 8)]
        x, y = column, row
        for name, master, _ in cells + ties:
            if x + SITES[master] > column + ISLAND_WIDTH:
                x, y = column, y + 1
            components.append([name, master, x, y, "FIXED"])
            x += SITES[master]
        for index, (tie, _, _) in enumerate(ties):
            nets[f"{prefix}_low{index}"] = [(tie, "L_LO")] + loads[8 * index:8 * index + 8]

    ordinary = [("u_reg_0", "sg13g2_sdfrbpq_1", 500), ("u_reg_1", "sg13g2_sdfrbpq_1", 540), ("u_nand_0", "sg13g2_nand2_1", 580),
                ("u_inv_0", "sg13g2_inv_1", 590), ("u_buf_0", "sg13g2_buf_4", 600), ("u_tie_0", "sg13g2_tielo", 610),
                ("fill_0", "sg13g2_fill_2", 620), ("decap_0", "sg13g2_decap_4", 630)]
    components += [[name, master, column, 5, "PLACED"] for name, master, column in ordinary]
    nets.update({
        "clk": [("PIN", "clk"), ("u_reg_0", "CLK"), ("u_reg_1", "CLK")],
        "rst_n": [("PIN", "rst_n"), ("u_reg_0", "RESET_B"), ("u_reg_1", "RESET_B")],
        "scan_in": [("PIN", "scan_in"), ("u_reg_0", "SCD")],
        "q0": [("u_reg_0", "Q"), ("u_reg_1", "SCD"), ("u_nand_0", "A")],
        "q1": [("u_reg_1", "Q"), ("u_nand_0", "B")],
        "nand_y": [("u_nand_0", "Y"), ("u_inv_0", "A")],
        "inv_y": [("u_inv_0", "Y"), ("u_buf_0", "A")],
        "data_out": [("u_buf_0", "X"), ("PIN", "data_out")],
        "tie_low": [("u_tie_0", "L_LO"), ("u_reg_0", "D"), ("u_reg_0", "SCE"), ("u_reg_1", "D"), ("u_reg_1", "SCE")],
    })
    return components, nets


def write_def(path, components, nets, cut=False):
    lines = ["# written by hand for check_spares, through make_cases.py", "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;',
             'BUSBITCHARS "[]" ;', "DESIGN spares_case ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 500000 90000 ) ;"]
    for row in range(ROWS):
        sites = 1000 if row < LOWER_ROWS else 500
        lines.append(f"ROW ROW_{row} CoreSite {ROW_X} {ROW_Y + row * SITE_Y} {'N' if row % 2 == 0 else 'FS'} DO {sites} BY 1 STEP {SITE_X} 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, column, row, status in components:
        orient = "N" if row % 2 == 0 else "FS"
        lines.append(f"    - {name} {master} + {status} ( {ROW_X + column * SITE_X} {ROW_Y + row * SITE_Y} ) {orient} ;")
    lines += ["END COMPONENTS", f"PINS {len(PORTS)} ;"]
    lines += [f"    - {name} + NET {name} + DIRECTION {direction} + USE SIGNAL ;" for name, direction in PORTS]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    for name, connections in nets.items():
        lines.append(f"    - {name} " + " ".join(f"( {instance} {pin} )" for instance, pin in connections) + " + USE SIGNAL ;")
    lines += ["END NETS", "END DESIGN", ""]
    text = "\n".join(lines)
    path.write_text(text[:len(text) // 2] if cut else text)


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    components, nets = good()
    write_def(folder / "good.def", components, nets)
    write_def(folder / "cut_short.def", components, nets, cut=True)

    # the southeast island is gone, so the east end of the lower rows is far from the rest
    kept = [entry for entry in components if not entry[0].startswith("spare_002_")]
    write_def(folder / "island_removed.def", kept, {name: net for name, net in nets.items() if not name.startswith("spare_002_")})

    # the B input of the first NAND2 of island 1 is on no net
    untied = {name: [pin for pin in net if pin != ("spare_001_cell01", "B")] for name, net in nets.items()}
    write_def(folder / "untied_input.def", components, untied)

    # the NOR2 of island 3 takes its A input from a tie cell of island 1
    elsewhere = {name: [pin for pin in net if pin != ("spare_003_cell02", "A")] for name, net in nets.items()}
    elsewhere["spare_001_low3"].append(("spare_003_cell02", "A"))
    write_def(folder / "tied_elsewhere.def", components, elsewhere)

    # a spare flop of island 2 drives the scan input of an ordinary flop
    chained = {name: [pin for pin in net if pin != ("u_reg_1", "SCD")] for name, net in nets.items()}
    chained["scan_spare"] = [("spare_002_cell08", "Q"), ("u_reg_1", "SCD")]
    write_def(folder / "spare_in_chain.def", components, chained)

    # the XOR2 of island 1 was left movable
    loose = [[*entry[:4], "PLACED"] if entry[0] == "spare_001_cell05" else entry for entry in components]
    write_def(folder / "not_fixed.def", loose, nets)

    # island 3 has no MUX2, and its three ties lose those loads
    no_mux = [entry for entry in components if entry[0] != "spare_003_cell06"]
    write_def(folder / "missing_kind.def", no_mux,
              {name: [pin for pin in net if pin[0] != "spare_003_cell06"] for name, net in nets.items()})

    # the first tie of island 1 takes a ninth load from the last one
    overloaded = {name: list(net) for name, net in nets.items()}
    moved = overloaded["spare_001_low3"].pop()
    overloaded["spare_001_low0"].append(moved)
    write_def(folder / "overloaded_tie.def", components, overloaded)

    # an ECO takes the NAND2 of island 1 in place of u_nand_0, with its inputs moved from the tie net to q0 and q1
    # and its output driving the inverter on a new net
    used = {name: [pin for pin in net if pin[0] != "spare_001_cell01"] for name, net in nets.items()}
    used["q0"].append(("spare_001_cell01", "A"))
    used["q1"].append(("spare_001_cell01", "B"))
    used["nand_y"].remove(("u_inv_0", "A"))
    used["eco_y"] = [("spare_001_cell01", "Y"), ("u_inv_0", "A")]
    write_def(folder / "used_spare.def", components, used)

    # the same change with input B left on the tie net
    half = {name: list(net) for name, net in used.items()}
    half["q1"].remove(("spare_001_cell01", "B"))
    half["spare_001_low0"].append(("spare_001_cell01", "B"))
    write_def(folder / "used_tied_input.def", components, half)

    # the same change with input B on no net
    open_input = {name: list(net) for name, net in used.items()}
    open_input["q1"].remove(("spare_001_cell01", "B"))
    write_def(folder / "used_open_input.def", components, open_input)

    # every cell of island 2 takes its inputs from q1, so the island has nothing left and no longer counts
    # for the distance
    used_up = {name: [pin for pin in net if not pin[0].startswith("spare_002_cell")] for name, net in nets.items()}
    used_up["q1"] += [(f"spare_002_cell{index:02d}", pin) for index, (_, inputs) in enumerate(GATES) for pin in inputs]
    write_def(folder / "island_used_up.def", components, used_up)


if __name__ == "__main__":
    main()
