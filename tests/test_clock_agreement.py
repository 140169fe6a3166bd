# ----------------------------------------------------------------------------
# test_clock_agreement.py : balance and views arrivals compared
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "clock_agreement.py")
CASE = os.path.join(REPO, "tests", "cases", "clock_agreement")


def compare(tmp_path, change=None):
    folder = tmp_path / "case"
    shutil.copytree(CASE, folder)
    if change:
        change(folder)
    result = subprocess.run([sys.executable, SCRIPT, str(folder / "reports"), str(folder / "views")],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def edit(path, old, new):
    path.write_text(path.read_text().replace(old, new))


def test_same_arrivals_agree(tmp_path):
    code, output = compare(tmp_path)
    assert code == 0, output
    assert "slow      5 sinks, largest difference 0.0000 ns" in output
    assert "CLOCK AGREEMENT PASS" in output


def test_moved_arrival_fails(tmp_path):
    code, output = compare(tmp_path, lambda folder: edit(folder / "views" / "clock_typ.tsv", "2.1350", "2.1370"))
    assert code == 1, output
    assert "FAIL typ: 1 sinks differ by more than 0.001 ns" in output


def test_missing_sink_fails(tmp_path):
    def drop(folder):
        path = folder / "views" / "clock_fast.tsv"
        path.write_text("".join(line for line in path.read_text().splitlines(True) if "data_q[3]" not in line))
    code, output = compare(tmp_path, drop)
    assert code == 1, output
    assert "FAIL fast: the two files list different sinks" in output


def test_missing_round_file_fails(tmp_path):
    code, output = compare(tmp_path, lambda folder: (folder / "reports" / "8_balance_next.txt").write_text("8_balance_2\n"))
    assert code == 1, output
    assert "bad input" in output and "8_balance_round2_clock_slow.tsv missing" in output
