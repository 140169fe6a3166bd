#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py : writes the clock balance and agreement test cases
# ----------------------------------------------------------------------------

import os

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SCALE = {"slow": 1.0, "typ": 0.7, "fast": 0.5}


def write(case, number, deviations, offset, setup=0.1, hold=0.02, end=True, clock_antennas=(), markers=0,
          base=None, spreads=None):
    os.makedirs(case, exist_ok=True)
    if number > 0:
        with open(f"{case}/8_balance_round{number}_base.txt", "w") as handle:
            handle.write(f"# start of clock balance round {number}\nbase\t{number - 1 if base is None else base}\n# end\n")
        with open(f"{case}/8_balance_round{number}_route.txt", "w") as handle:
            handle.write(f"# route of 8_balance_{number}\nmarkers\t{markers}\nantennas\t0\n# end\n")
    with open(f"{case}/8_balance_round{number}_antennas.tsv", "w") as handle:
        handle.write(f"# antenna check of round {number}\nantennas\t{len(clock_antennas) + 1}\n")
        for net in clock_antennas:
            handle.write(f"clock\t{net}\n")
        handle.write("# end\n")
    for corner, name in CORNERS.items():
        scale = SCALE[corner]
        with open(f"{case}/8_balance_round{number}_clock_{corner}.tsv", "w") as handle:
            handle.write(f"# corner {name}\n# period core_clk 7.5\nkind\tclock\tgroup\tpin\tarrival_ns\n")
            for index, deviation in enumerate(deviations):
                # A spread of its own at each corner, about the same mean
                arrival = (3.0 + deviation) * scale
                if spreads:
                    arrival = 3.0 * scale + deviation * spreads[corner]
                handle.write(f"register\tcore_clk\tu_bank\tu_bank.data_q[{index}]$_DFF_P_/CLK\t"
                             f"{arrival:.4f}\n")
            handle.write(f"macro\tcore_clk\tu_bank\tu_bank.u_macro/A_CLK\t{(3.0 - offset) * scale:.4f}\n")
        with open(f"{case}/8_balance_round{number}_timing_{corner}.txt", "w") as handle:
            handle.write(f"func {name} setup_wns {setup:.4f} hold_wns {hold:.4f}\n")
            if end:
                handle.write("# end\n")


# The moves of a repair round: point, its pins by index, move and
# predicted step at slow.
def write_moves(case, number, moves, end=True):
    with open(f"{case}/8_balance_round{number}_changes.tsv", "w") as handle:
        handle.write(f"# clock balance round {number}\n")
        handle.write("kind\tpoint\tpins\tslow_ns\ttyp_ns\tfast_ns\tmove\tstep_ns\taction\n")
        for point, indices, move, step in moves:
            handle.write(f"register\t{point}\t{len(indices)}\t0.000\t0.000\t0.000\t{move}\t{step:.3f}\t{move}\n")
        if end:
            handle.write("# end\n")
    with open(f"{case}/8_balance_round{number}_groups.tsv", "w") as handle:
        handle.write("point\tpin\n")
        for point, indices, _, _ in moves:
            for index in indices:
                handle.write(f"{point}\tu_bank.data_q[{index}]$_DFF_P_/CLK\n")
        handle.write("# end\n")


os.chdir(os.path.dirname(os.path.abspath(__file__)))
write("clean", 0, [0.05, -0.05, 0.02, -0.02], 1.2)
write("converges", 0, [0.30, -0.30, 0.02, -0.02], 1.6)
write("converges", 1, [0.10, -0.10, 0.02, -0.02], 1.3)
write_moves("converges", 1, [("leaf_a/A", [0], "bypass", -0.25), ("leaf_b/A", [1], "delay", 0.16),
                             ("leaf_c/A", [2, 3], "none", 0.0)])
write("no_gain", 0, [0.20, -0.20, 0.02, -0.02], 1.2)
write("no_gain", 1, [0.30, -0.30, 0.02, -0.02], 1.2)
write_moves("no_gain", 1, [("leaf_a/A", [0], "bypass", -0.10), ("leaf_b/A", [1], "delay", 0.10)])

# Two repair rounds, whose bypasses moved 0.60 and 0.45 of their steps
# from the mean, which moves with them.
write("pooled", 0, [0.30, -0.30, 0.02, -0.02], 1.2)
write("pooled", 1, [0.22, -0.30, 0.02, -0.02], 1.2)
write("pooled", 2, [0.16, -0.30, 0.02, -0.02], 1.2)
write_moves("pooled", 1, [("leaf_a/A", [0], "bypass", -0.10)])
write_moves("pooled", 2, [("leaf_a/A", [0], "bypass", -0.10)])

