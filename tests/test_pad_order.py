# ----------------------------------------------------------------------------
# test_pad_order.py : pad order table on a generated pad ring
# ----------------------------------------------------------------------------

import os
import subprocess

from test_check_floorplan import BOND_LEF, LEFS, drop_bond, find, pad_lists, pad_nets, pad_places, pad_ring_def

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(REPO, "scripts", "pad_order.py")


def ring_database(tmp_path, change=None):
    places = pad_places(pad_lists())
    nets = pad_nets(places)
    if change:
        change(places, nets)
    definition = tmp_path / "ring.def"
    definition.write_text(pad_ring_def(places, nets))
    database = tmp_path / "ring.odb"
    script = tmp_path / "convert.py"
    script.write_text("import odb\n"
                      "db = odb.dbDatabase.create()\n"
                      + "".join(f"odb.read_lef(db, {lef!r})\n" for lef in LEFS + [BOND_LEF])
                      + f"odb.read_def(db.getTech(), {str(definition)!r})\n"
                      + f"odb.write_db(db, {str(database)!r})\n")
    subprocess.run(["openroad", "-python", "-exit", "-no_init", str(script)], capture_output=True, timeout=300)
    assert database.is_file()
    return database


def write_table(tmp_path, database):
    output = tmp_path / "pad_order.rst"
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", SCRIPT, str(database),
                             "--output", str(output), "--run", "R0"], capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr, output


def test_table_follows_floorplan_lists(tmp_path):
    code, log, output = write_table(tmp_path, ring_database(tmp_path))
    assert code == 0, log
    rows = [line.split() for line in output.read_text().splitlines() if line[:5] in ("North", "East ", "South", "West ")]
    assert len(rows) == 80
    lists = pad_lists()
    expected = (lists["north_pads"] + lists["east_pads"] + lists["south_analog_pads"] + lists["south_pads"]
                + lists["west_pads"])
    assert [row[2] for row in rows] == expected
    assert find_row(rows, "pad_cha_dq_0")[4] == "cha_dq[0]"
    assert find_row(rows, "pad_vss_s1")[4] == "VSS"
    assert "from the final database of run R0" in output.read_text()


def find_row(rows, name):
    return next(row for row in rows if row[2] == name)


def missing_pad(places, nets):
    places.remove(find(places, "pad_spi_mosi"))
    del nets["pad_spi_mosi"]


def test_ring_short_of_80_pads_fails(tmp_path):
    code, log, output = write_table(tmp_path, ring_database(tmp_path, missing_pad))
    assert code == 1, log
    assert "79 pads in" in log, log
    assert not output.exists()


def test_pad_without_bond_pad_fails(tmp_path):
    code, log, output = write_table(tmp_path, ring_database(tmp_path, drop_bond))
    assert code == 1, log
    assert "pad_spi_sck has no bond pad" in log, log
    assert not output.exists()
