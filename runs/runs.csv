run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,placed_cells,utilization_pct,note
R4,2026-12-20,b4adfb3,groute,-29.0,-6531,,1326,,42455,54.2,QUEUE_DEPTH 4; one tie cell a pin; scan shift failed; all endpoints
R5,2026-12-20,62ece3e+,groute,-9.58,-4740,,246,,36478,54.3,QUEUE_DEPTH 3; lockups; shared ties; port registers at corridor ends
R6,2026-12-20,62ece3e+,groute,,,,221,,35996,54.2,stray cells kept out of corridors; region adjustment tried (754) and dropped; slack not kept
R7,2026-12-20,62ece3e+,groute,-9.81,-4776,,174,,35996,54.2,Metal3 reserve 40%
R8,2026-12-20,0a45467+,groute,-8.85,-5632,,144,,35988,54.2,middle rows of corridors cut; new RTL and constraints
R9,2026-12-20,0a45467+,groute,-9.04,-5549,,55,,36162,54.3,address registers at the east corridor ends
R10,2026-12-20,0a45467+,groute,-7.61,-4884,,0,,36164,54.3,strap offset 37.5 um; rows cut through halos; 30 rip-up passes; scan shift passes
R11,2026-12-20,9efaa07+,groute,-1.63,-350,,0,,36709,53,setup repair at placement (0.3 ns margin); drain retire and timer flags; registered slot owners; hr_slot and error counts registered
R12,2026-12-20,c461d3d+,groute,-2.55,-130,,0,,37370,53,decoder flags; credits read back; own drain count and registered return; reset copies per unit group; rebuffer chains cut; placement -0.14 ns
R13,2026-12-20,c461d3d+,groute,-1.345,-54.7,,0,,36585,54.4,port register blocks clear of macros halos and keep-out; chains start on rising core_clk flops; no group entered on a falling edge; scan shift passes; RTL of the working tree
R14,2026-12-20,c501136,finish,-16.35,,-0.099,0,,42923,57.4,first pass to a routed and filled chip; routing 0 markers; sign-off on the finished database: short in the grid; DQ capture (port entry); recovery -1.02 ns; port skew 0.75 ns; IR 1.10%; ECO stopped
R15,2026-12-21,a4abf97,finish,-17.10,,-0.199,0,,43073,57.6,R14 fixes; corner-scaled estimates; grid short moved to TopMetal2 corner (fixed after); port skew and fanout pass; recovery -1.20 ns; ECO stopped on DRT-1231
R16,2026-12-21,90e7069,droute,-0.508,-1.98,-0.062,0,,,,third pass; routed with 0 markers; ECO trials on its finished database and on R15's: DRT-1231 retry; hold probes; clock wire split; not signed off
R17,2026-12-21,ee2b812,eco,-17.23,,0.048,0,,43429,57.7,fourth pass through make with the ECO; 0 router markers; hold met everywhere; recovery -0.468 ns; DQ capture (port entries); LVS pass on finished DB; power 184.1 mW and IR 1.29% on a copy without analog nets; final gatesim fails from seed 2
R18,2026-12-21,68bef54,signoff,-17.23,,0.029,0,0,44289,58.3,first make signoff from an empty build folder; DRC and LVS pass; ECO took setup from -0.33 to -1.99 ns and recovery to -1.137 ns (repairs judged new nets without parasitics); antenna 1 net; stand-in power 184.3 mW IR 1.29% gatesim 18 of 18
R19,2026-12-21,76d12e5,signoff,-17.26,,0.052,0,0,43944,58.2,ECO new form on R18 finished DB: setup besides DQ -0.331 ns (3 endpoints) and spi_miso -0.011 ns; recovery and antenna pass; net669 open (wire changed in the ECO repair session); floorplan check pass; stand-in power 184.2 mW IR 1.30% gatesim 18 of 18
R20,2026-12-21,6e86a8e,signoff,-17.26,,0.052,0,0,43946,58.2,ECO with slow-stage repair and wire check on R18 finished DB: SIGNOFF OPEN with no failed check (23 pass); setup misses only the 16 DQ captures (port entries) and spi_miso -0.011 ns; LVS DRC antenna parasitics pass; stand-in power 184.2 mW IR 1.30% gatesim 18 of 18
R21,2026-12-22,ffbb014,signoff,-0.419,,-0.091,0,0,44514,58.5,rerun from the floorplan (tree side fix, SPI clock root at its pads, SRAM pin buffers, DQ edge and read loop by corner): SIGNOFF FAIL, 22 pass; DQ and spi_miso met; setup -0.419 ns at slow on 4 tag-match and gate-enable endpoints; hold -0.091 ns on one scan path; antenna 1 net; LVS DRC pass; stand-in power 191.9 mW IR 1.33% (1.46% in a BIST pass) gatesim 18 of 18
R22,2026-12-22,9c2de78,groute,-0.720,,0.063,0,,41886,,trials from an empty build folder: tag match registers at the rows (+1.69 ns at placement); second placement repair; A_DIN drivers by edge; scan entry exception through delay cells; new tree (2574 cells); clocks on Metal4 and Metal5; G1 to G6 in R22.rst; none reached +0.05 ns of core_clk setup with hold met
R23,2026-12-22,9c2de78,droute,-0.333,-2.671,-0.014,0,55,,,closing run attempt from an empty build folder: 800 um wire cut at global route added 2325 buffers and 1241 overflow boxes; 55 Metal5 shorts to the straps after 40 detailed-route iterations; stopped; cut removed
R24,2026-12-22,01f2e14,groute,-0.580,-15.137,-0.387,21,,,,closing run attempt from an empty build folder with the Metal5 capacitance and the last design repair: clock nets on Metal4 and Metal5 with a 15% reserve routed round the bank column (up to 2.9 times their span); stopped at the detailed route gate on hold
R25,2026-12-22,955c6e3,signoff,0.095,0,0.050,0,0,42999,57.7,closing run: empty folder at 2c6b6ff (no route reserve on Metal4 and Metal5) stopped at the gate (-0.647 ns); continued at b18c5e6 (design repair after the overflow reroute: gate +0.113 ns) and signed off again at 955c6e3 with the stale pending rows removed: SIGNOFF OPEN, 25 pass, open only the four tool rows; ECO setup -0.014 ns on its own view, sign-off +0.095 ns; own clock report fails (0.381 ns spread; bank 5 offset 1.543 ns); rails 48.2%; stand-in core 44.24 mW; extra DRC rules clean
R26,2026-12-22,fd35e29,signoff,0.095,0,0.050,0,0,42999,57.7,closing run in one call from an empty build folder at the release commit: repeats run R25 figure for figure; SIGNOFF OPEN, 25 pass, open only the four tool rows; own clock report fails (0.381 ns, bank 5 at 1.543 ns)
R27,2026-12-23,c189c42,signoff,0.106,0,0.031,0,0,42972,57.7,closing run from an empty build folder with the clock balance on the routed chip (two rounds: spread 0.370 to 0.085 ns at slow) and the ECO on the platform Liberty (clean after one round; its timer within 0.1 ps of sign-off); SIGNOFF OPEN, 25 pass, open only the four tool rows; own clock report passes (0.085/0.080/0.091 ns, macros 1.151 to 1.341 ns); make signoff exits 0
R28-t1,2026-12-23,b9210e4+,groute,-0.029,-0.029,-0.211,0,,,57.6,power trial: 160 gates inferred from RTL enables and the trunk sized to its loads; tree-stage estimate 33.4 mW (R27's tree stage 43.2 mW on the same estimator); nand_wp_n register found behind a gate; tap balance loop fixed
R28-t3,2026-12-23,42c416f-,cts,-0.428,-1.981,-0.192,,,,,power trial: change enables on 37 idle registers, 197 gates; tree-stage estimate 30.6 mW; worst at cgate_104/GATE
R28-c1,2026-12-23,42c416f,groute,-0.507,,0.045,0,,,,first call of the closing run: stopped at the detailed route's setup bar on cross-chip gate enables (cgate_104/GATE)
R28-c2,2026-12-23,c356730,eco,0.049,,-0.015,0,0,,,second call: passed the bar (+0.144 ns); balance stuck at 0.198 ns at slow (late gates on long taps from the sized trunk); ECO failed; stand-in streaming core 33.68 mW, bank 4 BIST 44.17 mW; stopped
R28,2026-12-23,5c47beb,signoff,-0.094,-0.3,-0.039,0,0,41749,57.6,closing run of the power recovery with the builder's buf_16 trunk (DROUTE_SETUP_BAR=0.0 at +0.021 ns): SIGNOFF FAIL, 20 pass, failed antenna/slack/clocks/electrical after the ECO failed (its round hurt ahead_word to -1.02 ns), open the four tool rows; clock report 0.152/0.128/0.118 ns; stand-in streaming core 35.30 mW (R27 44.06), bank 4 BIST 45.80 mW (R27 56.14); 148 inferred gates
R29-t1,2026-12-23,470193a-,groute,-0.806,,-0.217,3,,,,power trial: freed registers gated again with gate copies per cluster of 8 (97 copies of 59 gates); trunk and taps sized; column fix; estimate 30.95 mW at the tree stage and 31.13 mW at global route; cgate_104/GATE -0.806 ns
R29-t1b,2026-12-23,470193a-,groute,-0.307,,-0.018,1,,,,power trial: t1 with the builder's trunk; estimate 32.35 mW at global route
R29-t2,2026-12-23,470193a,groute,0.053,0,-0.484,1,,,,power trial: t1 with cycle_ce and ahead_word free and taps only sized down; tree-stage spread 0.099 ns; estimate 31.78 mW at global route; hold -0.484 ns slow at the DQ capture registers and -0.314 ns fast beyond the detailed route's bar; not taken further
R29-t2b,2026-12-23,470193a-,groute,-0.229,,-0.836,0,,,,power trial: t2 with the builder's trunk; estimate 33.40 mW at global route
R29-t3,2026-12-23,470193a-,cts,-0.224,,-0.642,,,,,power trial: t2 with each gate copy's subtree collapsed to one buffer; hold repair gave up; rejected
R29,2026-12-23,fef5823,signoff,0.101,0,0.040,0,0,41689,57.6,"closing run: run R28's gates and free registers with the ECO; scan_en; column and balance fixes; global route +0.151 ns at the project's +0.05 ns bar; balance 0.256 -> 0.091 ns in two rounds; ECO clean in one round; SIGNOFF OPEN, 24 pass, open only the four tool rows; clock report 0.123/0.078/0.073 ns; stand-in streaming core 35.72 mW (goal 33.0 fails), bank 4 BIST 46.22 mW"
R30-int1,2026-12-23,840af49,groute,-0.337,,-0.118,0,,,,trial: registered early enables with run R29's tree; estimate 31.94 mW at global route
R30-int3,2026-12-23,840af49+e4b0f0a,groute,0.070,,0.204,0,,,,trial: tree-script subtrees for every gate (766); estimate 35.63 mW; rejected for power
R30-int4,2026-12-23,840af49+e4b0f0a,groute,-0.067,,0.191,0,,,,trial: subtrees for the 15 RTL gates; estimate 32.11 mW
R30-int5,2026-12-23,840af49+e4b0f0a,groute,-0.276,,0.107,0,,,,trial: int4 with trunk and taps sized; rejected
R30-int7,2026-12-23,840af49+e4b0f0a,groute,0.152,,0.137,1,,,,trial: int4 without the cycle gates; estimate 31.87 mW; taken
R30,2026-12-23,95a44ed,signoff,0.032,0,-0.129,0,0,43254,,"closing run: registered early enables behind 15 RTL gates, 13 tree-script subtrees; stopped once in detailed route (GRT-0183), fixed and resumed; balance 0.245 -> 0.129 ns; ECO round dropped (49 clock-net shorts); SIGNOFF FAIL, 22 pass, slack (hold -0.129 ns) and clocks (26 pins over 150 ps) fail; stand-in streaming core 32.69 mW (goal 33.0 met), bank 4 BIST 44.09 mW"
R31-c0,2026-12-23,571fc7b,groute,0.152,,0.137,1,,,,trial: rebuild of run R30's tree; 44 clock pins over 0.135 ns at typical (worst 0.398 ns at bank 2 ren_q); estimate 31.83 mW
R31-c1,2026-12-23,571fc7b+tree,groute,-0.072,,0.120,0,,,,trial: wire-aware gate direct drive; far clock pins over 100 um buffered (181 buffers); clock pins worst 0.074 ns; estimate 31.07 mW; setup missed
R31-c2,2026-12-23,accd56f,groute,0.098,,0.125,0,,,,trial: as c1 with far pins over 150 um (49 buffers) and hrx_ready delay cell; clock pins worst 0.079 ns; estimate 31.65 mW; taken
R31-c3,2026-12-24,7a63285+tree,groute,-1.032,-14.948,0.145,287,,,,trial: port register balance and taps timed on a global route of the tree; balance did not converge (573 taps); spread at global route 0.461 ns against 0.280 ns on c2; fast hold -0.075 ns; not taken
R31,2026-12-23,e590fc5,signoff,0.152,0,0.027,0,0,43344,56.5,"closing run: tree-stage clock pin repair (worst 72.7 ps at typical, no ECO clock buffer); stopped in the ECO on 47 balance shorts (reroute without global routes), fixed and resumed from the finished database; balance 0.364 -> 0.116/0.171/0.184 ns; ECO clean in one round; SIGNOFF OPEN (four tool rows), --release fails on those four only, extra DRC pass; clock report fails at typical and fast (bank 5 ren_q 0.172/0.185 ns); stand-in streaming core 32.67 mW, bank 4 BIST 44.07 mW; no release"
R32-T1,2026-12-24,2dfc299,balance,-0.055,,-0.059,0,,,,"trial: three-corner balance on a copy of run R31's finished database; 0.364/0.293/0.238 -> 0.089/0.075/0.074 ns in 4 rounds (round 2 refused, 0 markers); before the ECO; estimate 30.77 mW on placement parasitics against 30.91 mW for run R31's balance"
R32,2026-12-24,57f6ba9,signoff,0.119,0,0.028,0,0,43355,56.5,"closing run of release 1.4: started at fffcc52, stopped after the ECO kept 2 slew misses at bank 7's SRAM clock pins (macro tap bypass across 700 um), fixed and resumed from the finished database; balance 0.364 -> 0.088/0.076/0.072 ns; ECO clean in one round; SIGNOFF OPEN (four tool rows); clock report pass 0.089/0.076/0.073 ns; stand-in streaming core 32.46 mW, bank 4 BIST 43.86 mW"
R33,2026-12-24,e479184,signoff,0.060,0,0.024,0,0,43809,58.5,"closing run of release 1.5: started at be215fe, stopped twice at the detailed route's gate (global route setup -0.353 ns, fixed by a last repair in the route stage; then -0.040 ns, resumed with DROUTE_SETUP_BAR=-0.05); balance 0.396 -> 0.162/0.102/0.091 ns, round 4 (0.110/0.099/0.097) refused, bank 9 macro 0.709 ns ahead; ECO clean in one round; SIGNOFF OPEN (four tool rows); clock report fails at slow; stand-in streaming core 33.32 mW (goal 33.0 missed), bank 4 BIST 45.26 mW"
R33-TA,2026-12-24,ac233f2,balance,-0.147,,0.010,0,,,,"trial: balance with the macro feed cut on a copy of run R33's finished database; 0.396/0.314/0.256 -> 0.120/0.102/0.086 ns in 2 rounds, bank 9 macro 0.700 -> 0.991 ns ahead; before the ECO; no ECO, GDS or sign-off"
R34,2026-12-25,63f2018,signoff,0.048,0,0.022,0,0,43953,57.1,"closing run of release 1.6: first call at 3acd5b0 stopped at global route (channel B RE# -0.42 ns through the poll gap compare, fixed by be24abb), begun again at 0e6a61b; resumed at the detailed route gate with DROUTE_SETUP_BAR=-0.10 (cgate_44 enable -0.092 ns); first sign-off failed electrical on the tag flags tree root fanout 16, ECO fanout split (63f2018) and resumed from the balance; balance 0.843 -> 0.091/0.074/0.074 ns in 4 rounds, 38 buffers; ECO clean in one round; SIGNOFF OPEN (four tool rows); clock report pass; stand-in streaming core 31.11 mW, bank 4 BIST 43.60 mW"
R35,2026-12-25,f74c134,signoff,0.084,0,0.030,0,0,44468,57.3,"closing run of release 1.7: calls at adc9532, 33c566b and 24be8ad stopped (T_WHR/T_ADL/T_WB mend added; global route -3.34 ns from link_owed's 16-bit compare and the combinational cycle end; placement -0.94 ns from action_die 1.1 mm from its phy), begun again from empty at 1a36ba6; resumed at the detailed route gate with DROUTE_SETUP_BAR=-0.01 (setup -0.004 ns); balance 0.207 -> 0.092/0.073/0.070 ns in 2 rounds, 21 buffers; ECO clean in 2 rounds; first sign-off failed clocks (hrx_clk port spread 0.538 ns), port trim added (06259ea) and resumed; second failed DRC M2Fil.h 24.64%, third M3Fil.h 24.58% after the shifted rasters; fill of f74c134, sign-off run again on its GDS; SIGNOFF OPEN (four tool rows); clock report pass; stand-in streaming core 31.43 mW, bank 4 BIST 43.79 mW"
R36,2026-12-26,d603465,signoff,0.033,0,0.032,0,0,44465,57.3,"closing run of release 1.7.1: one make signoff SIGNOFF_FLAGS=--record from an empty build folder at d603465 with the default thread counts, not resumed; gate repair at global route -0.004 -> +0.059 ns (cgate_46 enable, then chan_b poll timer paths); balance 0.203 -> 0.109/0.107/0.098 ns in 3 rounds, 18 buffers; ECO clean in 2 rounds; SIGNOFF OPEN (four tool rows); clock report pass; stand-in streaming core 31.46 mW, bank 4 BIST 43.80 mW"
R37,2026-12-27,1361206,signoff,0.033,0,0.032,0,0,44465,,"rebuild of the hand-off layout: one make signoff SIGNOFF_FLAGS=--record from an empty build folder at 1361206 (design and flow of d603465) with the default thread counts, exit 0; same figures as R36; SIGNOFF OPEN (four tool rows); sign-off --only electrical without constraints/signoff/analog_pads.sdc: 12 slew items fail, pad_ana_s0/pad and pad_ana_s1/pad 200 ns, IO_BOND pins 150 ns, against 4.5 ns"
