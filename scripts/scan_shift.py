#!/usr/bin/env python3
import argparse
import random
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_files  # noqa: E402
import netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
KIT = layout_files.KIT
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
SCAN_INS = [f"adc_a[{bit}]" for bit in range(4)] + [f"adc_c[{bit}]" for bit in range(4)]
SCAN_OUTS = [f"report_data[{bit}]" for bit in range(8)]
PORTS = """  logic       core_clk = 1'b0;
  logic       rst_n;
  logic       adc_clk = 1'b0;
  logic [9:0] adc_a;
  logic [9:0] adc_b;
  logic [9:0] adc_c;
  wire        report_clk;
  wire  [7:0] report_data;
  wire        report_valid;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  wire        spi_miso;
  wire        irq;
  logic       scan_en;
  logic       test_mode;
"""


def passes_through(cell, pin):
    """The output pin and its inversion, for cells that a scan path may cross."""
    if cell.startswith(("sg13g2_buf_", "sg13g2_dlygate", "sg13g2_clkbuf")) and pin == "A":
        return "X", False
    if cell.startswith("sg13g2_inv_") and pin == "A":
        return "Y", True
    if cell.startswith("sg13g2_IOPadIn") and pin == "pad":
        return "p2c", False
    return None


def trace(module, nets, start, tap_pattern):
    """Scan flops from a scan-in net to the tap buffer, with the inversion along the way."""
    outputs = {}
    for instance, (cell, connections) in module.instances.items():
        outputs[instance] = {pin: nets.find(bits[0]) for pin, bits in connections.items() if len(bits) == 1 and pin in OUTPUT_PINS}
    flops, inverted, net, seen = [], False, nets.find(start), set()
    while True:
        found, frontier = [], [(net, inverted)]
        while frontier:
            current, parity = frontier.pop()
            if current in seen:
                raise netlist.NetlistError(f"scan path from {start} loops at {current}")
            seen.add(current)
            for instance, pin in nets.sinks.get(current, []):
                cell = module.instances[instance][0]
                if re.search(tap_pattern, instance) and pin == "A":
                    found.append(("tap", instance, parity))
                elif cell.startswith("sg13g2_sdf") and pin == "SCD":
                    found.append(("flop", instance, parity))
                else:
                    through = passes_through(cell, pin)
                    if through and through[0] in outputs[instance]:
                        frontier.append((outputs[instance][through[0]], parity ^ through[1]))
        if len(found) != 1:
            where = flops[-1] if flops else start
            raise netlist.NetlistError(f"scan path from {start} reaches {len(found)} scan inputs or taps after {where}: "
                                       + ", ".join(item[1] for item in found[:4]))
        kind, instance, inverted = found[0]
        if kind == "tap":
            return flops, inverted, instance
        flops.append(instance)
        pins = outputs[instance]
        if "Q" in pins:
            net = pins["Q"]
        elif "Q_N" in pins:
            net, inverted = pins["Q_N"], not inverted
        else:
            raise netlist.NetlistError(f"scan flop {instance} drives nothing")


def bench(lengths, inversions, seed, period):
    rng = random.Random(seed)
    cycles = max(lengths) + 48
    patterns = ["".join(rng.choice("01") for _ in range(cycles)) for _ in lengths]
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", PORTS,
             "  pdl_chip dut (.*);", "",
             f"  localparam int CYCLES = {cycles};",
             f"  localparam real HALF = {period / 2};",
             f"  int length [8] = '{{{', '.join(str(length) for length in lengths)}}};",
             f"  bit invert [8] = '{{{', '.join(str(int(flag)) for flag in inversions)}}};"]
    for chain, pattern in enumerate(patterns):
        lines.append(f"  bit [CYCLES-1:0] pattern_{chain} = {cycles}'b{pattern[::-1]};")
    lines += ["", "  function automatic bit pattern_bit(int chain, int cycle);",
              "    case (chain)"]
    lines += [f"      {chain}: return pattern_{chain}[cycle];" for chain in range(8)]
    lines += ["    endcase", "    return 1'b0;", "  endfunction", "",
              "  always #(HALF) core_clk = ~core_clk;", "",
              "  int errors = 0;", "",
              "  initial begin",
              "    rst_n = 1'b1;",
              "    adc_a = '0;",
              "    adc_b = '0;",
              "    adc_c = '0;",
              "    spi_sclk = 1'b0;",
              "    spi_cs_n = 1'b0;",
              "    spi_mosi = 1'b0;",
              "    test_mode = 1'b1;",
              "    scan_en = 1'b1;",
              "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
              "      @(negedge core_clk);",
              "      if (cycle > 0) begin",
              "        for (int chain = 0; chain < 8; chain++) begin",
              "          automatic logic seen = report_data[chain];",
              "          automatic int shifted = cycle - length[chain];",
              "          if (shifted >= 0 && seen !== (pattern_bit(chain, shifted) ^ invert[chain])) begin",
              "            errors++;",
              "            if (errors <= 10)",
              "              $display(\"chain %0d: cycle %0d gives %b where %0d cycles of shift expect %b\", chain, cycle, seen,",
              "                       length[chain], pattern_bit(chain, shifted) ^ invert[chain]);",
              "          end",
              "        end",
              "      end",
              "      for (int chain = 0; chain < 4; chain++) adc_a[chain] = pattern_bit(chain, cycle);",
              "      for (int chain = 0; chain < 4; chain++) adc_c[chain] = pattern_bit(chain + 4, cycle);",
              "    end",
              "    if (errors == 0) $display(\"SCAN PASS: eight chains shift their length exactly\");",
              "    else $error(\"SCAN FAIL: %0d mismatches\", errors);",
              "    $finish;",
              "  end",
              "endmodule", ""]
    return "\n".join(lines)


