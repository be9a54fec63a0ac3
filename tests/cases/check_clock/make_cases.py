#!/usr/bin/env python3
import sys
from pathlib import Path

HERE = "tests/cases/check_clock"
CELLS = [("clkroot", "sg13g2_buf_8", 100000, 100000), ("clkbuf_a", "sg13g2_buf_4", 150000, 60000),
         ("clkbuf_b", "sg13g2_buf_4", 150000, 140000)] + \
        [(f"reg_{index}", "sg13g2_dfrbpq_1", 200000, 40000 + index * 40000) for index in range(4)]
NETS = [("core_clk", ("PIN", "core_clk"), [("clkroot", "A")]),
        ("clknet_root", ("clkroot", "X"), [("clkbuf_a", "A"), ("clkbuf_b", "A")]),
        ("clknet_a", ("clkbuf_a", "X"), [("reg_0", "CLK"), ("reg_1", "CLK")]),
        ("clknet_b", ("clkbuf_b", "X"), [("reg_2", "CLK"), ("reg_3", "CLK")])]


def tree_def():
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN clock_case ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 300000 300000 ) ;", f"COMPONENTS {len(CELLS)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in CELLS]
    lines += ["END COMPONENTS", "PINS 1 ;", "    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK", "      + PLACED ( 0 100000 ) N ;",
              "END PINS", f"NETS {len(NETS)} ;"]
    for name, driver, loads in NETS:
        pins = " ".join(f"( {instance} {pin} )" for instance, pin in [driver, *loads])
        lines.append(f"    - {name} {pins} + USE CLOCK ;")
    lines += ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def spef(slow_net=None, ohms=3000.0, farads=0.3):
    lines = ['*SPEF "IEEE 1481-1998"', '*DESIGN "clock_case"', '*DATE "0"', '*VENDOR "0"', '*PROGRAM "0"', '*VERSION "0"',
             '*DESIGN_FLOW "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 NS", "*C_UNIT 1 PF",
             "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS", "core_clk I", ""]
    for name, driver, loads in NETS:
        resistance, capacitance = (ohms, farads) if name == slow_net else (20.0, 0.004)
        node = lambda pin: pin[1] if pin[0] == "PIN" else f"{pin[0]}:{pin[1]}"
        lines += [f"*D_NET {name} {capacitance * (len(loads) + 1):.4f}", "*CONN",
                  f"*P {node(driver)} I" if driver[0] == "PIN" else f"*I {node(driver)} O"]
        lines += [f"*I {node(load)} I" for load in loads]
        lines.append("*CAP")
        lines += [f"{index + 1} {node(pin)} {capacitance:.4f}" for index, pin in enumerate([driver, *loads])]
        lines.append("*RES")
        lines += [f"{index + 1} {node(driver)} {node(load)} {resistance:.1f}" for index, load in enumerate(loads)]
        lines += ["*END", ""]
    return "\n".join(lines)


def sdc(limit):
    return "\n".join(["create_clock -name core_clk -period 8.695 [get_ports core_clk]",
                      "set_input_transition 0.1 [get_ports core_clk]",
                      f"set_max_transition {limit} -clock_path [get_clocks core_clk]", ""])


def config(name, constraints):
    return "\n".join(["[files]", f'def = "{HERE}/tree.def"', "", "[[mode]]", 'name = "func"', f'sdc = ["{HERE}/{constraints}"]', "",
                      "[[corner]]", 'name = "slow_1p08V_125C"', "", "[[corner]]", 'name = "fast_1p32V_m40C"', ""])


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    (folder / "tree.def").write_text(tree_def())
    (folder / "balanced.spef").write_text(spef())
    # branch b behind 3 kohm and 0.3 pF per load arrives far later than branch a
    (folder / "late_branch.spef").write_text(spef("clknet_b"))
    # 10 kohm and 0.6 pF per load put branch b beyond the insertion limit
    (folder / "slow_branch.spef").write_text(spef("clknet_b", 10000.0, 0.6))
    (folder / "clock.sdc").write_text(sdc(0.5))
    # a limit that no buffer of the tree meets
    (folder / "tight_slew.sdc").write_text(sdc(0.01))
    (folder / "clock.toml").write_text(config("clock", "clock.sdc"))
    (folder / "tight_slew.toml").write_text(config("tight_slew", "tight_slew.sdc"))


if __name__ == "__main__":
    main()
