# ----------------------------------------------------------------------------
# test_check_floorplan.py : floorplan check on faulty layouts
# ----------------------------------------------------------------------------

import os
import re
import subprocess

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "check_floorplan.py")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LEF_DIR = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef")
LEFS = [os.path.join(LEF_DIR, name) for name in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef")]
SRAM_LEF = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef",
                        "RM_IHPSG13_1P_256x64_c2_bm_bist.lef")
BOND_LEF = os.path.join(LEF_DIR, "bondpad_70x70.lef")
FLOORPLAN = os.path.join(REPO, "flow", "floorplan.tcl")

# Core of the outline frozen at RTL freeze, in database units. The
# keep-out is the 300 um square at the core's south-west corner.
CORE = (400800, 400680, 2184480, 2184840)

DEF_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sittellon_nb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2585000 2585000 ) ;
ROW row_bottom CoreSite {x0} {y0} N DO 3716 BY 1 STEP 480 0 ;
ROW row_top CoreSite {x0} {top} FS DO 3716 BY 1 STEP 480 0 ;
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


# ============================================================================
# Keep-out, port registers and blocks
# ============================================================================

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


# ============================================================================
# Outline
# ============================================================================

def test_frozen_outline_is_not_flagged(tmp_path):
    code, output = run_check(tmp_path, 1000000, 1000000)
    assert "FAIL outline" not in output, output
    assert "outline: die 2585.00 um square, core 1783.68 x 1784.16 um at (400.80, 400.68)" in output, output


def test_core_one_site_off_fails(tmp_path):
    template = DEF_TEMPLATE.replace("{x0}", "{x0_shifted}")
    x0, y0, _, y1 = CORE
    path = tmp_path / "case.def"
    path.write_text(template.format(x0_shifted=x0 + 480, y0=y0, top=y1 - 3780, cell_x=1000000, cell_y=1000000))
    output = run_file(path, LEFS)
    assert "FAIL outline: core is 1783.68 x 1784.16 um at (401.28, 400.68), not 1783.68 x 1784.16 um " \
           "at (400.80, 400.68)" in output, output


def test_die_off_outline_fails(tmp_path):
    template = DEF_TEMPLATE.replace("( 2585000 2585000 )", "( 2590000 2585000 )")
    code, output = run_check(tmp_path, 1000000, 1000000, template)
    assert code == 1, output
    assert "FAIL outline: die is 2590.00 x 2585.00 um at (0.00, 0.00), not 2585.00 x 2585.00 um" in output, output


# ============================================================================
# Routing layers
# ============================================================================

# Two inverters joined by one routed wire, and the hrx_clk port with its
# bond pad shape on TopMetal2 as on the padded chip. Sign-off's routing
# check counts such port pins as signals above Metal5; this check reads
# only the wires.
ROUTE_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sittellon_nb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2585000 2585000 ) ;
ROW row_bottom CoreSite 400800 400680 N DO 3716 BY 1 STEP 480 0 ;
ROW row_top CoreSite 400800 2181060 FS DO 3716 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - pad_ana_s0 sg13g2_IOPadAnalog + FIXED ( 461000 140000 ) N ;
    - pad_ana_s1 sg13g2_IOPadAnalog + FIXED ( 561000 140000 ) N ;
    - u_from sg13g2_inv_1 + PLACED ( 1000000 1000000 ) N ;
    - u_to sg13g2_inv_1 + PLACED ( 1100160 1000000 ) N ;
END COMPONENTS
PINS 1 ;
    - hrx_clk + NET hrx_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 ) + FIXED ( 361000 2480000 ) N ;
END PINS
NETS 2 ;
    - hrx_clk ( PIN hrx_clk ) + USE CLOCK ;
    - n1 ( u_from Y ) ( u_to A )
      + ROUTED {layer} ( 1000500 1002000 ) ( 1100500 * ) ;
