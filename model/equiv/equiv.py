#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equiv.py : gated RTL against release 1.3 at the module ports
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CELLS = os.path.join(ROOT, "model", "mutants", "cells.sv")
# design files of release 1.3
RELEASE = "fef5823"

# ============================================================================
# Proofs
# ============================================================================

# Each proof holds the present module and its release 1.3 copy (modules
# renamed with a _v13 suffix) on shared inputs and compares every output in
# every cycle, reset included. Each gate group is checked twice: its RTL
# write condition, where the RTL names one, never finds the gate closed, and
# no register of the group in the release copy changes in a cycle whose
# gate was closed. The scheduler's CE# register is not cleared by a park,
# so its change at the park is left out of the second check. The release
# copy loads the returned word in every cycle, so that group has the first
# check alone.
ENGINE_FILES = ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/chan_phy.sv", "rtl/chan_sched.sv",
                "rtl/chan_engine.sv"]

ENGINE_GROUPS = [
    {"name": "cycle", "open": "u_sched.cycle_open",
     "ref": ["u_sched.cyc_ce", "u_sched.cyc_gap", "u_sched.cyc_kind"],
     "unless": "new_u_sched_phase == 4'd8"},
    {"name": "die", "open": "u_sched.die_open",
     "ref": ["u_sched.die_state", "u_sched.busy_action", "u_sched.die_code", "u_sched.reset_due",
             "u_sched.unsure", "u_sched.flushing"]},
    {"name": "word", "open": "word_open", "load": "new_fill_byte || new_word_in || new_byte_taken",
     "ref": ["word_current"]},
    {"name": "return", "open": "return_open", "load": "new_bank_word_in || new_spare_word_in",
     "ref": []},
] + [
    # The flattened timer array holds die 0 in its top bits.
    {"name": f"poll{die}", "open": f"u_sched.g_timer[{die}].poll_open",
     "load": f"(new_u_sched_confirm_now || new_u_sched_poll_command) && new_u_sched_action_die == 2'd{die}"
             f" || !new_u_sched_poll_due[{die}]",
     "ref": [f"u_sched.poll_timer[{16 * (3 - die) + 15}:{16 * (3 - die)}]", f"u_sched.poll_due[{die}]"]}
    for die in range(4)
]

# Strengthening of the engine proofs: the state relations that make each
# gate's open flag cover its group's loads, written over the present copy.
# Phases: 0 idle, 1 command, 2 address, 3 data, 4 confirm, 6 status wait,
# 7 fill wait, 8 parked. A die state of 4 or more (done, completion, pop,
# flush) has its top bit set, and die 0 is in the top bits.
BOUNDARY = "(new_u_phy_phase == 2'd0)"
PHASE = "new_u_sched_phase"
COMMAND_OR_CONFIRM = f"({PHASE} == 4'd1 || {PHASE} == 4'd4)"
ENGINE_INVARIANTS = [
    f"{PHASE} <= 4'd8",
    "new_u_phy_phase != 2'd3",
    f"!({PHASE} == 4'd0 || {PHASE} == 4'd7 || ({BOUNDARY} && {PHASE} >= 4'd1 && {PHASE} <= 4'd4))"
    " || new_u_sched_cycle_open",
    f"!({PHASE} == 4'd0 || ({BOUNDARY} && {COMMAND_OR_CONFIRM}) || ({PHASE} == 4'd6 && new_read_valid)"
    " || new_u_sched_die_state[11] || new_u_sched_die_state[8] || new_u_sched_die_state[5]"
    " || new_u_sched_die_state[2] || new_page_ready_valid) || new_u_sched_die_open",
    "!((new_filling && new_read_valid) || new_return_valid || new_byte_taken) || new_word_open",
    "!(new_bank_return[2] || new_spare_return[2]) || new_return_open",
] + [
    f"!(!new_u_sched_poll_due[{die}] || ({BOUNDARY} && {COMMAND_OR_CONFIRM}"
    f" && new_u_sched_action_die == 2'd{die})) || new_u_sched_g_timer_{die}__poll_open"
    for die in range(4)
]

