import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "floorplan"
SCRIPT = ROOT / "scripts" / "check_floorplan.py"

# each bad fragment breaks one target and must fail on exactly that item
BAD = [
    ("utilization_low.def", "utilization", "FAIL utilization/l_area: 3.43% of the L"),
    ("notch_cell.def", "notch", "FAIL notch/cells: 1 cells or macros in the notch: u_core.u_in_notch"),
    ("notch_wire.def", "notch", "FAIL notch/wires: 2 nets have wires on Metal1 to Metal5 in the notch: u_core.detour (Metal3)"),
    ("pad_side.def", "pads", "FAIL pads/signal_sides: adc_b[0] is on the east side, the plan's is north"),
    ("macro_orientation.def", "macros", "FAIL macros/orientation: not R0 or MX: u_core.u_histogram_a.u_count.u_macro S"),
    ("layer_wire.def", "layers", "FAIL layers/signal_wires: signal wires above Metal5: u_core.long_net (TopMetal1)"),
    ("scan_lengths.def", "scan", "FAIL scan/lengths: chains of 1 to 3 flops"),
    ("scan_ports.def", "scan", "FAIL scan/ports: chain from adc_c[2] leaves on report_data[7], the plan's is report_data[6]"),
    ("scan_spare.def", "scan", "FAIL scan/spares: spare flops in chains: spare_000_cell00"),
]


def run(case, check, *extra):
    return subprocess.run([sys.executable, str(SCRIPT), str(CASES / case), "--only", check, *extra],
                          capture_output=True, text=True, cwd=ROOT)


@pytest.mark.parametrize("case, check, message", BAD, ids=[case for case, *_ in BAD])
def test_bad_fragment_fails(case, check, message):
    result = run(case, check)
    assert result.returncode == 1, result.stdout
    assert message in result.stdout


def test_clean_chains_pass():
    result = run("scan_clean.def", "scan")
    assert result.returncode == 0, result.stdout
    assert "PASS scan/ports" in result.stdout


def test_delay_cell_in_chain_passes():
    # the placement's repair may put a hold delay cell on a scan connection; the trace goes through it
    result = run("scan_delay.def", "scan")
    assert result.returncode == 0, result.stdout
    assert "PASS scan/ports" in result.stdout


def test_pending_row_opens_failure(tmp_path):
    pending = tmp_path / "pending"
    pending.write_text("check_floorplan.notch  the notch is not kept clear yet\n")
    result = run("notch_cell.def", "notch", "--pending", str(pending))
    assert result.returncode == 0, result.stdout
    assert "OPEN notch/cells" in result.stdout