END NETS
END DESIGN
"""


def test_wire_on_metal5_is_not_flagged(tmp_path):
    path = tmp_path / "case.def"
    path.write_text(ROUTE_TEMPLATE.format(layer="Metal5"))
    output = run_file(path, LEFS)
    assert "FAIL layers" not in output, output
    assert "layers: 1 routed signal and clock nets read" in output, output


def test_wire_on_topmetal1_fails(tmp_path):
    path = tmp_path / "case.def"
    path.write_text(ROUTE_TEMPLATE.format(layer="TopMetal1"))
    output = run_file(path, LEFS)
    assert "FAIL layers: signal n1 on TopMetal1" in output, output


# Bank 0 with a VSS follow-pin below it and a Metal5 strap, on the rail
# as a bridge or one row off it.
BRIDGE_TEMPLATE = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sittellon_nb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2585000 2585000 ) ;
ROW row_bottom CoreSite 400800 400680 N DO 3716 BY 1 STEP 480 0 ;
COMPONENTS 1 ;
    - u_core.g_bank\\[0\\].u_port.u_sram.u_macro RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 900480 507360 ) FS ;
END COMPONENTS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 701020 408240 ) ( 2235480 408240 )
      NEW Metal5 1600 + SHAPE STRIPE ( 835300 {y} ) ( 941300 {y} ) ;
END SPECIALNETS
END DESIGN
"""


def test_rail_bridge_is_not_flagged(tmp_path):
    path = tmp_path / "case.def"
    path.write_text(BRIDGE_TEMPLATE.format(y=408240))
    output = run_file(path, LEFS + [SRAM_LEF])
    assert "Metal5 strap outside the SRAMs" not in output, output
    assert "layers: no routed signal net" in output, output


def test_metal5_strap_off_the_rail_fails(tmp_path):
    path = tmp_path / "case.def"
    path.write_text(BRIDGE_TEMPLATE.format(y=412020))
    output = run_file(path, LEFS + [SRAM_LEF])
    assert "FAIL layers: VSS Metal5 strap outside the SRAMs" in output, output


def test_wire_in_keepout_fails(tmp_path):
    path = tmp_path / "case.def"
    path.write_text(ROUTE_TEMPLATE.format(layer="Metal3").replace("( 1000500 1002000 ) ( 1100500 * )",
                                                                  "( 500000 1002000 ) ( 500000 500000 ) ( 1100500 * )"))
    output = run_file(path, LEFS)
    assert "FAIL keep-out: signal n1 is routed through the keep-out on Metal3" in output, output


# ============================================================================
# Pad ring
# ============================================================================

def pad_lists(path=FLOORPLAN):
    text = open(path).read()
    lists = dict(re.findall(r"^set (\w+_pads) \{([^}]*)\}", text, re.M))
    return {name: body.split() for name, body in lists.items()}


def pad_master(name):
    supplies = {"vdd": "sg13g2_IOPadVdd", "vss": "sg13g2_IOPadVss", "iovdd": "sg13g2_IOPadIOVdd",
                "iovss": "sg13g2_IOPadIOVss", "ana": "sg13g2_IOPadAnalog"}
    match = re.fullmatch(r"pad_(vdd|vss|iovdd|iovss|ana)_[nsew]\d", name)
    if match:
        return supplies[match.group(1)]
    if "_dq_" in name:
        return "sg13g2_IOPadInOut16mA"
    if re.match(r"pad_(htx_|hrx_ready|cha_|chb_|spi_miso|nand_wp_n)", name):
        return "sg13g2_IOPadOut16mA"
    return "sg13g2_IOPadIn"


def port_name(name):
    match = re.fullmatch(r"pad_(.*)_(\d+)", name)
    return f"{match.group(1)}[{match.group(2)}]" if match else name[len("pad_"):]


