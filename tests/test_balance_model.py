# ----------------------------------------------------------------------------
# test_balance_model.py : corner model of the clock balance's moves
# ----------------------------------------------------------------------------

import os
import subprocess
import tempfile

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODEL = os.path.join(REPO, "flow", "balance_model.tcl")


def run(text):
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(text)
    try:
        return subprocess.run(["tclsh", handle.name], capture_output=True, text=True, timeout=60)
    finally:
        os.unlink(handle.name)


def tcl(script):
    result = run(f"source {{{MODEL}}}\n{script}\n")
    assert result.returncode == 0, result.stderr
    return result.stdout.split()


def test_bar_lies_where_fast_parts_from_the_trunk_by_20_ps():
    bar = float(tcl("puts [wire_bar 0.020]")[0])
    assert 540.0 < bar < 560.0
    drive, wire = (float(value) for value in tcl(f"puts [branch_parts {bar}]"))
    assert abs(wire * (0.786 - 0.46) - 0.020) < 1e-6


# Run R31's first round bypassed clktap_balance_2_94, which left
# clkbuf_6_13_0 driven from clkrep_balance_2_94 819 um away. Predicted at
# -0.216 ns, it moved bank 5's ren_q by -0.002, +0.019 and +0.025 ns at
# slow, typical and fast, so a move across such a branch is refused.
def test_run_r31_bypass_across_819_um_is_refused():
    assert tcl("puts [branch_allowed 819]") == ["0"]
    assert tcl("puts [branch_allowed 250]") == ["1"]


def test_cell_and_wire_parts_take_their_own_factors():
    slow, typ, fast = (float(value) for value in tcl("puts [corner_steps -0.2 -0.1]"))
    assert abs(slow + 0.2) < 1e-9
    assert abs(typ - (-0.1 * 0.67 - 0.1 * 0.893)) < 1e-9
    assert abs(fast - (-0.1 * 0.46 - 0.1 * 0.786)) < 1e-9


# Bank 5's group after run R31's round 4, late at every corner and most
# at fast. A cell step that brings slow in takes fast less far, and the
# guard refuses a step that would push slow out the other side.
def test_guard_refuses_a_step_that_overshoots_a_corner():
    devs = "{0.116 0.171 0.184}"
    assert tcl(f"puts [move_keeps_corners {devs} -0.25 0.0 1.0 0.08]") == ["0"]
    assert tcl(f"puts [move_keeps_corners {devs} -0.15 0.0 1.0 0.08]") == ["1"]
    worst = float(tcl(f"puts [move_result {devs} -0.15 0.0 1.0 0.2]")[0])
    assert abs(worst - max(abs(0.116 - 0.15 * 1.2), abs(0.184 - 0.15 * 0.8 * 0.46))) < 1e-9


# Run R33's bank 9 feed ran from clkrep_g_bank_9 at (1277, 910) to
# clktap_g_bank_9 at (1288, 1956), 1,053 um apart across the bank column
# (banks 3 to 8, x 900 to 1684). No layer crosses the column, so it was
# routed around its west edge at 2,096 um, took 0.517 ns of wire delay at
# slow and left the macro 0.700 ns ahead. The path below follows that
# route's corners. The obstacles are the six macros and the hard
# blockages of their back gaps, each grown by a row of 3.78 um.
R33_ROUTE = ("{1277 910} {1277 915} {986 915} {986 958} {885 958} {885 1295} {864 1295} {864 1510} "
             "{778 1510} {778 1566} {864 1566} {864 1900} {886 1900} {886 1948} {1287 1948} {1287 1956}")
R33_COLUMN = " ".join(
    f"{{{900 - 3.78} {bottom - 3.78} {1684 + 3.78} {top + 3.78}}}"
    for bottom, top in ((978, 1097), (1109, 1228), (1307, 1426), (1438, 1557), (1637, 1755), (1767, 1886),
                        (1097, 1109), (1426, 1438), (1755, 1767)))


def route_length(route):
    points = [tuple(float(value) for value in point.split()) for point in route.strip("{}").split("} {")]
    return sum(abs(b[0] - a[0]) + abs(b[1] - a[1]) for a, b in zip(points, points[1:]))


def test_feed_cut_lands_at_the_middle_of_the_routed_wire():
    x, y, first, second = (float(value) for value in tcl(
        f"puts [feed_split_point {{{R33_ROUTE}}} {{{R33_COLUMN}}}]"))
    total = route_length(R33_ROUTE)
    assert abs(first + second - total) < 1e-6
    assert abs(first - second) <= 0.02 * total
    assert x < 900 - 3.78


def test_feed_cut_on_a_straight_line_avoids_the_macros():
    x, y, first, second = (float(value) for value in tcl(
        f"puts [feed_split_point {{{{1277 910}} {{1288 1956}}}} {{{R33_COLUMN}}}]"))
    assert 1228 + 3.78 <= y <= 1307 - 3.78 or 1557 + 3.78 <= y <= 1637 - 3.78
    assert abs(first + second - 1057) < 1e-6


def test_feed_cut_fails_where_the_path_is_blocked():
    assert tcl("puts [llength [feed_split_point {{0 0} {100 0}} {{-10 -10 110 10}}]]") == ["0"]


# The trial of the cut on run R33 put bal_1_63 at the routed middle of
# bank 9's feed. Its stage took 0.272 ns (the driver's, 0.229 ns, stayed),
# the halves 0.101 and 0.198 ns of wire and the tap 0.114 ns less, so the
# pins advanced by 0.057 ns. A light-load buffer delay in the model had
# promised 0.158 ns. With the driver's stage the cut is predicted at
# 0.030 ns, and the resize of clkrep_g_bank_9, timed at 0.116 ns on that
# database, is taken.
def test_feed_cut_of_run_r33_bank_9_promises_no_more_than_measured():
    x, y, first, second = (float(value) for value in tcl(
        f"puts [feed_split_point {{{R33_ROUTE}}} {{{R33_COLUMN}}}]"))
    step = float(tcl(f"puts [feed_split_step 0.517 {first} {second} 0.229]")[0])
    kept = (first ** 2 + second ** 2) / (first + second) ** 2
    assert abs(step - (0.229 - 0.517 * (1 - kept))) < 1e-9
    assert -0.057 <= step < 0.0
    choice = tcl(f"puts [feed_choice 0.700 1.45 0.02 {{{{split {step}}} {{resize -0.116}}}}]")
    assert choice[0] == "resize"


def test_feed_choice_keeps_the_window_top_and_the_minimum_gain():
    assert tcl("puts [feed_choice 1.40 1.45 0.02 {{split -0.14} {resize -0.04}}]") == ["resize", "-0.04"]
    assert tcl("puts [llength [feed_choice 0.70 1.45 0.02 {{split -0.01} {resize 0.02}}]]") == ["0"]


def test_missing_model_fails():
    assert run("source /nonexistent/balance_model.tcl\n").returncode != 0
