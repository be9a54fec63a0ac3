#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402
import netlist  # noqa: E402
from scan_shift import PORTS, physical_stubs  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = layout_files.KIT
CONTROL = ["report_valid", "report_clk", "irq", "spi_miso", "report_data"]


def bench(reset_ns, after_cycles):
    watched = ", ".join(CONTROL)
    return f"""`timescale 1ns/1ps
module reset_sim_tb;
{PORTS}
  pdl_chip dut (.*);

  always #4.3475 core_clk = ~core_clk;
  always #5.0 adc_clk = ~adc_clk;

  int unknown = 0;
  int samples = 0;

  task automatic look(string phase);
    samples++;
    if ($isunknown({{{watched}}})) begin
      unknown++;
      if (unknown <= 10)
        $display("%s at %0t ns: report_valid %b report_clk %b irq %b spi_miso %b report_data %b", phase, $time,
                 report_valid, report_clk, irq, spi_miso, report_data);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    adc_a = '0;
    adc_b = '0;
    adc_c = '0;
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    #100;
    while ($time < {reset_ns}) begin
      @(negedge core_clk);
      look("in reset");
    end
    rst_n = 1'b1;
    repeat ({after_cycles}) begin
      @(negedge core_clk);
      look("after reset");
    end
    if (unknown == 0) $display("RESET PASS: no control output unknown in %0d samples", samples);
    else $error("RESET FAIL: a control output is unknown in %0d of %0d samples", unknown, samples);
    $finish;
  end
endmodule
"""


def model_files(memories=None):
    files = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    sram = KIT / "sg13g2_sram" / "verilog"
    if memories is None:
        memories = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
                    "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x16_c2_bm_bist"]
    if memories:
        files += [sram / f"{name}.v" for name in memories]
        files += sorted(sram.glob("RM_IHPSG13_*_core_behavioral*.v"))
    return files


def main():
    parser = argparse.ArgumentParser(description="four-state reset simulation: no control output unknown after reset")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", type=Path, help="design.json, for the RTL")
    source.add_argument("--rtl", type=Path, nargs="+", help="RTL files in order")
    source.add_argument("--netlist", type=Path, help="synthesized or final netlist")
    parser.add_argument("--reset-ns", type=int, default=200, help="end of the reset pulse in ns")
    parser.add_argument("--after", type=int, default=64, help="core cycles watched after reset")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=Path("build/checks/reset_sim"))
    args = parser.parse_args()

    try:
        defines, includes = [], []
        if args.design:
            design = json.loads(args.design.read_text())
            if design.get("top") != "pdl_chip":
                raise ValueError(f"{args.design}: top is {design.get('top')}, not pdl_chip")
            sources = [Path(name) for name in design["files"]]
            includes = [Path(name) for name in design.get("inc") or []]
            defines = list(design.get("defines") or [])
            models = model_files()
        elif args.rtl:
            sources, models = args.rtl, model_files()
        else:
            sources = [args.netlist]
            modules = netlist.read(args.netlist)
            if "pdl_chip" not in modules:
                raise ValueError(f"{args.netlist}: no module pdl_chip")
            used = sorted({cell for cell, _ in modules["pdl_chip"].instances.values() if cell.startswith("RM_IHPSG13_")})
            models = model_files(used)
            args.out.mkdir(parents=True, exist_ok=True)
            models += physical_stubs(modules["pdl_chip"], [*models, *(path for path in sources)], args.out)
        missing = [str(path) for path in sources if not path.is_file()]
        if missing:
            raise FileNotFoundError(f"no such file {missing[0]}")
    except (OSError, ValueError, KeyError, json.JSONDecodeError, netlist.NetlistError) as error:
        print(f"reset_sim: cannot run: {error}")
        print("RESET FAIL")
        return 1

    args.out.mkdir(parents=True, exist_ok=True)
    tb = args.out / "reset_sim_tb.sv"
    tb.write_text(bench(args.reset_ns, args.after))
    lines = [f"+incdir+{path.resolve()}" for path in includes]
    lines += [f"+define+{name}" if isinstance(name, str) else f"+define+{name[0]}={name[1]}" for name in defines]
    lines += [str(path.resolve()) for path in [*models, *sources, tb]]
    files = args.out / "reset_sim.f"
    files.write_text("\n".join(lines) + "\n")
    log = args.out / "reset_sim.log"
    with open(log, "w") as stream:
        result = subprocess.run([str(ROOT / "tools" / "sim_reset.sh"), str(files), "reset_sim_tb", str(args.seed)],
                                stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    print("\n".join(line for line in text.splitlines() if "reset" in line.lower())[-3000:])
    if result.returncode or "RESET PASS" not in text:
        print(f"RESET FAIL: the simulation did not pass (exit {result.returncode}); see {log}")
        return 1
    print("RESET PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
