# ----------------------------------------------------------------------------
# test_reset_x.py : reset check on the RTL and broken copies
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "reset_x.py")


def run_check(root, out_dir):
    command = [sys.executable, SCRIPT, "--root", str(root), "--out", str(out_dir)]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=300)


def broken_copy(tmp_path, file_name, old, new):
    root = tmp_path / "design"
    shutil.copytree(os.path.join(REPO, "rtl"), root / "rtl")
    shutil.copy(os.path.join(REPO, "design.json"), root / "design.json")

    path = root / "rtl" / file_name
    text = path.read_text()
    assert text.count(old) == 1, "pattern not found once in " + file_name
    path.write_text(text.replace(old, new))
    return root


def test_rtl_passes(tmp_path):
    result = run_check(REPO, tmp_path / "build")
    assert result.returncode == 0, result.stdout
    assert "reset_x: PASS rtl" in result.stdout


def test_unreset_output_register_fails(tmp_path):
    root = broken_copy(tmp_path, "cfg_regs.sv", "      wp_n            <= 1'b0;\n", "")
    result = run_check(root, tmp_path / "build")
    assert result.returncode != 0, result.stdout
    assert "UNKNOWN nand_wp_n" in result.stdout
    assert "reset_x: FAIL rtl (func)" in result.stdout
    assert "reset_x: PASS rtl" not in result.stdout.splitlines()


def test_missing_test_mode_forcing_fails(tmp_path):
    root = broken_copy(tmp_path, "sittellon_nb.sv", "cha_ce_n_core | {4{test_mode_core}}", "cha_ce_n_core")
    result = run_check(root, tmp_path / "build")
    assert result.returncode != 0, result.stdout
    assert "FORCING cha_ce_n" in result.stdout
    assert "reset_x: FAIL rtl (test_mode)" in result.stdout
    assert "reset_x: PASS rtl" not in result.stdout.splitlines()
