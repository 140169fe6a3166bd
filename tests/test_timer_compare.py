# ----------------------------------------------------------------------------
# test_timer_compare.py : ECO and sign-off slacks on small sessions
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMPARE = os.path.join(REPO, "scripts", "timer_compare.py")
CASES = os.path.join(REPO, "tests", "cases", "timer_compare")
SESSION = os.path.join("reports", "9_eco_round1_func_slow.tsv")
STA = os.path.join("signoff", "func", "slow_1p08V_125C", "sta.tsv")


def copy(tmp_path, case):
    folder = tmp_path / case
    shutil.copytree(os.path.join(CASES, case), folder)
    return folder


def compare(folder, *options, timing=None):
    timing = timing or folder / "signoff"
    result = subprocess.run([sys.executable, COMPARE, str(folder / "reports"), "1", str(timing),
                             "--modes", "func", "--corners", "slow", "--count", "3", *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def last_line(output):
    return output.strip().splitlines()[-1]


def test_agreeing_timers_pass(tmp_path):
    folder = copy(tmp_path, "agree")
    report = tmp_path / "compare.txt"
    code, output = compare(folder, "--output", str(report))
    assert code == 0, output
    assert last_line(output) == "TIMER COMPARISON PASS"
    assert "setup        4     0.0058    0.1630     0.1688  u_core.u_chan_b.return_word[0]$_DFF_P_/D" in output
    assert "hold         4     0.0079    0.0740     0.0661  u_core.g_queue[0].u_queue.head[5]$_DFF_P_/SCD" in output
    assert report.read_text() == output


def test_slack_apart_by_fifteen_ps_fails(tmp_path):
    code, output = compare(copy(tmp_path, "slack_differs"))
    assert code == 1, output
    assert ("FAIL func slow setup: u_core.u_cpl.ahead_word[15]$_DFFE_PP_/D ECO 0.1107 ns, "
            "sign-off 0.0957 ns, 0.0150 ns apart") in output
    assert last_line(output) == "TIMER COMPARISON FAIL"


def test_difference_at_tolerance_passes(tmp_path):
    code, output = compare(copy(tmp_path, "slack_differs"), "--tolerance", "0.015")
    assert code == 0, output
    assert last_line(output) == "TIMER COMPARISON PASS"


def test_endpoint_missing_on_either_side_fails(tmp_path):
    code, output = compare(copy(tmp_path, "missing_endpoint"))
    assert code == 1, output
    assert ("u_core.u_chan_b.return_word[0]$_DFF_P_/D is among the ECO's 3 worst, "
            "sign-off gives no slack") in output
    assert ("u_core.u_rx_fifo.g_entry[4].word[1]$_DFF_P_/SCD is among sign-off's 3 worst, "
            "the ECO gives no slack") in output
    assert last_line(output) == "TIMER COMPARISON FAIL"


def test_unparsed_line_fails(tmp_path):
    code, output = compare(copy(tmp_path, "bad_line"))
    assert code == 1, output
    assert "9_eco_round1_func_slow.tsv:15: unparsed line: rank\thold\thrx_ready" in output
    assert last_line(output) == "TIMER COMPARISON FAIL"


def test_unfinished_session_fails(tmp_path):
    code, output = compare(copy(tmp_path, "unfinished"))
    assert code == 1, output
    assert "9_eco_round1_func_slow.tsv has no '# end' line" in output
    assert last_line(output) == "TIMER COMPARISON FAIL"


def test_session_without_rank_lines_fails(tmp_path):
    folder = copy(tmp_path, "agree")
    session = folder / SESSION
    lines = session.read_text().splitlines(keepends=True)
    session.write_text("".join(line for line in lines if not line.startswith("rank\t")))
    code, output = compare(folder)
    assert code == 1, output
    assert "no rank setup lines" in output


def test_unknown_line_kind_fails(tmp_path):
    folder = copy(tmp_path, "agree")
    session = folder / SESSION
    session.write_text(session.read_text().replace("# end", "fanout\tu_core.u_tags.hit\t24\t16\n# end"))
    code, output = compare(folder)
    assert code == 1, output
    assert "unparsed line: fanout" in output


def test_sign_off_without_hold_slacks_fails(tmp_path):
    folder = copy(tmp_path, "agree")
    sta = folder / STA
    lines = sta.read_text().splitlines(keepends=True)
    sta.write_text("".join(line for line in lines if not line.startswith("slack\tmin\t")))
    code, output = compare(folder)
    assert code == 1, output
    assert "no min slack lines" in output


def test_unfinished_sign_off_file_fails(tmp_path):
    folder = copy(tmp_path, "agree")
    sta = folder / STA
    sta.write_text(sta.read_text().replace("\nend\n", "\n"))
    code, output = compare(folder)
    assert code == 1, output
    assert "sta.tsv has no end line" in output


def test_missing_sign_off_folder_fails(tmp_path):
    folder = copy(tmp_path, "agree")
    code, output = compare(folder, timing=tmp_path / "absent")
    assert code == 1, output
    assert "sign-off timing folder missing" in output
    assert last_line(output) == "TIMER COMPARISON FAIL"


def test_missing_corner_folder_fails(tmp_path):
    folder = copy(tmp_path, "agree")
    shutil.rmtree(folder / "signoff" / "func" / "slow_1p08V_125C")
    code, output = compare(folder)
    assert code == 1, output
    assert "slow_1p08V_125C: sign-off timing folder missing" in output
