# ----------------------------------------------------------------------------
# test_grid_report.py : grid report and drop maps on a small die
# ----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORT = os.path.join(REPO, "scripts", "grid_report.py")
DROP_MAP = os.path.join(REPO, "scripts", "drop_map.py")
CASES = os.path.join(REPO, "tests", "cases", "grid_report")
DENSITY = os.path.join(REPO, "tests", "cases", "current_density")


def window(tmp_path, name):
    folder = tmp_path / name
    shutil.copytree(os.path.join(CASES, name), folder)
    for net in ("VDD", "VSS"):
        shutil.copy(os.path.join(DENSITY, "pass", f"{net}.current.csv"), folder / "ir")
    return folder


def run(tmp_path, streaming, bist):
    out = tmp_path / "out"
    result = subprocess.run([sys.executable, REPORT, "--window", "streaming", str(streaming),
                             "--window", "bist", str(bist), "--layout", os.path.join(CASES, "layout.txt"),
                             "--shapes", os.path.join(DENSITY, "grid.shapes"), "--out", str(out)],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr, out


def last_line(output):
    return output.strip().splitlines()[-1]


def test_two_windows_pass(tmp_path):
    code, output, out = run(tmp_path, window(tmp_path, "streaming"), window(tmp_path, "bist"))
    assert code == 0, output
    assert last_line(output) == "GRID REPORT PASS"
    assert "macros                            0.40          6.00" in output
    assert "core                              7.40         12.50" in output
    assert "bist         VSS    16.00   1.333    1.667   2.0%  and_a Metal1 (150.00, 250.00)" in output
    assert "+5.600  sram_a" in output
    assert "pad landings" in output
    drop = json.loads((out / "drop_bist_VSS.json").read_text())
    assert drop["worst"]["instance"] == "and_a"
    assert len(drop["drops_mv"]) == drop["columns"] * drop["rows"]


def test_unparsed_voltage_fails(tmp_path):
    bist = window(tmp_path, "bist")
    shutil.copy(os.path.join(CASES, "bad", "VSS.voltage.csv"), bist / "ir")
    code, output, _ = run(tmp_path, window(tmp_path, "streaming"), bist)
    assert code == 1, output
    assert "VSS.voltage.csv:3: not a number: 'n/a'" in output
    assert last_line(output) == "GRID REPORT FAIL"


def test_groups_that_do_not_add_up_fail(tmp_path):
    bist = window(tmp_path, "bist")
    shutil.copy(os.path.join(CASES, "bad", "report.json"), bist)
    code, output, _ = run(tmp_path, window(tmp_path, "streaming"), bist)
    assert code == 1, output
    assert "bist: instances of macros add up to 6.000 mW, the power check gives 0.600 mW" in output
    assert last_line(output) == "GRID REPORT FAIL"


def test_drop_that_differs_from_signoff_fails(tmp_path):
    bist = window(tmp_path, "bist")
    report = json.loads((bist / "report.json").read_text())
    report["checks"]["ir"]["items"][0]["text"] = "1.4000 % (at most 1.6), 16.8 mV at and_a (150, 250)"
    (bist / "report.json").write_text(json.dumps(report))
    code, output, _ = run(tmp_path, window(tmp_path, "streaming"), bist)
    assert code == 1, output
    assert "bist: VSS drop 1.3333% from the node voltages, the ir check gives 1.4000%" in output


def test_missing_ir_log_fails(tmp_path):
    bist = window(tmp_path, "bist")
    (bist / "ir" / "VDD.log").unlink()
    code, output, _ = run(tmp_path, window(tmp_path, "streaming"), bist)
    assert code == 1, output
    assert "VDD.log: missing" in output


def render(drop_data, image):
    return subprocess.run(["klayout", "-zz", "-rd", f"drop_data={drop_data}", "-rd", f"image={image}",
                           "-r", DROP_MAP], capture_output=True, text=True, timeout=120)


def test_drop_map_renders(tmp_path):
    code, output, out = run(tmp_path, window(tmp_path, "streaming"), window(tmp_path, "bist"))
    assert code == 0, output
    image = tmp_path / "drop.png"
    result = render(out / "drop_streaming_VSS.json", image)
    assert result.returncode == 0, result.stdout + result.stderr
    assert image.read_bytes()[:8] == b"\x89PNG\r\n\x1a\n"


def test_drop_map_with_missing_bins_fails(tmp_path):
    image = tmp_path / "drop.png"
    result = render(os.path.join(CASES, "bad", "drop_map.json"), image)
    assert result.returncode != 0
    assert "FAIL map:" in result.stdout + result.stderr
    assert "holds 2 bins, not 20 x 20" in result.stdout
    assert not image.exists()