# Within the report's limit but not its margin, then a round that passes
# with a larger spread than the first.
write("margin", 0, [0.14, -0.14, 0.02, -0.02], 1.2)
write("margin", 1, [0.145, -0.145, 0.02, -0.02], 1.2)
write_moves("margin", 1, [("leaf_a/A", [0], "resize", -0.03)])

# A repair round whose move names a point that its group file lacks, and
# one whose move file ends early.
write("lost_group", 0, [0.30, -0.30, 0.02, -0.02], 1.2)
write("lost_group", 1, [0.10, -0.10, 0.02, -0.02], 1.2)
write_moves("lost_group", 1, [("leaf_a/A", [0], "bypass", -0.25)])
with open("lost_group/8_balance_round1_groups.tsv", "w") as handle:
    handle.write("point\tpin\nleaf_z/A\tu_bank.data_q[0]$_DFF_P_/CLK\n# end\n")
write("cut_moves", 0, [0.30, -0.30, 0.02, -0.02], 1.2)
write("cut_moves", 1, [0.10, -0.10, 0.02, -0.02], 1.2)
write_moves("cut_moves", 1, [("leaf_a/A", [0], "bypass", -0.25)], end=False)
write("unfinished", 0, [0.05, -0.05, 0.02, -0.02], 1.2, end=False)

# Within the margin, with a tap's input net over the antenna ratio, then
# the round whose route gave it a diode.
# A round that improves the skew but whose route left shorts
write("route_markers", 0, [0.30, -0.30, 0.02, -0.02], 1.2)
write("route_markers", 1, [0.05, -0.05, 0.02, -0.02], 1.2, markers=47)
write_moves("route_markers", 1, [("leaf_a/A", [0], "bypass", -0.25), ("leaf_b/A", [1], "delay", 0.25)])

write("clock_antenna", 0, [0.05, -0.05, 0.02, -0.02], 1.2, clock_antennas=["clkrep_a_net"])
write("clock_antenna", 1, [0.09, -0.05, 0.02, -0.02], 1.2)
write_moves("clock_antenna", 1, [("leaf_c/A", [2, 3], "none", 0.0)])

# Run R31's five rounds by their spreads at slow, typical and fast. The
# fourth still fails the report at typical and fast, and the second
# narrowed slow and typical but widened fast.
R31 = [(0.364, 0.293, 0.238), (0.280, 0.262, 0.238), (0.219, 0.249, 0.244),
       (0.124, 0.176, 0.187), (0.116, 0.171, 0.184)]
for number, figures in enumerate(R31):
    write("r31", number, [1.0, -1.0, 0.0, 0.0], 1.1, spreads=dict(zip(CORNERS, figures)))
    if number:
        write_moves("r31", number, [("leaf_a/A", [0], "bypass", -0.05)])
write("r31_second", 0, [1.0, -1.0, 0.0, 0.0], 1.1, spreads=dict(zip(CORNERS, R31[1])))
write("r31_second", 1, [1.0, -1.0, 0.0, 0.0], 1.1, spreads=dict(zip(CORNERS, R31[2])))
write_moves("r31_second", 1, [("leaf_a/A", [0], "bypass", -0.05)])

# Run R33's rounds 3 and 4: slow narrowed from 0.162 to 0.110 ns and fast
# grew from 0.091 to 0.097 ns, within the margin.
write("r33", 0, [1.0, -1.0, 0.0, 0.0], 1.1, spreads=dict(zip(CORNERS, (0.162, 0.102, 0.091))))
write("r33", 1, [1.0, -1.0, 0.0, 0.0], 1.1, spreads=dict(zip(CORNERS, (0.110, 0.099, 0.097))))
write_moves("r33", 1, [("leaf_a/A", [0], "bypass", -0.05)])

# The clock agreement case: round 0 of the clean case, and the same
# arrivals as the views would write them.
agreement = os.path.join("..", "clock_agreement")
os.makedirs(os.path.join(agreement, "reports"), exist_ok=True)
os.makedirs(os.path.join(agreement, "views"), exist_ok=True)
for corner in CORNERS:
    with open(f"clean/8_balance_round0_clock_{corner}.tsv") as handle:
        text = handle.read()
    for path in (f"reports/8_balance_round0_clock_{corner}.tsv", f"views/clock_{corner}.tsv"):
        with open(os.path.join(agreement, path), "w") as handle:
            handle.write(text)
with open(os.path.join(agreement, "reports", "8_balance_next.txt"), "w") as handle:
    handle.write("8_finish\n")
