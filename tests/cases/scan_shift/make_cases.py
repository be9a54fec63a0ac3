#!/usr/bin/env python3
import sys
from pathlib import Path

LENGTHS = [5, 5, 6, 5, 6, 5, 5, 6]
HEADER = """module pdl_chip (core_clk, rst_n, adc_clk, adc_a, adc_b, adc_c, report_clk, report_data, report_valid,
    spi_sclk, spi_cs_n, spi_mosi, spi_miso, irq, scan_en, test_mode);
  input core_clk;
  input rst_n;
  input adc_clk;
  input [9:0] adc_a;
  input [9:0] adc_b;
  input [9:0] adc_c;
  output report_clk;
  output [7:0] report_data;
  output report_valid;
  input spi_sclk;
  input spi_cs_n;
  input spi_mosi;
  output spi_miso;
  output irq;
  input scan_en;
  input test_mode;
"""


def chip(fault=None):
    lines = [HEADER]
    for name in ("core_clk", "rst_n", "scan_en", "test_mode"):
        lines.append(f"  sg13g2_IOPadIn u_pad_{name} (.pad({name}), .p2c({name}_core));")
    lines.append("  sg13g2_tielo u_low (.L_LO(low));")
    for name in ("report_clk", "report_valid", "spi_miso", "irq"):
        lines.append(f"  sg13g2_IOPadOut16mA u_pad_{name} (.pad({name}), .c2p(low));")
    for chain, length in enumerate(LENGTHS):
        port = f"adc_a[{chain}]" if chain < 4 else f"adc_c[{chain - 4}]"
        lines.append(f"  sg13g2_IOPadIn u_pad_scan_in_{chain} (.pad({port}), .p2c(scan_in_{chain}));")
        previous = f"scan_in_{chain}"
        for position in range(length):
            flop = f"u_core_chain{chain}_reg_{position}"
            scan_data = previous
            if chain == 3 and position == 2:
                # a hold buffer on the scan path
                lines.append(f"  sg13g2_dlygate4sd3_1 u_hold_{chain}_{position} (.A({previous}), .X(hold_{chain}_{position}));")
                scan_data = f"hold_{chain}_{position}"
            if chain == 5 and position == 3:
                lines.append(f"  sg13g2_inv_1 u_inv_a_{chain} (.A({previous}), .Y(inv_a_{chain}));")
                lines.append(f"  sg13g2_inv_1 u_inv_b_{chain} (.A(inv_a_{chain}), .Y(inv_b_{chain}));")
                scan_data = f"inv_b_{chain}"
            enable = "scan_en_core"
            if fault == "enable" and chain == 2 and position == 3:
                enable = "low"
            if fault == "break" and chain == 6 and position == 2:
                scan_data = "low"
            lines.append(f"  sg13g2_sdfrbpq_1 {flop} (.CLK(core_clk_core), .RESET_B(rst_n_core), .D(low), "
                         f".SCD({scan_data}), .SCE({enable}), .Q(q_{chain}_{position}));")
            previous = f"q_{chain}_{position}"
        lines.append(f"  sg13g2_buf_1 u_core_u_scan_tap_{chain}_u_tap (.A({previous}), .X(scan_out_{chain}));")
        lines.append(f"  sg13g2_mux2_1 u_test_mux_{chain} (.A0(low), .A1(scan_out_{chain}), .S(test_mode_core), .X(report_core_{chain}));")
        lines.append(f"  sg13g2_IOPadOut30mA u_pad_report_data_{chain} (.pad(report_data[{chain}]), .c2p(report_core_{chain}));")
    lines.append("endmodule\n")
    return "\n".join(lines)


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    (folder / "chains.v").write_text(chip())
    # one flop of chain 2 has its scan enable tied low, so the chain cannot shift
    (folder / "dead_enable.v").write_text(chip("enable"))
    # chain 6 is cut after its second flop
    (folder / "broken_chain.v").write_text(chip("break"))


if __name__ == "__main__":
    main()