ENGINE_EXPOSE = ["fill_byte", "word_in", "byte_taken", "bank_word_in", "spare_word_in", "u_sched.phase",
                 "u_sched.confirm_now", "u_sched.poll_command", "u_sched.action_die", "u_sched.poll_due",
                 "u_phy.phase", "read_valid", "filling", "return_valid", "bank_return", "spare_return",
                 "u_sched.die_state"]

# The present copy's CE# register keeps its value through a park, the
# returned word loads only on an arrival, and timeout_load now has a reset.
ENGINE_EQUAL_WHEN = {
    "u_sched.cyc_ce": f"{PHASE} != 4'd8",
    "return_word": "new_return_valid",
    "word_in_data": "new_return_valid",
    "u_sched.timeout_load": "rst_n && was_live",
}

PROOFS = {
    "cpl_queue": {
        "top": "cpl_queue",
        "files": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/sync_2ff.sv", "rtl/cpl_queue.sv"],
        "frozen": ["rtl/cpl_queue.sv"],
        "resets": ["sys_rst_n", "rst_n"],
        "expose": ["ahead_load"],
        "groups": [{"name": "ahead", "open": "ahead_open", "load": "new_ahead_load",
                    "ref": ["ahead_word"]}],
    },
    "chan_engine_a": {
        "top": "chan_engine",
        "parameters": {"CHANNEL": 0},
        "files": ENGINE_FILES,
        "frozen": ["rtl/chan_phy.sv", "rtl/chan_sched.sv", "rtl/chan_engine.sv"],
        "resets": ["rst_n"],
        "expose": ENGINE_EXPOSE,
        "groups": ENGINE_GROUPS,
        "strengthen": True,
        "equal_when": ENGINE_EQUAL_WHEN,
        "invariants": ENGINE_INVARIANTS,
        "engine": "smtbmc yices",
        "depth": 8,
    },
    "chan_engine_b": {
        "top": "chan_engine",
        "parameters": {"CHANNEL": 1},
        "files": ENGINE_FILES,
        "frozen": ["rtl/chan_phy.sv", "rtl/chan_sched.sv", "rtl/chan_engine.sv"],
        "resets": ["rst_n"],
        "expose": ENGINE_EXPOSE,
        "groups": ENGINE_GROUPS,
        "strengthen": True,
        "equal_when": ENGINE_EQUAL_WHEN,
        "invariants": ENGINE_INVARIANTS,
        "engine": "smtbmc yices",
        "depth": 8,
    },
}

# Edits of the present RTL: the bad inputs that a proof must reject, and the
# mutant survivors that only hold a gate open, which must pass.
CONTROLS = {
    "cpl_queue-control": {
        "proof": "cpl_queue",
        "what": "look-ahead gate closed in the cycle after a fetch is issued",
        "edit": ("rtl/cpl_queue.sv", "ahead_open <= fetch_issue || (fetch_busy && !ahead_load);",
                 "ahead_open <= fetch_busy && !ahead_load;"),
    },
    "chan_engine_a-control": {
        "proof": "chan_engine_a",
        "what": "poll timer gate closed while its die counts down",
        "edit": ("rtl/chan_sched.sv", "poll_open <= !poll_due[d] || poll_set ||",
                 "poll_open <= poll_set ||"),
    },
    # The fill wait comes some 6,400 cycles after reset, far past the base
    # case, so this control ends in a failed induction step on the cycle
    # gate's relation rather than in a trace from reset.
    "chan_engine_a-cycle-control": {
        "proof": "chan_engine_a",
        "what": "cycle register gate closed in the fill wait",
        "edit": ("rtl/chan_sched.sv", "(phase == SEQ_FILL_WAIT) ||\n", ""),
        "expect": "UNKNOWN",
    },
    "chan_engine_a-mutant19": {
        "proof": "chan_engine_a",
        "what": "scan enable stuck at 1 at the poll timer gate of die 3",
        "edit": ("rtl/chan_sched.sv", ".enable  (poll_open),\n      .scan_en (scan_en),",
                 ".enable  (poll_open),\n      .scan_en (scan_en || (d == 3)),"),
        "expect": "PASS",
    },
}

