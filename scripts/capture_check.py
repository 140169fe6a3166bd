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


def tie_gate_high(source, gate, out_dir):
    text = open(source).read()
    head = re.search(r"(?<=\s)" + re.escape(gate) + r"\s+\(", text)
    if not head:
        stop("no gate {} in {}".format(gate, source))
    tail = text.index(";", head.end())
    body = text[head.end():tail]
    connection = re.compile(r"\.GATE\((\\\S+\s|[^)\s]+)\s*\)")
    match = connection.search(body)
    if not match:
        stop("gate {} has no GATE pin".format(gate))
    body = body[:match.start()] + ".GATE(1'b1)" + body[match.end():]
    path = os.path.join(out_dir, "tied_{}.v".format(gate))
    with open(path, "w") as handle:
        handle.write(text[:head.end()] + body + text[tail:])
    print("capture_check: {} has GATE tied high (was {}) in {}".format(gate, match.group(1).strip(), path))
    return path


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


def write_include(final, reference, pairs, reference_flops, gates, scan_outputs, out_dir):
    lines = ["// Generated by scripts/capture_check.py", ""]
    lines.append("localparam int REGISTERS = {};".format(len(reference_flops)))
    lines.append("localparam int GATES     = {};".format(max(len(gates), 1)))
    lines.append("")

    # Final netlist's state, in the reference's flop order
    lines.append("wire [REGISTERS-1:0] state;")
    lines.append("wire [REGISTERS-1:0] reference_state;")
    lines.append("wire [GATES-1:0]     gate_enable;")
    source = {reference_flop: final_flop for final_flop, reference_flop in pairs}
    for number, flop in enumerate(reference_flops):
        if flop in source:
            lines.append("assign state[{}] = {};".format(number, hierarchical("dut", source[flop], "Q")))
        else:
            lines.append("assign state[{}] = 1'bx;".format(number))
        lines.append("assign reference_state[{}] = {};".format(number, hierarchical("reference", flop, "Q")))
    for number, gate in enumerate(gates):
        lines.append("assign gate_enable[{}] = {};".format(number, hierarchical("dut", gate, "GATE")))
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

VECTORS = ("loaded", "reference_loaded", "gates", "reference", "captured")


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
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Capture through the clock gates against the ungated netlist.")
    parser.add_argument("netlist", help="final Verilog netlist or .odb")
    parser.add_argument("reference", help="synthesized netlist without the inferred clock gates")
    parser.add_argument("--chains", help="chain report, default scan_chains.txt beside the netlist's stage folder")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "capture"), help="scratch folder")
    parser.add_argument("--tie-gate", help="tie this inferred gate's enable high in a copy of the netlist")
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
    if arguments.tie_gate:
        netlist_path = tie_gate_high(netlist_path, arguments.tie_gate, arguments.out)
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

    gates = sorted(name for name, master in final.masters.items()
                   if scan_shift.CLOCK_GATE.match(master) and INFERRED_GATE.match(plain(name)))
    if not gates:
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
    reference_path = loadable_reference(reference_source, reference_flops, arguments.out)
    paired = dict(pairs)
    scan_outputs = {}
    for chain in chains:
        last = chain.elements[-1] if chain.elements else None
        if last in paired and last in traced:
            scan_outputs[chain.number] = (paired[last], traced[last][2])
    write_include(final, reference, pairs, reference_flops, gates, scan_outputs, arguments.out)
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
        if len(vectors.get(name, "")) != (len(gates) if name == "gates" else len(reference_flops)):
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

    # Report
    gate_enables = dict(zip(gates, vectors.get("gates", "")))
    behind = [register for register in registers if register.gate in gate_enables]
    closed = [register for register in behind if gate_enables[register.gate] == "0"]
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
    report.append("inferred gates      {}, {} closed at the capture edge".format(
        len(gates), sum(1 for value in gate_enables.values() if value == "0")))
    report.append("behind those gates  {} registers, {} behind a closed gate, {} of them held".format(
        len(behind), len(closed), len(held)))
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
        by_gate[register.gate or "-"] = by_gate.get(register.gate or "-", 0) + 1
    for gate, count in sorted(by_gate.items(), key=lambda item: -item[1])[:8]:
        report.append("mismatches behind   {:<14} {}".format(gate, count))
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
