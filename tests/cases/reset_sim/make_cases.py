#!/usr/bin/env python3
import sys
from pathlib import Path

PORTS = """(
  input  logic       core_clk,
  input  logic       rst_n,
  input  logic       adc_clk,
  input  logic [9:0] adc_a,
  input  logic [9:0] adc_b,
  input  logic [9:0] adc_c,
  output logic       report_clk,
  output logic [7:0] report_data,
  output logic       report_valid,
  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,
  input  logic       scan_en,
  input  logic       test_mode
);"""


def rtl(reset_valid):
    valid_reset = "    if (!rst_n) report_valid <= 1'b0;\n    else " if reset_valid else "    "
    return f"""module pdl_chip {PORTS}

  logic [7:0] count;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) count <= '0;
    else count <= count + 8'd1;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) report_clk <= 1'b0;
    else report_clk <= ~report_clk;
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) report_data <= '0;
    else report_data <= count ^ adc_a[7:0];
  end

  always_ff @(posedge core_clk{' or negedge rst_n' if reset_valid else ''}) begin
{valid_reset}report_valid <= {"count[3]" if reset_valid else "~report_valid"};
  end

  assign spi_miso = 1'b0;
  assign irq = count == 8'hff;

endmodule
"""


def gates(reset_irq):
    reset = "rst_n_core" if reset_irq else "high"
    return f"""module pdl_chip (core_clk, rst_n, adc_clk, adc_a, adc_b, adc_c, report_clk, report_data, report_valid,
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
  sg13g2_IOPadIn u_pad_clk (.pad(core_clk), .p2c(clk));
  sg13g2_IOPadIn u_pad_rst (.pad(rst_n), .p2c(rst_n_core));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_dfrbpq_1 u_toggle (.CLK(clk), .RESET_B(rst_n_core), .D(toggle_n), .Q(toggle));
  sg13g2_inv_1 u_toggle_inv (.A(toggle), .Y(toggle_n));
  sg13g2_dfrbpq_1 u_irq (.CLK(clk), .RESET_B({reset}), .D(irq_next), .Q(irq_core));
  sg13g2_xor2_1 u_irq_next (.A(irq_core), .B(toggle), .X(irq_next));
  sg13g2_IOPadOut30mA u_pad_report_clk (.pad(report_clk), .c2p(toggle));
  sg13g2_IOPadOut30mA u_pad_report_valid (.pad(report_valid), .c2p(low));
  sg13g2_IOPadOut16mA u_pad_spi_miso (.pad(spi_miso), .c2p(low));
  sg13g2_IOPadOut16mA u_pad_irq (.pad(irq), .c2p(irq_core));
""" + "".join(f"  sg13g2_IOPadOut30mA u_pad_report_data_{bit} (.pad(report_data[{bit}]), .c2p(toggle));\n" for bit in range(8)) + "endmodule\n"


def main():
    folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent
    (folder / "chip_rtl.sv").write_text(rtl(True))
    # report_valid toggles in a register that the reset never reaches
    (folder / "unreset_valid_rtl.sv").write_text(rtl(False))
    (folder / "chip_netlist.v").write_text(gates(True))
    # the irq register holds its own state and its reset pin is tied high
    (folder / "unreset_irq_netlist.v").write_text(gates(False))


if __name__ == "__main__":
    main()
