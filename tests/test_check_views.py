# ----------------------------------------------------------------------------
# test_check_views.py : views check on small faulty views
# ----------------------------------------------------------------------------

import os
import subprocess
import sys

import pytest

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(REPO, "scripts", "check_views.py")
DESIGN = "sittellon_nb"

# A chip of six signal ports, the read loop's RE# and DQ ports and the
# four supplies, with the supply bond pads of the real ring (5 VDD, 5 VSS,
# 3 IOVDD, 3 IOVSS).
DQ = tuple(f"{channel}_dq[{bit}]" for channel in ("cha", "chb") for bit in range(8))
PORTS = ("rst_n", "core_clk", "hrx_clk", "spi_sck", "htx_clk", "nand_wp_n", "cha_re_n", "chb_re_n") + DQ
BONDS = {"VDD": 5, "VSS": 5, "IOVDD": 3, "IOVSS": 3}
CORNERS = {"slow_1p08V_125C": (1.08, 125, 1.12), "typ_1p20V_25C": (1.2, 25, 1.0),
           "fast_1p32V_m40C": (1.32, -40, 0.88)}
MODES = {"func": 7.5, "bist": 7.5, "shift": 50.0, "capture": 50.0}

# RE# output and DQ input delays (min, max) of each corner, as the
# interface specification's read loop table gives them
LOOP = {"slow_1p08V_125C": ((-2.5, 14.7), (0.0, 16.8)), "typ_1p20V_25C": ((-2.5, 16.5), (0.0, 15.0)),
        "fast_1p32V_m40C": ((-1.5, 17.5), (-1.0, 14.0))}

NETLIST = """module sittellon_nb (rst_n,
    core_clk,
    hrx_clk,
    spi_sck,
    htx_clk,
    nand_wp_n,
    cha_re_n,
    chb_re_n,
    cha_dq,
    chb_dq{supplies});
 input rst_n;
 input core_clk;
 input hrx_clk;
 input spi_sck;
 output htx_clk;
 output nand_wp_n;
 output cha_re_n;
 output chb_re_n;
 inout [7:0] cha_dq;
 inout [7:0] chb_dq;
{supply_lines}
 sg13g2_inv_1 u_inv (.A(rst_n),
    .Y(nand_wp_n){cell_supplies});
{extra}endmodule
"""


def netlist(power, extra=""):
    supplies = "".join(f",\n    {name}" for name in BONDS) if power else ""
    supply_lines = "".join(f" inout {name};\n" for name in BONDS) if power else ""
    cell_supplies = ",\n    .VDD(VDD),\n    .VSS(VSS)" if power else ""
    return NETLIST.format(supplies=supplies, supply_lines=supply_lines, cell_supplies=cell_supplies, extra=extra)


def lef(pins=PORTS, bonds=BONDS, layers=("Metal1", "Metal2", "Metal3", "Metal4", "Metal5",
                                                          "TopMetal1", "TopMetal2"), size=2585):
    lines = ["VERSION 5.8 ;", f"MACRO {DESIGN}", "  CLASS BLOCK ;", f"  SIZE {size} BY {size} ;"]
    offset = 0
    for name in list(pins) + list(bonds):
        lines += [f"  PIN {name}", "    DIRECTION INOUT ;"]
        for _ in range(bonds.get(name, 1)):
            offset += 100
            lines += ["    PORT", "      LAYER TopMetal2 ;", f"        RECT  70 {offset} 140 {offset + 70} ;", "    END"]
        lines += [f"  END {name}"]
    lines += ["  OBS"]
    for layer in layers:
        lines += [f"    LAYER {layer} ;", "     RECT  70 70 2515 2515 ;"]
    lines += ["  END", f"END {DESIGN}", "END LIBRARY", ""]
    return "\n".join(lines)


def liberty(corner, pins=PORTS, timing=True, voltage=None):
    volts, degrees, _ = CORNERS[corner]
    lines = [f"library ({DESIGN}_{corner}) {{", f"  nom_voltage : {voltage or volts};",
             f"  nom_temperature : {degrees};", f"  cell ({DESIGN}) {{"]
    for name in list(pins) + list(BONDS):
        lines += [f'    pin("{name}") {{', "      direction : inout;"]
        if timing and name == "nand_wp_n":
            lines += ["      timing() {", '        related_pin : "rst_n";', "      }"]
        lines += ["    }"]
    lines += ["  }", "}", ""]
    return "\n".join(lines)


def spef(scale):
    return "\n".join(['*SPEF "ieee 1481-1999"', f'*DESIGN "{DESIGN}"', "", "*D_NET *1 " + f"{0.5 * scale:.6f}",
                      "*END", "*D_NET *2 " + f"{0.25 * scale:.6f}", "*END", ""])


