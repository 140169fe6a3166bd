# ----------------------------------------------------------------------------
# test_power_table.py : power table on a small chip
# ----------------------------------------------------------------------------

import json
import os
import shutil
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "power_table.py")
CASES = os.path.join(REPO, "tests", "cases", "power_table")
LAYOUT = os.path.join(CASES, "layout.txt")


def window(tmp_path, name):
    folder = tmp_path / name
    shutil.copytree(os.path.join(CASES, name), folder)
    return folder


def run(tmp_path, streaming, bist, *options, layout=LAYOUT):
    output = tmp_path / "power_table.txt"
    result = subprocess.run([sys.executable, SCRIPT, "--window", f"streaming={streaming}",
                             "--window", f"bist={bist}", "--layout", str(layout),
                             "--output", str(output), *options],
                            capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr, output


def last_line(output):
    return output.strip().splitlines()[-1]


def row(output, label, table="Core power by part"):
    lines = output.splitlines()
    start = [index for index, line in enumerate(lines) if line.startswith(table)]
    assert start, f"no table {table!r}:\n{output}"
    for line in lines[start[0]:]:
        if line.startswith(label + " "):
            return line[len(label):].split()
    raise AssertionError(f"no row {label!r} in {table!r}:\n{output}")


def test_small_chip_passes(tmp_path):
    code, output, written = run(tmp_path, window(tmp_path, "streaming"), window(tmp_path, "bist"),
                                "--goal-mw", "streaming=5.0")
    assert code == 0, output
    assert last_line(output) == "POWER TABLE PASS"
    assert written.read_text() == output
    assert row(output, "free registers") == ["0.77", "0.87"]
    assert row(output, "  u_core.u_sched") == ["0.55", "0.45"]
    assert row(output, "  u_core.g_bank[*].u_port") == ["0.20", "0.40"]
    assert row(output, "clock tree") == ["2.50", "2.44"]
    assert row(output, "  other clock trees") == ["0.30", "0.30"]
    assert row(output, "  inferred clock gates") == ["0.05", "0.04"]
    assert row(output, "other logic") == ["0.70", "0.30"]
    assert row(output, "  u_core.u_spi") == ["0.09", "0.09"]
    assert row(output, "core") == ["4.67", "9.63"]

    # The renamed register counts to its output net's unit, and the one
    # with no output is left out of the load rate.
    registers = "Register groups"
    assert row(output, "u_core.u_sched", registers) == ["free", "4", "0.550", "10.00", "100.00",
                                                        "0.450", "0.00", "100.00"]
    assert row(output, "u_core.u_fifo", registers)[:6] == ["gated", "2", "0.100", "2.50", "15.00", "0.020"]
    assert row(output, "scan lockup latches", registers)[3:5] == ["0.75", "100.00"]
    assert "9 registers: sdfrbpq_1 7, sdfrbpq_2 1, dllrq_1 1" in output
    assert "left out of the load rate, with no connected output: 1" in output
    assert row(output, "u_core.u_fifo", "Units")[:4] == ["0.100", "0.050", "0.000", "0.150"]
    assert row(output, "inferred clock gates", "Units")[:4] == ["0.000", "0.050", "0.000", "0.050"]
    assert row(output, "core", "Units") == ["4.670", "9.630"]
    assert "goal streaming core 4.67 mW, limit 5.00: PASS" in output


def test_goal_above_limit_fails(tmp_path):
    code, output, _ = run(tmp_path, window(tmp_path, "streaming"), window(tmp_path, "bist"),
                          "--goal-mw", "streaming=5.0", "--goal-mw", "bist=9.5")
    assert code == 1, output
    assert "goal streaming core 4.67 mW, limit 5.00: PASS" in output
    assert "goal bist core 9.63 mW, limit 9.50: FAIL" in output
    assert last_line(output) == "POWER TABLE FAIL"


def test_part_that_takes_other_cells_fails(tmp_path):
    layout = tmp_path / "layout.txt"
    layout.write_text(open(LAYOUT).read() + "tree _100_ trunk\n")
    code, output, _ = run(tmp_path, window(tmp_path, "streaming"), window(tmp_path, "bist"), layout=layout)
    assert code == 1, output
    assert "streaming: the parts of clock tree add up to 2.900 mW, the grid report's grouping gives 2.500 mW" in output
    assert last_line(output) == "POWER TABLE FAIL"


def test_window_against_its_figures_fails(tmp_path):
    bist = window(tmp_path, "bist")
    report = json.loads((bist / "report.json").read_text())
    report["figures"]["macro_power_mw"] = 0.6
    (bist / "report.json").write_text(json.dumps(report))
    code, output, _ = run(tmp_path, window(tmp_path, "streaming"), bist)
    assert code == 1, output
    assert "bist: instances of macros add up to 6.000 mW, the power check gives 0.600 mW" in output


def test_unassigned_instance_fails(tmp_path):
    streaming, bist = window(tmp_path, "streaming"), window(tmp_path, "bist")
    for folder in (streaming, bist):
        with open(folder / "power" / "instances.tsv", "a") as handle:
            handle.write("spare_cell_0\tsg13g2_buf_1\t0\t0\t0\t0\n")
    layout = tmp_path / "layout.txt"
    layout.write_text(open(LAYOUT).read() + "inst spare_cell_0 other logic\n")
    code, output, _ = run(tmp_path, streaming, bist, layout=layout)
    assert code == 1, output
    assert "1 core instances belong to no part: spare_cell_0 (other logic)" in output


def test_unparsed_activity_line_fails(tmp_path):
    bist = window(tmp_path, "bist")
    path = bist / "activity" / "activity.tcl"
    lines = path.read_text().splitlines(keepends=True)
    lines.insert(3, "set ::so::activity(_500_.Q) 5\n")
    path.write_text("".join(lines))
    code, output, _ = run(tmp_path, window(tmp_path, "streaming"), bist)
    assert code == 1, output
    assert "activity.tcl:4: not an activity line: set ::so::activity(_500_.Q) 5" in output
    assert last_line(output) == "POWER TABLE FAIL"


def test_activity_cut_short_fails(tmp_path):
    streaming = window(tmp_path, "streaming")
    path = streaming / "activity" / "activity.tcl"
    path.write_text("".join(path.read_text().splitlines(keepends=True)[:10]))
    code, output, _ = run(tmp_path, streaming, window(tmp_path, "bist"))
    assert code == 1, output
    assert "no loop that applies the activity, the file is cut short" in output


def test_register_without_output_activity_fails(tmp_path):
    streaming = window(tmp_path, "streaming")
    path = streaming / "activity" / "activity.tcl"
    path.write_text("".join(line for line in path.read_text().splitlines(keepends=True)
                            if not line.startswith('set "::so::activity(_500_.Q)"')))
    code, output, _ = run(tmp_path, streaming, window(tmp_path, "bist"))
    assert code == 1, output
    assert "streaming: no activity for _500_.Q" in output


def test_missing_activity_file_fails(tmp_path):
    bist = window(tmp_path, "bist")
    (bist / "activity" / "activity.tcl").unlink()
    code, output, _ = run(tmp_path, window(tmp_path, "streaming"), bist)
    assert code == 1, output
    assert "activity.tcl: missing" in output


def test_missing_clock_period_fails(tmp_path):
    streaming = window(tmp_path, "streaming")
    report = json.loads((streaming / "report.json").read_text())
    items = report["checks"]["power"]["items"]
    report["checks"]["power"]["items"] = [item for item in items if item["name"] != "period/core_clk"]
    (streaming / "report.json").write_text(json.dumps(report))
    code, output, _ = run(tmp_path, streaming, window(tmp_path, "bist"))
    assert code == 1, output
    assert "no core_clk period in the power check" in output


def test_missing_power_check_fails(tmp_path):
    streaming = window(tmp_path, "streaming")
    report = json.loads((streaming / "report.json").read_text())
    del report["checks"]["power"]
    (streaming / "report.json").write_text(json.dumps(report))
    code, output, _ = run(tmp_path, streaming, window(tmp_path, "bist"))
    assert code == 1, output
    assert "no power and ir checks" in output


def test_compare_with_previous_output(tmp_path):
    streaming, bist = window(tmp_path, "streaming"), window(tmp_path, "bist")
    code, output, written = run(tmp_path, streaming, bist)
    assert code == 0, output
    before = tmp_path / "before.txt"
    before.write_text(written.read_text().replace("  other clock trees                  0.30",
                                                  "  other clock trees                  0.25"))
    code, output, _ = run(tmp_path, streaming, bist, "--compare", str(before))
    assert code == 0, output
    assert row(output, "  other clock trees") == ["0.30", "0.30", "0.25", "+0.05"]
    assert row(output, "core") == ["4.67", "9.63", "4.67", "+0.00"]
    assert f"before: the streaming column of {before}" in output


def test_compare_with_unreadable_file_fails(tmp_path):
    streaming, bist = window(tmp_path, "streaming"), window(tmp_path, "bist")
    code, output, written = run(tmp_path, streaming, bist)
    assert code == 0, output
    broken = tmp_path / "broken.txt"
    broken.write_text(written.read_text().replace("  u_core.u_sched                     0.55          0.45",
                                                  "  u_core.u_sched                     0.55"))
    code, output, _ = run(tmp_path, streaming, bist, "--compare", str(broken))
    assert code == 1, output
    assert "broken.txt:6: not a part row:   u_core.u_sched" in output

    garbage = tmp_path / "garbage.txt"
    garbage.write_text("GRID REPORT PASS\n")
    code, output, _ = run(tmp_path, streaming, bist, "--compare", str(garbage))
    assert code == 1, output
    assert "no table 'Core power by part (mW)'" in output


def test_cluster_copy_of_inferred_gate_counts_as_inferred(tmp_path):
    streaming = window(tmp_path, "streaming")
    bist = window(tmp_path, "bist")
    for folder in (streaming, bist):
        instances = folder / "power" / "instances.tsv"
        instances.write_text(instances.read_text().replace("cgate_0\t", "cgate_0_1\t"))
    layout = tmp_path / "layout.txt"
    with open(LAYOUT) as handle:
        layout.write_text(handle.read().replace("inst cgate_0 ", "inst cgate_0_1 "))
    code, output, _ = run(tmp_path, streaming, bist, layout=layout)
    assert code == 0, output
    assert row(output, "  inferred clock gates") == ["0.05", "0.04"]


def test_eco_timing_buffers_count_as_repair_buffers(tmp_path):
    streaming = window(tmp_path, "streaming")
    bist = window(tmp_path, "bist")
    for folder in (streaming, bist):
        instances = folder / "power" / "instances.tsv"
        instances.write_text(instances.read_text().replace("wire7\t", "eco_1_stage_7\t"))
    layout = tmp_path / "layout.txt"
    with open(LAYOUT) as handle:
        layout.write_text(handle.read().replace("inst wire7 ", "inst eco_1_stage_7 "))
    code, output, _ = run(tmp_path, streaming, bist, layout=layout)
    assert code == 0, output
    assert "eco_1_stage_7" not in output


def test_copy_of_rtl_gate_counts_as_rtl_gate(tmp_path):
    streaming = window(tmp_path, "streaming")
    bist = window(tmp_path, "bist")
    for folder in (streaming, bist):
        instances = folder / "power" / "instances.tsv"
        instances.write_text(instances.read_text().replace("u_gate.u_cell\t", "u_gate.u_cell_1\t"))
    layout = tmp_path / "layout.txt"
    with open(LAYOUT) as handle:
        layout.write_text(handle.read().replace("u_gate.u_cell ", "u_gate.u_cell_1 "))
    code, output, _ = run(tmp_path, streaming, bist, layout=layout)
    assert code == 0, output
    assert "u_cell_1" not in output


def test_clone_of_inferred_gate_counts_as_inferred(tmp_path):
    streaming = window(tmp_path, "streaming")
    bist = window(tmp_path, "bist")
    for folder in (streaming, bist):
        instances = folder / "power" / "instances.tsv"
        instances.write_text(instances.read_text().replace("cgate_0\t", "clone_1_cgate_0\t"))
    layout = tmp_path / "layout.txt"
    with open(LAYOUT) as handle:
        layout.write_text(handle.read().replace("inst cgate_0 ", "inst clone_1_cgate_0 "))
    code, output, _ = run(tmp_path, streaming, bist, layout=layout)
    assert code == 0, output
    assert row(output, "  inferred clock gates") == ["0.05", "0.04"]