def model_files(module):
    cells = {cell for cell, _ in module.instances.values()}
    files = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v", KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
             KIT / "sg13g2_io" / "verilog" / "sg13g2_io.v"]
    memories = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13_"))
    if memories:
        sram = KIT / "sg13g2_sram" / "verilog"
        files += [sram / f"{name}.v" for name in memories]
        files += sorted(sram.glob("RM_IHPSG13_*_core_behavioral*.v"))
    return files


def physical_stubs(module, models, folder):
    """Empty modules for cells with no model, such as bond pads, so that their instances elaborate."""
    known = set()
    for path in models:
        known |= set(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(errors="replace"), re.M))
    pins = {}
    for cell, connections in module.instances.values():
        if cell not in known:
            pins.setdefault(cell, set()).update(connections)
    if not pins:
        return []
    path = folder / "physical_stubs.v"
    path.write_text("".join(f"module {cell} ({', '.join(sorted(names))});\n" + "".join(f"  inout {name};\n" for name in sorted(names))
                            + "endmodule\n" for cell, names in sorted(pins.items())))
    return [path]


def write_verilog_from_def(def_file, lefs, folder):
    script = folder / "def_to_verilog.tcl"
    target = folder / "from_def.v"
    script.write_text("".join(f"read_lef {lef}\n" for lef in lefs) + f"read_def {def_file}\nwrite_verilog {target}\n")
    result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    if result.returncode or not target.is_file():
        raise netlist.NetlistError(f"openroad could not write a netlist from {def_file}: {result.stdout[-400:]}{result.stderr[-400:]}")
    return target


def main():
    parser = argparse.ArgumentParser(description="scan shift through every chain of the stitched netlist")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", type=Path, help="flat Verilog netlist with the chains stitched")
    source.add_argument("--def", dest="def_file", type=Path, help="DEF with the chains stitched")
    parser.add_argument("--lef", type=Path, action="append", help="LEF files for --def (default: the kit's)")
    parser.add_argument("--top", default="pdl_chip")
    parser.add_argument("--tap", default=r"scan_tap", help="pattern of the tap buffers' instance names")
    parser.add_argument("--period", type=float, default=40.0, help="shift clock period in ns")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, default=Path("build/checks/scan_shift"))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    try:
        source = args.netlist or write_verilog_from_def(args.def_file.resolve(), args.lef or layout_files.kit_lefs(), args.out)
        if not Path(source).is_file():
            raise netlist.NetlistError(f"{source}: no such netlist")
        modules = netlist.read(source)
        if args.top not in modules:
            raise netlist.NetlistError(f"{source}: no module {args.top}")
        module = modules[args.top]
        nested = sorted({cell for cell, _ in module.instances.values() if cell in modules})
        if nested:
            raise netlist.NetlistError(f"{source}: {args.top} holds modules of its own ({', '.join(nested[:3])}); give a flat netlist")
        nets = netlist.Nets(module)
        nets.connect(OUTPUT_PINS)
        chains = [trace(module, nets, start, args.tap) for start in SCAN_INS]
    except (netlist.NetlistError, OSError, ValueError, IndexError) as error:
        print(f"scan_shift: cannot run: {error}")
        print("SCAN FAIL")
        return 1

    lengths = [len(flops) for flops, _, _ in chains]
    for number, ((flops, inverted, tap), start, end) in enumerate(zip(chains, SCAN_INS, SCAN_OUTS)):
        print(f"chain {number}: {start} -> {len(flops)} flops -> {tap} -> {end}" + (" (inverted)" if inverted else ""))
    shared = set()
    for flops, _, _ in chains:
        if shared & set(flops):
            print("scan_shift: chains share flops")
            print("SCAN FAIL")
            return 1
        shared |= set(flops)

    tb = args.out / "scan_shift_tb.sv"
    tb.write_text(bench(lengths, [inverted for _, inverted, _ in chains], args.seed, args.period))
    files = args.out / "scan_shift.f"
    models = model_files(module)
    models += physical_stubs(module, models, args.out)
    files.write_text("".join(f"{Path(path).resolve()}\n" for path in [*models, source, tb]))
    log = args.out / "scan_shift.log"
    with open(log, "w") as stream:
        result = subprocess.run([str(ROOT / "tools" / "sim_scan.sh"), str(files), "scan_shift_tb", str(args.seed)],
                                stdout=stream, stderr=subprocess.STDOUT)
    text = log.read_text(errors="replace")
    print("\n".join(line for line in text.splitlines() if "chain" in line or "SCAN" in line)[-3000:])
    if result.returncode or "SCAN PASS" not in text:
        print(f"SCAN FAIL: the simulation did not pass (exit {result.returncode}); see {log}")
        return 1
    print(f"SCAN PASS: {sum(lengths)} flops in chains of {min(lengths)} to {max(lengths)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