# ============================================================================
# Steps
# ============================================================================


def wire_name(wire):
    return re.sub(r"[^A-Za-z0-9_]", "_", wire).strip("_")


def escaped(wire):
    return wire if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", wire) else f"\\{wire} "


def frozen_copy(path, modules, work):
    text = subprocess.run(["git", "-C", ROOT, "show", f"{RELEASE}:{path}"], check=True,
                          capture_output=True, text=True).stdout
    for module in modules:
        text = re.sub(rf"^(\s*){module}(?=\s+(#|[A-Za-z_]\w*\s*\())", rf"\g<1>{module}_v13", text,
                      flags=re.M)
        text = re.sub(rf"^module {module}\b", f"module {module}_v13", text, flags=re.M)
    target = os.path.join(work, "v13_" + os.path.basename(path))
    with open(target, "w") as handle:
        handle.write(text)
    return target


def present_copy(path, edit, work):
    with open(os.path.join(ROOT, path)) as handle:
        text = handle.read()
    if edit and edit[0] == path:
        if text.count(edit[1]) != 1:
            raise RuntimeError(f"control edit not found once in {path}: {edit[1]}")
        text = text.replace(edit[1], edit[2])
    target = os.path.join(work, "new_" + os.path.basename(path))
    with open(target, "w") as handle:
        handle.write(text)
    return target


def ports_of(files, top, work):
    json_path = os.path.join(work, "ports.json")
    subprocess.run(["yosys", "-q", "-p",
                    f"read_slang {' '.join(files)} --top {top}; write_json {json_path}"],
                   check=True, cwd=work, capture_output=True, text=True)
    with open(json_path) as handle:
        module = json.load(handle)["modules"][top]
    return [(name, port["direction"], len(port["bits"])) for name, port in module["ports"].items()]


def bits(width):
    return f"[{width - 1}:0] " if width > 1 else ""


