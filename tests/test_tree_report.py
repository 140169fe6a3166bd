# ----------------------------------------------------------------------------
# test_tree_report.py : tree report on a small clock tree
# ----------------------------------------------------------------------------

import os
import subprocess

from test_check_floorplan import LEFS

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "tree_report.py")
CASES = os.path.join(REPO, "tests", "cases", "tree_report")
SDC = os.path.join(CASES, "tree.sdc")


def tree_database(tmp_path, change=None):
    with open(os.path.join(CASES, "tree.def")) as handle:
        text = handle.read()
    if change:
        text = change(text)
    definition = tmp_path / "tree.def"
    definition.write_text(text)
    database = tmp_path / "tree.odb"
    script = tmp_path / "convert.py"
    script.write_text("import odb\n"
                      "db = odb.dbDatabase.create()\n"
                      + "".join(f"odb.read_lef(db, {lef!r})\n" for lef in LEFS)
                      + f"odb.read_def(db.getTech(), {str(definition)!r})\n"
                      + f"odb.write_db(db, {str(database)!r})\n")
    subprocess.run(["openroad", "-python", "-exit", "-no_init", str(script)], capture_output=True, timeout=300)
    assert database.is_file()
    return database


def report(tmp_path, database, *options):
    cells = tmp_path / "cells.tsv"
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", SCRIPT, str(database), "--sdc", SDC,
                             "--cells", str(cells), *options], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr, cells


def row(output, purpose):
    for line in output.splitlines():
        if line.startswith(f"  {purpose} "):
            return line.split()
    raise AssertionError(f"no row for {purpose}:\n{output}")


def test_small_tree_is_classified(tmp_path):
    code, output, cells = report(tmp_path, tree_database(tmp_path))
    assert code == 0, output
    assert "TREE REPORT PASS" in output
    assert "core_clk tree: 7 cells" in output
    assert "1 clock gates, 4 sinks" in output
    assert "clock gates: 1 from the RTL, 0 inferred at synthesis" in output
    assert row(output, "trunk")[1:2] == ["1"]
    assert row(output, "leaves")[1:2] == ["2"]
    assert row(output, "gate trunk")[2:3] == ["1"]
    assert row(output, "gate leaves")[2:3] == ["1"]
    assert row(output, "balance taps")[2:3] == ["1"]
    assert row(output, "dummy loads")[2:3] == ["1"]
    lines = cells.read_text().splitlines()
    assert lines[0].startswith("cell\tmaster\tpurpose\tlevel")
    gate_leaf = next(line.split("\t") for line in lines if line.startswith("clkbuf_1_0__f_u_core.gclk"))
    assert gate_leaf[2:6] == ["gate leaves", "5", "u_core.u_gate.u_cell", "1"]
    assert float(gate_leaf[6]) > 1.0 and float(gate_leaf[7]) > 0.0


def test_balance_and_eco_cells_are_classified(tmp_path):
    database = tree_database(tmp_path, lambda text: text.replace("clktap_balance_1_0", "bal_2_0")
                             .replace("clkbuf_leaf_1_core_clk_core_regs ", "eco_1_clock_0 "))
    code, output, _ = report(tmp_path, database)
    assert code == 0, output
    assert row(output, "balance delays")[2:3] == ["1"]
    assert row(output, "ECO clock buffers")[3:4] == ["1"]


def test_eco_fanout_buffer_is_classified(tmp_path):
    database = tree_database(tmp_path, lambda text: text.replace("clkbuf_leaf_1_core_clk_core_regs ",
                                                                 "eco_1_fanout_19641 "))
    code, output, _ = report(tmp_path, database)
    assert code == 0, output
    assert row(output, "ECO clock buffers")[3:4] == ["1"]


def test_inferred_gate_subtree_is_classified(tmp_path):
    database = tree_database(tmp_path, lambda text: text.replace("u_core.u_gate.u_cell", "cgate_0"))
    code, output, _ = report(tmp_path, database)
    assert code == 0, output
    assert "clock gates: 0 from the RTL, 1 inferred at synthesis" in output
    assert row(output, "inferred gate trunk")[3:4] == ["1"]
    assert row(output, "inferred gate leaves")[3:4] == ["1"]
    assert "  gate trunk " not in output


def test_cluster_copy_of_inferred_gate_is_classified(tmp_path):
    database = tree_database(tmp_path, lambda text: text.replace("u_core.u_gate.u_cell", "cgate_0_1"))
    code, output, _ = report(tmp_path, database)
    assert code == 0, output
    assert "clock gates: 0 from the RTL, 1 inferred at synthesis" in output
    assert row(output, "inferred gate leaves")[3:4] == ["1"]


def test_gate_subtree_buffer_is_classified(tmp_path):
    database = tree_database(tmp_path, lambda text: text.replace("clkbuf_1_0__f_u_core.gclk", "gatebuf_1"))
    code, output, cells = report(tmp_path, database)
    assert code == 0, output
    gate_leaf = next(line.split("\t") for line in cells.read_text().splitlines() if line.startswith("gatebuf_1\t"))
    assert gate_leaf[2] == "gate leaves"


def test_misnamed_gate_subtree_buffer_fails(tmp_path):
    database = tree_database(tmp_path, lambda text: text.replace("clkbuf_1_0__f_u_core.gclk", "gatebuffer_1"))
    code, output, _ = report(tmp_path, database)
    assert code == 1, output
    assert "1 unclassified tree cells: gatebuffer_1 (sg13g2_buf_4)" in output


def test_unknown_tree_cell_fails(tmp_path):
    database = tree_database(tmp_path, lambda text: text.replace("clktap_balance_1_0", "spare_buffer_0"))
    code, output, _ = report(tmp_path, database)
    assert code == 1, output
    assert "1 unclassified tree cells: spare_buffer_0 (sg13g2_buf_8)" in output


def test_missing_clock_net_fails(tmp_path):
    database = tree_database(tmp_path, lambda text: text.replace("( pad_core_clk p2c ) ", ""))
    code, output, _ = report(tmp_path, database)
    assert code == 1, output
    assert "no clock net on pad_core_clk/p2c" in output


def test_heavy_leaf_fails_its_limit(tmp_path):
    code, output, _ = report(tmp_path, tree_database(tmp_path), "--leaf-limit", "1.0")
    assert code == 1, output
    assert "FAIL clkbuf_leaf_0_core_clk_core_regs drives" in output


def test_missing_database_fails(tmp_path):
    code, output, _ = report(tmp_path, tmp_path / "absent.odb")
    assert code == 1, output
    assert "bad input: no database" in output
    assert "TREE REPORT FAIL" in output