# The ring of the floorplan script: pads of 80 x 180 um spread between the
# corner cells, the analog pads under the keep-out and a 70 um bond pad
# centred on each pad's outer edge. Each pad is (name, side, x, y) in um.
def pad_places(lists):
    places = []
    start, end = 320.0, 2265.0

    def spread(names, side, first, last):
        pitch = (last - first) / len(names)
        for index, name in enumerate(names):
            places.append([name, side, round(first + (index + 0.5) * pitch) - 40])

    spread(lists["north_pads"], "north", start, end)
    spread(list(reversed(lists["west_pads"])), "west", start, end)
    spread(list(reversed(lists["east_pads"])), "east", start, end)
    for name, centre in zip(lists["south_analog_pads"], (501, 601)):
        places.append([name, "south", centre - 40])
    spread(lists["south_pads"], "south", 711, end)
    return places


def pad_ring_def(places, nets):
    rows = {"north": ("FS", lambda p: (p, 2265), lambda p: (p + 5, 2445)),
            "south": ("N", lambda p: (p, 140), lambda p: (p + 5, 70)),
            "west": ("W", lambda p: (140, p), lambda p: (70, p + 5)),
            "east": ("W", lambda p: (2265, p), lambda p: (2445, p + 5))}
    components = []
    for name, side, position, *bond in places:
        orient, pad_at, bond_at = rows[side]
        x, y = pad_at(position)
        components.append(f"    - {name} {pad_master(name)} + FIXED ( {x * 1000} {y * 1000} ) {orient} ;")
        if bond != [None]:
            bx, by = bond[0] if bond else bond_at(position)
            components.append(f"    - IO_BOND_{name} bondpad_70x70 + FIXED ( {bx * 1000} {by * 1000} ) {orient} ;")
    ports = sorted({net for net, _ in nets.values() if net})
    pins = [f"    - {port} + NET {port} + DIRECTION INOUT"
            + (" + USE POWER" if port in ("VDD", "IOVDD") else " + USE GROUND" if port in ("VSS", "IOVSS") else "")
            + " ;" for port in ports if port not in ("pad_ana_s0_bond", "pad_ana_s1_bond")]
    members = {}
    for name, (net, pins_of) in nets.items():
        if net:
            members.setdefault(net, []).extend(f"( {inst} pad )" for inst in pins_of)
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN sittellon_nb ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 2585000 2585000 ) ;",
            "ROW row_bottom CoreSite 400800 400680 N DO 3716 BY 1 STEP 480 0 ;",
            "ROW row_top CoreSite 400800 2181060 FS DO 3716 BY 1 STEP 480 0 ;",
            f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
            f"PINS {len(pins)} ;", *pins, "END PINS", f"NETS {len(members)} ;"]
    for net, terms in members.items():
        port = f"( PIN {net} ) " if net not in ("pad_ana_s0_bond", "pad_ana_s1_bond") else ""
        text.append(f"    - {net} {port}{' '.join(terms)} ;")
    text += ["END NETS", "END DESIGN", ""]
    return "\n".join(text)


# Each pad's net: its port for a signal pad (pad and bond pad), its supply
# for a supply pad (bond pad only) and a net of its own for an analog pad.
def pad_nets(places):
    nets = {}
    for name, *_ in places:
        master = pad_master(name)
        supply = {"sg13g2_IOPadVdd": "VDD", "sg13g2_IOPadVss": "VSS", "sg13g2_IOPadIOVdd": "IOVDD",
                  "sg13g2_IOPadIOVss": "IOVSS"}.get(master)
        if supply:
            nets[name] = (supply, [f"IO_BOND_{name}"])
        elif master == "sg13g2_IOPadAnalog":
            nets[name] = (f"{name}_bond", [name, f"IO_BOND_{name}"])
        else:
            nets[name] = (port_name(name), [name, f"IO_BOND_{name}"])
    return nets


def run_file(path, lefs, floorplan=FLOORPLAN):
    command = ["openroad", "-python", "-exit", "-no_init", CHECK, str(path), "--floorplan", floorplan]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    return result.stdout + result.stderr


def run_ring(tmp_path, change=None, floorplan=FLOORPLAN):
    places = pad_places(pad_lists())
    nets = pad_nets(places)
    if change:
        change(places, nets)
    path = tmp_path / "ring.def"
    path.write_text(pad_ring_def(places, nets))
    return run_file(path, LEFS + [BOND_LEF], floorplan)


