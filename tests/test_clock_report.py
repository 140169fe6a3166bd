# ----------------------------------------------------------------------------
# test_clock_report.py : clock report on good and broken arrival files
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
REPORT = os.path.join(REPO, "scripts", "clock_report.py")
MACRO = "u_core.g_bank[0].u_port.u_sram.u_macro"


def arrivals(corner="slow", port_arrivals=(2.80, 2.85, 2.90), macro_arrival=1.90, header=True):
    lines = [f"# corner {corner}", "# period core_clk 7.5"]
    if header:
        lines.append("kind\tclock\tgroup\tpin\tarrival_ns")
    lines.append("offset\tcore_clk\tcore_clk\tu_core.u_chan_a.u_phy.re_n/CLK\t1.20")
    for index, value in enumerate(port_arrivals):
        lines.append(f"port\tcore_clk\tcore_clk\tu_core.u_chan_a.u_phy.dq_out[{index}]/CLK\t{value}")
    for index in range(4):
        lines.append(f"register\tcore_clk\t{MACRO}\tu_core.g_bank[0].u_port.wdata_q[{index}]/CLK\t2.95")
    lines.append(f"macro\tcore_clk\t{MACRO}\t{MACRO}/A_CLK\t{macro_arrival}")
    lines.append(f"macro\tcore_clk\t{MACRO}\t{MACRO}/A_BIST_CLK\t{macro_arrival}")
    return "\n".join(lines) + "\n"


def run(tmp_path, *texts):
    paths = []
    for index, text in enumerate(texts):
        path = tmp_path / f"arrivals_{index}.tsv"
        path.write_text(text)
        paths.append(str(path))
    result = subprocess.run([sys.executable, REPORT, *paths], capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr


def test_balanced_tree_passes(tmp_path):
    code, output = run(tmp_path, arrivals(), arrivals(corner="fast", macro_arrival=2.5))
    assert code == 0, output
    assert "CLOCK REPORT PASS" in output
    assert "u_core.u_chan_a.u_phy.re_n/CLK" in output


def test_port_skew_over_two_percent_fails(tmp_path):
    code, output = run(tmp_path, arrivals(port_arrivals=(2.60, 2.85, 2.90)))
    assert code == 1, output
    assert "dq_out[0]/CLK is 0.279 ns from the mean, limit 0.150 ns" in output


def test_late_macro_clock_fails(tmp_path):
    code, output = run(tmp_path, arrivals(macro_arrival=2.40))
    assert code == 1, output
    assert "A_CLK is 0.550 ns ahead of its port registers" in output


def test_macro_clock_behind_at_fast_corner_fails(tmp_path):
    code, output = run(tmp_path, arrivals(corner="fast", macro_arrival=3.0))
    assert code == 1, output
    assert "is not ahead of its port registers" in output


def test_missing_header_fails(tmp_path):
    code, output = run(tmp_path, arrivals(header=False))
    assert code == 1, output
    assert "bad input" in output


def test_unparsed_arrival_fails(tmp_path):
    code, output = run(tmp_path, arrivals().replace("\t2.85\n", "\tlate\n"))
    assert code == 1, output
    assert "not a number: late" in output


def test_file_without_macros_fails(tmp_path):
    text = "".join(line + "\n" for line in arrivals().splitlines() if not line.startswith(("register", "macro")))
    code, output = run(tmp_path, text)
    assert code == 1, output
    assert "no macro clock pins" in output


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, REPORT, str(tmp_path / "absent.tsv")],
                            capture_output=True, text=True, timeout=60)
    assert result.returncode == 1
    assert "CLOCK REPORT FAIL" in result.stdout
