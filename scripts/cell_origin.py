# ----------------------------------------------------------------------------
# cell_origin.py : placed standard cells by origin
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import odb

# Origin of a cell by its master or by the name that its stage gives it.
# The first rule that matches wins; a cell that no rule names is logic.
MASTER_RULES = [
    ("antenna", r"^sg13g2_antennanp$"),
    ("ties", r"^sg13g2_tie(hi|lo)$"),
    ("clock gates", r"^sg13g2_s?lgcp_\d+$"),
]
NAME_RULES = [
    ("ECO", r"^eco_"),
    ("scan", r"^scan_(lockup|out_mux)_"),
    ("tree", r"^(clkbuf_|clkload\d|clktap_|clkrep_|clkpad_)"),
    ("tree", r"^_\d+__\d+$"),
    ("clock balance", r"^bal_\d+_\d+$"),
    ("port trim", r"^trim_\d+$"),
    ("hold", r"^hold(\d+|_pad_)"),
    ("SRAM pin buffers", r"^d(out|in)_"),
    ("design repair", r"^(fanout|wire|rebuffer|split|load_slew|max_cap|max_length|buffer)\d+$"),
    ("ties", r"^tie_\d+$"),
]
ORDER = ["logic", "scan", "clock gates", "inferred clock gates", "ties", "design repair", "SRAM pin buffers",
         "tree", "clock balance", "port trim", "hold", "antenna", "ECO"]
FILL = re.compile(r"^sg13g2_(fill|decap)_\d+$")


def origin(name, master):
    if re.match(r"^cgate_\d+(_\d+)?$", name):
        return "inferred clock gates"
    for kind, pattern in MASTER_RULES:
        if re.match(pattern, master):
            return kind
    for kind, pattern in NAME_RULES:
        if re.match(pattern, name):
            return kind
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--out", help="table file, else standard output")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        sys.exit(f"cell_origin: cannot read {args.odb}")
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    counts = {kind: 0 for kind in ORDER}
    areas = {kind: 0.0 for kind in ORDER}
    scan_flops = 0
    fill = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isCore() or inst.getPlacementStatus() == "NONE":
            continue
        name = master.getName()
        if FILL.match(name):
            fill += 1
            continue
        kind = origin(inst.getName(), name)
        counts[kind] += 1
        areas[kind] += master.getWidth() * master.getHeight() / dbu / dbu
        if kind == "logic" and name.startswith("sg13g2_sdf"):
            scan_flops += 1

    total = sum(counts.values())
    if total == 0:
        sys.exit("cell_origin: no placed standard cells")
    lines = [f"{'Origin':<20}{'Cells':>8}{'Share':>8}{'Area (um2)':>13}"]
    for kind in ORDER:
        lines.append(f"{kind:<20}{counts[kind]:>8}{100 * counts[kind] / total:>7.1f}%{areas[kind]:>13.0f}")
    lines.append(f"{'placed cells':<20}{total:>8}{100.0:>7.1f}%{sum(areas.values()):>13.0f}")
    lines.append(f"scan flops among the logic cells: {scan_flops}; fill and decap cells: {fill}")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    print(text, end="")


main()
