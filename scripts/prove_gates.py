#!/usr/bin/env python3
import argparse
import copy
import json
import re
import subprocess
import sys
import tempfile
import time
from pathlib import Path

GATE_CELL = "sg13g2_slgcp_1"

ENABLE_FORM = {"$dff": "$dffe", "$adff": "$adffe", "$aldff": "$aldffe", "$dffsr": "$dffsre", "$sdff": "$sdffce"}
HAS_ENABLE = {"$dffe", "$adffe", "$aldffe", "$dffsre", "$sdffe", "$sdffce"}
CLOCKED = set(ENABLE_FORM) | HAS_ENABLE
LATCHES = {"$dlatch", "$adlatch", "$dlatchsr", "$sr"}

KIT_STUBS = """
(* blackbox *)
module sg13g2_slgcp_1 (input logic CLK, input logic GATE, input logic SCE, output logic GCLK);
endmodule
(* blackbox *)
module sg13g2_mux2_2 (input logic A0, input logic A1, input logic S, output logic X);
endmodule
(* blackbox *)
module sg13g2_buf_1 (input logic A, output logic X);
endmodule
(* blackbox *)
module sg13g2_IOPadIn (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss, inout wire pad, output logic p2c);
endmodule
(* blackbox *)
module sg13g2_IOPadOut16mA (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss, inout wire pad, input logic c2p);
endmodule
(* blackbox *)
module sg13g2_IOPadOut30mA (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss, inout wire pad, input logic c2p);
endmodule
(* blackbox *)
module sg13g2_IOPadVdd (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule
(* blackbox *)
module sg13g2_IOPadVss (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule
(* blackbox *)
module sg13g2_IOPadIOVdd (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule
(* blackbox *)
module sg13g2_IOPadIOVss (inout wire iovdd, inout wire iovss, inout wire vdd, inout wire vss);
endmodule
"""

MACROS = [
    ("RM_IHPSG13_1P_512x64_c2_bm_bist", 9, 64, "A"),
    ("RM_IHPSG13_1P_64x64_c2_bm_bist", 6, 64, "A"),
    ("RM_IHPSG13_2P_512x32_c2_bm_bist", 9, 32, "AB"),
    ("RM_IHPSG13_2P_512x16_c2_bm_bist", 9, 16, "AB"),
]


class ProofFailure(Exception):
    pass


def macro_stub(name, address_bits, data_bits, sides):
    address = f"[{address_bits - 1}:0] "
    data = f"[{data_bits - 1}:0] "
    pins = []
    for side in sides:
        pins += [
            ("input", "", f"{side}_CLK"), ("input", "", f"{side}_MEN"), ("input", "", f"{side}_WEN"),
            ("input", "", f"{side}_REN"), ("input", address, f"{side}_ADDR"), ("input", data, f"{side}_DIN"),
            ("input", "", f"{side}_DLY"), ("output", data, f"{side}_DOUT"), ("input", data, f"{side}_BM"),
            ("input", "", f"{side}_BIST_CLK"), ("input", "", f"{side}_BIST_EN"), ("input", "", f"{side}_BIST_MEN"),
            ("input", "", f"{side}_BIST_WEN"), ("input", "", f"{side}_BIST_REN"),
            ("input", address, f"{side}_BIST_ADDR"), ("input", data, f"{side}_BIST_DIN"),
            ("input", data, f"{side}_BIST_BM"),
        ]
    body = ",\n  ".join(f"{direction} logic {width}{pin}" for direction, width, pin in pins)
    return f"(* blackbox *)\nmodule {name} (\n  {body}\n);\nendmodule\n"


def stub_text():
    return KIT_STUBS + "".join(macro_stub(*macro) for macro in MACROS)


# file lists

def rtl_list(design_text):
    design = json.loads(design_text)
    names = design.get("rtl", design.get("files"))
    if not names:
        raise ProofFailure("design.json has no rtl file list")
    names = [Path(name).name for name in names if name.endswith((".sv", ".v"))]
    if "pdl_pkg.sv" in names:
        names.remove("pdl_pkg.sv")
        names.insert(0, "pdl_pkg.sv")
    return names


