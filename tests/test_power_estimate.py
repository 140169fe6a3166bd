# ----------------------------------------------------------------------------
# test_power_estimate.py : trial power report and sign-off activity run
# ----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(REPO, "scripts"))
import power_estimate  # noqa: E402

SCRIPT = os.path.join(REPO, "scripts", "power_estimate.py")
CASES = os.path.join(REPO, "tests", "cases", "power_estimate")


def copy(tmp_path, case="global_route"):
    folder = tmp_path / case
    shutil.copytree(os.path.join(CASES, case), folder)
    return folder


def estimate(folder, report=None, *options):
    report = report or folder / "power_estimate.rpt"
    result = subprocess.run([sys.executable, SCRIPT, str(report), "--signoff", str(folder / "signoff"), *options],
                            capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def last_line(output):
    return output.strip().splitlines()[-1]


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


# ============================================================================
# Good case
# ============================================================================

def test_global_route_report_gives_core_power(tmp_path):
    folder = copy(tmp_path)
    summary = tmp_path / "power_estimate.txt"
    code, output = estimate(folder, None, "--output", str(summary))
    assert code == 0, output
    assert last_line(output) == "POWER ESTIMATE 31.83 mW"
    assert "activity   148603 of 148675 pins (99.95%)" in output
    assert "window     test=workload, 235018.4 to 362148.4 ns" in output
    assert "clock tree          18.193" in output
    assert "pads               116.728" in output
    assert summary.read_text() == output


def test_groups_and_core_of_parsed_report():
    with open(os.path.join(CASES, "global_route", "power_estimate.rpt")) as handle:
        parsed = power_estimate.parse_report(handle.read())
    assert parsed["parasitics"] == "global_routing"
    assert parsed["wire_rc"] == "platform"
    assert parsed["core_mw"] == pytest.approx(148.5593 - 116.7281)
    assert parsed["groups_mw"]["Clock"] == pytest.approx(18.19283)


# ============================================================================
# Bad power reports
# ============================================================================

def test_unknown_group_line_fails(tmp_path):
    folder = copy(tmp_path)
    code, output = estimate(folder, os.path.join(CASES, "bad_line", "power_estimate.rpt"))
    assert code == 1, output
    assert "line 12: unparsed line: 'Macros " in output
    assert last_line(output) == "POWER ESTIMATE FAIL"


@pytest.mark.parametrize("old, new, message", [
    ("activity   148603 of 148675 pins", "activity   140000 of 148675 pins", "below 95%"),
    ("corner     typ", "corner     slow", "corner slow, not typ"),
    ("Pad                  3.160272e-02", "Pin                  3.160272e-02", "unparsed line"),
    ("1.167281e-01  78.6%", "1.267281e-01  78.6%", "Pad parts do not add up"),
    ("Total                5.145663e-02 9.708878e-02 1.386843e-05 1.485593e-01",
     "Total                6.145663e-02 9.708878e-02 1.386843e-05 1.585593e-01", "groups do not add up"),
    ("wire_rc    platform\n", "", "no wire_rc line"),
])
def test_bad_report_fails(tmp_path, old, new, message):
    folder = copy(tmp_path)
    edit(folder / "power_estimate.rpt", old, new)
    code, output = estimate(folder)
    assert code == 1, output
    assert message in output
    assert last_line(output) == "POWER ESTIMATE FAIL"


def test_empty_report_fails(tmp_path):
    folder = copy(tmp_path)
    (folder / "power_estimate.rpt").write_text("")
    code, output = estimate(folder)
    assert code == 1, output
    assert "no database line" in output


def test_missing_report_fails(tmp_path):
    folder = copy(tmp_path)
    (folder / "power_estimate.rpt").unlink()
    code, output = estimate(folder)
    assert code == 1, output
    assert "power_estimate.rpt: missing" in output


# ============================================================================
# Bad sign-off runs
# ============================================================================

def test_other_power_error_fails(tmp_path):
    folder = copy(tmp_path)
    path = folder / "signoff" / "report.json"
    summary = json.loads(path.read_text())
    summary["checks"]["power"]["items"][0]["text"] = "the bench did not build; see activity/build.log"
    path.write_text(json.dumps(summary))
    code, output = estimate(folder)
    assert code == 1, output
    assert "power item run error: the bench did not build" in output


def test_failed_workload_fails(tmp_path):
    folder = copy(tmp_path)
    edit(folder / "signoff" / "activity" / "run.log", "BENCH PASS", "BENCH FAIL")
    code, output = estimate(folder)
    assert code == 1, output
    assert "the workload run did not pass" in output


def test_missing_activity_fails(tmp_path):
    folder = copy(tmp_path)
    (folder / "signoff" / "activity" / "activity.tcl").unlink()
    code, output = estimate(folder)
    assert code == 1, output
    assert "wrote no activity/activity.tcl" in output


def test_run_without_power_check_fails(tmp_path):
    folder = copy(tmp_path)
    (folder / "signoff" / "report.json").write_text(json.dumps({"checks": {}}))
    code, output = estimate(folder)
    assert code == 1, output
    assert "sign-off ran no power check" in output
