#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lockstep.py : current RTL beside a reference commit's RTL
# ----------------------------------------------------------------------------

import argparse
import json
import os
import re
import subprocess
import sys

PORT = re.compile(r"^\s*(input|output)\s+(.*?)\s*\b(\w+)\s*,?\s*(//.*)?$")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
PREFIX = "r13_"
DUT_SUFFIX = "_dut"


def stop(message):
    print("LOCKSTEP FAIL: " + message)
    sys.exit(2)


def reference_text(revision, path):
    result = subprocess.run(["git", "show", "{}:{}".format(revision, path)],
                            capture_output=True, text=True)
    if result.returncode != 0:
        stop("cannot read {} at {}: {}".format(path, revision, result.stderr.strip()))
    return result.stdout


def rename(text, names, new_name):
    for name in names:
        text = re.sub(r"\b{}\b".format(name), new_name(name), text)
    return text


# ============================================================================
# Module headers
# ============================================================================

def header(text, module):
    start = re.search(r"^\s*module\s+{}\b".format(module), text, re.M)
    if not start:
        stop("no module " + module)
    end = text.index(");", start.end())
    return text[start.start():end + 2]


def parameters(head):
    return re.findall(r"parameter\s+(?:int\s+)?(\w+)\s*=", head)


def ports(head):
    found = []
    for line in head.splitlines():
        match = PORT.match(line)
        if match:
            found.append((match.group(1), match.group(2), match.group(3)))
    if not found:
        stop("no ports parsed in\n" + head)
    return found


# ============================================================================
# Wrapper
# ============================================================================

# The wrapper takes the module's own name, runs the current RTL and the
# reference side by side on the same inputs, and compares every output of
# the reference at both edges of the named clock.
def wrapper(module, current_head, reference_head, clock):
    current = ports(current_head)
    reference = {name: (direction, kind) for direction, kind, name in ports(reference_head)}
    names = parameters(current_head)
    if parameters(reference_head) != names:
        stop("parameters of {} differ from the reference".format(module))
    for name, (direction, kind) in reference.items():
        if name not in {port[2] for port in current}:
            stop("{} lost port {}".format(module, name))
    lines = []
    lines.append(re.sub(r"\bmodule\s+{}\b".format(module + DUT_SUFFIX), "module " + module,
                        current_head.strip(), count=1))
    lines.append("")
    outputs = [name for name, (direction, kind) in reference.items() if direction == "output"]
    for name in outputs:
        lines.append("  {} {}_reference;".format(reference[name][1], name))
    lines.append("")
    binding = ", ".join(".{0}({0})".format(name) for name in names)
    lines.append("  {}{} {}u_current (.*);".format(
        module + DUT_SUFFIX, " #({})".format(binding) if names else "", ""))
    lines.append("")
    connections = []
    for name, (direction, kind) in reference.items():
        target = name + "_reference" if direction == "output" else name
        connections.append("    .{} ({})".format(name, target))
    lines.append("  {}{} {}u_reference (".format(
        PREFIX + module, " #({})".format(binding) if names else "", ""))
    lines.append(",\n".join(connections))
    lines.append("  );")
    lines.append("")
    lines.append("  int samples = 0;")
    lines.append("  int mismatches = 0;")
    lines.append("")
    lines.append("  task automatic compare(input string edge_name);")
    lines.append("    samples++;")
    for name in outputs:
        lines.append("    if ({0} !== {0}_reference) begin".format(name))
        lines.append("      mismatches++;")
        lines.append("      if (mismatches <= 20)")
        lines.append("        $display(\"LOCKSTEP MISMATCH %m.{0} at %0t (%s edge): current %h, reference %h\","
                     " $time, edge_name, {0}, {0}_reference);".format(name))
        lines.append("    end")
    lines.append("  endtask")
    lines.append("")
    lines.append("  always @(posedge {}) compare(\"rising\");".format(clock))
    lines.append("  always @(negedge {}) compare(\"falling\");".format(clock))
    lines.append("")
    lines.append("  final $display(\"LOCKSTEP %m: %0d samples, %0d mismatches\", samples, mismatches);")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# ============================================================================
# Sources
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Build the current RTL beside a reference commit's RTL.")
    parser.add_argument("--reference", required=True, help="commit of the reference RTL")
    parser.add_argument("--wrap", nargs="+", required=True, help="modules compared at their ports")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--rtl", default=".", help="checkout holding the current RTL")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    current_files = json.load(open(os.path.join(arguments.rtl, "design.json")))["files"]
    reference_files = json.loads(reference_text(arguments.reference, "design.json"))["files"]

    reference_texts = {path: reference_text(arguments.reference, path) for path in reference_files}
    reference_modules = set()
    for text in reference_texts.values():
        reference_modules.update(MODULE.findall(text))
    reference_modules.discard("sittellon_nb")

    current_texts = {path: open(os.path.join(arguments.rtl, path)).read() for path in current_files}
    current_modules = set()
    for text in current_texts.values():
        current_modules.update(MODULE.findall(text))
    for module in arguments.wrap:
        if module not in current_modules or module not in reference_modules:
            stop("module {} is not in both RTLs".format(module))

    listing = []
    for path in reference_files:
        if path.endswith("nb_pkg.sv") or path.endswith("sittellon_nb.sv"):
            continue
        target = os.path.join(arguments.out, "reference_" + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(rename(reference_texts[path], sorted(reference_modules), lambda name: PREFIX + name))
        listing.append(target)

    headers = {}
    for path in current_files:
        text = current_texts[path]
        for module in arguments.wrap:
            if re.search(r"^\s*module\s+{}\b".format(module), text, re.M):
                text = re.sub(r"(^\s*module\s+){}\b".format(module), r"\g<1>" + module + DUT_SUFFIX, text, flags=re.M)
                headers[module] = header(text, module + DUT_SUFFIX)
        target = os.path.join(arguments.out, "current_" + os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        listing.append(target)

    for module in arguments.wrap:
        reference_head = None
        for text in reference_texts.values():
            if re.search(r"^\s*module\s+{}\b".format(module), text, re.M):
                reference_head = header(text, module)
        target = os.path.join(arguments.out, "wrap_{}.sv".format(module))
        with open(target, "w") as handle:
            handle.write(wrapper(module, headers[module], reference_head, arguments.clock))
        listing.append(target)

    # package first, reference copies next, then the current RTL with the top last
    ordered = [os.path.join(arguments.out, "current_nb_pkg.sv")]
    ordered += [path for path in listing if path not in ordered]
    with open(os.path.join(arguments.out, "files.txt"), "w") as handle:
        handle.write("\n".join(ordered) + "\n")
    print("lockstep: {} files, {} wrapped against {}".format(len(ordered), " ".join(arguments.wrap),
                                                            arguments.reference))


if __name__ == "__main__":
    main()
