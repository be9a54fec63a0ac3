"""Cases for eco/fill_space.py on small layouts written here: it must fail on close squares, take out
the right ones, and fail where it cannot mend the layout."""
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parent / "fill_space.py"
METAL4_FILLER = (50, 22)

# squares in nm (dbu 0.001): b stands 0.18 um right of a, c 0.2 um off a's corner both ways (0.28 um),
# e 0.3 um right of d, f 0.42 um right of e, h 0.3 um off g's corner both ways (0.424 um, clear)
SQUARES = {
    "a": (0, 0), "b": (1180, 0), "c": (1200, 1200),
    "d": (3000, 3000), "e": (4300, 3000), "f": (5720, 3000),
    "g": (8000, 0), "h": (9300, 1300),
}
KEPT = {"a", "d", "f", "g", "h"}


def write_layout(path, squares=SQUARES, fill_cell=True, kit_square=None, polygon=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("chip")
    layer = layout.layer(*METAL4_FILLER)
    if fill_cell:
        fill = layout.create_cell("chip_METAL_FILL")
        for x, y in squares.values():
            fill.shapes(layer).insert(db.Box(x, y, x + 1000, y + 1000))
        if polygon:
            fill.shapes(layer).insert(db.Polygon([db.Point(20000, 0), db.Point(22000, 0), db.Point(22000, 1000),
                                                  db.Point(21000, 1000), db.Point(21000, 2000), db.Point(20000, 2000)]))
        top.insert(db.CellInstArray(fill.cell_index(), db.Trans()))
    if kit_square:
        kit = layout.create_cell("Met4_S_FILL_CELL")
        kit.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
        top.insert(db.CellInstArray(kit.cell_index(), db.Trans(db.Vector(*kit_square))))
    layout.write(str(path))


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *map(str, arguments), "--top", "chip"],
                            capture_output=True, text=True)
    return result.returncode, result.stdout


def squares_in(path):
    layout = db.Layout()
    layout.read(str(path))
    fill = layout.cell("chip_METAL_FILL")
    return {(shape.box.left, shape.box.bottom) for shape in fill.shapes(layout.layer(*METAL4_FILLER)).each()}


def test_measure_fails_on_close_squares(tmp_path):
    write_layout(tmp_path / "in.gds")
    code, out = run(tmp_path / "in.gds")
    assert code == 1
    assert "Metal4 filler space markers under 0.42 um: 5" in out
    assert out.rstrip().endswith("FILL SPACE FAIL")


def test_repair_keeps_the_first_of_each_clash(tmp_path):
    write_layout(tmp_path / "in.gds")
    code, out = run(tmp_path / "in.gds", "--output", tmp_path / "out.gds")
    assert code == 0, out
    assert "Metal4 squares 8 removed 3 (3.0 um2) kept 5" in out
    assert squares_in(tmp_path / "out.gds") == {SQUARES[name] for name in KEPT}
    code, out = run(tmp_path / "out.gds")
    assert code == 0
    assert out.rstrip().endswith("FILL SPACE PASS")


def test_clear_layout_is_left_alone(tmp_path):
    clear = {name: SQUARES[name] for name in KEPT}
    write_layout(tmp_path / "in.gds", squares=clear)
    code, out = run(tmp_path / "in.gds", "--output", tmp_path / "out.gds")
    assert code == 0
    assert "Metal4 squares 5 removed 0 (0.0 um2) kept 5" in out


def test_fails_without_the_fill_cell(tmp_path):
    write_layout(tmp_path / "in.gds", fill_cell=False)
    code, out = run(tmp_path / "in.gds", "--output", tmp_path / "out.gds")
    assert code == 1
    assert "has no cell chip_METAL_FILL" in out
    assert not (tmp_path / "out.gds").exists()


def test_fails_where_the_kit_fill_clashes(tmp_path):
    # a square of the kit's filler 0.2 um right of f, which the script may not move
    write_layout(tmp_path / "in.gds", kit_square=(6920, 3000))
    code, out = run(tmp_path / "in.gds", "--output", tmp_path / "out.gds")
    assert code == 1
    assert "FAIL Metal4: 1 markers" in out
    assert not (tmp_path / "out.gds").exists()


def test_fails_on_a_shape_other_than_a_box(tmp_path):
    write_layout(tmp_path / "in.gds", polygon=True)
    code, out = run(tmp_path / "in.gds", "--output", tmp_path / "out.gds")
    assert code == 1
    assert "other than a box" in out
