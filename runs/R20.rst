.. ---------------------------------------------------------------------
.. R20.rst : slow-stage repair and wire check in the ECO
.. ---------------------------------------------------------------------

==========================================
Run R20
==========================================

Run R20 repeats run R19 from run R18's finished database
(``8_finish.odb``) with the ECO of commit 6e86a8e, then the GDS, the
views, ``make signoff`` with ``--record`` and the project's own checks.
The ECO, GDS and views ran on the scripts of commit 6e86a8e with eight
threads, and sign-off at commit 6e86a8e with eleven (stand-in four).
Synthesis to the finished database are run R18's (RTL of commit 4888c37,
scripts of commits e9d9fdc and 29997f7). The picture is ``R20.png``.

1 Changes since run R19
=======================

=========================================  ==============================================
Change                                     Reason on run R19
=========================================  ==============================================
Slow stages on the paths still under       a ``nor3_2`` onto 82 fF on a cpl clock-gate
0.05 ns of setup get a ``sg13g2_buf_8``    enable path (-0.331 ns) and a ``buf_1`` onto
beside them, or become one                 184 fF on channel B's write data (-0.013 ns),
(commit 43687da)                           which resizing alone left
Wire check in the repair session           ``net669`` open in routing, LVS and parasitics:
(commits 43687da, 6e86a8e)                 the antenna repair had rewritten the wires of
                                           13 nets whose pins stayed
Antenna repair with diodes only            jumpers rewrite wires
(commit 43687da)
=========================================  ==============================================

The first start of this run compared wires by ``getLength``, which
returns a new pointer at each call in Tcl, so every one of 42,984 wires
read as changed and was cleared; it was stopped in the route session and
started again with the comparison by entry counts (commit 6e86a8e).

2 ECO
=====

As on run R19 the ECO probed 37 endpoints, split one clock wire, repaired
the design (15 buffers in 93 nets), buffered 30 clock-gate enables and
resized 29 cells for setup. The slow-stage repair then resized three
``buf_1`` to ``buf_8`` (edges of 0.67 to 1.75 ns) and put a ``buf_8``
after a ``nor3_2``, a ``nand4_1`` and an ``o21ai_1``. Hold repair added 29
buffers and the probes 36 delay cells; one bank port cell got its old
master back. It rerouted 278 nets with 17 diodes and cleared the wires of
the same 13 nets as on run R19. The detailed route went from 1,755
markers after its first iteration to none after its fifth, and one round
of antenna repair (3 diodes, no wire changed) routed clean as well. The
repair session took 1.7 minutes and the route session 19.

=====================  ==================  ==================
Figure                 Finished database   Final database
=====================  ==================  ==================
Setup, slow            -0.327 ns           -0.011 ns
Hold, slow             0.173 ns            0.167 ns
Hold, fast             -0.051 ns           0.052 ns
Router markers         0                   0
=====================  ==================  ==================

The one endpoint under zero in the stage's own timing is spi_miso.

3 Sign-off
==========

SIGNOFF OPEN: 23 checks pass (lock, design, size, structure, bench,
placement, antenna, grid, equiv, coverage, crossings, parasitics,
macros, corners, clocks 32 of 32, exceptions, constrained, sdc, mutants,
rtl, lvs 28 of 28, drc 3 of 3, goals) and none fails; the six open
checks hold only items listed in ``signoff/pending``:

- slack: setup at every corner in func and bist, and at slow in shift and
  capture, misses only on the 16 DQ capture registers behind the port
  entries (-17.26 ns at slow, -9.91 at typ, -6.09 at fast, -4.98 in the
  scan modes); spi_miso's output setup misses by 0.011 ns at slow. Every
  other setup, hold, recovery and removal item passes; the worst hold is
  0.052 ns.
- electrical: slew on 7 SRAM A_DIN pins at slow (worst 0.660 against
  0.595 ns, driven straight by their bank port registers), capacitance on
  the DQ ports (port entries), 18 SRAM A_DOUT pins (up to 74 against
  64 fF) and one bank register output (312 against 300 fF).
- routing: only the listed top layer (the bond pads' TopMetal2 pins).
- power, IR and the final netlist's gate-level bench: the tool rows.

Against run R19, the routing, LVS and parasitics failures on ``net669``
are gone, as are the three setup endpoints besides the DQ captures.

The stand-in copy without the two analog pad nets: power 184.2 mW
(126.9 mW of it in the pads), IR 1.30% (15.5 mV) on VSS, gate-level 18 of
18; BIST 94.5 mW, IR 1.34%, and 61.5 mW in the core against 57.3 mW
streaming (a miss). Current density passes (worst 21.4% of the limit, a
TopVia2 of a VSS pad feed). Scan shift passes through all 8 chains (6,595
flops) on the final database, the four-state reset run passes in func and
test_mode on the final netlist, and the floorplan check passes. The clock
report fails as before: the core_clk port registers spread to 1.064 ns
from their mean at slow (plan 0.150 ns), and the spare SRAM's clock leads
its port registers by 0.685 ns (plan 0.8 to 1.5 ns).

The chip has 43,946 placed cells at 58.2% utilization on the core of
1,783.68 x 1,784.16 um; the die is 2,585 x 2,585 um. DRC took 58 minutes
of the run.