def miter(name, spec, new_ports, ref_ports):
    top = spec["top"]
    ref_names = {port[0] for port in ref_ports}
    inputs = [port for port in new_ports if port[1] == "input"]
    outputs = [port for port in new_ports if port[1] == "output"]
    exposed = spec.get("expose", []) + [group["open"] for group in spec["groups"]]
    lines = ["`default_nettype none", "", f"module equiv_{wire_name(name)} ("]
    lines += [",\n".join(f"  input logic {bits(width)}{port}" for port, _, width in inputs)]
    lines += [");", "", "  (* gclk *) logic formal_clk;", ""]
    for port, _, width in outputs:
        lines += [f"  logic {bits(width)}ref_{port};", f"  logic {bits(width)}new_{port};"]
    for wire in exposed:
        lines += [f"  logic [{'{'}WIDTH_{wire_name(wire)}{'}'}] new_{wire_name(wire)};"]
    for group in spec["groups"]:
        for wire in group["ref"]:
            lines += [f"  logic [{'{'}WIDTH_REF_{wire_name(wire)}{'}'}] ref_{wire_name(wire)};"]
    lines += [""]

    def instance(module, prefix, ports, extra):
        text = [f"  {module} u_{prefix} ("]
        connections = []
        for port, direction, _ in ports:
            if direction == "input":
                connections.append(f"    .{port} ({port})")
            else:
                connections.append(f"    .{port} ({prefix}_{port})")
        connections += extra
        text += [",\n".join(connections), "  );", ""]
        return text

    new_extra = [f"    .{escaped(wire)}(new_{wire_name(wire)})" for wire in exposed]
    new_extra += [f"    .{escaped(wire)}(new_equal_{index})" for index, (wire, _, _) in enumerate(spec["equal"])
                  if wire not in exposed]
    for index, (wire, width, _) in enumerate(spec["equal"]):
        lines += [f"  logic {bits(width)}new_equal_{index};", f"  logic {bits(width)}ref_equal_{index};"]
        if wire in exposed:
            lines += [f"  assign new_equal_{index} = new_{wire_name(wire)};"]
    ref_wires = sorted({base_wire(wire) for group in spec["groups"] for wire in group["ref"]})
    ref_extra = [f"    .{escaped(wire)}(ref_all_{wire_name(wire)})" for wire in ref_wires]
    ref_extra += [f"    .{escaped(wire)}(ref_equal_{index})" for index, (wire, _, _) in enumerate(spec["equal"])
                  if wire not in ref_wires]
    for index, (wire, _, _) in enumerate(spec["equal"]):
        if wire in ref_wires:
            lines += [f"  assign ref_equal_{index} = ref_all_{wire_name(wire)};"]
    for wire in ref_wires:
        lines += [f"  logic [{'{'}WIDTH_ALL_{wire_name(wire)}{'}'}] ref_all_{wire_name(wire)};"]
    lines += instance(f"{top}_v13", "ref", ref_ports, ref_extra)
    lines += instance(top, "new", new_ports, new_extra)
    for group in spec["groups"]:
        for wire in group["ref"]:
            select = wire[len(base_wire(wire)):]
            lines += [f"  assign ref_{wire_name(wire)} = ref_all_{wire_name(base_wire(wire))}{select};"]
    lines += [""]

    # previous cycle of each group
    lines += ["  // cycle before the last clock edge", "  logic was_live;"]
    for group in spec["groups"]:
        lines += [f"  logic was_open_{group['name']};"]
        for wire in group["ref"]:
            lines += [f"  logic [{'{'}WIDTH_REF_{wire_name(wire)}{'}'}] was_{wire_name(wire)};"]
    lines += ["", "  initial begin", "    was_live = 1'b0;", "  end", "",
              "  always @(posedge core_clk) begin", "    was_live <= " +
              " && ".join(spec["resets"]) + ";"]
    for group in spec["groups"]:
        lines += [f"    was_open_{group['name']} <= new_{wire_name(group['open'])};"]
        for wire in group["ref"]:
            lines += [f"    was_{wire_name(wire)} <= ref_{wire_name(wire)};"]
    lines += ["  end", ""]

    stable = [port for port, _, _ in inputs if port != "core_clk"]
    compare_ref = " , ".join(f"ref_{port}" for port, _, _ in outputs)
    compare_new = " , ".join(f"new_{port}" for port, _, _ in outputs)
    # The reset is held over the first two steps, because the formal model
    # of an asynchronous reset acts one step late, and checks start after it.
    # In that model a clock edge inside a reset still loads D for one step,
    # so during a reset the outputs are compared in the low half cycle.
    lines += ["  logic started;", "  logic settled;", "", "  initial begin", "    started = 1'b0;",
              "    settled = 1'b0;", "  end", "",
              "  always @(posedge formal_clk) begin",
              "    started <= 1'b1;",
              "    settled <= started;",
              "    if (!started) begin",
              "      assume (" + " && ".join(f"!{reset}" for reset in spec["resets"]) + ");",
              "    end else begin",
              "      assume (core_clk != $past(core_clk));",
              "      if (!$rose(core_clk)) begin",
              "        assume ($stable({" + ", ".join(stable) + "}));",
              "      end",
              "    end",
              "    if (settled) begin",
              "      if (" + " && ".join(spec["resets"]) + " || !core_clk) begin",
              f"        assert ({{{compare_ref}}} == {{{compare_new}}});",
              "      end"]
    live = " && ".join(spec["resets"])
    for invariant in spec.get("invariants", []):
        lines += [f"      if ({live}) assert ({invariant});"]
    for index, (wire, _, condition) in enumerate(spec["equal"]):
        check = f"assert (ref_equal_{index} == new_equal_{index});"
        lines += [f"      if ({condition}) {check}" if condition else f"      {check}"]
    lines += ["    end",
              "    if (settled && " + " && ".join(spec["resets"]) + ") begin"]
    for group in spec["groups"]:
        open_wire = f"new_{wire_name(group['open'])}"
        if "load" in group:
            lines += [f"      assert (!({group['load']}) || {open_wire});"]
        if not group["ref"]:
            continue
        changed = " || ".join(f"(ref_{wire_name(wire)} != was_{wire_name(wire)})" for wire in group["ref"])
        condition = f"was_live && ({changed})"
        if "unless" in group:
            condition += f" && !({group['unless']})"
        lines += [f"      if ({condition}) begin", f"        assert (was_open_{group['name']});",
                  "      end"]
    lines += ["    end", "  end", "", "endmodule", ""]
    return "\n".join(lines)