def reset_ports(design_text):
    design = json.loads(design_text)
    found = []
    for reset in [design.get("reset")] + list(design.get("more_resets", [])):
        if reset and "port" in reset:
            found.append((reset["port"], reset.get("active", "low") == "low"))
    return found or [("rst_n", True)]


def run(command, **options):
    return subprocess.run(command, capture_output=True, text=True, **options)


def reference_from_commit(commit, work, current_list):
    top = run(["git", "rev-parse", "--show-toplevel"])
    if top.returncode != 0:
        raise ProofFailure("--ref-commit needs a git repository: " + top.stderr.strip())
    root = top.stdout.strip()
    design = run(["git", "show", f"{commit}:design.json"], cwd=root)
    names = rtl_list(design.stdout) if design.returncode == 0 else current_list
    folder = work / "ref_rtl"
    folder.mkdir(exist_ok=True)
    for name in names:
        text = run(["git", "show", f"{commit}:rtl/{name}"], cwd=root)
        if text.returncode == 0:
            (folder / name).write_text(text.stdout)
    if not any(folder.iterdir()):
        raise ProofFailure(f"no rtl files found at commit {commit}")
    return folder, names


# elaboration

def elaborate(unit, folder, names, stubs, work, tag, timeout):
    files = [str(folder / name) for name in names if (folder / name).is_file()]
    missing = [name for name in names if not (folder / name).is_file()]
    out = work / f"{tag}.json"
    script = work / f"{tag}_read.ys"
    script.write_text("\n".join([
        f"read_slang --ignore-assertions --top {unit} {stubs} " + " ".join(files),
        f"hierarchy -check -top {unit}",
        "proc",
        "flatten",
        "memory",
        "delete t:$print t:$scopeinfo",
        "opt_clean",
        f"write_json {out}",
    ]) + "\n")
    log = work / f"{tag}_read.log"
    try:
        result = run(["yosys", "-q", "-l", str(log), "-s", str(script)], timeout=timeout)
    except subprocess.TimeoutExpired:
        raise ProofFailure(f"reading the {tag} design timed out after {timeout} s")
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        errors = [line for line in lines if "error" in line.lower()] or lines[-5:]
        raise ProofFailure(f"yosys could not read the {tag} design: " + " | ".join(errors[:4]))
    modules = json.loads(out.read_text())["modules"]
    if unit not in modules:
        raise ProofFailure(f"module {unit} not found in the {tag} design")
    return modules[unit], missing


# netlist editing

def parameter_true(value):
    if isinstance(value, int):
        return value != 0
    return "1" in str(value)