def sdc(mode, corner, clocks=None, loop=None, strobes=("cha_re_n", "chb_re_n")):
    lines = ["current_design sittellon_nb", f"create_clock -name core_clk -period {MODES[mode]:.4f} [get_ports {{core_clk}}]"]
    if mode in ("func", "bist") and clocks is None:
        lines += ["create_clock -name hrx_clk -period 10.0000 [get_ports {hrx_clk}]",
                  "create_clock -name spi_sck -period 100.0000 [get_ports {spi_sck}]",
                  "create_generated_clock -name htx_clk -source [get_ports {hrx_clk}] -divide_by 1 [get_ports {htx_clk}]"]
    if mode in ("func", "bist"):
        strobe, data = LOOP[loop or corner]
        for port in DQ:
            lines += [f"set_input_delay {data[0]:.4f} -clock [get_clocks {{core_clk}}] -min -add_delay [get_ports {{{port}}}]",
                      f"set_input_delay {data[1]:.4f} -clock [get_clocks {{core_clk}}] -max -add_delay [get_ports {{{port}}}]",
                      f"set_output_delay 0.0000 -clock [get_clocks {{core_clk}}] -min -add_delay [get_ports {{{port}}}]",
                      f"set_output_delay 10.0000 -clock [get_clocks {{core_clk}}] -max -add_delay [get_ports {{{port}}}]"]
        for port in strobes:
            lines += [f"set_output_delay {strobe[0]:.4f} -clock [get_clocks {{core_clk}}] -min -add_delay [get_ports {{{port}}}]",
                      f"set_output_delay {strobe[1]:.4f} -clock [get_clocks {{core_clk}}] -max -add_delay [get_ports {{{port}}}]"]
    lines += ["set_propagated_clock [get_clocks {core_clk}]", ""]
    return "\n".join(lines)


def sdc_name(mode, corner):
    return f"{DESIGN}_{mode}_{corner}.sdc"


def write_views(folder, change=None):
    files = {f"{DESIGN}.v": netlist(False), f"{DESIGN}_power.v": netlist(True), f"{DESIGN}.lef": lef()}
    for corner, (_, _, scale) in CORNERS.items():
        files[f"{DESIGN}_{corner}.lib"] = liberty(corner)
        files[f"{DESIGN}_{corner}.spef"] = spef(scale)
    for mode in MODES:
        for corner in CORNERS:
            files[sdc_name(mode, corner)] = sdc(mode, corner)
    if change:
        change(files)
    folder.mkdir(exist_ok=True)
    for name, text in files.items():
        if text is not None:
            (folder / name).write_text(text)
    return folder


