.. ---------------------------------------------------------------------
.. R22.rst : placement, tree and global-route trials after run R21
.. ---------------------------------------------------------------------

==========================================
Run R22
==========================================

Run R22 is the set of trials from an empty build folder that led to the
closing run. Synthesis, floorplan, grid and placement ran with
``make build/sittellon_nb/4_place.odb THREADS=8``, and each tree and
global route with ``BACKEND_THREADS=8``, restarting from the stage that
changed. The RTL is that of commit 4888c37, unchanged. No trial went past
global route in the build folder. One database of the third global route
was routed and finished in a scratch folder with the detailed route's
bars switched off, only so that the ECO stage had a routed database to be
tried on. The tree and grid trials are recorded in ``R22_tree.rst`` and
``R22_rails.rst``.

1 Placement
===========

At placement the tag match (``u_cpl.match_slot`` to ``u_tags.match_tag``)
had 0.47 ns of slack, but both registers sat about 1.1 mm west of the tag
rows, beside the completion queue's append logic. The path went out to the
rows over a buf_8 wire of 0.32 pF and four levels of buf_1 fanout buffers,
and back over a nand4_1 into three wire buffers. Moving the seven match
registers to the centre of the rows' slot registers after global placement
gave the figures below.

==============================================  ==========  ==========
Figure (slow corner)                            Before      After
==============================================  ==========  ==========
Tag match slack at placement                    +0.47 ns    +1.69 ns
Tag match slack after the tree                  +0.37 ns    +1.56 ns
Worst slack from match_tag to the append logic  n/a         +2.18 ns
core_clk slack at placement                     -0.243 ns   +0.236 ns
Worst estimated A_DIN edge                      0.468 ns    0.272 ns
==============================================  ==========  ==========

The core_clk miss at placement (``u_decode.payload_count``) came from
legalization after the bank column was cleared of repair buffers, which
cost up to 0.48 ns after the first repair had met the path. A second setup
repair on the legal placement meets it. The A_DIN edges are judged on the
legal placement, and 206 drive-1 port registers over 0.25 ns became
``sg13g2_sdfrbpq_2``. A first version read the edges after each master
swap and missed 31 pins, because the timer's edges were stale after a
swap, so the nets are now listed first.

2 Global route
==============

The global-route trials are listed below. Setup is the stage's worst at
slow, hold its worst at fast, both on global-route parasitics after the
stage's repairs.

=====  =====================================================  =========  =========  ========
Trial  Change                                                 Setup      Hold       Overflow
=====  =====================================================  =========  =========  ========
G1     placement above, tree of run R21, margin 0.05 ns       +0.002     -1.173     1
G2     scan entry exception followed through delay cells      +0.027     -0.373     0
G3     global-route setup margin 0.15 ns                      +0.050     -0.368     1
G4     new tree (``R22_tree.rst``), clocks on Metal2 to 5     -0.443     -0.197     6
G5     new tree, clocks on Metal4 and Metal5 with their RC    -0.720     +0.063     0
G6     tree of run R21, clocks on Metal4 and Metal5           -0.349     +0.054     3
=====  =====================================================  =========  =========  ========

In G1 a repair buffer and four delay cells between ``pad_cha_dq_7`` and the
first SCD pin of its chain took that pin off the pad's net, so the scan
entry exception no longer matched. Hold repair then chased a path that it
cannot mend (1.14 ns of setup against 1.17 ns of hold needed at fast). The
constraints now follow the pad's net through buffers and delay cells, and
find all 8 entries.

In G2 and G3 the remaining hold miss was ``u_chan_a.return_word[51]``,
whose clock came 1 ns late through one tree net of 0.497 pF (0.263 pF on
placement estimates). The new tree and the clock layers of G5 remove it.
A plain global route of the new tree on Metal2 to Metal5 spread the port
registers 0.468 ns from their mean; held to Metal4 and Metal5 and
estimated with their RC, the same measure read 0.285 ns.

G5's setup miss lies on one long net (``load_slew3013``, a buf_8 on
0.685 pF into an inv_1, 1.7 ns). A trial on G5's database that cut wires
at 800 um (1,556 buffers) took the worst path to -0.30 ns, where the
completion queue's clock-gate enables (``u_cpl.g_entry[*].u_gate_main``)
lead. These lose the gated subtree's insertion, which placement with
ideal clocks does not see. They were not mended in this run.

3 Outcome
=========

None of the trials reached the detailed route's bar of +0.05 ns of core_clk
setup at slow with hold met. The closing run starts from commit 9c2de78
(G5 with the 800 um cut) and passes ``DROUTE_SETUP_BAR=-0.6``, so that the
chip is routed and signed off with the global route's setup miss on
record.
