.. ---------------------------------------------------------------------
.. R20-bist.rst : memory BIST over SPI on run R20's final netlist
.. ---------------------------------------------------------------------

==========================================
Run R20, memory BIST on the final netlist
==========================================

The memory BIST and its SPI access must pass simulation on the final
netlist. Sign-off's gatesim check cannot build the final netlist's bench
because of its analog pad model (``signoff/pending``), so up to run R20 the
BIST on the final netlist was judged only by the bench's bist run on the
stand-in copy without the two analog pad nets. That run reads BIST_RESULT
over SPI and expects every macro to pass and finish, but it counts no March
step at the macros and never sees a BIST fail.

1 Fix
=====

``make bist-netlist`` (``scripts/bist_netlist.py``, ``tests/bist/``)
simulates the final netlist in Icarus, where the analog pads build. A
monitor on the pins of each of the eleven macros follows March C- step by
step, and a second run forces A_DOUT[17] of bank 6 to 1. The script passes
only if every macro takes 2,560 steps in order, the clean run reads
BIST_RESULT 07FF0000h over SPI and the fault run reads 07FF0040h. Its rules
are in the verification document, section 5.5.

2 Results
=========

The check ran on run R20's final netlist (``views/sittellon_nb.v``) with
the script of commit 865c4ed, two simulations in parallel. It ended as
follows:

::

    fault: macro 6 first mismatch: word 0 read 5555555555575555 expected 5555555555555555 at 178841.2 ns
    6          64   2560   1280    1280                 0               640
    10         32   2560   1280    1280                 0                 0
    bist_netlist: clean run, BIST_RESULT 07ff0000, hrx_ready low 28302 core cycles
    bist_netlist: fault run, BIST_RESULT 07ff0040, hrx_ready low 28302 core cycles
    bist_netlist: March C- 2560 steps per macro (1280 reads, 1280 writes)
    bist_netlist: compile 8 s, simulation 164 s
    bist_netlist: PASS (clean, fault)

The figures before and after the check are given below.

=====================================  ======================  ======================
Figure                                 Before (stand-in)       After
=====================================  ======================  ======================
Netlist simulated                      copy without the two    final netlist
                                       analog pad nets
Macros with March steps counted        none                    11 of 11
Steps per macro at the pins            not counted             2,560
BIST_RESULT over SPI, clean            07FF0000h               07FF0000h
Planted macro fault                    none                    bank 6, 07FF0040h
Wall time of the BIST simulation       40.8 s (bist run)       172 s (both runs)
=====================================  ======================  ======================

With the script of commit cc46d10 the same check passed on the stand-in
netlist (207 s), on the synthesized netlist (96 s) and with the solid
background on the final netlist (150 s, 768 reads of bank 6 differing in
the fault run). The cases of ``tests/test_bist_netlist.py`` saw the check
fail on a missing netlist, a netlist without the spare RAM, three banks with
broken BIST pins and a FAIL flag tied low (186 s on the synthesized
netlist).

3 Unchecked
===========

Only a stuck output bit was planted, so no fault inside the array, no
coupling fault and no address decoder fault was tried. The simulation has
zero delay and the kit's behavioural SRAM model. A core reset during a run
and a run requested during traffic are left to the bench's bist run on the
stand-in. ``make signoff`` does not call the check yet, and the README's
table does not list it.
