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


def test_missing_model_fails():
    assert run("source /nonexistent/balance_model.tcl\n").returncode != 0
