.. ---------------------------------------------------------------------
.. scan_test.rst : scan shift simulation of the stitched netlist
.. ---------------------------------------------------------------------

==============================
Sittellon-NB scan shift check
==============================

1 Scan access
=============

Every flop of Sittellon-NB is a mux-D scan flop (sg13g2_sdfrbpq), and the
flops are stitched into eight chains after global placement. In test_mode,
chain i takes its input from cha_dq[i] and drives its output on chb_dq[i].
core_clk then clocks every register, because the hrx_clk and spi_sck domains
take it through their clock muxes, and it runs at 50 ns in shift and
capture. Every chain starts on a rising-edge core_clk flop, enters no
clock-root group on a falling-edge flop and ends on a rising-edge flop. A
lockup latch (sg13g2_dllrq_1) is placed where a chain passes from one
clock root to another and where a falling-edge flop follows a rising-edge
one, and it is opened by the clock pin of the flop before it (floorplan
document, section 8). test_mode also holds every CE#, WE# and RE#
high and nand_wp_n low at the pads, independent of any scan flop, as the
design review requires (finding R8).

``make scan-shift`` runs ``scripts/scan_shift.py``. It writes the netlist of
the newest stitched database under ``build/sittellon_nb/`` with OpenROAD
(``write_verilog``, without supply pins), traces the chains in that
netlist, and simulates ``tests/scan/tb_scan_shift.sv`` on it in Icarus.
Another netlist or database can be given as ``SCAN_SHIFT_NETLIST``, and the
stitching's chain report (``scan_chains.txt``) is read from beside it. Scratch
files go to ``build/scan_shift/``.

2 Simulation models
===================

The models used for each kind of cell are listed below. None of them is
copied into the repository.

=====================  ======================================================
Cells                  Model
=====================  ======================================================
Standard cells         the kit's sg13g2_stdcell.v and its primitives, in a
                       copy written at run time with a 0.1 ns delay on the
                       Q and Q_N of every flop and latch
Pads                   the kit's sg13g2_io.v: an IOPadIn passes pad to p2c,
                       an IOPadInOut16mA drives pad from c2p while c2p_en is
                       high and passes pad to p2c
SRAM macros            the kit's behavioural models, with FUNCTIONAL defined
Bond pads              an empty module, because the kit has no model
=====================  ======================================================

Icarus is used because the capture check looks for unknown values, which
only a four-state simulator shows. Verilator was not tried, because it is
two-state. Icarus gives every gate zero delay, so without the Q delay a flop
behind more clock buffers would take its neighbour's new value in the same
time step, and bits would be lost along the chain. The clock gate's output
is a clock and keeps zero delay.

3 Chain trace
=============

The trace starts at the p2c pin of pad_cha_dq_i. It follows the net through
buffers, delay cells, inverters and muxes whose select is test_mode, until
it reaches exactly one scan input (SCD of a scan flop or D of a latch) or
the c2p pin of pad_chb_dq_i, and continues from the Q of each element. The
faults that the trace reports are listed below.

====================  ========================================================
Fault                 Condition
====================  ========================================================
Break                 a net reaches no scan input and no scan output pad
Fork                  a net reaches more than one scan input
Loop                  an element is reached a second time
Wrong output          chain i leaves on chb_dq[j], with j not equal to i
Orphan                a scan flop lies on no chain
Clock                 an element is not clocked from core_clk in test_mode
Enable                an SCE pin is not driven from scan_en without inversion
Report                flop count, lockup count or last flop differs from
                      ``scan_chains.txt``
Length                the shift length differs from the chain's flop count
====================  ========================================================

The shift length in cycles follows from the time within the 50 ns cycle at
which each element takes new data. The tester applies scan data 10 ns after
the rising edge and strobes the outputs at 40 ns, as in the timing
constraints (section 3.2), and the check does the same. The rules are given
below.

===============================  =========================================
Element                          Takes new data
===============================  =========================================
Positive-edge flop               at the rising edge (0 ns)
Negative-edge flop               at the falling edge (25 ns)
Latch open while clock is low    at 25 ns, or at once while open
Latch open while clock is high   at 0 ns, or at once while open
===============================  =========================================

