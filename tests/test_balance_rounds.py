# ----------------------------------------------------------------------------
# test_balance_rounds.py : clock balance verdicts on small round files
# ----------------------------------------------------------------------------

import os
import re
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
JUDGE = os.path.join(REPO, "scripts", "balance_rounds.py")
CASES = os.path.join(REPO, "tests", "cases", "balance_rounds")


def judge(tmp_path, case, number, rounds=3):
    reports = tmp_path / case
    shutil.copytree(os.path.join(CASES, case), reports)
    result = subprocess.run([sys.executable, JUDGE, str(reports), str(number), "--rounds", str(rounds)],
                            capture_output=True, text=True, timeout=60)
    next_step = None
    if (reports / "8_balance_next.txt").exists():
        next_step = (reports / "8_balance_next.txt").read_text().strip()
    return result.returncode, result.stdout + result.stderr, next_step


def test_balanced_chip_ends_at_once(tmp_path):
    code, output, next_step = judge(tmp_path, "clean", 0)
    assert code == 0, output
    assert next_step == "8_finish"
    assert "CLOCK BALANCE PASSED in round 0" in output


def test_skew_starts_a_repair_round(tmp_path):
    code, output, next_step = judge(tmp_path, "converges", 0)
    assert code == 0, output
    assert next_step == "repair"
    assert "repair round 1 follows" in output


def test_round_that_meets_the_report_is_kept(tmp_path):
    code, output, next_step = judge(tmp_path, "converges", 1)
    assert code == 0, output
    assert next_step == "8_balance_1"
    assert "kept, from round 0" in output


def test_refused_round_repairs_again_from_the_best(tmp_path):
    code, output, next_step = judge(tmp_path, "no_gain", 1)
    assert code == 0, output
    assert next_step == "repair"
    assert "refused, from round 0" in output
    assert "repair round 2 follows from 8_finish" in output
    start = (tmp_path / "no_gain" / "8_balance_round2_base.txt").read_text().splitlines()
    assert start[1:] == ["base\t0", "skip\tleaf_a/A", "skip\tleaf_b/A", "# end"]


