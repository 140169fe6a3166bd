# ----------------------------------------------------------------------------
# test_check_floorplan.py : floorplan check on a cell in the keep-out
# ----------------------------------------------------------------------------

import os
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "check_floorplan.py")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")
LEFS = [os.path.join(LEF_DIR, name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef")]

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


def run_check(tmp_path, cell_x, cell_y):
    x0, y0, _, y1 = CORE
    text = DEF_TEMPLATE.format(x0=x0, y0=y0, top=y1 - 3780, cell_x=cell_x, cell_y=cell_y)
    path = tmp_path / "case.def"
    path.write_text(text)
    command = ["openroad", "-python", "-exit", "-no_init", CHECK, str(path)]
    for lef in LEFS:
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


@pytest.mark.parametrize("name", LEFS)
def test_kit_files_present(name):
    assert os.path.isfile(name), name
