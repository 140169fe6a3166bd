# ----------------------------------------------------------------------------
# test_eco_rounds.py : ECO round verdicts on good and broken round files
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
JUDGE = os.path.join(REPO, "scripts", "eco_rounds.py")
CASES = os.path.join(REPO, "tests", "cases", "eco_rounds")


def judge(tmp_path, case, number, rounds=3):
    reports = tmp_path / case
    if not reports.exists():
        shutil.copytree(os.path.join(CASES, case), reports)
    result = subprocess.run([sys.executable, JUDGE, str(reports), str(number), "--rounds", str(rounds),
                             "--modes", "func", "--corners", "slow"],
                            capture_output=True, text=True, timeout=60)
    next_step = None
    if (reports / "9_eco_next.txt").exists():
        next_step = (reports / "9_eco_next.txt").read_text().strip()
    return result.returncode, result.stdout + result.stderr, next_step, reports


def test_misses_start_a_repair_round(tmp_path):
    code, output, next_step, reports = judge(tmp_path, "converges", 0)
    assert code == 0, output
    assert next_step == "repair"
    assert "repair round 1 follows" in output
    misses = (reports / "9_eco_round0_misses.tsv").read_text()
    assert "setup\tu_core.u_tags.match_tag[3]$_DFF_PN0_/D\t-0.4188\tfunc/slow" in misses
    assert "slew\tu_core.g_bank[8].u_port.u_sram.u_macro/A_DIN[54]" in misses
    assert "antenna\tnet9297" in misses
    assert "pad_cha_dq_0" not in misses


def test_clean_round_ends_the_loop(tmp_path):
    judge(tmp_path, "converges", 0)
    code, output, next_step, reports = judge(tmp_path, "converges", 1)
    assert code == 0, output
    assert next_step == "9_eco_1"
    assert output.strip().splitlines()[-1].startswith("ECO CLEAN: 9_eco_1")
    assert "Final database: 9_eco_1" in (reports / "9_eco.txt").read_text()


def test_round_without_gain_keeps_the_one_before(tmp_path):
    code, output, next_step, _ = judge(tmp_path, "no_gain", 1)
    assert code == 0, output
    assert next_step == "8_balance"
    last = output.strip().splitlines()[-1]
    assert last.startswith("ECO FAILED: round 1 did not improve on 8_balance")
    assert "hold -0.091 ns on 1 endpoint" in last


def test_last_round_with_misses_fails(tmp_path):
    code, output, next_step, _ = judge(tmp_path, "converges", 0, rounds=1)
    assert code == 0, output
    assert next_step == "repair"
    with open(os.path.join(CASES, "converges", "9_eco_round0_func_slow.tsv")) as handle:
        text = handle.read().replace("-0.4188", "-0.1000")
    (tmp_path / "converges" / "9_eco_round1_func_slow.tsv").write_text(text)
    code, output, next_step, _ = judge(tmp_path, "converges", 1, rounds=1)
    assert code == 0, output
    assert next_step == "9_eco_1"
    last = output.strip().splitlines()[-1]
    assert last == "ECO FAILED: 9_eco_1 keeps setup -0.100 ns on 1 endpoint, 1 slew pin after 1 repair round"


def test_unparsed_slack_fails(tmp_path):
    code, output, next_step, _ = judge(tmp_path, "bad_line", 0)
    assert code == 1, output
    assert "not a number in: hold" in output
    assert next_step is None


def test_unfinished_session_fails(tmp_path):
    code, output, next_step, _ = judge(tmp_path, "unfinished", 0)
    assert code == 1, output
    assert "9_eco_round0_func_slow.tsv unfinished" in output
    assert next_step is None


def test_missing_round_file_fails(tmp_path):
    code, output, _, _ = judge(tmp_path, "converges", 2)
    assert code == 1, output
    assert "ECO FAILED: round 2 cannot be judged" in output
    assert "9_eco_round2_func_slow.tsv missing" in output