def test_second_refused_round_keeps_the_best(tmp_path):
    reports = tmp_path / "no_gain"
    shutil.copytree(os.path.join(CASES, "no_gain"), reports)
    for name in os.listdir(reports):
        if name.startswith("8_balance_round1_"):
            shutil.copy(reports / name, reports / name.replace("round1", "round2"))
    (reports / "8_balance_round2_base.txt").write_text("base\t0\n# end\n")
    result = subprocess.run([sys.executable, JUDGE, str(reports), "2", "--rounds", "6"],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 0, result.stdout
    assert (reports / "8_balance_next.txt").read_text().strip() == "8_finish"
    assert "ENDED after two refused rounds in a row with 8_finish, not done" in result.stdout
    assert "is 0.200 ns from the mean" in result.stdout


def test_last_round_ends_the_loop(tmp_path):
    code, output, next_step = judge(tmp_path, "no_gain", 0, rounds=0)
    assert code == 0, output
    assert next_step == "8_finish"
    assert "ENDED after 0 repair rounds" in output


def test_unfinished_timing_file_fails(tmp_path):
    code, output, next_step = judge(tmp_path, "unfinished", 0)
    assert code == 1, output
    assert next_step is None
    assert "unfinished" in output


def test_missing_round_fails(tmp_path):
    code, output, next_step = judge(tmp_path, "clean", 1)
    assert code == 1, output
    assert "bad input" in output


def test_measured_steps_give_each_move_its_gain(tmp_path):
    code, output, next_step = judge(tmp_path, "converges", 1)
    assert code == 0, output
    steps = (tmp_path / "converges" / "8_balance_round1_steps.tsv").read_text().splitlines()
    assert "bypass\t1\t0.800\t0.000" in steps
    assert "delay\t1\t1.250\t0.000" in steps
    assert steps[-1] == "# end"
    assert "+0.040 ns at leaf_b/A" in output


def test_pass_outside_the_margin_repairs_on(tmp_path):
    code, output, next_step = judge(tmp_path, "margin", 0)
    assert code == 0, output
    assert next_step == "repair"


def test_wider_pass_is_refused(tmp_path):
    code, output, next_step = judge(tmp_path, "margin", 1)
    assert code == 0, output
    assert next_step == "repair"
    assert "refused, from round 0" in output
    assert "repair round 2 follows from 8_finish" in output


def test_wider_pass_at_the_last_round_keeps_the_narrower_one(tmp_path):
    code, output, next_step = judge(tmp_path, "margin", 1, rounds=1)
    assert code == 0, output
    assert next_step == "8_finish"
    assert "skew 0.140 ns at worst" in output


def test_move_without_its_group_fails(tmp_path):
    code, output, next_step = judge(tmp_path, "lost_group", 1)
    assert code == 1, output
    assert next_step is None
    assert "no group file entry for leaf_a/A" in output


def test_unfinished_move_file_fails(tmp_path):
    code, output, next_step = judge(tmp_path, "cut_moves", 1)
    assert code == 1, output
    assert "changes.tsv unfinished" in output


def test_gains_pool_every_round(tmp_path):
    code, output, next_step = judge(tmp_path, "pooled", 2)
    assert code == 0, output
    steps = (tmp_path / "pooled" / "8_balance_round2_steps.tsv").read_text().splitlines()
    assert "bypass\t2\t0.525\t0.143" in steps


def test_clock_net_over_the_antenna_ratio_repairs_on(tmp_path):
    code, output, next_step = judge(tmp_path, "clock_antenna", 0)
    assert code == 0, output
    assert next_step == "repair"
    assert "repair round 1 follows" in output
    assert "0.100    0.020       1  start" in output


def test_round_with_its_diode_passes(tmp_path):
    code, output, next_step = judge(tmp_path, "clock_antenna", 1)
    assert code == 0, output
    assert next_step == "8_balance_1"
    assert "CLOCK BALANCE PASSED in round 1" in output


def test_missing_antenna_file_fails(tmp_path):
    reports = tmp_path / "clean"
    shutil.copytree(os.path.join(CASES, "clean"), reports)
    (reports / "8_balance_round0_antennas.tsv").unlink()
    result = subprocess.run([sys.executable, JUDGE, str(reports), "0"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1, result.stdout
    assert "8_balance_round0_antennas.tsv missing" in result.stdout


def test_round_with_route_markers_is_not_kept(tmp_path):
    code, output, next_step = judge(tmp_path, "route_markers", 1)
    assert code == 0, output
    assert next_step == "repair"
    assert "47 markers, from round 0" in output
    assert "repair round 2 follows from 8_finish" in output


def test_missing_route_file_fails(tmp_path):
    reports = tmp_path / "route_markers"
    shutil.copytree(os.path.join(CASES, "route_markers"), reports)
    (reports / "8_balance_round1_route.txt").unlink()
    result = subprocess.run([sys.executable, JUDGE, str(reports), "1"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "8_balance_round1_route.txt missing" in result.stdout


def test_missing_start_file_fails(tmp_path):
    reports = tmp_path / "converges"
    shutil.copytree(os.path.join(CASES, "converges"), reports)
    (reports / "8_balance_round1_base.txt").unlink()
    result = subprocess.run([sys.executable, JUDGE, str(reports), "1"], capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "8_balance_round1_base.txt missing" in result.stdout


# Run R31's round 4 (0.116, 0.171 and 0.184 ns at slow, typical and fast)
# fails the report at typical and fast. At the flow's round limit the
# balance goes on, and at a limit of four it ends without calling the
# balance done.
def flow_rounds():
    with open(os.path.join(REPO, "flow", "backend.mk")) as handle:
        found = re.search(r"^BALANCE_ROUNDS\s*\?=\s*(\d+)", handle.read(), re.M)
    assert found, "no BALANCE_ROUNDS in the backend makefile"
    return int(found.group(1))


def test_run_r31_round_four_is_repaired_on(tmp_path):
    code, output, next_step = judge(tmp_path, "r31", 4, rounds=flow_rounds())
    assert code == 0, output
    assert next_step == "repair"
    assert "repair round 5 follows from 8_balance_4" in output
    assert "PASSED" not in output


def test_run_r31_round_four_at_the_limit_is_not_done(tmp_path):
    code, output, next_step = judge(tmp_path, "r31", 4, rounds=4)
    assert code == 0, output
    assert next_step == "8_balance_4"
    assert "not done: the clock report fails at fast_1p32V_m40C, typ_1p20V_25C" in output


def test_round_that_widens_a_corner_is_refused(tmp_path):
    code, output, next_step = judge(tmp_path, "r31_second", 1, rounds=6)
    assert code == 0, output
    assert "refused, from round 0" in output
    assert next_step == "repair"


# Run R33's round 4 brought slow within the report and let fast grow by
# 6 ps, still within the margin.
def test_round_that_widens_a_corner_within_the_margin_is_kept(tmp_path):
    code, output, next_step = judge(tmp_path, "r33", 1, rounds=6)
    assert code == 0, output
    assert "kept, from round 0" in output
    assert next_step == "8_balance_1"
    assert "CLOCK BALANCE PASSED in round 1" in output
