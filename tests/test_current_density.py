# ----------------------------------------------------------------------------
# test_current_density.py : current-density check on small grids
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "current_density.py")
CASES = os.path.join(REPO, "tests", "cases", "current_density")
SHAPES = os.path.join(CASES, "grid.shapes")

sys.path.insert(0, os.path.join(REPO, "scripts"))
import current_density  # noqa: E402


def run(ir_dir, shapes=SHAPES):
    result = subprocess.run([sys.executable, CHECK, "--ir", ir_dir, "--shapes", shapes],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def last_line(output):
    return output.strip().splitlines()[-1]


def test_passing_grid():
    code, output = run(os.path.join(CASES, "pass"))
    assert code == 0, output
    assert last_line(output) == "CURRENT DENSITY PASS"
    assert "FAIL" not in output
    assert "pad landings           5 VSS  TopVia2       5.000      1 cuts     50.0" in output


def test_strap_over_the_bar_fails():
    code, output = run(os.path.join(CASES, "strap_over"))
    assert code == 1, output
    assert "FAIL straps: 97.2% of the LEF limit, VSS 87.500 mA" in output
    assert last_line(output) == "CURRENT DENSITY FAIL"


def test_rail_over_the_bar_fails():
    code, output = run(os.path.join(CASES, "rail_over"))
    assert code == 1, output
    assert "FAIL rails: 104.3% of the LEF limit, VSS 0.459 mA at (240.00, 203.78)" in output
    assert "(information)" not in output.split("rails", 1)[1].splitlines()[0]
    assert last_line(output) == "CURRENT DENSITY FAIL"


def test_landing_array_over_the_bar_fails():
    code, output = run(os.path.join(CASES, "via_array_over"))
    assert code == 1, output
    assert "FAIL pad landings: 250.0% of the LEF limit" in output
    assert "FAIL vias" not in output
    assert last_line(output) == "CURRENT DENSITY FAIL"


def test_row_on_no_shape_fails():
    code, output = run(os.path.join(CASES, "no_shape"))
    assert code == 1, output
    assert "FAIL unplaced: VDD line 8: TopMetal1 segment (400.00, 400.00)" in output
    assert last_line(output) == "CURRENT DENSITY FAIL"


def test_missing_column_fails():
    code, output = run(os.path.join(CASES, "missing_column"))
    assert code == 1, output
    assert "no column 'Current'" in output
    assert last_line(output) == "CURRENT DENSITY FAIL"


def test_net_without_rows_fails(tmp_path):
    shutil.copy(os.path.join(CASES, "pass", "VDD.current.csv"), tmp_path)
    with open(os.path.join(CASES, "pass", "VSS.current.csv")) as handle:
        header = handle.readline()
    (tmp_path / "VSS.current.csv").write_text(header)
    code, output = run(str(tmp_path))
    assert code == 1, output
    assert "no rows for VSS" in output


def test_segment_over_abutting_pad_cells():
    pins = [current_density.Pin("VSS", "Metal3", (300.0, 325.0, 318.0, 327.0), "filler_a", "PAD_SPACER"),
            current_density.Pin("VSS", "Metal3", (300.0, 327.0, 318.0, 329.0), "filler_b", "PAD_SPACER"),
            current_density.Pin("VSS", "Metal3", (300.0, 329.0, 318.0, 409.0), "pad_vss_w0", "PAD_POWER")]
    shapes = current_density.classify([current_density.Wire("VSS", "TopMetal2", (0, 0, 10, 10), "RING")], pins, [])
    index = current_density.Index([shape for shape in shapes if shape.layer == "Metal3"], lambda shape: shape.rect)
    row = current_density.Row("VSS", 2, "Metal3", (309.0, 326.0), "Metal3", (309.0, 369.0), 1e-3)
    shape = current_density.place_segment(row, index)
    assert shape is not None and shape.group == "pad cells"
    assert current_density.width_across(shape.rect, row.point0, row.point1) == 18.0
    gap = row._replace(point1=(309.0, 420.0))
    assert current_density.place_segment(gap, index) is None
