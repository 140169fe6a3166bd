#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# reset_x.py : four-state reset check in Icarus
# ----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys

REPO = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(REPO, "tests", "reset", "tb_reset_x.sv")
MODES = {"func": [], "test_mode": ["+test_mode"]}
RUN_SECONDS = 120

# The stdcell models carry specify paths that Icarus parses and then drops.
# This one message is expected, and every other compiler message is shown.
IGNORED_COMPILE = "sorry: ifnone with an edge-sensitive path is not supported"


def kit_models():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    models = {
        "io": os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
        "sram64": os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x64_c2_bm_bist.v"),
        "sram32": os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_256x32_c2_bm_bist.v"),
        "sram_core": os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v"),
        "cells": os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"),
        "udp": os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"),
        "liberty": os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib"),
    }
    missing = [path for path in models.values() if not os.path.isfile(path)]
    if missing:
        sys.exit("reset_x: FAIL, kit file missing: " + ", ".join(missing))
    return models


def run(label, command, log_path, **options):
    print("reset_x: " + label)
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, **options)
    with open(log_path, "w") as log:
        log.write(result.stdout)
    return result


def flatten_rtl(root, out_dir, models):
    # Icarus 13 rejects the named struct patterns in nb_pkg, so the RTL is
    # read by slang in yosys and simulated as a flat Verilog netlist. Kit
    # cells stay as instances and get their own models in Icarus.
    with open(os.path.join(root, "design.json")) as handle:
        design = json.load(handle)
    sources = [os.path.join(root, name) for name in design["files"]]
    netlist = os.path.join(out_dir, "rtl_flat.v")

    script = "\n".join([
        "read_verilog -lib -DFUNCTIONAL {} {} {}".format(models["io"], models["sram64"], models["sram32"]),
        "read_liberty -lib {}".format(models["liberty"]),
        "read_slang --threads 2 --top {} {}".format(design["top"], " ".join(sources)),
        "proc",
        "bwmuxmap",
        "flatten",
        "opt_clean",
        "write_verilog -noattr {}".format(netlist),
        "",
    ])
    script_path = os.path.join(out_dir, "rtl_flat.ys")
    with open(script_path, "w") as handle:
        handle.write(script)

    environment = dict(os.environ, TMPDIR="/tmp")
    result = run("flattening the RTL in yosys", ["yosys", "-q", "-s", script_path],
                 os.path.join(out_dir, "yosys.log"), env=environment)
    if result.returncode != 0 or not os.path.isfile(netlist):
        print(result.stdout[-3000:])
        sys.exit("reset_x: FAIL, yosys could not flatten the RTL")
    return netlist


def compile_bench(netlist, out_dir, models):
    image = os.path.join(out_dir, "tb_reset_x.vvp")
    if os.path.exists(image):
        os.remove(image)
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "tb_reset_x", "-o", image, BENCH, netlist,
               models["io"], models["sram64"], models["sram32"], models["sram_core"], models["cells"], models["udp"]]
    result = run("compiling " + os.path.basename(netlist), command, os.path.join(out_dir, "iverilog.log"))
    messages = [line for line in result.stdout.splitlines() if IGNORED_COMPILE not in line]
    for line in messages:
        print(line)
    if result.returncode != 0 or not os.path.isfile(image):
        sys.exit("reset_x: FAIL, Icarus could not compile the bench")
    return image


def simulate(image, out_dir, mode):
    log_path = os.path.join(out_dir, "sim_{}.log".format(mode))
    try:
        result = run("simulating " + mode, ["vvp", "-n", image] + MODES[mode], log_path, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        print("reset_x: {} run passed {} s".format(mode, RUN_SECONDS))
        return False

    lines = result.stdout.splitlines()
    for line in lines:
        print("  " + line)

    # Icarus reports a failed design assertion as ERROR and carries on.
    errors = [line for line in lines if line.startswith("ERROR") or "FAIL" in line]
    passed = "tb_reset_x: PASS {}".format(mode) in lines
    return result.returncode == 0 and passed and not errors


def main():
    parser = argparse.ArgumentParser(description="Unknown control outputs after rst_n, in Icarus.")
    parser.add_argument("netlist", nargs="?", help="gate netlist of sittellon_nb, default the RTL")
    parser.add_argument("--root", default=REPO, help="checkout whose design.json and RTL are used")
    parser.add_argument("--out", default=os.path.join(REPO, "build", "reset_x"), help="scratch folder")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    models = kit_models()

    if arguments.netlist:
        netlist = os.path.abspath(arguments.netlist)
        if not os.path.isfile(netlist):
            sys.exit("reset_x: FAIL, no netlist " + netlist)
        view = "netlist"

        # Behind a clock tree, zero-delay flops take a neighbour's new Q in
        # the same time step. The scan shift check's cell models give every
        # flop and latch output a small delay, and hold the bond pads.
        sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
        from scan_shift import delayed_cell_models
        models["cells"] = delayed_cell_models(models, arguments.out)
    else:
        netlist = flatten_rtl(os.path.abspath(arguments.root), arguments.out, models)
        view = "rtl"

    image = compile_bench(netlist, arguments.out, models)

    failed = [mode for mode in MODES if not simulate(image, arguments.out, mode)]
    if failed:
        print("reset_x: FAIL {} ({})".format(view, ", ".join(failed)))
        return 1
    print("reset_x: PASS {}".format(view))
    return 0


if __name__ == "__main__":
    sys.exit(main())
