"""Cases for scripts/check_fill_space.py on small layouts written here."""
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parent / "check_fill_space.py"
LAYERS = [(10, 22), (30, 22), (50, 22), (67, 22)]
METAL4_FILLER = (50, 22)

# squares in nm on a 1.42 um grid, one per layer apart from Metal4's set
CLEAR = [(0, 0), (1420, 0), (0, 1420), (1420, 1420)]


def write_layout(path, extra=(), fill_cell=True, kit_square=None, polygon=False, empty_layer=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    if fill_cell:
        fill = layout.create_cell("chip_METAL_FILL")
        for number, datatype in LAYERS:
            if empty_layer and number == 67:
                continue
            layer = layout.layer(number, datatype)
            for x, y in CLEAR:
                fill.shapes(layer).insert(db.Box(x, y, x + 1000, y + 1000))
        for x, y in extra:
            fill.shapes(layout.layer(*METAL4_FILLER)).insert(db.Box(x, y, x + 1000, y + 1000))
        if polygon:
            fill.shapes(layout.layer(*METAL4_FILLER)).insert(
                db.Polygon([db.Point(20000, 0), db.Point(22000, 0), db.Point(22000, 1000), db.Point(21000, 1000),
                            db.Point(21000, 2000), db.Point(20000, 2000)]))
        top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))
    if kit_square:
        kit = layout.create_cell("Met4_S_FILL_CELL")
        kit.shapes(layout.layer(*METAL4_FILLER)).insert(db.Box(0, 0, 1000, 1000))
        top.insert(db.CellInstArray(kit.cell_index(), db.Trans(db.Vector(*kit_square))))
    layout.write(str(path))


def run(path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(path), "--top", "chip"], capture_output=True, text=True)
    return result.returncode, result.stdout


def test_squares_on_one_grid_pass(tmp_path):
    write_layout(tmp_path / "in.gds")
    code, out = run(tmp_path / "in.gds")
    assert code == 0, out
    assert out.rstrip().endswith("FILL SPACE PASS")


def test_close_squares_fail(tmp_path):
    # one square 0.18 um right of the grid's last column, one 0.2 um off a corner both ways
    write_layout(tmp_path / "in.gds", extra=[(2600, 0), (2620, 2620)])
    code, out = run(tmp_path / "in.gds")
    assert code == 1
    assert "FAIL Metal4" in out
    assert out.rstrip().endswith("FILL SPACE FAIL")


def test_space_of_exactly_the_rule_passes(tmp_path):
    write_layout(tmp_path / "in.gds", extra=[(2840, 0)])
    code, out = run(tmp_path / "in.gds")
    assert code == 0, out


def test_kit_filler_close_to_the_fill_fails(tmp_path):
    write_layout(tmp_path / "in.gds", kit_square=(2620, 0))
    code, out = run(tmp_path / "in.gds")
    assert code == 1
    assert "FAIL Metal4: 1 markers" in out


def test_missing_fill_cell_fails(tmp_path):
    write_layout(tmp_path / "in.gds", fill_cell=False)
    code, out = run(tmp_path / "in.gds")
    assert code == 1
    assert "has no cell chip_METAL_FILL" in out


def test_empty_layer_fails(tmp_path):
    write_layout(tmp_path / "in.gds", empty_layer=True)
    code, out = run(tmp_path / "in.gds")
    assert code == 1
    assert "holds no square on Metal5" in out


def test_shape_other_than_a_box_fails(tmp_path):
    write_layout(tmp_path / "in.gds", polygon=True)
    code, out = run(tmp_path / "in.gds")
    assert code == 1
    assert "other than a box" in out


def test_unreadable_file_fails(tmp_path):
    (tmp_path / "in.gds").write_text("not a layout")
    code, out = run(tmp_path / "in.gds")
    assert code == 1
    assert "FAIL cannot run" in out
