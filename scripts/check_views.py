# ----------------------------------------------------------------------------
# check_views.py : hand-off views against the netlist's ports
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile

DESIGN = "sittellon_nb"
DIE_SIDE = 2585.0
BOND_SIDE = 70.0
SUPPLY_BONDS = {"VDD": 5, "VSS": 5, "IOVDD": 3, "IOVSS": 3}
OBSTRUCTION_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Library name, voltage, temperature and capacitance scale of each corner
CORNERS = {
    "slow_1p08V_125C": (1.08, 125.0, 1.12),
    "typ_1p20V_25C":   (1.20, 25.0, 1.00),
    "fast_1p32V_m40C": (1.32, -40.0, 0.88),
}
RC_TOLERANCE = 0.005

# Read loop split of each corner, o_max and o_min in ns (interface
# specification, section 5.3), and the bus figures that turn it into the
# RE# output and DQ input delays of the func and bist views
LOOP_SPLIT = {
    "slow_1p08V_125C": (7.8, 2.5),
    "typ_1p20V_25C":   (6.0, 2.5),
    "fast_1p32V_m40C": (5.0, 1.5),
}
LOOP_MODES = ("func", "bist")
BUS_CYCLE = 22.5
CORE_PERIOD = 7.5
ACCESS_TIME = 16.0
FLIGHT_TIME = 0.5
DATA_HOLD = 5.0
READ_STROBES = ["cha_re_n", "chb_re_n"]
READ_DATA = [f"{channel}_dq[{bit}]" for channel in ("cha", "chb") for bit in range(8)]
DELAY_TOLERANCE = 1e-3

MODE_CLOCKS = {
    "func":    {"core_clk": 7.5, "hrx_clk": 10.0, "spi_sck": 100.0, "htx_clk": None},
    "bist":    {"core_clk": 7.5, "hrx_clk": 10.0, "spi_sck": 100.0, "htx_clk": None},
    "shift":   {"core_clk": 50.0},
    "capture": {"core_clk": 50.0},
}

FILL_CELLS = {"sg13g2_fill_1", "sg13g2_fill_2", "sg13g2_fill_4", "sg13g2_fill_8"}
RING_CELLS = {"sg13g2_Filler200", "sg13g2_Filler400", "sg13g2_Filler1000", "sg13g2_Filler2000",
              "sg13g2_Filler4000", "sg13g2_Filler10000", "sg13g2_Corner", "bondpad_70x70"}
SUPPLY_PINS = {"VDD", "VSS", "VDD!", "VSS!", "VDDARRAY!", "vdd", "vss", "iovdd", "iovss"}

# GDS layers: seal ring, and the fill datatype of Activ, GatPoly, Metal1
# to Metal5, TopMetal1 and TopMetal2
SEAL_LAYER = (39, 0)
FILL_LAYERS = {"Activ": (1, 22), "GatPoly": (5, 22), "Metal1": (8, 22), "Metal2": (10, 22),
               "Metal3": (30, 22), "Metal4": (50, 22), "Metal5": (67, 22), "TopMetal1": (126, 22),
               "TopMetal2": (134, 22)}

failures = []


def fail(view, message):
    failures.append((view, message))
    print(f"FAIL {view}: {message}")


def read(view, path):
    if not os.path.isfile(path):
        fail(view, f"no file {path}")
        return None
    with open(path) as handle:
        return handle.read()


# ============================================================================
# Netlists
# ============================================================================

