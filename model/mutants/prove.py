#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# prove.py : formal proofs for the mutants that no test reaches
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
SRAM_MODELS = os.path.join(PDK, "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")

# ============================================================================
# Mutants
# ============================================================================

# Internal wires that the proofs read, made ports by yosys expose
DRAIN_WIRES = [f"chan_engine/{wire}" for wire in
               ("draining", "filling", "words_held", "data_take", "drain_valid", "byte_index",
                "fetch_index", "words_space", "bank_return", "spare_return", "return_valid",
                "drain_ready", "byte_taken")]

CPL_WIRES = [f"cpl_queue/{wire}" for wire in
             ("write_index", "read_index", "build_index", "total_count", "built_count", "entry_retire",
              "retire_event", "build_entry_start", "build_state", "build_core", "core_frame_due",
              "core_frame_built")]

SCHEDULER_WIRES = [f"chan_engine/{wire}" for wire in
                   ("u_sched.phase", "u_sched.action", "u_sched.count", "u_sched.cyc_kind",
                    "u_sched.cyc_valid", "u_phy.phase")]

SELECT_WIRES = [f"chan_engine/{wire}" for wire in
                ("cycle_valid", "cycle_kind", "cycle_byte", "cycle_ce", "cycle_gap", "cycle_select_gap",
                 "cycle_select_none", "cycle_ready", "read_valid", "read_byte", "boundary",
                 "boundary_ahead", "read_ahead", "u_sched.phase", "u_sched.cyc_valid", "u_phy.phase",
                 "u_phy.idle_cycles", "u_phy.ce_select", "u_phy.read_launch", "u_phy.select_cycles",
                 "u_phy.select_gap_held", "u_sched.select_gap", "u_sched.select_gap_zero", "u_sched.poll_cs",
                 "u_sched.poll_cs_zero", "u_sched.action_die", "u_sched.action_cs_zero")]
SELECT_WIRES += [f"chan_phy_mutant/{wire}" for wire in
                 ("phase", "idle_cycles", "ce_select", "read_launch", "select_cycles", "select_gap_held")]

POLL_WIRES = [f"chan_engine/u_sched.{wire}" for wire in
              ("action_die", "confirm_now", "poll_command", "poll_due", "g_timer[3].poll_open")]