class Netlist:
    def __init__(self, module, tag):
        self.module = module
        self.tag = tag
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        bits = [bit for port in self.ports.values() for bit in port["bits"] if isinstance(bit, int)]
        bits += [bit for net in self.netnames.values() for bit in net["bits"] if isinstance(bit, int)]
        bits += [bit for cell in self.cells.values() for conn in cell["connections"].values()
                 for bit in conn if isinstance(bit, int)]
        self.next_bit = max(bits, default=1) + 1
        self.serial = max((int(name.rsplit("$", 1)[1]) for name in self.cells if name.startswith("$prove_gates$")), default=0)
        self.names = {}
        for name, net in sorted(self.netnames.items(), key=lambda item: (item[1].get("hide_name", 0), len(item[0]))):
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int) and bit not in self.names:
                    self.names[bit] = name if len(net["bits"]) == 1 else f"{name}[{index}]"

    def name(self, bit):
        if not isinstance(bit, int):
            return f"constant {bit}"
        return self.names.get(bit, f"net {bit}")

    def register_name(self, cell_name):
        cell = self.cells[cell_name]
        q = cell["connections"].get("Q", [])
        for bit in q:
            if isinstance(bit, int) and bit in self.names:
                return re.sub(r"\[\d+\]$", "", self.names[bit])
        return cell_name

    def new_bit(self):
        self.next_bit += 1
        return self.next_bit - 1

    def add_cell(self, kind, connections, parameters=None):
        self.serial += 1
        directions = {pin: ("output" if pin in ("Y", "Q") else "input") for pin in connections}
        name = f"$prove_gates${self.serial}"
        self.cells[name] = {"hide_name": 1, "type": kind, "parameters": parameters or {}, "attributes": {},
                            "port_directions": directions, "connections": connections}
        return name

    def gate2(self, kind, a, b):
        y = self.new_bit()
        self.add_cell(kind, {"A": [a], "B": [b], "Y": [y]})
        return y

    def active_high(self, bit, polarity):
        if parameter_true(polarity):
            return bit
        y = self.new_bit()
        self.add_cell("$_NOT_", {"A": [bit], "Y": [y]})
        return y

    def users(self):
        found = {}
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin, "input") != "output":
                    for bit in bits:
                        found.setdefault(bit, []).append((name, pin))
        for name, port in self.ports.items():
            if port["direction"] != "input":
                for bit in port["bits"]:
                    found.setdefault(bit, []).append((None, name))
        return found

    def add_enable(self, cell_name, enable):
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        parameters = cell["parameters"]
        if kind in ENABLE_FORM:
            cell["type"] = ENABLE_FORM[kind]
            connections["EN"] = [enable]
        elif kind == "$sdffe":
            reset = self.active_high(connections["SRST"][0], parameters["SRST_POLARITY"])
            own = self.active_high(connections["EN"][0], parameters["EN_POLARITY"])
            connections["EN"] = [self.gate2("$_AND_", enable, self.gate2("$_OR_", reset, own))]
            cell["type"] = "$sdffce"
        else:
            own = self.active_high(connections["EN"][0], parameters["EN_POLARITY"])
            connections["EN"] = [self.gate2("$_AND_", enable, own)]
        parameters["EN_POLARITY"] = "1"
        cell.setdefault("port_directions", {})["EN"] = "input"

    def force_reset_first(self, port_name, active_low):
        bit = self.ports[port_name]["bits"][0]
        started = self.new_bit()
        self.add_cell("$ff", {"D": ["1"], "Q": [started]}, {"WIDTH": "1"})
        self.netnames["reset_first_started"] = {"hide_name": 0, "bits": [started], "attributes": {"init": "0"}}
        if active_low:
            forced = self.gate2("$_AND_", bit, started)
        else:
            forced = self.gate2("$_OR_", bit, self.active_high(started, "0"))
        for name, cell in self.cells.items():
            if cell["connections"].get("Y") == [forced] or cell["connections"].get("Q") == [started]:
                continue
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "input":
                    cell["connections"][pin] = [forced if other == bit else other for other in bits]

    def tie(self, port_name, value):
        port = self.ports.pop(port_name)
        constant = {bit: str((value >> index) & 1) for index, bit in enumerate(port["bits"])}

        def swap(bits):
            return [constant.get(bit, bit) for bit in bits]

        for cell in self.cells.values():
            for pin in cell["connections"]:
                cell["connections"][pin] = swap(cell["connections"][pin])
        for port in self.ports.values():
            port["bits"] = swap(port["bits"])
        for net in self.netnames.values():
            net["bits"] = swap(net["bits"])


