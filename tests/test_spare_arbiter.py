# ----------------------------------------------------------------------------
# test_spare_arbiter.py : spare RAM grant under Icarus
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAKEFILE = os.path.join("tests", "arbiter", "arbiter.mk")


def run_arbiter(rtl, build):
    if shutil.which("iverilog") is None or shutil.which("vvp") is None:
        pytest.fail("iverilog and vvp are needed for the spare RAM grant check")
    command = ["make", "--no-print-directory", "-f", MAKEFILE, "spare-arbiter",
               "ARBITER_RTL=" + str(rtl), "ARBITER_BUILD=" + str(build)]
    return subprocess.run(command, cwd=REPO, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          timeout=300)


def test_channels_granted(tmp_path):
    result = run_arbiter(os.path.join(REPO, "rtl", "spare_port.sv"), tmp_path)
    assert result.returncode == 0, result.stdout
    assert "spare_arbiter: PASS" in result.stdout.splitlines(), result.stdout


# A grant that no longer moves the last winner serves a fixed order, so
# under full contention the later requesters wait without end.
def test_fixed_priority_fails(tmp_path):
    text = open(os.path.join(REPO, "rtl", "spare_port.sv")).read()
    old = "last_q <= winner;"
    assert text.count(old) == 1, "pattern not found once in spare_port.sv"
    broken = tmp_path / "spare_port.sv"
    broken.write_text(text.replace(old, "last_q <= last_q;"))
    result = run_arbiter(broken, tmp_path / "build")
    assert result.returncode != 0, result.stdout
    assert "under full contention" in result.stdout, result.stdout
    assert "spare_arbiter: PASS" not in result.stdout.splitlines()
