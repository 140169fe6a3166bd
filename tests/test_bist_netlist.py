# ----------------------------------------------------------------------------
# test_bist_netlist.py : BIST netlist check on broken inputs
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "bist_netlist.py")

sys.path.insert(0, os.path.dirname(SCRIPT))
import bist_netlist  # noqa: E402


def run_check(netlist, out_dir, *options):
    command = [sys.executable, SCRIPT, str(netlist), "--out", str(out_dir)] + list(options)
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)


# The synthesized netlist is the one that CI builds. BIST_NETLIST points the
# gate-level cases at another view.
@pytest.fixture(scope="module")
def netlist():
    path = os.environ.get("BIST_NETLIST", os.path.join(REPO, "build", "sittellon_nb", "synth.v"))
    if not os.path.isfile(path):
        pytest.fail("no netlist {}, so the BIST check has nothing to run on (make synth writes one)".format(path))
    return path


def rewire(text, instance, pin, net):
    head = re.search(r"(?<=\s)" + re.escape(instance) + r"\s+\(", text)
    assert head, "instance {} not found".format(instance)
    tail = text.index(";", head.end())
    body = text[head.end():tail]
    connection = re.compile(r"\." + pin + r"\((\{[^}]*\}|\\\S+\s|[^)\s]+)\s*\)")
    match = connection.search(body)
    assert match, "pin {} of {} not found".format(pin, instance)
    body = body[:match.start()] + ".{}({} )".format(pin, net) + body[match.end():]
    return text[:head.end()] + body + text[tail:]


# ============================================================================
# Judgement of a simulation transcript
# ============================================================================

def transcript(fault_macro=None):
    fail_bits = 0 if fault_macro is None else 1 << fault_macro
    status_done = 0xE8 | (0x10 if fail_bits else 0)
    lines = [
        "tb_bist: background checkerboard, fault on macro {}".format(-1 if fault_macro is None else fault_macro),
        "status idle 000000e0 at 12100.0 ns",
        "spi id 534e4213",
        "spi control_set 00000004 wp_n 1",
        "spi control_clear 00000000 wp_n 0",
        "spi bist_control 00000002",
        "spi result_before 00000000",
        "status start 000000c4 hrx_ready 0",
        "status done {:08x} hrx_ready 1".format(status_done),
        "hrx_ready falls 1 rises 1 low cycles 28302",
        "bist result {:08x}".format(0x07FF0000 | fail_bits),
    ]
    for macro in range(bist_netlist.MACROS):
        mismatches = 640 if macro == fault_macro else 0
        lines.append("macro {} steps 2560 reads 1280 writes 1280 elements 256 512 512 512 512 256 order 0 data 0 "
                     "mismatches {} enables 1 hazards 0".format(macro, mismatches))
    lines.append("tb_bist: end at 292501.0 ns")
    return lines


def replace(lines, old, new):
    changed = [line.replace(old, new) for line in lines]
    assert changed != lines, "'{}' not found".format(old)
    return changed


def test_whole_transcripts_pass():
    assert bist_netlist.judge("clean", transcript(), None)[0] == []
    assert bist_netlist.judge("fault", transcript(6), 6)[0] == []


def test_short_march_fails():
    lines = replace(transcript(), "macro 4 steps 2560 reads 1280 writes 1280 elements 256 512 512 512 512 256",
                    "macro 4 steps 2559 reads 1279 writes 1280 elements 256 512 512 512 512 255")
    problems = bist_netlist.judge("clean", lines, None)[0]
    assert "macro 4: 2559 steps (1279 reads, 1280 writes), March C- has 2560 (1280 and 1280)" in problems
    assert "macro 4: element steps [256, 512, 512, 512, 512, 255], expected [256, 512, 512, 512, 512, 256]" in problems


def test_enable_faults_fail():
    good = "order 0 data 0 mismatches 0 enables 1 hazards 0"
    bad = "order 3 data 1 mismatches 2 enables 2 hazards 1"
    lines = [line.replace(good, bad) if line.startswith("macro 9 ") else line for line in transcript()]
    problems = bist_netlist.judge("clean", lines, None)[0]
    assert "macro 9: 3 steps out of order, 1 with wrong data" in problems
    assert "macro 9: A_BIST_EN rose 2 times" in problems
    assert "macro 9: 1 A_BIST_EN changes with a memory enable high beside them" in problems
    assert "macro 9: 2 reads differ at the pins" in problems
    assert len(problems) == 4