A lockup latch between two positive-edge flops therefore adds no cycle. A
negative-edge flop that follows a positive-edge flop takes the same bit
half a cycle later, so the pair shifts as one stage. The chain is then one
cycle shorter than its flop count, and the negative-edge flop's captured bit
is overwritten before it can be seen. Test patterns assume that a chain's
length equals its flop count, so every chain must meet that. A chain with an
odd number of inverters is compared inverted.

4 Sequence and checks
=====================

test_mode is high from the start, the functional clock inputs and host and
SPI inputs are held at rest, and chb_dq has no pull-up. The phases of the
run are listed below.

=========  ========================  ========  =================================
Phase      Cycles                    scan_en   Stimulus and check
=========  ========================  ========  =================================
Reset      4 with rst_n low, then 2  1         none
Load       longest chain + 64        1         a separate xorshift bit stream on
                                               each cha_dq[i]; chb_dq[i] must
                                               equal cha_dq[i] delayed by the
                                               chain's traced length
Capture    1                         0         none
Unload     longest chain + 1         1         no X or Z on any chb_dq[i]
=========  ========================  ========  =================================

Every chain has at least 64 bits compared in the load. At every strobe of
every phase, all CE#, WE# and RE# pins of both channels must be high,
nand_wp_n must be low, and cha_dq must carry the value that the testbench
drives, which shows that the chip does not drive it. When a chain's output
does not match, the testbench searches for the delay that does, over delays
that leave at least 32 compared bits, and reports it as observed. Unknown
bits in the unload are named by the register whose captured bit leaves at
that cycle.

The script prints one line for each chain (flops, latches, expected length
from the chain report, traced length, observed length, compared bits,
mismatches, unknown bits after capture and the result) and ends with
``scan_shift: PASS`` or ``scan_shift: FAIL``. It exits non-zero on any fault.
A missing tool or file, a crash, a time-out or an unparsed result line is a
failure.

``tests/test_scan_shift.py`` writes the netlist of the newest stitched
database into a temporary folder and shows that the check fails on three bad
inputs: a missing netlist, a chain in which flops 100 and 110 exchange their
scan inputs (ten flops then lie on no chain), and one scan flop whose SCE is
tied low (its chain no longer shifts through). The test fails, and is not
skipped, when no stitched database exists.

5 Result
========

The check was run on the placed database (``4_place.odb``) of run R13,
with 6,401 scan flops and 16 lockup latches. The run took 70 s, most of it
in the Icarus simulation. The results for each chain are given below.

=====  =====  =======  ========  ======  ========  ==========  =======  ======
Chain  Flops  Latches  Expected  Traced  Observed  Mismatches  Unknown  Result
=====  =====  =======  ========  ======  ========  ==========  =======  ======
0      800    2        800       800     800       0           0        pass
1      800    1        800       800     800       0           64       pass
2      800    2        800       800     800       0           2        pass
3      800    5        800       800     800       0           62       pass
4      800    2        800       800     800       0           0        pass
5      800    2        800       800     800       0           0        pass
6      800    1        800       800     800       0           0        pass
7      801    1        801       801     801       0           0        pass
=====  =====  =======  ========  ======  ========  ==========  =======  ======

Every chain shifts in as many cycles as it has flops, and the test_mode pin
levels held at all 1,668 strobes. The 128 unknown bits after capture are
all in the SRAM read registers (``rdata_low_q`` and ``rdata_high_q`` of
banks 3 and 4). The macro models hold unknown read data until an address
that has been written is read, and in silicon the contents are equally
unknown, so the check reports these bits and does not fail on them. A
tester must mask them, or the read registers or the macro outputs need a
bound in test_mode.

The simulation has ideal clocks. It cannot show a hold race between a
lockup latch and the flop after it, nor one at ``u_spi.spi_miso``, whose
spi_sck tree is not built yet. Those need the routed netlist with clock-tree
delays and the sign-off hold check in the shift mode.

The check does not judge shift or capture timing, which the sign-off timing
checks cover in the shift and capture modes, and it applies only one capture
cycle.