def module_ports(text):
    header = re.search(rf"module\s+{DESIGN}\s*\((.*?)\);", text, re.S)
    if header is None:
        return None
    body = text[header.end():]
    ports = set()
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (item.strip() for item in names.split(",")):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                ports.update(f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
            else:
                ports.add(name)
    return ports


def instance_masters(text):
    return set(re.findall(r"^\s*(\w+)\s+\\?[\w.\[\]$\\]+\s*\(", text, re.M)) - {"module", "input", "output",
                                                                                 "inout", "wire"}


def check_netlists(view_dir):
    plain = read("netlist", os.path.join(view_dir, f"{DESIGN}.v"))
    power = read("netlist", os.path.join(view_dir, f"{DESIGN}_power.v"))
    if plain is None or power is None:
        return None
    ports = module_ports(plain)
    power_ports = module_ports(power)
    if not ports or not power_ports:
        fail("netlist", f"no module {DESIGN} with ports")
        return None
    supplies = power_ports - ports
    if supplies != set(SUPPLY_BONDS):
        fail("netlist", f"the supply netlist adds ports {sorted(supplies)}, not {sorted(SUPPLY_BONDS)}")
    kept = instance_masters(plain) & (FILL_CELLS | RING_CELLS)
    if kept:
        fail("netlist", f"the timing netlist holds {', '.join(sorted(kept))}")
    if instance_masters(power) & FILL_CELLS:
        fail("netlist", "the supply netlist holds filler cells")
    if not re.search(r"\.VDD\(VDD\)", power) or not re.search(r"\.VSS\(VSS\)", power):
        fail("netlist", "the supply netlist joins no cell to VDD and VSS")
    print(f"netlist: {len(ports)} signal ports, {len(power_ports)} with supplies")
    return power_ports


# Each netlist is linked in OpenSTA against the kit's typical libraries,
# and each mode's SDC is read on the timing netlist. The supply netlist may
# only miss the supply pins, which the kit's Liberty does not list, and the
# pad ring's cells without a timing model.
def read_back(view_dir, libraries):
    script = ["set libraries {" + " ".join(libraries) + "}",
              "foreach library $libraries { read_liberty $library }",
              "read_verilog $::env(NETLIST)",
              f"link_design {DESIGN}",
              'puts "linked [llength [get_cells *]] instances [llength [get_ports *]] ports"',
              "foreach {mode sdc} $::env(SDCS) {",
              '  puts "section sdc $mode"',
              '  if {[catch {read_sdc $sdc} message]} { puts "Error: $message" }',
              "}"]
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write("\n".join(script) + "\n")
    modes = [view for view in sdc_views() if os.path.isfile(sdc_path(view_dir, view))]
    for name, allowed in ((f"{DESIGN}.v", False), (f"{DESIGN}_power.v", True)):
        path = os.path.join(view_dir, name)
        if not os.path.isfile(path):
            continue
        sdcs = " ".join(f"{view} {sdc_path(view_dir, view)}" for view in modes) if not allowed else ""
        try:
            result = subprocess.run(["sta", "-no_init", "-exit", handle.name], capture_output=True, text=True,
                                    timeout=900, env=dict(os.environ, NETLIST=path, SDCS=sdcs))
        except (OSError, subprocess.TimeoutExpired) as error:
            fail("netlist", f"{name} was not read back: {error}")
            continue
        parts = re.split(r"^section sdc (\S+)$", result.stdout + result.stderr, flags=re.M)
        output = parts[0]
        linked = re.search(r"^linked (\d+) instances (\d+) ports", output, re.M)
        if result.returncode != 0 or linked is None or re.search(r"^Error", output, re.M):
            fail("netlist", f"{name} does not link: {output.strip().splitlines()[-1] if output.strip() else 'no output'}")
            continue
        unexpected = []
        for line in output.splitlines():
            if not line.startswith("Warning"):
                continue
            port = re.search(r"port (\S+) not found", line)
            module = re.search(r"module (\S+) not found", line)
            if allowed and (port and port.group(1) in SUPPLY_PINS or module and module.group(1) in RING_CELLS):
                continue
            unexpected.append(line)
        if unexpected:
            fail("netlist", f"{name} links with {len(unexpected)} warnings, such as {unexpected[0]}")
        else:
            print(f"netlist: {name} links, {linked.group(1)} instances and {linked.group(2)} ports")
        read = dict(zip(parts[1::2], parts[2::2]))
        for mode in (modes if not allowed else []):
            if mode not in read:
                fail("sdc", f"{mode}: not read on the timing netlist")
                continue
            problems = [line for line in read[mode].splitlines() if line.startswith(("Warning", "Error"))]
            if problems:
                fail("sdc", f"{mode}: {len(problems)} warnings or errors on the timing netlist, such as {problems[0]}")
            else:
                print(f"sdc: {mode} reads on the timing netlist")
    os.unlink(handle.name)


# ============================================================================
# Abstract
# ============================================================================

def check_lef(view_dir, ports):
    text = read("lef", os.path.join(view_dir, f"{DESIGN}.lef"))
    if text is None:
        return
    size = re.search(rf"MACRO {DESIGN}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if size is None or (float(size.group(1)), float(size.group(2))) != (DIE_SIDE, DIE_SIDE):
        fail("lef", f"macro {DESIGN} is not {DIE_SIDE:.0f} um square")
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", text, re.M | re.S):
        pins[name] = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", body)
    if ports is not None and set(pins) != ports:
        missing = sorted(ports - set(pins))
        extra = sorted(set(pins) - ports)
        fail("lef", f"pins differ from the netlist's ports (missing {missing[:3]}, extra {extra[:3]})")
    for name, shapes in pins.items():
        expected = SUPPLY_BONDS.get(name, 1)
        bonds = [shape for shape in shapes if shape[0] == "TopMetal2"
                 and float(shape[3]) - float(shape[1]) == BOND_SIDE and float(shape[4]) - float(shape[2]) == BOND_SIDE]
        if len(bonds) != expected:
            fail("lef", f"pin {name} has {len(bonds)} bond pad shapes on TopMetal2, not {expected}")
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    layers = set(re.findall(r"LAYER (\S+) ;", obstruction.group(1))) if obstruction else set()
    absent = [layer for layer in OBSTRUCTION_LAYERS if layer not in layers]
    if absent:
        fail("lef", f"no obstruction on {', '.join(absent)}")
    print(f"lef: {len(pins)} pins, obstructions on {len(layers)} layers")


# ============================================================================
# Liberty, SPEF and SDC
# ============================================================================

def check_liberty(view_dir, ports):
    for corner, (voltage, temperature, _) in CORNERS.items():
        text = read("liberty", os.path.join(view_dir, f"{DESIGN}_{corner}.lib"))
        if text is None:
            continue
        name = re.search(r"^library\s*\((\S+?)\)", text, re.M)
        volts = re.search(r"nom_voltage\s*:\s*([-\d.]+)", text)
        degrees = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text)
        if name is None or name.group(1) != f"{DESIGN}_{corner}":
            fail("liberty", f"{corner}: library is not named {DESIGN}_{corner}")
        if volts is None or abs(float(volts.group(1)) - voltage) > 1e-3 or degrees is None \
                or abs(float(degrees.group(1)) - temperature) > 1e-3:
            fail("liberty", f"{corner}: not characterized at {voltage} V and {temperature:.0f} C")
        pins = set(re.findall(r'^\s*pin\("?([^")]+)"?\)', text, re.M))
        if ports is not None and not ports <= pins:
            fail("liberty", f"{corner}: no pin for {sorted(ports - pins)[:3]}")
        arcs = len(re.findall(r"^\s*timing\s*\(", text, re.M))
        if arcs == 0:
            fail("liberty", f"{corner}: no timing arc")
        print(f"liberty: {corner}, {len(pins)} pins, {arcs} timing groups")


def spef_capacitance(path):
    total = 0.0
    nets = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                total += float(line.split()[2])
                nets += 1
    return nets, total


def check_spef(view_dir):
    figures = {}
    for corner in CORNERS:
        path = os.path.join(view_dir, f"{DESIGN}_{corner}.spef")
        if not os.path.isfile(path):
            fail("spef", f"no file {path}")
            continue
        with open(path) as handle:
            head = handle.read(2000)
        if f'*DESIGN "{DESIGN}"' not in head:
            fail("spef", f"{corner}: no *DESIGN {DESIGN}")
        figures[corner] = spef_capacitance(path)
        print(f"spef: {corner}, {figures[corner][0]} nets, {figures[corner][1]:.1f} pF")
    if "typ_1p20V_25C" not in figures or figures["typ_1p20V_25C"][1] <= 0:
        fail("spef", "no typical capacitance to compare with")
        return
    nets, typical = figures["typ_1p20V_25C"]
    for corner, (count, total) in figures.items():
        scale = CORNERS[corner][2]
        if count != nets or abs(total / typical - scale) > RC_TOLERANCE:
            fail("spef", f"{corner}: {count} nets at {total / typical:.3f} times typical, not {nets} at {scale:.2f}")


# One SDC for each mode and corner, named MODE_CORNER
def sdc_views():
    return [f"{mode}_{corner}" for mode in MODE_CLOCKS for corner in CORNERS]


def sdc_path(view_dir, view):
    return os.path.join(view_dir, f"{DESIGN}_{view}.sdc")


# Port delays as written by write_sdc, one port a line: for each command
# and port, the values that bound the early and the late side.
def port_delays(text):
    delays = {}
    for command, value, rest in re.findall(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+(.*)$", text, re.M):
        ports = re.findall(r"get_ports \{([^}]*)\}", rest)
        sides = [side for side in ("min", "max") if f"-{side}" in rest.split()] or ["min", "max"]
        for port in " ".join(ports).split():
            for side in sides:
                delays.setdefault((command, port, side), set()).add(float(value))
    return delays


def read_loop_delays(corner):
    late, early = LOOP_SPLIT[corner]
    expected = {}
    for port in READ_STROBES:
        expected[("output", port, "max")] = BUS_CYCLE - late
        expected[("output", port, "min")] = -early
    for port in READ_DATA:
        expected[("input", port, "max")] = late + FLIGHT_TIME + ACCESS_TIME - CORE_PERIOD
        expected[("input", port, "min")] = early + DATA_HOLD - CORE_PERIOD
    return expected


def check_read_loop(view, corner, text):
    delays = port_delays(text)
    wrong = []
    for (command, port, side), value in read_loop_delays(corner).items():
        found = delays.get((command, port, side), set())
        if not found or any(abs(item - value) > DELAY_TOLERANCE for item in found):
            shown = ", ".join(f"{item:g}" for item in sorted(found)) or "none"
            wrong.append(f"{port} {command} delay -{side} {shown}, not {value:g}")
    if wrong:
        late, early = LOOP_SPLIT[corner]
        fail("sdc", f"{view}: {len(wrong)} read loop delays off the split {late:g}/{early:g} ns, such as {wrong[0]}")
    else:
        print(f"sdc: {view}, read loop at {LOOP_SPLIT[corner][0]:g}/{LOOP_SPLIT[corner][1]:g} ns")


def check_sdc(view_dir):
    for mode, clocks in MODE_CLOCKS.items():
        for corner in CORNERS:
            view = f"{mode}_{corner}"
            text = read("sdc", sdc_path(view_dir, view))
            if text is None:
                continue
            found = {name: float(period) for name, period in
                     re.findall(r"^create_clock -name (\S+) -period ([\d.]+)", text, re.M)}
            found.update({name: None for name in re.findall(r"^create_generated_clock -name (\S+)", text, re.M)})
            if found != clocks:
                fail("sdc", f"{view}: clocks {found}, not {clocks}")
            if "set_propagated_clock" not in text:
                fail("sdc", f"{view}: clocks are not propagated")
            print(f"sdc: {view}, {len(found)} clocks")
            if mode in LOOP_MODES:
                check_read_loop(view, corner, text)


# ============================================================================
# GDS
# ============================================================================

def check_gds(path):
    try:
        import klayout.db as db
    except ImportError:
        fail("gds", "no klayout module in this Python")
        return
    if not os.path.isfile(path):
        fail("gds", f"no file {path}")
        return
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        fail("gds", f"top cells {tops}, not {DESIGN} alone")
        return
    top = layout.top_cell()
    counts = {}
    for name, (layer, datatype) in [("seal ring", SEAL_LAYER)] + list(FILL_LAYERS.items()):
        index = layout.find_layer(layer, datatype)
        counts[name] = 0
        if index is not None:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[name] += 1
                shapes.next()
    for name, count in counts.items():
        if count == 0:
            fail("gds", f"no {name} shapes" if name == "seal ring" else f"no fill on {name}")
    print("gds: " + ", ".join(f"{name} {count}" for name, count in counts.items()))


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Check the hand-off views of the chip.")
    parser.add_argument("views", help="folder of the views")
    parser.add_argument("--gds", help="final GDS, read with the klayout module")
    parser.add_argument("--no-read-back", action="store_true", help="skip linking the netlists in OpenSTA")
    args = parser.parse_args()

    ports = check_netlists(args.views)
    signal_ports = ports - set(SUPPLY_BONDS) if ports else None
    if not args.no_read_back:
        kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
        libraries = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
                     os.path.join(kit, "sg13g2_io", "lib", "sg13g2_io_typ_1p2V_3p3V_25C.lib")]
        libraries += [os.path.join(kit, "sg13g2_sram", "lib", f"{macro}_typ_1p20V_25C.lib")
                      for macro in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist")]
        read_back(args.views, libraries)
    else:
        print("netlist: not read back (--no-read-back)")
    check_lef(args.views, ports)
    check_liberty(args.views, signal_ports)
    check_spef(args.views)
    check_sdc(args.views)
    if args.gds:
        check_gds(args.gds)

    if failures:
        print(f"VIEWS CHECK FAIL: {len(failures)} problem(s)")
        return 1
    print("VIEWS CHECK PASS")
    return 0


sys.exit(main())