def find(places, name):
    return next(place for place in places if place[0] == name)


def swap_north(places, nets):
    first, second = find(places, "pad_hrx_data_0"), find(places, "pad_hrx_data_1")
    first[2], second[2] = second[2], first[2]


def drop_bond(places, nets):
    find(places, "pad_spi_sck").append(None)
    nets["pad_spi_sck"] = ("spi_sck", ["pad_spi_sck"])


def inner_bond(places, nets):
    place = find(places, "pad_chb_dq_3")
    place.append((2265 - 70, place[2] + 5))


def swap_ports(places, nets):
    nets["pad_cha_dq_0"] = ("cha_dq[1]", ["pad_cha_dq_0", "IO_BOND_pad_cha_dq_0"])
    nets["pad_cha_dq_1"] = ("cha_dq[0]", ["pad_cha_dq_1", "IO_BOND_pad_cha_dq_1"])


def wrong_supply(places, nets):
    nets["pad_vdd_n0"] = ("VSS", ["IO_BOND_pad_vdd_n0"])


def shared_analog(places, nets):
    nets["pad_ana_s1"] = ("pad_ana_s0_bond", ["pad_ana_s1", "IO_BOND_pad_ana_s1"])


def split_bond(places, nets):
    nets["pad_rst_n"] = ("rst_n", ["pad_rst_n"])
    nets["IO_BOND_pad_rst_n"] = ("rst_n_bond", ["IO_BOND_pad_rst_n"])


def wrong_side(places, nets):
    place = find(places, "pad_cha_cle")
    place[1] = "east"


def extra_pad(places, nets):
    places.append(["pad_vdd_e1", "east", 2235])
    nets["pad_vdd_e1"] = ("VDD", ["IO_BOND_pad_vdd_e1"])


def missing_pad(places, nets):
    places.remove(find(places, "pad_iovss_e0"))
    del nets["pad_iovss_e0"]


def test_pad_ring_of_floorplan_script_is_not_flagged(tmp_path):
    output = run_ring(tmp_path)
    assert "FAIL pads" not in output, output
    assert "FAIL outline" not in output, output
    assert "pads: 80 listed, 80 in the design" in output, output


@pytest.mark.parametrize("change, message", [
    (swap_north, "FAIL pads: north pads are not in their listed order"),
    (drop_bond, "FAIL pads: pad_spi_sck has no bondpad_70x70 named IO_BOND_pad_spi_sck"),
    (inner_bond, "FAIL pads: bond pad of pad_chb_dq_3 is not centred on the pad's east edge"),
    (swap_ports, "FAIL pads: pad_cha_dq_0 is not on port cha_dq[0]"),
    (wrong_supply, "FAIL pads: bond pad of pad_vdd_n0 is not on the VDD port"),
    (shared_analog, "FAIL pads: analog pad pad_ana_s0 shares its net pad_ana_s0_bond"),
    (split_bond, "FAIL pads: pad_rst_n and its bond pad are not on one net"),
    (wrong_side, "FAIL pads: pad_cha_cle is on the east side, not the west"),
    (extra_pad, "FAIL pads: the design has 81 pads, not 80"),
    (missing_pad, "FAIL pads: pad_iovss_e0 is missing"),
])
def test_pad_ring_fault_fails(tmp_path, change, message):
    output = run_ring(tmp_path, change)
    assert message in output, output


def test_pad_list_short_of_80_fails(tmp_path):
    text = open(FLOORPLAN).read().replace("pad_iovss_n0\n", "\n", 1)
    floorplan = tmp_path / "floorplan.tcl"
    floorplan.write_text(text)
    output = run_ring(tmp_path, floorplan=str(floorplan))
    assert "FAIL pads: the floorplan script lists 79 pads, not 80" in output, output
    assert "FAIL pads: pad_iovss_n0 is not in the pad order" in output, output


@pytest.mark.parametrize("name", LEFS + [SRAM_LEF, BOND_LEF])
def test_kit_files_present(name):
    assert os.path.isfile(name), name
