#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# capture_check.py : scan capture through the clock gates against ungated logic
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import time

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPO, "tests", "capture", "tb_capture.sv")

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

CHAINS = scan_shift.CHAINS
REPORT_LIMIT = 20
COMPILE_SECONDS = 900
RUN_SECONDS = 1800

REFERENCE_TOP = "sittellon_nb_ungated"
FLOP = re.compile(r"^sg13g2_dfrbpq_(\d+)$")

# Flops and latches; the delay cells (sg13g2_dlygate*) hold no state.
STATE_CELL = re.compile(r"^sg13g2_(s?df|dl(?!ygate))")
AUTO_NAME = re.compile(r"^\\?_\d+_$")
INFERRED_GATE = re.compile(r"^cgate_\d+")
RTL_GATE_CELL = re.compile(r"^(.+)\.u_cell(_\d+)?$")
GATE_HEAD = re.compile(r"^\s*(sg13g2_s?lgcp_\d+)\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)
GATE_PIN = re.compile(r"\.GATE\(\s*([^)]*?)\s*\)")
INSTANCE_HEAD = re.compile(r"^\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_]\w*)\s*\(", re.M)

failures = []


def fail(message):
    failures.append(message)
    print("capture_check: " + message)


def stop(message, report=None):
    print("capture_check: " + message)
    if report:
        with open(report, "w") as handle:
            handle.write("capture_check: {}\nCAPTURE CHECK FAIL\n".format(message))
    print("CAPTURE CHECK FAIL")
    sys.exit(1)


# ============================================================================
# Names and references
# ============================================================================

def plain(name):
    return name[1:] if name.startswith("\\") else name


def hierarchical(scope, name, pin=None):
    text = "{}.{}".format(scope, name)
    if name.startswith("\\"):
        text += " "
    return text + ("." + pin if pin else "")


# Registers carry their RTL name from synthesis. A few flops that Yosys
# could not name are numbered in the order of the netlist, which differs
# between the two syntheses, so those are known by the register on their Q.
def register_keys(q_nets):
    """Key of each flop instance, from its name or its Q register.

    q_nets maps an instance to the net on its Q. An instance without a
    usable name maps to None."""
    keys = {}
    for instance, net in q_nets.items():
        if not AUTO_NAME.match(instance):
            keys[instance] = plain(instance)
        elif net and not AUTO_NAME.match(net) and not re.match(r"^\\?net\d+$", net):
            keys[instance] = "Q " + plain(net)
        else:
            keys[instance] = None
    return keys


# A flop with no name of any kind is known by the registers and pads that
# its D depends on, where no other unnamed flop of its netlist shares them.
def input_support(netlist, instance, keys):
    support = set()
    pending = [netlist.net(instance, "D")]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen or "'" in net:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None:
            support.add("net " + plain(net))
            continue
        cell = driver[0]
        pins = netlist.ports.get(netlist.masters[cell], {})
        if "CLK" in pins or "GATE" in pins or "GATE_N" in pins or "p2c" in pins or "A_DOUT" in pins:
            support.add((keys[cell] or "unnamed flop") if cell in keys else "cell " + plain(cell))
            continue
        for pin, nets in netlist.instances[cell].items():
            if pins.get(pin) == "input":
                pending.extend(nets)
    return support


def add_support_keys(netlist, keys):
    unnamed = [instance for instance, key in keys.items() if key is None]
    signatures = {}
    for instance in unnamed:
        signature = "D of " + " ".join(sorted(input_support(netlist, instance, keys)))
        signatures.setdefault(signature, []).append(instance)
    for signature, instances in signatures.items():
        if len(instances) == 1:
            keys[instances[0]] = signature
    return keys


def match_registers(final_keys, reference_keys):
    """Pair the final netlist's chain flops with the reference flops by key.

    Both arguments map an instance to its key (None when it has no usable
    name). Returns the pairs and the unmatched instances of each side."""
    reference_by_key = {}
    duplicate = set()
    for instance, key in reference_keys.items():
        if key is None:
            continue
        if key in reference_by_key:
            duplicate.add(key)
        reference_by_key[key] = instance
    pairs = []
    unmatched_final = []
    used = set()
    for instance, key in final_keys.items():
        if key is None or key in duplicate or key not in reference_by_key:
            unmatched_final.append(instance)
            continue
        pairs.append((instance, reference_by_key[key]))
        used.add(reference_by_key[key])
    unmatched_reference = [instance for instance in reference_keys if instance not in used]
    return pairs, unmatched_final, unmatched_reference


# ============================================================================
# Chains
# ============================================================================

# Inversions between a flop's Q and the scan output, per flop
def output_parity(netlist, chain, test_mode_net):
    parity = {}
    following = 0
    for instance in reversed(chain.elements):
        sinks = scan_shift.scan_sinks(netlist, netlist.net(instance, "Q"), test_mode_net)
        if len(sinks) != 1:
            return None
        following ^= sinks[0][2]
        parity[instance] = following
    return parity


def clock_gate(netlist, instance):
    net = netlist.net(instance, "CLK")
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        master = netlist.masters[driver[0]]
        if scan_shift.CLOCK_GATE.match(master):
            return plain(driver[0])
        if not (scan_shift.BUFFER.match(master) or scan_shift.INVERTER.match(master)):
            return None
        net = netlist.net(driver[0], "A")
    return None


# ============================================================================
# Netlist copies
# ============================================================================

# Yosys writes attributes, which the netlist reader does not take.
def without_attributes(source, out_dir):
    text = re.sub(r"\(\*.*?\*\)", "", open(source).read(), flags=re.S)
    path = os.path.join(out_dir, "reference.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def connection(net):
    return net + " " if net.startswith("\\") else net


def gate_group(cell):
    """The gate a clock-gate cell belongs to.

    An RTL gate keeps its clk_gate instance name for its cell u_cell and
    for the copies u_cell_N that the tree stage made of it."""
    name = plain(cell)
    match = RTL_GATE_CELL.match(name)
    return match.group(1) if match else name


def tie_gate_high(source, gate, out_dir):
    """Copy of the netlist with one gate's enable tied high.

    gate is a cell (cgate_N, or an RTL gate's u_cell) or an RTL gate
    instance, which ties every copy of its cell. Returns the copy's path
    and the enable net that each tied cell had."""
    text = open(source).read()
    wanted = plain(gate.strip())
    heads = [match for match in GATE_HEAD.finditer(text)
             if plain(match.group(2)) == wanted or gate_group(match.group(2)) == wanted]
    if not heads:
        stop("no clock gate {} in {}".format(gate, source))
    edits = []
    tied = {}
    for head in heads:
        tail = text.index(";", head.end())
        match = GATE_PIN.search(text, head.end(), tail)
        if not match or not match.group(1):
            stop("gate {} has no enable on its GATE pin".format(plain(head.group(2))))
        edits.append((match.start(), match.end()))
        tied[plain(head.group(2))] = match.group(1)
    for start, end in reversed(edits):
        text = text[:start] + ".GATE(1'b1)" + text[end:]
    path = os.path.join(out_dir, "tied_{}.v".format(re.sub(r"[^\w.]", "_", wanted)))
    with open(path, "w") as handle:
        handle.write(text)
    for cell, net in sorted(tied.items()):
        print("capture_check: {} has GATE tied high (was {}) in {}".format(cell, plain(net), path))
    return path, tied


def rewrite_pins(text, changes, removed=()):
    """Text of a netlist with the given pins of some instances reconnected
    and the removed instances left out.

    changes maps an instance to a map of its pins to their new nets."""
    pieces = []
    last = 0
    done = set()
    removed = set(removed)
    for head in INSTANCE_HEAD.finditer(text):
        name = head.group(1)
        if name in removed:
            pieces.append(text[last:head.start()])
            last = text.index(";", head.end()) + 1
            done.add(name)
            continue
        pins = changes.get(name)
        if pins is None:
            continue
        tail = text.index(";", head.end())
        body = text[head.end():tail]
        for pin, net in pins.items():
            replacement = ".{}({})".format(pin, connection(net))
            body, count = re.subn(r"\.{}\(\s*[^)]*\)".format(pin), lambda _: replacement, body)
            if count != 1:
                stop("instance {} has no single pin {}".format(plain(head.group(1)), pin))
        pieces += [text[last:head.end()], body]
        last = tail
        done.add(name)
    pieces.append(text[last:])
    if len(done) != len(changes) + len(removed):
        missing = sorted((set(changes) | removed) - done)
        stop("{} instances to reconnect not found, first {}".format(len(missing), plain(missing[0])))
    return "".join(pieces)


# Each RTL gate of the reference becomes a load enable: its registers run
# on the gate's own clock and take D only where the gate's latched enable
# (GATE or SCE) is high, and take their Q otherwise. The reference then has
# no clock gate, so the final netlist's RTL gates, their copies and their
# clock subtrees are judged as the inferred gates are.
def open_rtl_gates(source, netlist, out_dir):
    """Reference copy without clock gates. Returns its path and the number
    of gates and registers converted."""
    gates = sorted(name for name, master in netlist.masters.items() if scan_shift.CLOCK_GATE.match(master))
    changes = {}
    wires = []
    cells = []
    for number, gate in enumerate(gates):
        clock = netlist.net(gate, "CLK")
        enable = [netlist.net(gate, pin) for pin in ("GATE", "SCE")]
        loads = netlist.loads.get(netlist.net(gate, "GCLK"), [])
        if None in enable or clock is None or not loads:
            stop("reference gate {} has no clock, enable or load".format(plain(gate)))
        for instance, pin in loads:
            if pin != "CLK" or not FLOP.match(netlist.masters[instance]):
                stop("reference gate {} drives {} pin {}, which cannot take a load enable".format(
                    plain(gate), plain(instance), pin))
        opened = "capture_open_{}".format(number)
        wires.append(opened)
        cells.append("  sg13g2_or2_1 capture_or_{} (.A({}), .B({}), .X({}));".format(
            number, connection(enable[0]), connection(enable[1]), opened))
        for instance, _ in loads:
            following = "capture_next_{}".format(len(changes))
            wires.append(following)
            cells.append("  sg13g2_mux2_1 capture_mux_{} (.A0({}), .A1({}), .S({}), .X({}));".format(
                len(changes), connection(netlist.net(instance, "Q")), connection(netlist.net(instance, "D")),
                opened, following))
            changes[instance] = {"CLK": clock, "D": following}

    text = rewrite_pins(open(source).read(), changes, gates)
    header = re.search(r"\bmodule\s+sittellon_nb\s*\(", text)
    if not header:
        stop("no module sittellon_nb in " + source)
    body_start = text.index(";", header.end()) + 1
    end = text.rindex("endmodule")
    text = (text[:body_start] + "\n" + "".join("  wire {};\n".format(wire) for wire in wires)
            + text[body_start:end] + "\n".join(cells) + "\n" + text[end:])
    path = os.path.join(out_dir, "reference_open.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path, len(gates), len(changes)


# The reference flops become scan flops whose scan input is the final
# netlist's register of the same name, so one load edge copies its state.
def loadable_reference(source, flops, out_dir):
    text = open(source).read()
    header = re.search(r"\bmodule\s+sittellon_nb\s*\(", text)
    if not header:
        stop("no module sittellon_nb in " + source)
    body_start = text.index(";", header.end()) + 1
    declarations = "\n  input capture_load;\n  input [{}:0] capture_state;\n".format(len(flops) - 1)
    text = (text[:header.start()] + "module {}(capture_load, capture_state, ".format(REFERENCE_TOP)
            + text[header.end():body_start] + declarations + text[body_start:])

    index = {instance: number for number, instance in enumerate(flops)}
    instance_head = re.compile(r"^(\s*)(sg13g2_dfrbpq_(\d+))(\s+)(\\\S+|[A-Za-z_]\w*)(\s*\()", re.M)
    converted = 0

    def convert(match):
        nonlocal converted
        number = index.get(match.group(5))
        if number is None:
            return match.group(0)
        converted += 1
        return "{}sg13g2_sdfrbpq_{}{}{}{}.SCE(capture_load), .SCD(capture_state[{}]), ".format(
            match.group(1), match.group(3), match.group(4), match.group(5), match.group(6), number)

    text = instance_head.sub(convert, text)
    if converted != len(flops):
        stop("{} of {} reference flops could be made loadable".format(converted, len(flops)))
    path = os.path.join(out_dir, "reference_loadable.v")
    with open(path, "w") as handle:
        handle.write(text)
    return path


# ============================================================================
# Bench include
# ============================================================================

def macro_outputs(netlist):
    outputs = {}
    for instance, master in netlist.masters.items():
        if master.startswith("RM_IHPSG13_"):
            outputs[plain(instance)] = netlist.instances[instance].get("A_DOUT", [])
    return outputs


def pattern_bit(macro, bit):
    value = sum(ord(character) for character in macro) * 2654435761 + bit * 40503
    return (value >> 7) & 1


def write_include(final, reference, pairs, reference_flops, gates, tied, scan_outputs, out_dir):
    lines = ["// Generated by scripts/capture_check.py", ""]
    lines.append("localparam int REGISTERS = {};".format(len(reference_flops)))
    lines.append("localparam int GATES     = {};".format(max(len(gates), 1)))
    lines.append("")

    # Final netlist's state and D inputs, in the reference's flop order
    lines.append("wire [REGISTERS-1:0] state;")
    lines.append("wire [REGISTERS-1:0] next_state;")
    lines.append("wire [REGISTERS-1:0] reference_state;")
    lines.append("wire [GATES-1:0]     gate_enable;")
    source = {reference_flop: final_flop for final_flop, reference_flop in pairs}
    for number, flop in enumerate(reference_flops):
        if flop in source:
            lines.append("assign state[{}] = {};".format(number, hierarchical("dut", source[flop], "Q")))
            lines.append("assign next_state[{}] = {};".format(number, hierarchical("dut", source[flop], "D")))
        else:
            lines.append("assign state[{}] = 1'bx;".format(number))
            lines.append("assign next_state[{}] = 1'bx;".format(number))
        lines.append("assign reference_state[{}] = {};".format(number, hierarchical("reference", flop, "Q")))

    # A tied gate is probed on the enable that it had.
    for number, gate in enumerate(gates):
        if plain(gate) in tied:
            net = tied[plain(gate)]
            probe = net if "'" in net else hierarchical("dut", net)
        else:
            probe = hierarchical("dut", gate, "GATE")
        lines.append("assign gate_enable[{}] = {};".format(number, probe))
    if not gates:
        lines.append("assign gate_enable[0] = 1'b0;")
    lines.append("")

    # Macro outputs and the scan output read back on chb_dq
    lines.append("initial begin")
    final_macros = macro_outputs(final)
    reference_macros = macro_outputs(reference)
    if sorted(final_macros) != sorted(reference_macros) or not final_macros:
        stop("the macros differ between the netlists: {} against {}".format(
            len(final_macros), len(reference_macros)))
    for macro in sorted(final_macros):
        final_nets, reference_nets = final_macros[macro], reference_macros[macro]
        if len(final_nets) != len(reference_nets) or not final_nets:
            stop("macro {} has {} output bits in the final netlist and {} in the reference".format(
                macro, len(final_nets), len(reference_nets)))
        width = len(final_nets)
        for position, (final_net, reference_net) in enumerate(zip(final_nets, reference_nets)):
            value = pattern_bit(macro, width - 1 - position)
            for scope, net in (("dut", final_net), ("reference", reference_net)):
                if "'" not in net:
                    lines.append("  force {} = 1'b{};".format(hierarchical(scope, net), value))
    # In test_mode chb_dq reads back each chain's last register, which the
    # reference has no path to, so its pad inputs follow its own copy.
    for bit in range(CHAINS):
        pad = "pad_chb_dq_{}".format(bit)
        net = reference.net(pad, "p2c") if pad in reference.instances else None
        if bit not in scan_outputs or net is None:
            stop("no scan output register or no pad {} for chain {}".format(pad, bit))
        flop, inverted = scan_outputs[bit]
        lines.append("  force {} = {}{};".format(hierarchical("reference", net), "~" if inverted else "",
                                                 hierarchical("reference", flop, "Q")))
    lines.append("end")

    path = os.path.join(out_dir, "capture_map.svh")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


# ============================================================================
# Simulation
# ============================================================================

def compile_bench(netlist, reference, models, files, out_dir):
    image = os.path.join(out_dir, "tb_capture.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "tb_capture", "-I", out_dir, "-o", image, BENCH,
               netlist, reference, models, files["udp"], files["io"], files["sram64"], files["sram32"],
               files["sram_core"]]
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=COMPILE_SECONDS)
    except subprocess.TimeoutExpired:
        stop("Icarus compile passed {} s".format(COMPILE_SECONDS))
    except OSError as error:
        stop("Icarus did not start: {}".format(error))
    with open(os.path.join(out_dir, "iverilog.log"), "w") as log:
        log.write(result.stdout)
    shown = [line for line in result.stdout.splitlines() if scan_shift.IGNORED_COMPILE not in line]
    for line in shown[:40]:
        print("  " + line)
    if result.returncode != 0 or not os.path.isfile(image):
        stop("Icarus could not compile the bench")
    return image


def simulate(image, load_cycles, unload_cycles, out_dir):
    arguments = ["+load_cycles={}".format(load_cycles), "+unload_cycles={}".format(unload_cycles)]
    try:
        result = subprocess.run(["vvp", "-n", image] + arguments, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        stop("simulation passed {} s".format(RUN_SECONDS))
    except OSError as error:
        stop("vvp did not start: {}".format(error))
    with open(os.path.join(out_dir, "sim.log"), "w") as log:
        log.write(result.stdout)
    return result.returncode, result.stdout.splitlines()


# ============================================================================
# Results
# ============================================================================

VECTORS = ("loaded", "reference_loaded", "gates", "next", "reference", "captured")


def read_results(lines):
    """Bit strings of the bench, each indexed from bit 0.

    Vectors are printed most significant bit first; unload strings are in
    unload order. Returns (vectors, unloads, finished)."""
    vectors = {}
    unloads = {}
    for line in lines:
        fields = line.split()
        if len(fields) == 2 and fields[0] in VECTORS and re.fullmatch(r"[01xzXZ]+", fields[1]):
            vectors[fields[0]] = fields[1].lower()[::-1]
        elif len(fields) == 4 and fields[:2] == ["unload", "chain"] and fields[2].isdigit():
            if re.fullmatch(r"[01xzXZ]+", fields[3]):
                unloads[int(fields[2])] = fields[3].lower()
    return vectors, unloads, "tb_capture: done" in lines


def invert(bit, parity):
    if bit in "01" and parity:
        return "1" if bit == "0" else "0"
    return bit


class Register:
    def __init__(self, name, chain, distance, parity, index, gate):
        self.name = name
        self.chain = chain
        self.distance = distance
        self.parity = parity
        self.index = index
        self.gate = gate


def compare(registers, vectors, unloads):
    """Compare each register's unloaded value with the reference's capture.

    Returns one row per chain (registers, compared, mismatches, unknown,
    unload faults), the mismatches as (register, unloaded, expected,
    loaded) and the registers whose unloaded value is not the one held
    after the capture edge."""
    rows = {chain: [0, 0, 0, 0, 0] for chain in range(CHAINS)}
    mismatches = []
    faults = []
    reference = vectors.get("reference", "")
    captured = vectors.get("captured", "")
    loaded = vectors.get("loaded", "")
    for register in registers:
        row = rows.setdefault(register.chain, [0, 0, 0, 0, 0])
        row[0] += 1
        stream = unloads.get(register.chain, "")
        unloaded = stream[register.distance] if 0 <= register.distance < len(stream) else "-"
        unloaded = invert(unloaded, register.parity)
        expected = reference[register.index] if register.index < len(reference) else "-"
        probed = captured[register.index] if register.index < len(captured) else "-"
        before = loaded[register.index] if register.index < len(loaded) else "-"
        if unloaded not in "01" or expected not in "01":
            row[3] += 1
            mismatches.append((register, unloaded, expected, before))
            continue
        row[1] += 1
        if unloaded != expected:
            row[2] += 1
            mismatches.append((register, unloaded, expected, before))
        if probed != unloaded:
            row[4] += 1
            faults.append(register)
    return rows, mismatches, faults


# ============================================================================
# Gates
# ============================================================================

KINDS = {
    "inferred": "inferred",
    "registered": "RTL, registered enable",
    "rtl": "RTL, other",
}


def registered(netlist, net):
    """True where a net comes from a flop through buffers and inverters."""
    for _ in range(1000):
        driver = netlist.drivers.get(net)
        if driver is None:
            return False
        master = netlist.masters[driver[0]]
        if STATE_CELL.match(master) and driver[1] in ("Q", "Q_N"):
            return True
        if not (scan_shift.BUFFER.match(master) or scan_shift.INVERTER.match(master)):
            return False
        net = netlist.net(driver[0], "A")
    return False


def gate_kinds(netlist, gates, tied):
    """Kind of each gate: inferred, RTL with a registered enable, or RTL."""
    kinds = {}
    for cell in gates:
        group = gate_group(cell)
        if INFERRED_GATE.match(group):
            kinds[group] = "inferred"
            continue
        enable = tied.get(plain(cell)) or netlist.net(cell, "GATE")
        kind = "registered" if enable and registered(netlist, enable) else "rtl"
        if kinds.get(group, kind) != kind:
            kind = "rtl"
        kinds[group] = kind
    return kinds


class Gate:
    """A gate with its cells' enables, and per cell the registers behind
    it and those of them whose D differs from Q."""

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.enable = {}
        self.behind = {}
        self.differing = {}

    @property
    def cells(self):
        return sorted(self.enable)

    def part(self, cells=None):
        """Enables, registers and changing registers of some of the cells."""
        cells = self.cells if cells is None else cells
        return ({self.enable[cell] for cell in cells}, sum(self.behind.get(cell, 0) for cell in cells),
                sum(self.differing.get(cell, 0) for cell in cells))

    # A closed cell is seen when one of its registers would load another
    # value with the cell open.
    def seen_by(self, cells=None):
        enables, _, changing = self.part(cells)
        return enables == {"0"} and changing > 0

    @property
    def closed(self):
        return self.part()[0] == {"0"}

    @property
    def registers(self):
        return self.part()[1]

    @property
    def changing(self):
        return self.part()[2]

    @property
    def seen(self):
        return self.seen_by()


def judge_gates(gates, kinds, registers, vectors):
    """Gates by name, with their enables at the capture edge and the
    registers behind them whose D differs from Q there.

    gates lists the gate cells in the order of the bench's gates vector."""
    enables = vectors.get("gates", "")
    loaded = vectors.get("loaded", "")
    following = vectors.get("next", "")
    table = {}
    for number, cell in enumerate(gates):
        name = gate_group(cell)
        gate = table.setdefault(name, Gate(name, kinds[name]))
        gate.enable[plain(cell)] = enables[number] if number < len(enables) else "-"
    for register in registers:
        gate = table.get(gate_group(register.gate)) if register.gate else None
        if gate is None:
            continue
        cell = plain(register.gate)
        gate.behind[cell] = gate.behind.get(cell, 0) + 1
        present = loaded[register.index:register.index + 1]
        after = following[register.index:register.index + 1]
        if present in ("0", "1") and after in ("0", "1") and present != after:
            gate.differing[cell] = gate.differing.get(cell, 0) + 1
    return table


def tied_gates(table, tied):
    """Report lines for the tied gates, and a failure for each that this
    capture cannot show, being open or without a register that changes.
    Only the tied cells of a gate count."""
    lines = []
    unseen = []
    for name in sorted({gate_group(cell) for cell in tied}):
        gate = table[name]
        cells = sorted(cell for cell in tied if gate_group(cell) == name)
        enables, behind, changing = gate.part(cells)
        lines.append("tied gate           {} ({}), {} of {} cells, enable {}, {} registers, {} of them with D "
                     "other than Q".format(name, KINDS[gate.kind], len(cells), len(gate.cells),
                                           "/".join(sorted(enables)), behind, changing))
        if not gate.seen_by(cells):
            unseen.append("tied gate {} is {} at the capture edge, so its case shows nothing".format(
                name, "closed with no register behind it changing" if enables == {"0"} else "open"))
    return lines, unseen


def write_gate_table(table, path):
    columns = "{:<60} {:<10} {:>5} {:>6} {:>9} {:>8}"
    lines = [columns.format("gate", "kind", "cells", "enable", "registers", "changing")]
    for name in sorted(table):
        gate = table[name]
        lines.append(columns.format(name, gate.kind, len(gate.cells), "/".join(sorted(gate.part()[0])),
                                    gate.registers, gate.changing))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Capture through the clock gates against the ungated netlist.")
    parser.add_argument("netlist", help="final Verilog netlist or .odb")
    parser.add_argument("reference", help="netlist synthesized without the inferred clock gates")
    parser.add_argument("--chains", help="chain report, default scan_chains.txt beside the netlist's stage folder")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "capture"), help="scratch folder")
    parser.add_argument("--tie-gate", help="tie this gate's enable high in a copy of the netlist: cgate_N, an RTL "
                        "gate's cell, or an RTL gate instance with every copy of its cell")
    arguments = parser.parse_args()

    start = time.time()
    os.makedirs(arguments.out, exist_ok=True)
    report_path = os.path.join(arguments.out, "capture_report.txt")
    for path in (arguments.netlist, arguments.reference):
        if not os.path.isfile(path):
            stop("no netlist " + path, report_path)

    try:
        files = scan_shift.kit_files()
        source = os.path.abspath(arguments.netlist)
        netlist_path = scan_shift.write_netlist(source, arguments.out) if source.endswith(".odb") else source
        models = scan_shift.delayed_cell_models(files, arguments.out)
    except (SystemExit, OSError) as error:
        stop("kit models or netlist missing: {}".format(error), report_path)
    tied = {}
    if arguments.tie_gate:
        netlist_path, tied = tie_gate_high(netlist_path, arguments.tie_gate, arguments.out)
    reference_source = without_attributes(arguments.reference, arguments.out)

    folder = os.path.dirname(source)
    stage = os.path.dirname(folder) if os.path.basename(folder) == "views" else folder
    chains_path = arguments.chains or os.path.join(stage, "scan_chains.txt")
    try:
        reported = scan_shift.read_chain_report(chains_path)
    except SystemExit:
        stop("chain report unreadable: " + chains_path, report_path)

    # Chains of the final netlist
    print("capture_check: tracing " + netlist_path)
    ports = scan_shift.model_ports(models, files)
    try:
        final = scan_shift.Netlist(netlist_path, ports)
        reference = scan_shift.Netlist(reference_source, ports)
        chains, orphans, flop_count = scan_shift.trace_chains(final)
    except (ValueError, IndexError, SystemExit) as error:
        stop("could not read the netlists: {}".format(error), report_path)
    test_mode_net = final.net("pad_test_mode", "p2c")

    traced = {}
    for chain in chains:
        if chain.errors or chain.length is None:
            for error in chain.errors[:3]:
                fail(error)
            fail("chain {} does not trace".format(chain.number))
            continue
        if chain.flops != reported[chain.number]["flops"]:
            fail("chain {} has {} flops, the chain report gives {}".format(
                chain.number, chain.flops, reported[chain.number]["flops"]))
        parity = output_parity(final, chain, test_mode_net)
        distances = sorted(chain.distance.values())
        if parity is None or distances != list(range(chain.flops)):
            fail("chain {} has no unload cycle of its own for every flop".format(chain.number))
            continue
        for instance, distance in chain.distance.items():
            traced[instance] = (chain.number, distance, parity[instance])
    if orphans:
        fail("{} scan flops are on no chain, first {}".format(len(orphans), plain(orphans[0])))

    # Registers by name
    reference_flops = [name for name, master in reference.masters.items() if FLOP.match(master)]
    others = sorted({master for master in reference.masters.values()
                     if STATE_CELL.match(master) and not FLOP.match(master)})
    if others:
        fail("reference has state cells that the check cannot load: " + ", ".join(others))
    final_keys = add_support_keys(final, register_keys({instance: final.net(instance, "Q") for instance in traced}))
    reference_keys = add_support_keys(reference, register_keys(
        {instance: reference.net(instance, "Q") for instance in reference_flops}))
    pairs, unmatched_final, unmatched_reference = match_registers(final_keys, reference_keys)
    for instance in unmatched_final[:REPORT_LIMIT]:
        fail("chain register {} has no register of its name in the reference".format(plain(instance)))
    for instance in unmatched_reference[:REPORT_LIMIT]:
        fail("reference register {} is on no chain of the final netlist".format(plain(instance)))
    if len(unmatched_final) + len(unmatched_reference) > 2 * REPORT_LIMIT:
        fail("{} chain and {} reference registers unmatched in all".format(
            len(unmatched_final), len(unmatched_reference)))

    gates = sorted(name for name, master in final.masters.items() if scan_shift.CLOCK_GATE.match(master))
    kinds = gate_kinds(final, gates, tied)
    if not any(kind == "inferred" for kind in kinds.values()):
        fail("the final netlist has no inferred clock gate cgate_N")
    order = {instance: number for number, instance in enumerate(reference_flops)}
    registers = []
    for final_flop, reference_flop in pairs:
        chain, distance, parity = traced[final_flop]
        registers.append(Register(plain(final_flop), chain, distance, parity, order[reference_flop],
                                  clock_gate(final, final_flop)))
    for instance in unmatched_final:
        chain, distance, parity = traced[instance]
        registers.append(Register(plain(instance), chain, distance, parity, len(reference_flops), None))

    # Load, capture and unload
    print("capture_check: writing the loadable reference of " + arguments.reference)
    opened_path, opened_gates, opened_registers = open_rtl_gates(reference_source, reference, arguments.out)
    reference_path = loadable_reference(opened_path, reference_flops, arguments.out)
    paired = dict(pairs)
    scan_outputs = {}
    for chain in chains:
        last = chain.elements[-1] if chain.elements else None
        if last in paired and last in traced:
            scan_outputs[chain.number] = (paired[last], traced[last][2])
    write_include(final, reference, pairs, reference_flops, gates, tied, scan_outputs, arguments.out)
    print("capture_check: compiling the bench in Icarus")
    image = compile_bench(netlist_path, reference_path, models, files, arguments.out)
    longest = max(row["flops"] for row in reported.values())
    print("capture_check: simulating")
    returncode, lines = simulate(image, longest, longest, arguments.out)
    vectors, unloads, finished = read_results(lines)
    if returncode != 0 or not finished:
        print("\n".join("  " + line for line in lines[-20:]))
        fail("simulation did not finish (exit {})".format(returncode))
    for name in VECTORS:
        if len(vectors.get(name, "")) != (max(len(gates), 1) if name == "gates" else len(reference_flops)):
            fail("bench gave no full {} vector".format(name))

    # Load as the reference saw it
    loaded = vectors.get("loaded", "")
    matched = [register for register in registers if register.index < len(reference_flops)]
    unknown_loaded = sum(1 for register in matched if loaded[register.index:register.index + 1] not in ("0", "1"))
    if unknown_loaded:
        fail("{} chain registers hold no known value after the load".format(unknown_loaded))
    if vectors.get("reference_loaded") != loaded:
        differ = sum(1 for a, b in zip(vectors.get("reference_loaded", ""), loaded) if a != b)
        fail("the reference took {} bits differently from the final netlist's state".format(differ))

    rows, mismatches, faults = compare(registers, vectors, unloads)

    # Gates that the capture can show
    table = judge_gates(gates, kinds, registers, vectors)
    write_gate_table(table, os.path.join(arguments.out, "capture_gates.txt"))
    groups = list(table.values())
    behind = [register for register in registers if register.gate and gate_group(register.gate) in table]
    closed = [register for register in behind
              if table[gate_group(register.gate)].enable.get(plain(register.gate)) == "0"]
    captured = vectors.get("captured", "")
    held = [register for register in closed
            if captured[register.index:register.index + 1] == loaded[register.index:register.index + 1]]
    changed = sum(1 for register in registers
                  if vectors.get("reference", "")[register.index:register.index + 1]
                  != loaded[register.index:register.index + 1])

    report = []
    columns = "{:<6} {:>10} {:>9} {:>11} {:>8} {:>14}"
    report.append(columns.format("chain", "registers", "compared", "mismatches", "unknown", "unload faults"))
    for chain in sorted(rows):
        report.append(columns.format(chain, *rows[chain]))
    totals = [sum(row[column] for row in rows.values()) for column in range(5)]
    report.append(columns.format("all", *totals))
    report.append("")
    report.append("netlist             {}".format(netlist_path))
    report.append("reference           {}".format(arguments.reference))
    by_support = sum(1 for instance, _ in pairs if final_keys[instance].startswith("D of "))
    report.append("registers traced    {} in {} chains, {} matched by name, {} by the registers at their D".format(
        len(traced), CHAINS, len(pairs) - by_support, by_support))
    report.append("registers changed   {} of {} by the capture edge (reference)".format(changed, len(registers)))
    report.append("reference gates     {} RTL gates made load enables of {} registers".format(
        opened_gates, opened_registers))
    report.append("")
    columns = "{:<24} {:>6} {:>6} {:>7} {:>30}"
    report.append(columns.format("gates", "count", "cells", "closed", "closed, with a D other than Q"))
    for kind in KINDS:
        kept = [gate for gate in groups if gate.kind == kind]
        report.append(columns.format(KINDS[kind], len(kept), sum(len(gate.cells) for gate in kept),
                                     sum(1 for gate in kept if gate.closed), sum(1 for gate in kept if gate.seen)))
    report.append("")
    report.append("behind those gates  {} registers, {} behind a closed gate, {} of them held".format(
        len(behind), len(closed), len(held)))
    seen = [gate for gate in groups if gate.seen]
    if not seen:
        fail("no closed gate has a register whose D differs from its Q, so no gate tied open can be seen")
    lines, unseen = tied_gates(table, tied)
    report += lines
    for message in unseen:
        fail(message)
    for register, unloaded, expected, before in mismatches[:REPORT_LIMIT]:
        report.append("MISMATCH {} chain {} unload {}: captured {}, ungated netlist {}, loaded {}, gate {}".format(
            register.name, register.chain, register.distance, unloaded, expected, before, register.gate or "-"))
    if len(mismatches) > REPORT_LIMIT:
        report.append("MISMATCH and {} more".format(len(mismatches) - REPORT_LIMIT))
    for register in faults[:REPORT_LIMIT]:
        report.append("UNLOAD {} chain {} unload {}: held {} after the capture edge".format(
            register.name, register.chain, register.distance, vectors["captured"][register.index]))
    by_gate = {}
    for register, unloaded, expected, before in mismatches:
        group = gate_group(register.gate) if register.gate else "-"
        by_gate[group] = by_gate.get(group, 0) + 1
    for gate, count in sorted(by_gate.items(), key=lambda item: -item[1])[:8]:
        report.append("mismatches behind   {} {}".format(gate, count))
    report.append("compared {} registers, {} mismatches, {} unknown, {:.0f} s".format(
        totals[1], totals[2], totals[3], time.time() - start))

    if totals[2] or totals[3]:
        fail("{} registers captured other than the ungated netlist, {} unknown".format(totals[2], totals[3]))
    if totals[4]:
        fail("{} registers unloaded other than they captured".format(totals[4]))
    if totals[0] != flop_count or totals[1] != flop_count:
        fail("{} of {} chain registers compared".format(totals[1], flop_count))
    verdict = "CAPTURE CHECK FAIL" if failures else "CAPTURE CHECK PASS"
    report += ["capture_check: " + message for message in failures]
    report.append(verdict)

    print("")
    print("\n".join(report))
    with open(report_path, "w") as handle:
        handle.write("\n".join(report) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
