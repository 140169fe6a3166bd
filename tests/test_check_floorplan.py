# ----------------------------------------------------------------------------
# test_check_floorplan.py : floorplan check on misplaced cells
# ----------------------------------------------------------------------------

import os
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "check_floorplan.py")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")
LEFS = [os.path.join(LEF_DIR, name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef")]
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")

# Die and core of the stand-in floorplan, in database units. The keep-out
# is the 300 um square at the core's south-west corner.
CORE = (393600, 393120, 2192160, 2192400)

DEF_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sittellon_nb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2585000 2585000 ) ;
ROW row_bottom CoreSite {x0} {y0} N DO 3747 BY 1 STEP 480 0 ;
ROW row_top CoreSite {x0} {top} FS DO 3747 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - pad_ana_s0 sg13g2_IOPadAnalog + FIXED ( 454000 140000 ) N ;
    - pad_ana_s1 sg13g2_IOPadAnalog + FIXED ( 554000 140000 ) N ;
    - u_probe sg13g2_inv_1 + PLACED ( {cell_x} {cell_y} ) N ;
END COMPONENTS
END DESIGN
"""


# One bank pair of the column, bank 0 mirrored below bank 1 with an 80 um
# corridor between their pin edges (y 626.14 to 706.14 um), and one
# register of bank 0's high half.
PORT_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sittellon_nb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2585000 2585000 ) ;
ROW row_bottom CoreSite 393600 393120 N DO 3747 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_core.g_bank\\[0\\].u_port.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 900480 507360 ) FS ;
    - u_core.g_bank\\[1\\].u_port.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 900480 706140 ) N ;
    - u_core.g_bank\\[0\\].u_port.rdata_high_q\\[3\\]$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( {cell_x} {cell_y} ) N ;
END COMPONENTS
END DESIGN
"""


# The same bank pair with its 30 um side halos and 12 um back halos as
# placement blockages, rows at the corridor and just above it, and one
# fixed register of bank 1's high half.
BLOCK_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sittellon_nb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2585000 2585000 ) ;
ROW row_corridor CoreSite 393600 661500 N DO 3747 BY 1 STEP 480 0 ;
ROW row_upper CoreSite 393600 710640 N DO 3747 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_core.g_bank\\[0\\].u_port.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 900480 507360 ) FS ;
    - u_core.g_bank\\[1\\].u_port.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 900480 706140 ) N ;
    - u_core.g_bank\\[1\\].u_port.wdata_high_q\\[27\\]$_DFF_P_ sg13g2_sdfrbpq_1 + FIXED ( {cell_x} {cell_y} ) N ;
END COMPONENTS
BLOCKAGES 2 ;
    - PLACEMENT RECT ( 870480 495360 ) ( 1714960 628140 ) ;
    - PLACEMENT RECT ( 870480 704140 ) ( 1714960 836920 ) ;
END BLOCKAGES
END DESIGN
"""


def run_check(tmp_path, cell_x, cell_y, template=DEF_TEMPLATE, lefs=LEFS):
    x0, y0, _, y1 = CORE
    text = template.format(x0=x0, y0=y0, top=y1 - 3780, cell_x=cell_x, cell_y=cell_y)
    path = tmp_path / "case.def"
    path.write_text(text)
    command = ["openroad", "-python", "-exit", "-no_init", CHECK, str(path)]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.returncode, result.stdout + result.stderr


def test_cell_in_keepout_fails(tmp_path):
    code, output = run_check(tmp_path, 450000, 450000)
    assert code == 1, output
    assert "FAIL keep-out: instance u_probe (sg13g2_inv_1) lies in the keep-out" in output, output


def test_cell_beside_keepout_is_not_flagged(tmp_path):
    code, output = run_check(tmp_path, 1000000, 1000000)
    assert "settings" not in output, output
    assert "FAIL keep-out" not in output, output
    assert "utilization:" in output, output


def test_high_half_at_west_end_fails(tmp_path):
    code, output = run_check(tmp_path, 800000, 660000, PORT_TEMPLATE, LEFS + [SRAM_LEF])
    assert code == 1, output
    assert "FAIL ports: 1 bank port cells are not at their corridor end" in output, output


def test_high_half_at_east_end_is_not_flagged(tmp_path):
    code, output = run_check(tmp_path, 1720000, 660000, PORT_TEMPLATE, LEFS + [SRAM_LEF])
    assert "FAIL ports" not in output, output
    assert "ports: 1 bank port cells at their corridor ends" in output, output


def test_fixed_register_in_halo_fails(tmp_path):
    code, output = run_check(tmp_path, 1700160, 710640, BLOCK_TEMPLATE, LEFS + [SRAM_LEF])
    assert code == 1, output
    assert "FAIL blocks: 1 fixed cells overlap the halo of u_core.g_bank" in output, output


def test_fixed_register_past_halo_is_not_flagged(tmp_path):
    code, output = run_check(tmp_path, 1720320, 661500, BLOCK_TEMPLATE, LEFS + [SRAM_LEF])
    assert "FAIL blocks" not in output, output
    assert "blocks: 1 fixed cells on rows, clear of macros, halos and the keep-out" in output, output


def test_placed_database_without_floorplan_fails(tmp_path):
    x0, y0, _, y1 = CORE
    definition = tmp_path / "case.def"
    definition.write_text(DEF_TEMPLATE.format(x0=x0, y0=y0, top=y1 - 3780, cell_x=1000000, cell_y=1000000))
    placed = tmp_path / "4_place.odb"
    script = tmp_path / "convert.py"
    script.write_text("import odb\n"
                      "db = odb.dbDatabase.create()\n"
                      + "".join(f"odb.read_lef(db, {lef!r})\n" for lef in LEFS)
                      + f"odb.read_def(db.getTech(), {str(definition)!r})\n"
                      + f"odb.write_db(db, {str(placed)!r})\n")
    subprocess.run(["openroad", "-python", "-exit", "-no_init", str(script)], capture_output=True, timeout=300)
    assert placed.is_file()
    result = subprocess.run(["openroad", "-python", "-exit", "-no_init", CHECK, str(placed)],
                            capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    assert result.returncode == 1, output
    assert "FAIL blocks: no floorplan database" in output, output


@pytest.mark.parametrize("name", LEFS + [SRAM_LEF])
def test_kit_files_present(name):
    assert os.path.isfile(name), name