def pattern(wire):
    return re.sub(r"[\[\]]", "?", wire)


def base_wire(wire):
    return re.sub(r"\[[0-9:]+\]$", "", wire)


def widths(files, top, wires, work, tag):
    script = f"read_slang {' '.join(files)} --top {top}; write_json {work}/{tag}.json"
    result = {}
    subprocess.run(["yosys", "-q", "-p", script], check=True, cwd=work, capture_output=True, text=True)
    with open(os.path.join(work, f"{tag}.json")) as handle:
        netnames = json.load(handle)["modules"][top]["netnames"]
    for wire in wires:
        base = base_wire(wire)
        if base not in netnames:
            raise RuntimeError(f"{top} has no wire {base}")
        width = len(netnames[base]["bits"])
        select = re.fullmatch(r".*\[(\d+)(?::(\d+))?\]$", wire)
        if select and base != wire:
            high = int(select.group(1))
            low = int(select.group(2)) if select.group(2) else high
            width = high - low + 1
        result[wire] = width
    return result


def registers(files, top, work, tag):
    json_path = os.path.join(work, f"{tag}.json")
    subprocess.run(["yosys", "-q", "-p", f"read_slang {' '.join(files)} --top {top}; proc; opt_clean; "
                    f"write_json {json_path}"], check=True, cwd=work, capture_output=True, text=True)
    with open(json_path) as handle:
        module = json.load(handle)["modules"][top]
    stored = set()
    for cell in module["cells"].values():
        if "ff" in cell["type"]:
            stored.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    result = {}
    for wire, net in module["netnames"].items():
        if wire.startswith("$") or wire.endswith(".enable"):
            continue
        if net["bits"] and all(bit in stored for bit in net["bits"]):
            result[wire] = len(net["bits"])
    return result