def test_missed_macro_fails():
    lines = [line for line in transcript() if not line.startswith("macro 7 ")]
    problems = bist_netlist.judge("clean", lines, None)[0]
    assert problems == ["macro 7: no count from its monitor"]


def test_undetected_fault_fails():
    lines = replace(transcript(6), "bist result 07ff0040", "bist result 07ff0000")
    lines = replace(lines, "status done 000000f8", "status done 000000e8")
    problems = bist_netlist.judge("fault", lines, 6)[0]
    assert "BIST_RESULT 07ff0000, expected 07ff0040" in problems
    assert "STATUS 000000e8 at the end, expected BIST_DONE and BIST_FAIL and not BIST_BUSY" in problems


def test_cut_transcript_fails():
    lines = transcript()[:13]
    problems = bist_netlist.judge("clean", lines, None)[0]
    assert "the simulation did not reach its end" in problems
    assert "macro 10: no count from its monitor" in problems


# ============================================================================
# Broken netlists
# ============================================================================

def test_missing_netlist_fails(tmp_path):
    result = run_check(tmp_path / "missing.v", tmp_path / "build")
    assert result.returncode != 0, result.stdout
    assert "bist_netlist: no netlist" in result.stdout
    assert "bist_netlist: FAIL" in result.stdout.splitlines()


def test_netlist_without_spare_ram_fails(tmp_path, netlist):
    text = open(netlist).read()
    text, count = re.subn(r"RM_IHPSG13_1P_256x32_c2_bm_bist(\s+\\u_core\.u_spare\.)", r"spare_removed\1", text)
    assert count == 1, "spare RAM instance not found"
    broken = tmp_path / "no_spare.v"
    broken.write_text(text)

    result = run_check(broken, tmp_path / "build")
    assert result.returncode != 0, result.stdout
    assert "bist_netlist: macro 10 is not in the netlist" in result.stdout
    assert "bist_netlist: FAIL" in result.stdout.splitlines()


# Three banks broken in one netlist: bank 2 holds A_MEN high across the
# A_BIST_EN changes, bank 3 never writes and bank 5 writes zeros.
def test_broken_bist_pins_fail(tmp_path, netlist):
    text = open(netlist).read()
    text = rewire(text, "\\u_core.g_bank[2].u_port.u_sram.u_macro", "A_MEN", "1'b1")
    text = rewire(text, "\\u_core.g_bank[3].u_port.u_sram.u_macro", "A_BIST_WEN", "1'b0")
    text = rewire(text, "\\u_core.g_bank[5].u_port.u_sram.u_macro", "A_BIST_DIN", "64'd0")
    broken = tmp_path / "broken_pins.v"
    broken.write_text(text)

    result = run_check(broken, tmp_path / "build", "--runs", "clean")
    assert result.returncode != 0, result.stdout
    assert re.search(r"macro 2: [1-9]\d* A_BIST_EN changes with a memory enable high beside them", result.stdout)
    assert "macro 3: 1280 steps (1280 reads, 0 writes), March C- has 2560 (1280 and 1280)" in result.stdout
    assert re.search(r"macro 5: 0 steps out of order, [1-9]\d* with wrong data", result.stdout)
    assert not re.search(r"clean run: macro (0|1|4|6|7|8|9|10):", result.stdout)
    assert "bist_netlist: FAIL" in result.stdout


def test_fail_flag_stuck_low_misses_the_fault(tmp_path, netlist):
    # Synthesis names the flop after its register and its mapped type,
    # which a change enable or a clock gate changes.
    text = open(netlist).read()
    flop = re.search(r"(?<=\s)(\\u_core\.u_mbist_cmp\.fail\[6\]\$\S+)\s+\(", text)
    assert flop, "no flop of u_mbist_cmp.fail[6] in the netlist"
    text = rewire(text, flop.group(1), "D", "1'b0")
    broken = tmp_path / "no_fail_flag.v"
    broken.write_text(text)

    result = run_check(broken, tmp_path / "build", "--runs", "fault", "--fault-macro", "6")
    assert result.returncode != 0, result.stdout
    assert "fault run: BIST_RESULT 07ff0000, expected 07ff0040" in result.stdout
    assert "bist_netlist: FAIL" in result.stdout
