import subprocess
import sys
from pathlib import Path

import klayout.db as db
import pytest

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "compare_layers.py"

ACTIV, ACTIV_FILL, GATPOLY, CONT, METAL1, VIA1, METAL2, METAL2_TEXT = (1, 0), (1, 22), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (10, 25)
UM = 1000


def write_chip(path, change=None):
    """A small chip: two placed instances of a gate, an array of base fill, and routing in the top cell."""
    layout = db.Layout()
    layout.dbu = 0.001
    gate, fill, top = layout.create_cell("gate"), layout.create_cell("fill"), layout.create_cell("chip")

    gate.shapes(layout.layer(*ACTIV)).insert(db.Box(0, 0, 2000, 1000))
    gate.shapes(layout.layer(*GATPOLY)).insert(db.Box(900, -300, 1100, 1300))
    for x in (300, 1500):
        gate.shapes(layout.layer(*CONT)).insert(db.Box(x, 400, x + 160, 560))
    gate.shapes(layout.layer(*METAL1)).insert(db.Box(200, 300, 1800, 660))
    fill.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(0, 0, 3400, 3400))

    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(10 * UM, 10 * UM)))
    top.insert(db.CellInstArray(gate.cell_index(), db.Trans(20 * UM, 10 * UM)))
    top.insert(db.CellInstArray(fill.cell_index(), db.Trans(10 * UM, 30 * UM), db.Vector(5 * UM, 0), db.Vector(0, 5 * UM), 4, 3))
    top.shapes(layout.layer(*VIA1)).insert(db.Box(10900, 10400, 11090, 10590))
    top.shapes(layout.layer(*METAL2)).insert(db.Path([db.Point(11 * UM, 10500), db.Point(21 * UM, 10500)], 200))
    top.shapes(layout.layer(*METAL2_TEXT)).insert(db.Text("net_a", db.Trans(11 * UM, 10500)))

    if change == "cont_moved":
        # the second gate is flattened into the top cell and one of its contacts moved by 1 um
        second = next(instance for instance in top.each_inst() if instance.trans.disp.x == 20 * UM)
        second.flatten()
        contact = next(iter(top.shapes(layout.layer(*CONT)).each()))
        contact.transform(db.Trans(UM, 0))
    elif change == "fill_moved":
        array = next(instance for instance in top.each_inst() if instance.cell.name == "fill")
        array.explode()
        element = next(instance for instance in top.each_inst() if instance.cell.name == "fill")
        element.flatten()
        box = next(iter(top.shapes(layout.layer(*ACTIV_FILL)).each()))
        box.transform(db.Trans(0, UM))
    elif change == "metal2_moved":
        wire = next(iter(top.shapes(layout.layer(*METAL2)).each()))
        wire.transform(db.Trans(0, UM))
    elif change == "second_top":
        layout.create_cell("stray").shapes(layout.layer(*METAL1)).insert(db.Box(0, 0, 100, 100))
    elif change == "fine_grid":
        layout.dbu = 0.0005
    layout.write(str(path))
    return path


def compare(first, second, *extra):
    result = subprocess.run([sys.executable, str(SCRIPT), str(first), str(second), "--threads", "1", *extra],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


@pytest.fixture
def reference(tmp_path):
    return write_chip(tmp_path / "reference.gds")


def test_same_chip_passes(tmp_path, reference):
    code, output = compare(write_chip(tmp_path / "same.gds"), reference)
    assert code == 0, output
    assert "changed layers: 0 of 8" in output
    assert "LAYERS PASS" in output


@pytest.mark.parametrize("change, message", [
    ("cont_moved", "Cont.drawing (6/0) differs in 2 polygons, 0.051 um2, and is a base layer"),
    ("fill_moved", "Activ.filler (1/22) differs in 2 polygons, 6.800 um2, and is a base layer"),
])
def test_moved_base_shape_fails(tmp_path, reference, change, message):
    code, output = compare(write_chip(tmp_path / f"{change}.gds", change), reference)
    assert code == 1, output
    assert message in output
    assert "LAYERS FAIL: 1 problems" in output


def test_moved_metal2_passes_and_is_listed(tmp_path, reference):
    report = tmp_path / "report.txt"
    code, output = compare(write_chip(tmp_path / "metal2.gds", "metal2_moved"), reference, "--report", str(report))
    assert code == 0, output
    assert "changed layers: 1 of 8, masks: Metal2" in output
    assert "10/0     Metal2.drawing       Metal2                2         4.000" in report.read_text()


def test_held_metal2_fails(tmp_path, reference):
    code, output = compare(write_chip(tmp_path / "metal2.gds", "metal2_moved"), reference, "--held", "Metal2", "Via1")
    assert code == 1, output
    assert "Metal2.drawing (10/0) differs in 2 polygons, 4.000 um2, and Metal2 is held" in output


@pytest.mark.parametrize("case, message", [
    ("missing", "no such GDS file"),
    ("garbled", "cannot be read"),
    ("held_base", "--held takes metal and via layers"),
    ("second_top", "2 top cells (chip, stray)"),
    ("fine_grid", "database units differ"),
])
def test_bad_input_cannot_run(tmp_path, reference, case, message):
    first, extra = tmp_path / "absent.gds", []
    if case == "garbled":
        first.write_bytes(reference.read_bytes()[:400])
    elif case == "held_base":
        first, extra = reference, ["--held", "Cont"]
    elif case in ("second_top", "fine_grid"):
        first = write_chip(tmp_path / f"{case}.gds", case)
    code, output = compare(first, reference, *extra)
    assert code == 1, output
    assert "cannot run" in output and message in output