def run(name, spec, build, limit, edit=None):
    work = os.path.join(build, name)
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    modules = [os.path.splitext(os.path.basename(path))[0] for path in spec["frozen"]]
    new_files, ref_files = [], []
    for path in spec["files"]:
        if path in spec["frozen"]:
            new_files.append(present_copy(path, edit, work))
            ref_files.append(frozen_copy(path, modules, work))
        else:
            new_files.append(os.path.join(ROOT, path))
    shared = [path for path in new_files if os.path.basename(path).startswith("new_") is False]
    new_ports = ports_of(new_files + [CELLS], spec["top"], work)
    ref_only = [path for path in ref_files]
    ref_ports = ports_of(shared + ref_only + [CELLS], f"{spec['top']}_v13", work)
    parameters = spec.get("parameters", {})

    exposed = spec.get("expose", []) + [group["open"] for group in spec["groups"]]
    new_widths = widths(new_files + [CELLS], spec["top"], exposed, work, "new_wires")
    ref_wires = sorted({wire for group in spec["groups"] for wire in group["ref"]})
    ref_widths = widths(shared + ref_only + [CELLS], f"{spec['top']}_v13",
                        ref_wires + [base_wire(wire) for wire in ref_wires], work, "ref_wires")

    # Registers of both copies, held equal as a strengthening of the proof.
    equal = []
    if spec.get("strengthen"):
        new_registers = registers(new_files + [CELLS], spec["top"], work, "new_registers")
        ref_registers = registers(shared + ref_only + [CELLS], f"{spec['top']}_v13", work, "ref_registers")
        ports = {port for port, _, _ in new_ports}
        for wire, width in sorted(new_registers.items()):
            if ref_registers.get(wire) == width and wire not in ports:
                equal.append((wire, width, spec.get("equal_when", {}).get(wire)))
    spec = dict(spec, equal=equal)

    text = miter(name, spec, new_ports, ref_ports)
    for wire, width in new_widths.items():
        text = text.replace(f"{{WIDTH_{wire_name(wire)}}}", f"{width - 1}:0")
    for wire, width in ref_widths.items():
        text = text.replace(f"{{WIDTH_REF_{wire_name(wire)}}}", f"{width - 1}:0")
        text = text.replace(f"{{WIDTH_ALL_{wire_name(wire)}}}", f"{width - 1}:0")
    miter_path = os.path.join(work, f"equiv_{wire_name(name)}.sv")
    with open(miter_path, "w") as handle:
        handle.write(text)

    slang_parameters = " ".join(f"-G {key}={value}" for key, value in parameters.items())
    script = [f"read_slang {' '.join(new_files + ref_only + [CELLS])} "
              f"--top {spec['top']} --top {spec['top']}_v13 {slang_parameters}",
              "chformal -remove"]
    for wire in exposed:
        script.append(f"expose {spec['top']}/w:{pattern(wire)}")
    for wire in sorted({base_wire(wire) for wire in ref_wires}):
        script.append(f"expose {spec['top']}_v13/w:{pattern(wire)}")
    for wire, _, _ in equal:
        if wire not in exposed:
            script.append(f"expose {spec['top']}/w:{pattern(wire)}")
        if wire not in {base_wire(wire) for wire in ref_wires}:
            script.append(f"expose {spec['top']}_v13/w:{pattern(wire)}")
    script += [f"read_verilog -sv -formal {miter_path}", f"hierarchy -top equiv_{wire_name(name)}",
               "proc", "flatten", "memory_map", "opt_clean", "setundef -zero -init"]
    # Signal correspondence first merges the registers that the two copies
    # share, which leaves PDR only the open flags to relate.
    engine = spec.get("engine", "abc scorr; pdr")
    depth = [f"depth {spec['depth']}"] if "depth" in spec else []
    sby = "\n".join(["[options]", "mode prove", "multiclock on", *depth, "", "[engines]", engine, "",
                     "[script]", *script, ""])
    sby_path = os.path.join(work, f"{wire_name(name)}.sby")
    with open(sby_path, "w") as handle:
        handle.write(sby)

    start = time.time()
    process = subprocess.Popen(["sby", "-f", sby_path], cwd=work, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.communicate()
        return "UNDECIDED", f"no result within {limit} s", time.time() - start
    with open(os.path.join(work, "sby.log"), "w") as handle:
        handle.write(output)
    status = re.findall(r"DONE \((\w+), rc=(\d+)\)", output)
    if not status:
        return "ERROR", "sby gave no status line", time.time() - start
    return status[-1][0], output.strip().split("\n")[-1], time.time() - start


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("proofs", nargs="*", default=list(PROOFS) + list(CONTROLS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "equiv"))
    parser.add_argument("--limit", type=int, default=3600)
    args = parser.parse_args()

    failed = 0
    for name in args.proofs:
        if name in PROOFS:
            spec, edit, expected, what = PROOFS[name], None, "PASS", "ports and gate groups"
        elif name in CONTROLS:
            control = CONTROLS[name]
            spec, edit = PROOFS[control["proof"]], control["edit"]
            expected = control.get("expect", "FAIL")
            what = control["what"]
        else:
            print(f"EQUIV {name}: ERROR no such proof")
            failed += 1
            continue
        try:
            verdict, line, seconds = run(name, spec, args.build, args.limit, edit)
        except (RuntimeError, OSError, subprocess.CalledProcessError) as error:
            verdict, line, seconds = "ERROR", str(error).strip().split("\n")[-1], 0.0
        print(f"EQUIV {name}: {verdict} in {seconds:.0f} s, {expected} expected ({what}): {line}",
              flush=True)
        if verdict != expected:
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
