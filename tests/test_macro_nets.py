# ----------------------------------------------------------------------------
# test_macro_nets.py : SRAM pin nets held by the detailed route stage
# ----------------------------------------------------------------------------

import os
import subprocess

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
QUERY = os.path.join(REPO, "tests", "cases", "macro_nets", "query.tcl")

EXPECTED = {
    "plain_addr_1",
    "net77",
    "u_core.g_bank[6].u_port.addr_q[0]",
    "u_core.g_bank[6].u_port.u_sram.rdata[3]",
}


def held_nets(by_name=False):
    environment = dict(os.environ, REPO=REPO)
    if by_name:
        environment["MACRO_NETS_BY_NAME"] = "1"
    result = subprocess.run(["openroad", "-exit", "-no_init", QUERY], capture_output=True, text=True,
                            timeout=300, env=environment)
    assert result.returncode == 0, result.stdout + result.stderr
    return {line.split(" ", 1)[1] for line in result.stdout.splitlines() if line.startswith("held ")}


def test_every_signal_net_on_the_macro_is_held():
    assert held_nets() == EXPECTED


# The name match of run R30 misses the bracketed nets, so the test above
# fails on it.
def test_name_match_misses_bracketed_nets():
    held = held_nets(by_name=True)
    assert held != EXPECTED
    assert "u_core.g_bank[6].u_port.addr_q[0]" not in held