def model_gates(netlist):
    inputs = {}
    for name, port in netlist.ports.items():
        if port["direction"] == "input":
            for index, bit in enumerate(port["bits"]):
                inputs[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
    for name, cell in netlist.cells.items():
        kind = cell["type"]
        if kind.startswith("$mem"):
            raise ProofFailure(f"{netlist.tag}: memory {name} was not mapped to registers")
        if kind == "$ff" or (kind.startswith("$_") and ("FF" in kind or "DLATCH" in kind or kind.startswith("$_SR"))):
            raise ProofFailure(f"{netlist.tag}: register cell {name} of type {kind} is not supported")

    gates = {name: cell for name, cell in netlist.cells.items() if cell["type"] == GATE_CELL}
    gated = {}
    for name, cell in gates.items():
        clock = cell["connections"]["CLK"][0]
        output = cell["connections"]["GCLK"][0]
        if clock not in inputs:
            source = next((other for other, gate in gates.items() if gate["connections"]["GCLK"][0] == clock), None)
            if source:
                raise ProofFailure(f"{netlist.tag}: clock gate {name} is fed by clock gate {source}, gate chains are not modelled")
            raise ProofFailure(f"{netlist.tag}: clock gate {name} takes its clock from {netlist.name(clock)}, which is not a clock input")
        if not isinstance(output, int):
            raise ProofFailure(f"{netlist.tag}: clock gate {name} has a constant output")
        gated[output] = name

    users = netlist.users()
    for output, gate_name in gated.items():
        for cell_name, pin in users.get(output, []):
            if cell_name is None:
                raise ProofFailure(f"{netlist.tag}: clock gate {gate_name} drives output port {pin}")
            cell = netlist.cells[cell_name]
            if cell["type"] not in CLOCKED or pin != "CLK":
                raise ProofFailure(f"{netlist.tag}: clock gate {gate_name} drives pin {pin} of {cell['type']} "
                                   f"{cell_name}, not a register clock")
            if not parameter_true(cell["parameters"]["CLK_POLARITY"]):
                raise ProofFailure(f"{netlist.tag}: register {netlist.register_name(cell_name)} takes the falling edge "
                                   f"of clock gate {gate_name}")

    enables = {}
    rewritten = {}
    domains = {}
    register_bits = 0
    for name in list(netlist.cells):
        cell = netlist.cells[name]
        if cell["type"] not in CLOCKED:
            continue
        width = len(cell["connections"]["Q"])
        register_bits += width
        clock = cell["connections"]["CLK"][0]
        if clock in gated:
            gate_name = gated[clock]
            gate = gates[gate_name]
            if gate_name not in enables:
                enables[gate_name] = netlist.gate2("$_OR_", gate["connections"]["GATE"][0], gate["connections"]["SCE"][0])
            cell["connections"]["CLK"] = [gate["connections"]["CLK"][0]]
            netlist.add_enable(name, enables[gate_name])
            rewritten.setdefault(gate_name, [0, 0])
            rewritten[gate_name][0] += 1
            rewritten[gate_name][1] += width
            clock = cell["connections"]["CLK"][0]
        elif clock not in inputs:
            raise ProofFailure(f"{netlist.tag}: register {netlist.register_name(name)} is clocked by "
                               f"{netlist.name(clock)}, which is neither a clock input nor a modelled clock gate output")
        edge = "pos" if parameter_true(cell["parameters"]["CLK_POLARITY"]) else "neg"
        domains.setdefault((inputs[clock], edge), []).append(name)

    # drop the names of a gate's own enable logic, since they may differ between the trees
    # and would only leave unprovable points that say nothing about the registers
    drivers = {}
    for name, cell in netlist.cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    drivers[bit] = cell["type"]
    gate_nets = set(gated)
    for cell in gates.values():
        bit = cell["connections"]["GATE"][0]
        if isinstance(bit, int) and drivers.get(bit, "$dff") not in CLOCKED and bit not in inputs:
            gate_nets.add(bit)
    port_bits = {bit for port in netlist.ports.values() for bit in port["bits"]}
    for name in list(netlist.netnames):
        bits = netlist.netnames[name]["bits"]
        if bits and all(bit in gate_nets and bit not in port_bits for bit in bits):
            del netlist.netnames[name]

    for name in gates:
        del netlist.cells[name]
    return {"gates": len(gates), "rewritten": rewritten, "register_bits": register_bits, "domains": domains}


def add_ticks(netlist, domains, all_domains):
    # each clock domain gets a free tick input, so that the single-clock proof covers every
    # order of edges between domains, including edges that the real clocks never produce
    for clock, edge in sorted(all_domains):
        tick = f"tick:{clock}:{edge}"
        bit = netlist.new_bit()
        netlist.ports[tick] = {"direction": "input", "bits": [bit]}
        netlist.netnames[tick] = {"hide_name": 0, "bits": [bit], "attributes": {}}
        for name in domains.get((clock, edge), []):
            netlist.add_enable(name, bit)


def cut_black_boxes(netlist):
    # leaf cells become cut points: their outputs are shared free inputs, their inputs are compared
    cut = {}
    for name in list(netlist.cells):
        cell = netlist.cells[name]
        if cell["type"].startswith("$"):
            continue
        directions = cell.get("port_directions")
        if not directions:
            raise ProofFailure(f"{netlist.tag}: no port list for leaf cell {name} ({cell['type']})")
        for pin, bits in cell["connections"].items():
            direction = directions.get(pin)
            if direction not in ("input", "output"):
                raise ProofFailure(f"{netlist.tag}: pin {pin} of leaf cell {name} is {direction}, which is not supported")
            port = f"{name}:{pin}"
            netlist.ports[port] = {"direction": "output" if direction == "input" else "input", "bits": bits}
        cut[name] = cell["type"]
        del netlist.cells[name]
    return cut


def port_shape(netlist):
    return {name: (port["direction"], len(port["bits"])) for name, port in netlist.ports.items()}


# proof engines

def parse_status(text):
    found = re.search(r"Found (\d+) \$equiv cells in \\?equiv", text)
    counts = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if counts:
        unproven = {}
        for line in re.findall(r"Unproven \$equiv .*", text):
            name = re.search(r"\\(\S+?)_gold", line)
            key = name.group(1) if name else line.split(":", 1)[-1].strip()
            unproven[key] = unproven.get(key, 0) + 1
        return int(counts.group(1)), int(counts.group(2)), unproven
    if found:
        total = int(found.group(1))
        return total, 0, {}
    return None


def prove_by_correspondence(pair, work, seq, timeout):
    script = work / "equiv.ys"
    script.write_text("\n".join([
        f"read_json {pair}",
        "hierarchy -check",
        "async2sync",
        "dffunmap",
        "opt_clean",
        "equiv_make gold gate equiv",
        "hierarchy -top equiv",
        "equiv_struct",
        f"equiv_simple -seq {seq}",
        f"equiv_induct -seq {seq}",
        "tee -o " + str(work / "equiv_status.txt") + " equiv_status",
    ]) + "\n")
    log = work / "equiv.log"
    try:
        result = run(["yosys", "-q", "-l", str(log), "-s", str(script)], timeout=timeout)
    except subprocess.TimeoutExpired:
        return None, f"register correspondence timed out after {timeout} s"
    if result.returncode != 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        return None, "yosys failed in the equivalence run: " + " | ".join(lines[-3:])
    status_file = work / "equiv_status.txt"
    status = parse_status(status_file.read_text()) if status_file.exists() else None
    if status is None:
        return None, "equiv_status output could not be parsed"
    return status, ""


MITER_SCRIPT = [
    "[script]",
    "read_json {pair}",
    "miter -equiv -flatten -make_assert gold gate miter",
    "hierarchy -top miter",
    "setundef -zero -init",
    "",
    "[files]",
    "{path}",
]
BMC_DEPTH = 40


def run_miter(pair, work, name, options, engine, timeout):
    folder = work / name
    lines = ["[options]"] + options + ["", "[engines]", engine, ""] + MITER_SCRIPT
    (work / f"{name}.sby").write_text("\n".join(lines).format(pair=pair.name, path=pair) + "\n")
    result = run(["sby", "-f", "-d", str(folder), str(work / f"{name}.sby")], timeout=timeout)
    text = result.stdout + result.stderr
    verdict = re.search(r"DONE \((\w+)", text)
    return result.returncode, verdict.group(1) if verdict else None, text, folder


AIGER_SCRIPT = [
    "read_json {pair}",
    "miter -equiv -flatten gold gate miter",
    "hierarchy -top miter",
    "setundef -zero -init",
    "async2sync",
    "techmap",
    "opt -fast",
    "dfflegalize -cell $_DFF_P_ 01",
    "techmap",
    "setundef -zero",
    "aigmap",
    "opt_clean",
    "write_aiger -zinit {aiger}",
]


def run_dprove(pair, work, timeout):
    """the miter as AIGER, proved by ABC's dprove (register correspondence, fraiging and induction), which
    takes identical multipliers behind registers that are copies of each other in seconds"""
    start = time.monotonic()
    aiger = work / "miter.aig"
    script = work / "aiger.ys"
    script.write_text("\n".join(AIGER_SCRIPT).format(pair=pair, aiger=aiger) + "\n")
    result = run(["yosys", "-q", "-l", str(work / "aiger.log"), "-s", str(script)], timeout=timeout)
    if result.returncode != 0 or not aiger.is_file() or aiger.stat().st_size == 0:
        lines = [line for line in (result.stdout + result.stderr).splitlines() if line.strip()]
        return None, "yosys could not write the miter as AIGER: " + " | ".join(lines[-3:])
    remaining = max(timeout - (time.monotonic() - start), 1)
    # dprove leaves its unsolved miter in the folder it runs in
    result = run(["yosys-abc", "-c", f"read_aiger {aiger}; strash; dprove"], timeout=remaining, cwd=work)
    text = result.stdout + result.stderr
    (work / "dprove.log").write_text(text)
    if result.returncode == 0 and "Networks are equivalent" in text:
        return True, ""

    # the opening bounded search reports a difference in lower case, the later engines in capitals
    if re.search(r"Networks are not equivalent", text, re.IGNORECASE):
        frame = re.search(r"was asserted in frame (\d+)", text)
        where = f" in frame {frame.group(1)}" if frame else ""
        return False, f"outputs differ from the zero state{where} (dprove)"
    lines = [line for line in text.splitlines() if line.strip()]
    return None, "dprove did not decide: " + " | ".join(lines[-2:])


def prove_by_miter(pair, work, timeout, kept, unbounded="pdr"):
    pair = pair.with_name("pair_miter.json")
    start = time.monotonic()

    # dprove opens with a bounded search of its own
    if unbounded == "dprove":
        try:
            proven, reason = run_dprove(pair, work, timeout)
        except subprocess.TimeoutExpired:
            return False, f"miter proof timed out after {timeout:.0f} s"
        return bool(proven), reason

    # a bounded search first, since a missed load condition shows within a few cycles of a reset
    # and the unbounded engine can take minutes to return the same counterexample
    try:
        code, verdict, text, folder = run_miter(pair, work, "bmc", ["mode bmc", f"depth {BMC_DEPTH}"], "abc bmc3",
                                                 timeout / 4)
        if verdict == "FAIL":
            where = f"trace in {folder / 'engine_0'}" if kept else "rerun with --work DIR to keep the trace"
            return False, f"outputs differ from the zero state within {BMC_DEPTH} cycles ({where})"
    except subprocess.TimeoutExpired:
        pass

    remaining = timeout - (time.monotonic() - start)
    try:
        code, verdict, text, folder = run_miter(pair, work, "miter", ["mode prove"], "abc pdr", remaining)
    except subprocess.TimeoutExpired:
        return False, f"miter proof timed out after {timeout:.0f} s"
    if code == 0 and verdict == "PASS":
        return True, ""
    if verdict == "FAIL":
        where = f"trace in {folder / 'engine_0'}" if kept else "rerun with --work DIR to keep the trace"
        return False, f"outputs differ from the zero state ({where})"
    if verdict:
        return False, f"miter proof ended {verdict}"
    lines = [line for line in text.splitlines() if line.strip()]
    return False, "miter proof did not finish: " + " | ".join(lines[-3:])


# main

def parse_ties(values):
    ties = {}
    for value in values:
        if "=" not in value:
            raise ProofFailure(f"--tie {value} is not NAME=VALUE")
        name, number = value.split("=", 1)
        try:
            ties[name] = int(number, 0)
        except ValueError:
            raise ProofFailure(f"--tie {value} has no integer value")
    return ties


def prove(args, work, lines):
    start = time.monotonic()
    ties = parse_ties(args.tie)
    design_file = Path(args.design)
    if not design_file.is_file():
        raise ProofFailure(f"no design description {design_file}")
    names = rtl_list(design_file.read_text())
    new_folder = Path(args.rtl_dir)
    if args.ref_commit:
        ref_folder, ref_names = reference_from_commit(args.ref_commit, work, names)
        lines.append(f"reference       commit {args.ref_commit}")
    else:
        ref_folder, ref_names = Path(args.ref_dir), names
        lines.append(f"reference       {ref_folder}")
    lines.append(f"new             {new_folder}")
    for folder in (ref_folder, new_folder):
        if not folder.is_dir():
            raise ProofFailure(f"no rtl folder {folder}")

    stubs = work / "leaf_cells.sv"
    stubs.write_text(stub_text())
    ref_module, ref_missing = elaborate(args.unit, ref_folder, ref_names, stubs, work, "reference", args.timeout)
    budget = max(args.timeout - (time.monotonic() - start), 1)
    new_module, new_missing = elaborate(args.unit, new_folder, names, stubs, work, "new", budget)
    for tag, missing in (("reference", ref_missing), ("new", new_missing)):
        if missing:
            lines.append(f"not in {tag:9s} " + " ".join(missing))
    ref = Netlist(ref_module, "reference")
    new = Netlist(new_module, "new")

    # ports
    ref_ports, new_ports = port_shape(ref), port_shape(new)
    for name in ties:
        if new_ports.get(name, ("", 0))[0] != "input":
            raise ProofFailure(f"--tie {name}: the new design has no input port {name}")
    for name, shape in ref_ports.items():
        if name not in new_ports:
            raise ProofFailure(f"port {name} of the reference is missing in the new design")
        if new_ports[name] != shape:
            raise ProofFailure(f"port {name} is {shape[0]} [{shape[1]}] in the reference "
                               f"but {new_ports[name][0]} [{new_ports[name][1]}] in the new design")
    free = []
    for name, shape in new_ports.items():
        if name in ref_ports:
            continue
        if shape[0] != "input":
            raise ProofFailure(f"port {name} ({shape[0]} [{shape[1]}]) is only in the new design")
        if name not in ties:
            free.append(name)
    for name, value in ties.items():
        new.tie(name, value)
        if name in ref_ports:
            ref.tie(name, value)
    for name in free:
        bits = [ref.new_bit() for _ in range(new_ports[name][1])]
        ref.ports[name] = {"direction": "input", "bits": bits}
        ref.netnames[name] = {"hide_name": 0, "bits": bits, "attributes": {}}
    lines.append("tied inputs     " + (", ".join(f"{name}={value}" for name, value in ties.items()) or "none"))
    lines.append("free new inputs " + (", ".join(free) or "none"))

    # gates and clocks
    ref_model = model_gates(ref)
    new_model = model_gates(new)
    all_domains = set(ref_model["domains"]) | set(new_model["domains"])
    if len(all_domains) > 1:
        add_ticks(ref, ref_model["domains"], all_domains)
        add_ticks(new, new_model["domains"], all_domains)
    ref_cut = cut_black_boxes(ref)
    new_cut = cut_black_boxes(new)
    if ref_cut != new_cut:
        only_ref = sorted(set(ref_cut.items()) - set(new_cut.items()))
        only_new = sorted(set(new_cut.items()) - set(ref_cut.items()))
        raise ProofFailure(f"black boxes differ: reference only {only_ref}, new only {only_new}")

    for tag, model in (("reference", ref_model), ("new", new_model)):
        cells = sum(count for count, _ in model["rewritten"].values())
        bits = sum(bits for _, bits in model["rewritten"].values())
        lines.append(f"{tag + ' gates':16s}{model['gates']} modelled, {cells} registers ({bits} bits) rewritten "
                     f"of {model['register_bits']} register bits")
        for gate_name, (count, width) in sorted(model["rewritten"].items()):
            lines.append(f"                  {gate_name}: {count} registers, {width} bits")
    lines.append("clock domains   " + ", ".join(f"{clock} {edge}" for clock, edge in sorted(all_domains)))
    lines.append("black boxes     " + (", ".join(f"{name} ({kind})" for name, kind in sorted(ref_cut.items())) or "none"))

    for netlist in (ref, new):
        netlist.module.get("attributes", {}).pop("top", None)
    pair = work / "pair.json"
    pair.write_text(json.dumps({"creator": "prove_gates", "modules": {"gold": ref.module, "gate": new.module}}))

    # the miter starts from zero with the resets held in the first cycle
    resets = reset_ports(design_file.read_text())
    held = []
    for name, active_low in resets:
        if ref_ports.get(name) == ("input", 1) and new_ports.get(name) == ("input", 1) and name not in ties:
            held.append(name)
    miter_ref, miter_new = Netlist(copy.deepcopy(ref.module), "reference"), Netlist(copy.deepcopy(new.module), "new")
    for name, active_low in resets:
        if name in held:
            miter_ref.force_reset_first(name, active_low)
            miter_new.force_reset_first(name, active_low)
    (work / "pair_miter.json").write_text(json.dumps({"creator": "prove_gates",
                                                      "modules": {"gold": miter_ref.module, "gate": miter_new.module}}))

    # proof
    budget = args.timeout - (time.monotonic() - start)
    reason = ""
    passed = False
    method = ""
    if args.method in ("auto", "equiv"):
        method = f"register correspondence (equiv_simple, equiv_induct -seq {args.seq})"
        status, reason = prove_by_correspondence(pair, work, args.seq, max(budget, 1))
        if status:
            proven, unproven, examples = status
            lines.append(f"points          {proven} proven, {unproven} unproven")
            for name, count in sorted(examples.items())[:12]:
                lines.append(f"  unproven      {name} ({count} bits)")
            if len(examples) > 12:
                lines.append(f"  unproven      and {len(examples) - 12} more signals")
            if proven + unproven == 0:
                reason = "no equivalence points were made"
            elif unproven:
                reason = f"{unproven} equivalence points unproven"
            else:
                passed = True
    if not passed and (args.method == "miter" or (args.method == "auto" and reason.endswith("unproven"))):
        budget = args.timeout - (time.monotonic() - start)
        if budget < 10:
            reason += ", no time left for the miter proof"
        else:
            search = "abc dprove" if args.unbounded == "dprove" else "abc bmc3 to 40 cycles, then abc pdr"
            method = "miter from zero state with " + (", ".join(held) or "no reset") + f" held in the first cycle, {search}"
            passed, miter_reason = prove_by_miter(pair, work, budget, bool(args.work), args.unbounded)
            lines.append("miter           " + ("proven" if passed else miter_reason))
            if passed:
                reason = ""
            elif reason:
                reason = f"{reason}, then {miter_reason}"
            else:
                reason = miter_reason
    lines.append(f"method          {method}")
    lines.append(f"seconds         {time.monotonic() - start:.1f}")
    if not passed:
        raise ProofFailure(reason or "proof did not pass")


def main():
    parser = argparse.ArgumentParser(description="prove one unit equal to its reference with clock gates modelled as enables")
    parser.add_argument("unit")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--ref-dir")
    source.add_argument("--ref-commit")
    parser.add_argument("--rtl-dir", default="rtl")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--tie", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--method", choices=["auto", "equiv", "miter"], default="auto")
    parser.add_argument("--seq", type=int, default=2)
    parser.add_argument("--unbounded", choices=["pdr", "dprove"], default="pdr",
                        help="the engine that proves the miter after the bounded search")
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--work", help="keep the intermediate files in this folder")
    parser.add_argument("--report")
    args = parser.parse_args()

    lines = [f"unit            {args.unit}"]
    with tempfile.TemporaryDirectory(prefix="prove_gates_") as scratch:
        # dprove runs inside the work folder, so a relative path must not reach it
        work = Path(args.work).resolve() if args.work else Path(scratch)
        work.mkdir(parents=True, exist_ok=True)
        try:
            prove(args, work, lines)
            lines.append(f"PROOF PASS {args.unit}")
            code = 0
        except ProofFailure as failure:
            lines.append(f"PROOF FAIL {args.unit}: {failure}")
            code = 1
        except Exception as error:
            lines.append(f"PROOF FAIL {args.unit}: internal error {type(error).__name__}: {error}")
            code = 1
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.report:
        Path(args.report).write_text(text)
    return code


if __name__ == "__main__":
    sys.exit(main())
