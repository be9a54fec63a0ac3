import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "prove_gates"
SCRIPT = ROOT / "scripts" / "prove_gates.py"


def prove(unit, new, *options, reference=CASES / "reference", design=CASES / "design.json"):
    command = [sys.executable, str(SCRIPT), unit, "--design", str(design), "--ref-dir", str(reference),
               "--rtl-dir", str(new), *options]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=900)
    return result.returncode, result.stdout


# small pairs

SMALL = [
    ("gated", [], True, "PROOF PASS tally"),
    ("gate_without_dp_rst", [], False, "outputs differ from the zero state"),
    ("gate_without_clear", [], False, "outputs differ from the zero state"),
    ("functional_change", [], False, "outputs differ from the zero state"),
    ("derived_clock", [], False, "register last is clocked by load_clk, which is neither a clock input"),
    ("extra_output", [], False, "port busy (output [1]) is only in the new design"),
    ("chained_gate", [], False, "gate chains are not modelled"),
    ("recoded", [], True, "PROOF PASS tally"),
    ("recoded", ["--method", "equiv"], False, "equivalence points unproven"),
    ("recoded", ["--method", "miter", "--unbounded", "dprove"], True, "PROOF PASS tally"),
    ("late_difference", [], False, "outputs differ from the zero state"),
    ("functional_change", ["--method", "miter", "--unbounded", "dprove"], False, "outputs differ from the zero state in frame 3 (dprove)"),
    ("late_difference", ["--method", "miter", "--unbounded", "dprove"], False, "outputs differ from the zero state in frame 46 (dprove)"),
]


@pytest.mark.parametrize("case, options, passes, expected", SMALL, ids=[f"{case}{''.join(options)}" for case, options, _, _ in SMALL])
def test_small_pairs(case, options, passes, expected):
    code, report = prove("tally", CASES / case, *options)
    last = report.strip().splitlines()[-1]
    assert code == (0 if passes else 1), report
    assert last.startswith("PROOF PASS tally" if passes else "PROOF FAIL tally: "), report
    assert expected in last, report


def test_free_test_enable():
    code, report = prove("tally", CASES / "gated")
    assert code == 0, report
    assert "free new inputs test_enable" in report
    assert "new gates       1 modelled, 3 registers (20 bits) rewritten" in report


def test_tied_test_enable():
    code, report = prove("tally", CASES / "gated", "--tie", "test_enable=0")
    assert code == 0, report
    assert "tied inputs     test_enable=0" in report
    assert "free new inputs none" in report


def test_unknown_tie():
    code, report = prove("tally", CASES / "gated", "--tie", "scan_enable=0")
    assert code == 1
    assert "the new design has no input port scan_enable" in report


def test_report_file(tmp_path):
    report_file = tmp_path / "report.txt"
    code, report = prove("tally", CASES / "gate_without_dp_rst", "--report", str(report_file))
    assert code == 1
    assert report_file.read_text() == report


def test_syntax_error(tmp_path):
    broken = tmp_path / "broken"
    shutil.copytree(CASES / "gated", broken)
    text = (broken / "tally.sv").read_text().replace("end else if (clear) begin", "end else if (clear begin")
    (broken / "tally.sv").write_text(text)
    code, report = prove("tally", broken)
    assert code == 1
    assert "yosys could not read the new design" in report


def test_relative_work_folder(tmp_path):
    work = Path(os.path.relpath(tmp_path / "work", ROOT))
    code, report = prove("tally", CASES / "recoded", "--method", "miter", "--unbounded", "dprove", "--work", str(work))
    assert code == 0, report
    assert (tmp_path / "work" / "dprove.log").is_file()


def test_missing_reference():
    code, report = prove("tally", CASES / "gated", reference=CASES / "absent")
    assert code == 1
    assert "no rtl folder" in report


# the chip's own units

def test_position_unit_against_itself():
    code, report = prove("position_unit", ROOT / "rtl", reference=ROOT / "rtl", design=ROOT / "design.json")
    assert code == 0, report
    assert "reference gates 3 modelled, 22 registers (242 bits) rewritten" in report


def test_position_unit_gate_without_dirty(tmp_path):
    mutant = tmp_path / "rtl"
    shutil.copytree(ROOT / "rtl", mutant)
    source = (mutant / "position_unit.sv").read_text()
    assert ".enable      (div_busy || (|dirty))," in source
    (mutant / "position_unit.sv").write_text(source.replace(".enable      (div_busy || (|dirty)),", ".enable      (div_busy),"))
    code, report = prove("position_unit", mutant, reference=ROOT / "rtl", design=ROOT / "design.json")
    assert code == 1, report
    assert "unproven      divisor (16 bits)" in report
    assert "outputs differ from the zero state" in report