# An entry with edits writes the mutant back into a copy of the source:
# file, line, text on that line and its replacement. Modules listed under
# modules are renamed with a _mutant suffix, so that the miter holds both.
# An entry without edits proves a property of the frozen module alone.
MUTANTS = {
    "12": {
        "what": "A_BIST_REN of a bank macro stuck at 1",
        "rtl": ["rtl/clk_gate.sv", "rtl/sram_256x64.sv", "rtl/bank_port.sv"],
        "miter": "bank_capture.sv",
        "cut": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
        "cut_models": [os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_256x64_c2_bm_bist.v")],
        "expose": ["bank_port/read_load", "bank_port/men_q", "bank_port/wen_q", "bank_port/ren_q",
                   "bank_port/bist_pin_q", "bank_port/bist_men_q", "bank_port/bist_wen_q",
                   "bank_port/bist_ren_q"],
    },
    # Control: read data also taken after a BIST write, which must fail.
    "12-control": {
        "what": "read data taken after any BIST access (control, must fail)",
        "edits": [("rtl/bank_port.sv", 110, "assign read_load  = func_read_q || bist_read_q;",
                   "assign read_load  = func_read_q || bist_read_q || bist_men_q;")],
        "rtl": ["rtl/clk_gate.sv", "rtl/sram_256x64.sv"],
        "miter": "bank_capture.sv",
        "cut": ["RM_IHPSG13_1P_256x64_c2_bm_bist"],
        "cut_models": [os.path.join(SRAM_MODELS, "RM_IHPSG13_1P_256x64_c2_bm_bist.v")],
        "expose": ["bank_port/read_load", "bank_port/men_q", "bank_port/wen_q", "bank_port/ren_q",
                   "bank_port/bist_pin_q", "bank_port/bist_men_q", "bank_port/bist_wen_q",
                   "bank_port/bist_ren_q"],
        "expect": "FAIL",
    },
    "tag-row": {
        "what": "CLK inverted at the clock gate of tag row 28",
        "edits": [("rtl/tag_table.sv", 80, ".clk     (core_clk),",
                   ".clk     (row == 28 ? !core_clk : core_clk),")],
        "modules": ["tag_table"],
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/tag_table.sv"],
        "miter": "tag_row.sv",
    },
    # Control: a visible change in the same miter, which must fail.
    "tag-row-control": {
        "what": "every tag row loaded at every edge (control, must fail)",
        "edits": [("rtl/tag_table.sv", 81, ".enable  (bind_a_here || bind_b_here),", ".enable  (1'b1),")],
        "modules": ["tag_table"],
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/tag_table.sv"],
        "miter": "tag_row.sv",
        "expect": "FAIL",
    },
    "94": {
        "what": "completion entry 13 loaded whenever the write pointer is on it",
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/sync_2ff.sv", "rtl/cpl_queue.sv"],
        "miter": "cpl_reads.sv",
        "expose": CPL_WIRES,
        "engine": "smtbmc yices",
        "depth": 12,
    },
    # Control: a retire on an empty queue, which must fail.
    "94-control": {
        "what": "retire taken on an empty queue (control, must fail)",
        "edits": [("rtl/cpl_queue.sv", 362,
                   "assign entry_retire = retire_event && !core_frame_retire && (total_count != '0);",
                   "assign entry_retire = retire_event && !core_frame_retire;")],
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/sync_2ff.sv"],
        "miter": "cpl_reads.sv",
        "expose": CPL_WIRES,
        "engine": "smtbmc yices",
        "depth": 12,
        "expect": "FAIL",
    },
    # The mutant differs from chan_engine only where words_held is not zero
    # while draining is low, so the proof is that of that invariant on the
    # frozen module, with the scheduler and phy in place.
    "111": {
        "what": "program_claim inverted for words_held of channel A",
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/chan_phy.sv", "rtl/chan_sched.sv", "rtl/chan_engine.sv"],
        "miter": "drain_words.sv",
        "expose": DRAIN_WIRES + SCHEDULER_WIRES,
        "engine": "smtbmc yices",
        "depth": 16,
    },
    # Control: words_held left at one by the reset, which must fail.
    "111-control": {
        "what": "words_held reset to one (control, must fail)",
        "edits": [("rtl/chan_engine.sv", 337, "words_held   <= 2'd0;", "words_held   <= 2'd1;")],
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/chan_phy.sv", "rtl/chan_sched.sv"],
        "miter": "drain_words.sv",
        "expose": DRAIN_WIRES + SCHEDULER_WIRES,
        "engine": "smtbmc yices",
        "depth": 16,
        "expect": "FAIL",
    },
    # The parked scheduler takes no action until its next reset, which
    # clears poll_last in both the frozen module and the mutant.
    "28": {
        "what": "bit 1 of poll_last cleared at the park of channel B's scheduler",
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/chan_sched.sv"],
        "miter": "park_hold.sv",
        "expose": ["chan_sched/phase", "chan_sched/take"],
        "engine": "smtbmc yices",
        "depth": 8,
    },
    # Control: the park left again at once, which must fail.
    "28-control": {
        "what": "parked phase left for idle at the next edge (control, must fail)",
        "edits": [("rtl/chan_sched.sv", 462, "cyc_valid <= 1'b0;", "cyc_valid <= 1'b0;\n          phase     <= SEQ_IDLE;")],
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv"],
        "miter": "park_hold.sv",
        "expose": ["chan_sched/phase", "chan_sched/take"],
        "engine": "smtbmc yices",
        "depth": 8,
        "expect": "FAIL",
    },
    # The poll timer of die 3 changes only at an edge with its gate open,
    # so the mutant, which holds that gate open, loads the same values.
    "18": {
        "what": "SCE stuck at 1 at the poll timer gate of die 3 in channel A",
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/chan_phy.sv", "rtl/chan_sched.sv", "rtl/chan_engine.sv"],
        "miter": "poll_gate.sv",
        "expose": POLL_WIRES,
        "engine": "smtbmc yices",
        "depth": 16,
    },
    # Control: the open flag no longer follows a counting timer, which must fail.
    "18-control": {
        "what": "poll gate closed while its timer counts (control, must fail)",
        "edits": [("rtl/chan_sched.sv", 1066, "poll_open <= !poll_due[d] || poll_set || wb_pending ||",
                   "poll_open <= poll_set || wb_pending ||")],
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/chan_phy.sv", "rtl/chan_engine.sv"],
        "miter": "poll_gate.sv",
        "expose": POLL_WIRES,
        "engine": "smtbmc yices",
        "depth": 60,
        "expect": "FAIL",
    },
    # The mutant phy runs beside the frozen engine, on its scheduler side.
    "3": {
        "what": "no select count restart at a CE# change without select gap in channel A",
        "edits": [("rtl/chan_phy.sv", 68, "assign select_start = ce_switch || (cycle_ready && !ce_match);",
                   "assign select_start = ce_switch;")],
        "modules": ["chan_phy"],
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/chan_phy.sv", "rtl/chan_sched.sv", "rtl/chan_engine.sv"],
        "miter": "select_count.sv",
        "expose": SELECT_WIRES,
        "engine": "smtbmc yices",
        "depth": 16,
    },
    # Control: the select gap not taken at a CE# change, which must fail.
    "3-control": {
        "what": "select gap held from reset only (control, must fail)",
        "edits": [("rtl/chan_phy.sv", 143, "select_gap_held <= cycle_select_gap;", "select_gap_held <= select_gap_held;")],
        "modules": ["chan_phy"],
        "rtl": ["rtl/nb_pkg.sv", "rtl/clk_gate.sv", "rtl/chan_phy.sv", "rtl/chan_sched.sv", "rtl/chan_engine.sv"],
        "miter": "select_count.sv",
        "expose": SELECT_WIRES,
        "engine": "smtbmc yices",
        "depth": 16,
        "expect": "FAIL",
    },
}

# ============================================================================
# Steps
# ============================================================================


def mutate(name, spec, work):
    copies = {}
    for path, line, old, new in spec.get("edits", []):
        if path not in copies:
            with open(os.path.join(ROOT, path)) as handle:
                copies[path] = handle.read().split("\n")
        lines = copies[path]
        if lines[line - 1].strip() != old:
            raise RuntimeError(f"mutant {name}: {path}:{line} reads '{lines[line - 1].strip()}'")
        indent = lines[line - 1][:len(lines[line - 1]) - len(lines[line - 1].lstrip())]
        lines[line - 1] = indent + new if new else ""
    files = []
    for path, lines in copies.items():
        text = "\n".join(lines)
        for module in spec.get("modules", []):
            text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
            if count > 1:
                raise RuntimeError(f"mutant {name}: module {module} found {count} times in {path}")
        target = os.path.join(work, "mutant_" + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        files.append(target)
    return files


def sby_file(name, spec, work, mutant_files, depth):
    rtl = [os.path.join(ROOT, path) for path in spec["rtl"]]
    reads = rtl + mutant_files + [os.path.join(HERE, "cells.sv")]
    top = os.path.splitext(spec["miter"])[0]
    cut = spec.get("cut", [])

    # The SRAM macro is read as a blackbox first, so that read_slang keeps
    # its instances, and the blackbox is then made a cut point.
    script = []
    if spec.get("cut_models"):
        script += ["read_verilog -lib -DFUNCTIONAL " + " ".join(spec["cut_models"])]
    script += ["read_slang -DFUNCTIONAL " + " ".join(reads)]
    script += ["chformal -remove"]
    for wire in spec.get("expose", []):
        script += [f"expose {wire}"]
    script += [f"read_verilog -sv -formal {os.path.join(HERE, spec['miter'])}",
               f"hierarchy -top {top}"]
    if cut:
        script += ["cutpoint -blackbox"]
    script += ["proc", "flatten", "memory_map", "opt_clean", "setundef -zero -init"]
    return "\n".join([
        "[options]",
        "mode prove",
        "multiclock on",
        f"depth {spec.get('depth', depth)}",
        "",
        "[engines]",
        spec.get("engine", "abc pdr"),
        "",
        "[script]",
        *script,
        "",
    ])


def prove(name, spec, build, depth, limit):
    work = os.path.join(build, f"mutant_{name}")
    if os.path.exists(work):
        shutil.rmtree(work)
    os.makedirs(work)
    mutant_files = mutate(name, spec, work)
    sby = os.path.join(work, f"mutant_{name}.sby")
    with open(sby, "w") as handle:
        handle.write(sby_file(name, spec, work, mutant_files, depth))
    start = time.time()
    # sby runs in its own process group, so that a time-out also stops its solvers.
    process = subprocess.Popen(["sby", "-f", sby], cwd=work, stdout=subprocess.PIPE,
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
    verdict = status[-1][0]
    return verdict, output.strip().split("\n")[-1], time.time() - start


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutants", nargs="*", default=list(MUTANTS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build", "mutants"))
    parser.add_argument("--depth", type=int, default=40)
    parser.add_argument("--limit", type=int, default=1800)
    args = parser.parse_args()

    failed = 0
    for name in args.mutants:
        if name not in MUTANTS:
            print(f"PROOF {name}: ERROR no such mutant")
            failed += 1
            continue
        try:
            verdict, line, seconds = prove(name, MUTANTS[name], args.build, args.depth, args.limit)
        except (RuntimeError, OSError) as error:
            verdict, line, seconds = "ERROR", str(error), 0.0
        expected = MUTANTS[name].get("expect", "PASS")
        print(f"PROOF {name}: {verdict} in {seconds:.0f} s, {expected} expected ({MUTANTS[name]['what']}): {line}")
        if verdict != expected:
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
