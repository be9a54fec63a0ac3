"""Cases for the scenario check of model/make_cases.py, at both core periods."""
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
GENERATOR = ROOT / "model" / "make_cases.py"


def generate(tmp_path, period, *moves, test="deadline"):
    command = [sys.executable, str(GENERATOR), "--period-ns", period, "--out", str(tmp_path)]
    for move in moves:
        command += ["--move", move]
    command.append(test)
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


@pytest.mark.parametrize("period", ["8.695", "8.0"])
def test_deadline_as_committed(tmp_path, period):
    result = generate(tmp_path, period)
    assert result.returncode == 0, result.stdout + result.stderr
    name = f"core_{round(float(period) * 1000)}ps"
    written = (tmp_path / name / "deadline.hex").read_bytes()
    assert written == (ROOT / "tests" / "cases" / name / "deadline.hex").read_bytes()
    assert (tmp_path / name / "period.hex").read_bytes() == (ROOT / "tests" / "cases" / name / "period.hex").read_bytes()


def test_late_pulse_moved_inside_deadline(tmp_path):
    result = generate(tmp_path, "8.695", "deadline.late=1000")
    assert result.returncode != 0
    assert "past D_KEEP at its turn" in result.stderr and "is unmatched, not late" in result.stderr


def test_kept_pulse_moved_past_deadline(tmp_path):
    result = generate(tmp_path, "8.0", "deadline.kept=-1000")
    assert result.returncode != 0
    assert "inside D_KEEP at its turn" in result.stderr and "is late, not matched or unmatched" in result.stderr


@pytest.mark.parametrize("period", ["8.695", "8.0"])
def test_registers_as_committed(tmp_path, period):
    result = generate(tmp_path, period, test="registers")
    assert result.returncode == 0, result.stdout + result.stderr
    name = f"core_{round(float(period) * 1000)}ps"
    written = (tmp_path / name / "registers.hex").read_bytes()
    assert written == (ROOT / "tests" / "cases" / name / "registers.hex").read_bytes()


def test_falling_min_lag_moved_past_the_second_echo(tmp_path):
    result = generate(tmp_path, "8.0", "registers.falling=600", test="registers")
    assert result.returncode != 0
    assert "MIN_LAG 902 to 32" in result.stderr and "not three different lags" in result.stderr


def test_period_outside_the_range(tmp_path):
    result = generate(tmp_path, "9.0")
    assert result.returncode != 0
    assert "unsafe" in result.stderr
