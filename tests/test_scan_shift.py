# ----------------------------------------------------------------------------
# test_scan_shift.py : scan shift check on broken netlist copies
# ----------------------------------------------------------------------------

import os
import re
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "scan_shift.py")

sys.path.insert(0, os.path.dirname(SCRIPT))
import scan_shift  # noqa: E402


def run_check(netlist, chains, out_dir):
    command = [sys.executable, SCRIPT, str(netlist), "--chains", str(chains), "--out", str(out_dir)]
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)


@pytest.fixture(scope="module")
def stitched(tmp_path_factory):
    try:
        database = scan_shift.newest_database()
    except SystemExit:
        pytest.fail("no stitched database under build/sittellon_nb, so the scan check has nothing to run on "
                    "(make place writes one)")
    chains = os.path.join(os.path.dirname(database), "scan_chains.txt")
    if not os.path.isfile(chains):
        pytest.fail("no scan_chains.txt beside " + database)

    out_dir = tmp_path_factory.mktemp("stitched")
    try:
        files = scan_shift.kit_files()
        netlist = scan_shift.write_netlist(database, str(out_dir))
        models = scan_shift.delayed_cell_models(files, str(out_dir))
    except SystemExit:
        pytest.fail("could not write the netlist of " + database)
    design = scan_shift.Netlist(netlist, scan_shift.model_ports(models, files))
    traced, _, _ = scan_shift.trace_chains(design)
    whole = [(chain.number, [name for name in chain.elements if design.is_scan_flop(name)])
             for chain in traced if chain.length is not None]
    return netlist, chains, whole


def whole_chain(whole):
    for number, flops in reversed(whole):
        if len(flops) > 300:
            return number, flops
    pytest.fail("no chain of the stitched netlist traces whole")


def rewire(text, instance, pin, net):
    head = re.search(r"(?<=\s)" + re.escape(instance) + r"\s+\(", text)
    assert head, "instance {} not found".format(instance)
    tail = text.index(";", head.end())
    body = text[head.end():tail]
    connection = re.compile(r"\." + pin + r"\((\\\S+\s|[^)\s]+)\s*\)")
    match = connection.search(body)
    assert match, "pin {} of {} not found".format(pin, instance)
    body = body[:match.start()] + ".{}({} )".format(pin, net) + body[match.end():]
    return text[:head.end()] + body + text[tail:], match.group(1).strip()


class OneChain:
    distance = {"u_core.u_spare.rdata[5]$_DFF_P_": 3, "u_core.g_bank[3].u_port.rdata_low_q[0]$_DFF_P_": 4,
                "u_core.u_cpl.ahead_word[7]$_DFFE_PP_": 5, "u_core.u_spare.rdata_seen$_DFF_P_": 6}


def test_unknown_only_in_read_registers_is_expected():
    assert scan_shift.unexpected_unknown(OneChain, [3, 4]) == []
    assert scan_shift.unexpected_unknown(OneChain, [3, 5, 6]) == [5, 6]


def test_missing_netlist_fails(tmp_path):
    result = run_check(tmp_path / "missing.v", tmp_path / "scan_chains.txt", tmp_path / "build")
    assert result.returncode != 0, result.stdout
    assert "scan_shift: no netlist" in result.stdout
    assert "scan_shift: FAIL" in result.stdout.splitlines()


def test_swapped_links_fail(tmp_path, stitched):
    netlist, chains, whole = stitched
    number, flops = whole_chain(whole)
    first, second = flops[100], flops[110]

    text = open(netlist).read()
    text, first_input = rewire(text, first, "SCD", "scan_swap_placeholder")
    text, second_input = rewire(text, second, "SCD", first_input)
    text, _ = rewire(text, first, "SCD", second_input)
    broken = tmp_path / "swapped.v"
    broken.write_text(text)

    result = run_check(broken, chains, tmp_path / "build")
    assert result.returncode != 0, result.stdout
    assert "scan_shift: 10 scan flops are on no chain" in result.stdout
    assert re.search(r"chain {} has \d+ flops and \d+ latches, the chain report gives".format(number), result.stdout)
    assert "scan_shift: FAIL" in result.stdout


def test_tied_scan_enable_fails(tmp_path, stitched):
    netlist, chains, whole = stitched
    number, flops = whole_chain(whole)
    flop = flops[200]

    text, _ = rewire(open(netlist).read(), flop, "SCE", "1'b0")
    broken = tmp_path / "tied.v"
    broken.write_text(text)

    result = run_check(broken, chains, tmp_path / "build")
    assert result.returncode != 0, result.stdout
    assert "{} has SCE from 1'b0, not scan_en".format(flop) in result.stdout
    assert "chain {}: chb_dq[{}] is not cha_dq[{}] delayed by".format(number, number, number) in result.stdout
    assert "scan_shift: FAIL" in result.stdout
