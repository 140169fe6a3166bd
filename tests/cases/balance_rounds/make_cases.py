#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# make_cases.py : writes the clock balance and agreement test cases
# ----------------------------------------------------------------------------

import os

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
SCALE = {"slow": 1.0, "typ": 0.7, "fast": 0.5}


def write(case, number, deviations, offset, setup=0.1, hold=0.02, end=True):
    os.makedirs(case, exist_ok=True)
    for corner, name in CORNERS.items():
        scale = SCALE[corner]
        with open(f"{case}/8_balance_round{number}_clock_{corner}.tsv", "w") as handle:
            handle.write(f"# corner {name}\n# period core_clk 7.5\nkind\tclock\tgroup\tpin\tarrival_ns\n")
            for index, deviation in enumerate(deviations):
                handle.write(f"register\tcore_clk\tu_bank\tu_bank.data_q[{index}]$_DFF_P_/CLK\t"
                             f"{(3.0 + deviation) * scale:.4f}\n")
            handle.write(f"macro\tcore_clk\tu_bank\tu_bank.u_macro/A_CLK\t{(3.0 - offset) * scale:.4f}\n")
        with open(f"{case}/8_balance_round{number}_timing_{corner}.txt", "w") as handle:
            handle.write(f"func {name} setup_wns {setup:.4f} hold_wns {hold:.4f}\n")
            if end:
                handle.write("# end\n")


os.chdir(os.path.dirname(os.path.abspath(__file__)))
write("clean", 0, [0.05, -0.05, 0.02, -0.02], 1.2)
write("converges", 0, [0.30, -0.30, 0.02, -0.02], 1.6)
write("converges", 1, [0.10, -0.10, 0.02, -0.02], 1.3)
write("no_gain", 0, [0.20, -0.20, 0.02, -0.02], 1.2)
write("no_gain", 1, [0.30, -0.30, 0.02, -0.02], 1.2)
write("unfinished", 0, [0.05, -0.05, 0.02, -0.02], 1.2, end=False)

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
