.. ---------------------------------------------------------------------
.. R19.rst : the ECO's new form on run R18's finished database
.. ---------------------------------------------------------------------

==========================================
Run R19
==========================================

Run R19 repeats run R18 from its finished database (``8_finish.odb``,
commit 29997f7's scripts) with the ECO of commit 76d12e5, then the GDS,
the views, ``make signoff`` with ``--record`` and the project's own
checks, all at commit 76d12e5 with eight threads for the ECO and seven
for sign-off. Synthesis to the finished database are run R18's, so the
RTL is that of commit 4888c37. No picture is kept: the layout differs
from run R18's only in the ECO's cells and wires.

1 Changes since run R18
=======================

=========================================  ==============================================
Change                                     Reason on run R18
=========================================  ==============================================
Setup repair by resizing alone, library    the 1.0 ns limit and a pin swap in the ECO
slew limit (commit 821cc8a)                took setup from -0.33 to -1.99 ns and recovery
                                           to -1.137 ns
Wires cleared after the antenna repair     on a trial from run R18's finished database
(commit 764a9de)                           the route kept 15,505 markers: the antenna
                                           repair had left coarse wires from the global
                                           routes on the rerouted nets
Bank port cells keep their master          a resized port register went 83 um from its
(commit 764a9de)                           corridor end
No delay cell where hold is met and setup  a delay cell for a probe slack of 0.011 ns
has no room (commit 76d12e5)               took a return_word register to -0.474 ns on
                                           the first start of this run
=========================================  ==============================================

2 ECO
=====

The ECO probed 37 endpoints, split one clock wire, repaired the design
(15 buffers in 93 nets), buffered 30 clock-gate enables, resized 29 cells
for setup, added 28 hold buffers and 36 delay cells (one probed endpoint
skipped, setup slack 0.244 ns), gave one bank port cell its old master
back and rerouted 265 nets with 17 diodes. The detailed route went from
2,339 markers after its first iteration to none, and one round of
antenna repair (5 diodes) routed clean too. The repair session took 2
minutes and the route session 23. The stage's own figures:

=====================  ==================  ==================
Figure                 Finished database   Final database
=====================  ==================  ==================
Setup, slow            -0.327 ns           -0.331 ns
Hold, slow             0.173 ns            0.167 ns
Hold, fast             -0.051 ns           0.052 ns
Router markers         0                   0
=====================  ==================  ==================

The final database misses setup on four endpoints: a cpl clock-gate
enable (``g_entry[35]``, -0.331 ns, a ``nor3_2`` onto 82 fF and a
``nand4_1`` with a 0.74 ns edge), two channel B write-data registers
(-0.013 ns, a ``buf_1`` onto 184 fF) and spi_miso (-0.011 ns).

3 Sign-off
==========

SIGNOFF FAIL: 20 checks pass (lock, design, size, structure, bench,
placement, equiv, coverage, crossings, grid, macros, corners, constrained,
exceptions, clocks 32 of 32, sdc, mutants, rtl, drc 3 of 3, goals). The
failures:

- routing, lvs and parasitics: ``net669`` is open (``fanout669/X`` does
  not reach ``rebuffer7512/A``). Its pins did not change in the ECO, but
  its wire left the repair session longer than in the finished database
  (52 to 56 entries), and the router kept it. Twelve more nets had changed
  wires the same way. A check after each step of the session, run
  afterwards on a scratch copy, put the change in the antenna repair,
  which rewrites the wires of nets that it visits when it reads the chip
  as detail-routed. From commit 43687da the session compares every wire
  with the finished database's and clears any that changed. Routing's other item is the
  listed top layer.
- slack: setup at slow in func and bist, the 16 DQ captures (-17.26 ns,
  port entries) and the three endpoints above; spi_miso output setup
  -0.011 ns; the DQ captures in shift and capture (-4.98 ns), and at typ
  and fast (listed limit items).
- electrical: slew on 7 SRAM A_DIN pins at slow (worst 0.660 against
  0.595 ns, driven straight by their bank port registers), capacitance on
  the DQ ports (port entries), 18 SRAM A_DOUT pins (up to 74 fF against
  64 fF) and one bank register output (312 against 300 fF).
- antenna passed on the chip, but failed on its pending row, under which
  nothing failed any more.
- open: power, IR and the final netlist's gate-level bench (tool rows).

Most rows of ``signoff/pending`` for run R18's misses had keys longer
than their column, so the key ran into the reason (for example
``...slow_1p08V_125Cmiss,``) and no item matched them: sign-off reported
each as a row under which nothing failed. The file is now written with
two spaces after the longest key.

Recovery passes (run R18: -1.137 ns) and so does antenna (run R18: one
net); hold is met in every mode and corner.

The stand-in (streaming): power 184.2 mW, IR 1.30% (15.5 mV) on VSS,
gate-level 18 of 18. BIST: 94.5 mW, IR 1.34%; 61.5 mW in the core
against 57.3 mW streaming. Current density passes. Scan shift passes
through all 8 chains (6,595 flops) on the final database, the four-state
reset run passes in func and test_mode, the floorplan check passes (the
bank port cells stay at their corridor ends), and the clock report fails
as on run R18 (core_clk port registers 1.064 ns from the mean; the spare
SRAM's clock 0.685 ns ahead).