def run_check(folder, *options):
    command = [sys.executable, CHECK, str(folder), *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_good_views_pass(tmp_path):
    code, output = run_check(write_views(tmp_path / "views"))
    assert code == 0, output
    assert "netlist: sittellon_nb.v links, 1 instances and 24 ports" in output, output
    assert "sdc: capture_fast_1p32V_m40C reads on the timing netlist" in output, output
    assert "sdc: bist_typ_1p20V_25C, read loop at 6/2.5 ns" in output, output
    assert "netlist: sittellon_nb_power.v links" in output, output
    assert "VIEWS CHECK PASS" in output, output


def test_unknown_cell_fails_read_back(tmp_path):
    def change(files):
        files[f"{DESIGN}.v"] = netlist(False, " bondpad_70x70 IO_BOND_pad_rst_n (.pad(rst_n));\n")
    code, output = run_check(write_views(tmp_path / "views", change))
    assert code == 1, output
    assert "FAIL netlist: the timing netlist holds bondpad_70x70" in output, output
    assert "FAIL netlist: sittellon_nb.v links with 1 warnings" in output, output


def test_sdc_naming_one_corner_fails_read_back(tmp_path):
    def change(files):
        files[sdc_name("func", "fast_1p32V_m40C")] = sdc("func", "fast_1p32V_m40C") + (
            "set_timing_derate -cell_delay -early 0.9 "
            "[get_lib_cells {sg13g2_io_slow_1p08V_3p0V_125C/sg13g2_IOPadAnalog}]\n")
    code, output = run_check(write_views(tmp_path / "views", change))
    assert code == 1, output
    assert "FAIL sdc: func_fast_1p32V_m40C: 1 warnings or errors on the timing netlist" in output, output
    assert "sdc: bist_fast_1p32V_m40C reads on the timing netlist" in output, output


def without(port):
    return tuple(name for name in PORTS if name != port)


def drop_power_ports(files):
    files[f"{DESIGN}_power.v"] = netlist(False)


def lef_missing_pin(files):
    files[f"{DESIGN}.lef"] = lef(pins=without("nand_wp_n"))


def lef_short_of_bonds(files):
    files[f"{DESIGN}.lef"] = lef(bonds=dict(BONDS, VDD=4))


def lef_without_topmetal1(files):
    files[f"{DESIGN}.lef"] = lef(layers=("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal2"))


def lef_wrong_size(files):
    files[f"{DESIGN}.lef"] = lef(size=2580)


def liberty_missing_port(files):
    files[f"{DESIGN}_fast_1p32V_m40C.lib"] = liberty("fast_1p32V_m40C", pins=without("nand_wp_n"))


def liberty_wrong_voltage(files):
    files[f"{DESIGN}_slow_1p08V_125C.lib"] = liberty("slow_1p08V_125C", voltage=1.2)


def liberty_without_arcs(files):
    files[f"{DESIGN}_typ_1p20V_25C.lib"] = liberty("typ_1p20V_25C", timing=False)


def spef_unscaled(files):
    files[f"{DESIGN}_slow_1p08V_125C.spef"] = spef(1.0)


def spef_missing(files):
    files[f"{DESIGN}_fast_1p32V_m40C.spef"] = None


def sdc_missing_clock(files):
    files[sdc_name("bist", "slow_1p08V_125C")] = sdc("bist", "slow_1p08V_125C", clocks=["core_clk"])


def sdc_slow_split_at_fast(files):
    files[sdc_name("func", "fast_1p32V_m40C")] = sdc("func", "fast_1p32V_m40C", loop="slow_1p08V_125C")


def sdc_fast_split_at_slow(files):
    files[sdc_name("bist", "slow_1p08V_125C")] = sdc("bist", "slow_1p08V_125C", loop="fast_1p32V_m40C")


def sdc_without_strobe_delay(files):
    files[sdc_name("bist", "typ_1p20V_25C")] = sdc("bist", "typ_1p20V_25C", strobes=("cha_re_n",))


# The views of one SDC per mode, written at the slow corner, as delivered
# before the views were written at each corner
def sdc_one_per_mode(files):
    for mode in MODES:
        for corner in CORNERS:
            files[sdc_name(mode, corner)] = None
        files[f"{DESIGN}_{mode}.sdc"] = sdc(mode, "slow_1p08V_125C")


@pytest.mark.parametrize("change, message", [
    (drop_power_ports, "FAIL netlist: the supply netlist adds ports [], not ['IOVDD', 'IOVSS', 'VDD', 'VSS']"),
    (lef_missing_pin, "FAIL lef: pins differ from the netlist's ports (missing ['nand_wp_n'], extra [])"),
    (lef_short_of_bonds, "FAIL lef: pin VDD has 4 bond pad shapes on TopMetal2, not 5"),
    (lef_without_topmetal1, "FAIL lef: no obstruction on TopMetal1"),
    (lef_wrong_size, "FAIL lef: macro sittellon_nb is not 2585 um square"),
    (liberty_missing_port, "FAIL liberty: fast_1p32V_m40C: no pin for ['nand_wp_n']"),
    (liberty_wrong_voltage, "FAIL liberty: slow_1p08V_125C: not characterized at 1.08 V and 125 C"),
    (liberty_without_arcs, "FAIL liberty: typ_1p20V_25C: no timing arc"),
    (spef_unscaled, "FAIL spef: slow_1p08V_125C: 2 nets at 1.000 times typical, not 2 at 1.12"),
    (spef_missing, "FAIL spef: no file"),
    (sdc_missing_clock, "FAIL sdc: bist_slow_1p08V_125C: clocks {'core_clk': 7.5}"),
    (sdc_slow_split_at_fast, "FAIL sdc: func_fast_1p32V_m40C: 36 read loop delays off the split 5/1.5 ns, "
                             "such as cha_re_n output delay -max 14.7, not 17.5"),
    (sdc_fast_split_at_slow, "FAIL sdc: bist_slow_1p08V_125C: 36 read loop delays off the split 7.8/2.5 ns"),
    (sdc_without_strobe_delay, "FAIL sdc: bist_typ_1p20V_25C: 2 read loop delays off the split 6/2.5 ns, "
                               "such as chb_re_n output delay -max none, not 16.5"),
    (sdc_one_per_mode, "sittellon_nb_func_fast_1p32V_m40C.sdc"),
])
def test_faulty_view_fails(tmp_path, change, message):
    code, output = run_check(write_views(tmp_path / "views", change), "--no-read-back")
    assert code == 1, output
    assert message in output, output


def write_gds(path, seal=True, fill=True):
    import klayout.db as db
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(DESIGN)
    if seal:
        top.shapes(layout.layer(39, 0)).insert(db.Box(0, 0, 1000, 1000))
    if fill:
        for layer in (1, 5, 8, 10, 30, 50, 67, 126, 134):
            top.shapes(layout.layer(layer, 22)).insert(db.Box(2000, 2000, 3000, 3000))
    layout.write(str(path))


def test_gds_with_seal_ring_and_fill_passes(tmp_path):
    gds = tmp_path / "chip.gds"
    write_gds(gds)
    code, output = run_check(write_views(tmp_path / "views"), "--no-read-back", "--gds", str(gds))
    assert code == 0, output
    assert "gds: seal ring 1, Activ 1" in output, output


def test_gds_without_seal_ring_fails(tmp_path):
    gds = tmp_path / "chip.gds"
    write_gds(gds, seal=False)
    code, output = run_check(write_views(tmp_path / "views"), "--no-read-back", "--gds", str(gds))
    assert code == 1, output
    assert "FAIL gds: no seal ring shapes" in output, output


def test_gds_without_fill_fails(tmp_path):
    gds = tmp_path / "chip.gds"
    write_gds(gds, fill=False)
    code, output = run_check(write_views(tmp_path / "views"), "--no-read-back", "--gds", str(gds))
    assert code == 1, output
    assert "FAIL gds: no fill on Metal1" in output, output
