# ----------------------------------------------------------------------------
# test_cpl_queue.py : completion queue alone around a link reset
# ----------------------------------------------------------------------------

import os
import shutil
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MAKEFILE = os.path.join("tests", "cpl_queue", "cpl_queue.mk")


def run_sweep(rtl, build):
    if shutil.which("verilator") is None:
        pytest.fail("verilator is needed for the completion queue sweep")
    command = ["make", "--no-print-directory", "-f", MAKEFILE, "cpl-queue",
               "CPL_RTL=" + str(rtl), "CPL_BUILD=" + str(build)]
    return subprocess.run(command, cwd=REPO, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          timeout=600)


def test_link_reset_sweep(tmp_path):
    result = run_sweep(os.path.join(REPO, "rtl", "cpl_queue.sv"), tmp_path)
    assert result.returncode == 0, result.stdout
    assert result.stdout.splitlines().count("cpl_queue: PASS") == 2, result.stdout


# A survivor of an earlier sign-off mutant draw: page_taken is set in the
# branch that appends the link reset entry, which drops a read page at the
# append stage in that cycle.
def test_page_taken_with_link_entry_fails(tmp_path):
    lines = open(os.path.join(REPO, "rtl", "cpl_queue.sv")).read().split("\n")
    branch = [n for n, line in enumerate(lines)
              if line.strip() == "end else if (link_entry_due && link_room) begin"]
    assert len(branch) == 1, "link reset entry branch not found once in cpl_queue.sv"
    mark = branch[0] + 3
    assert lines[mark].strip() == "link_append = 1'b1;", lines[mark]
    indent = lines[mark][:len(lines[mark]) - len(lines[mark].lstrip())]
    lines.insert(mark + 1, indent + "page_taken  = 1'b1;")
    broken = tmp_path / "cpl_queue.sv"
    broken.write_text("\n".join(lines))
    result = run_sweep(broken, tmp_path / "build")
    assert result.returncode != 0, result.stdout
    for channel, slot in (("A", 1), ("B", 3)):
        assert (f"cpl_queue: FAIL page {channel} at R+1, completion A at R+0, B at R+0: read page tag 12 "
                f"(slot {slot}, offered at R+1) sent 0 times") in result.stdout, result.stdout
    assert "cpl_queue: PASS" not in result.stdout.splitlines()


# Release 1.5's rule: a release queues a link reset entry only when no
# earlier one is held or owed. A second release while the first entry waits
# then sends no frame of its own.
def test_link_entry_only_when_none_held_fails(tmp_path):
    text = open(os.path.join(REPO, "rtl", "cpl_queue.sv")).read()
    rule = "assign link_start      = link_release && link_frame_armed;"
    assert text.count(rule) == 1, "link_start not found once in cpl_queue.sv"
    broken = tmp_path / "cpl_queue.sv"
    broken.write_text(text.replace(rule, "assign link_start      = link_release && link_frame_armed"
                                         " && (link_entries == 2'd0) && (link_owed == 3'd0) && !link_waiting;"))
    result = run_sweep(broken, tmp_path / "build")
    assert result.returncode != 0, result.stdout
    for releases in (2, 3):
        assert f"cpl_queue: FAIL {releases} releases while link reset frames wait: 1 link reset frames for " \
               f"{releases} releases" in result.stdout, result.stdout
    assert "cpl_queue: PASS" not in result.stdout.splitlines()



# Release 1.6's count: link_owed of 3 bits, which wraps at the tenth release
# in a row while both link reset entries are held. The zero tests read the
# count itself, as in release 1.6, and the check of the registered flags
# against the count is left out.
def test_link_owed_three_bits_fails(tmp_path):
    text = open(os.path.join(REPO, "rtl", "cpl_queue.sv")).read()
    edits = [
        ("logic [15:0]   link_owed;", "logic [2:0]    link_owed;"),
        ("assign link_entry_due  = !link_owed_none && !link_waiting;",
         "assign link_entry_due  = (link_owed != 3'd0) && !link_waiting;"),
        ("&& !link_frame_armed && !link_waiting && link_owed_none;",
         "&& !link_frame_armed && !link_waiting && (link_owed == 3'd0);"),
        ("  link_owed_flags: assert property (@(posedge core_clk) disable iff (!rst_n)\n"
         "    (link_owed_none == (link_owed == 16'd0)) && (link_owed_full == (link_owed == 16'hFFFF)));\n", ""),
    ]
    for old, new in edits:
        assert text.count(old) == 1, f"'{old.strip()}' not found once in cpl_queue.sv"
        text = text.replace(old, new)
    broken = tmp_path / "cpl_queue.sv"
    broken.write_text(text)
    result = run_sweep(broken, tmp_path / "build")
    assert result.returncode != 0, result.stdout
    for releases, frames in ((10, 2), (12, 4), (40, 8)):
        assert f"cpl_queue: FAIL {releases} releases in a row behind four read pages: {frames} link reset frames " \
               f"for {releases} releases" in result.stdout, result.stdout
    assert "cpl_queue: PASS" not in result.stdout.splitlines()
