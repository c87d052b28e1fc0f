Runs
====

One row per flow run that decided something. Timing is at the slow corner with
5% derates and 0.3 ns setup uncertainty, from the flow's own report
(``build/undercroft/reports/6_2_detail_place.txt``) with placement-estimated
parasitics and ideal clocks. Overflow, DRC and hold after the clock tree are
not available before routing. From C1 on, the clock-tree rows come from
``reports/7_cts.txt`` (propagated clocks, placement parasitics) and the
global-route rows from ``reports/8_global_route.txt`` (global-routing
parasitics), with the host_tx outputs left out (see cts_groute.rst). From C2
on, the detailed-route and ECO rows use parasitics extracted with the
platform's rules (``reports/9_detail_route.txt``, ``reports/9_1_eco.txt``),
DRC counts the router's own markers at the end of detailed routing, and the
area column gives ``report_design_area`` less the 3,581,950 µm² of macros
(standard cells, fillers excluded).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (µm²)
     - Record
   * - P1
     - 80cc4d0
     - detailed placement
     - -3.83
     - -22.7
     - -0.56 (ideal clocks)
     - not routed
     - not run
     - 493,116
     - placement.rst
   * - P2
     - eb48625
     - detailed placement
     - -2.05
     - -14.3
     - -0.55 (ideal clocks)
     - not routed
     - not run
     - 503,754
     - placement.rst
   * - P3
     - 1572106
     - detailed placement
     - -0.15
     - -0.38
     - -0.54 (ideal clocks)
     - not routed
     - not run
     - 509,608
     - placement.rst
   * - C1
     - c9dc402 + flow/cts.tcl, flow/global_route.tcl
     - clock tree
     - 0.063
     - 0.000
     - 0.027 (slow), 0.030 (fast)
     - not routed
     - not run
     - 576,213
     - cts_groute.rst
   * - C1
     - c9dc402 + flow/cts.tcl, flow/global_route.tcl
     - global route
     - -1.07
     - -5.15
     - -0.61 (slow), -0.89 (fast)
     - 0
     - not run
     - 576,213
     - cts_groute.rst
   * - S1
     - b04a0f5 (stitch stage, scratch folder)
     - detailed placement
     - -0.975
     - -14.61
     - -0.510 (ideal clocks)
     - not routed
     - not run
     - 667,590
     - flow.rst (Scan chains)
   * - C2
     - caa5d25 (scratch folder, no chains)
     - clock tree
     - 0.067
     - 0.000
     - 0.030 (slow), 0.028 (fast)
     - not routed
     - not run
     - 767,597
     - clock_balance.rst
   * - C2
     - caa5d25 (scratch folder, no chains)
     - global route, after repair
     - -0.292
     - -1.183
     - 0.063 (slow), -0.083 (fast)
     - 0
     - not run
     - 802,946
     - clock_balance.rst
   * - C2
     - caa5d25 (scratch folder, no chains)
     - detailed route
     - 0.482
     - 0.000
     - -0.094 (slow), -0.136 (fast)
     - 0
     - 0 router markers, 6 antenna nets left
     - 803,502
     - clock_balance.rst
   * - C2
     - caa5d25 with repair_design in the ECO
     - ECO, routed again
     - -1.424
     - -10.974
     - -0.144 (slow), -0.026 (fast)
     - 0
     - 117 antenna nets
     - not read
     - clock_balance.rst (ECO)
   * - F1
     - 1a39ec7
     - clock tree
     - 0.062
     - 0.000
     - 0.018 (slow), 0.030 (fast)
     - not routed
     - not run
     - 733,890
     - full_pass.rst
   * - F1
     - 1a39ec7
     - global route, after repair
     - -0.251
     - -0.415
     - -0.066 (slow), -0.346 (fast)
     - 0
     - not run
     - 770,953
     - full_pass.rst
   * - F1
     - 1a39ec7
     - detailed route
     - 0.294
     - 0.000
     - -0.099 (slow), -0.212 (fast)
     - 0
     - 0 router markers, 6 antenna nets left
     - 771,574
     - full_pass.rst
   * - F1
     - 8accd8a
     - ECO, final GDS
     - 0.286
     - 0.000
     - -0.123 (slow), -0.066 (fast)
     - 0
     - 0 router markers, 4 antenna nets; sign-off DRC in signoff_f1.txt
     - 774,153 (744,341 cells and 29,812 diodes, final report)
     - full_pass.rst, signoff_f1.txt

   * - F2
     - 0a1ad2c
     - ECO, final GDS (F1's routed database)
     - 0.286
     - 0.000
     - -0.123 (slow), -0.066 (fast)
     - 0
     - 0 router markers, 4 antenna nets; sign-off DRC clean
     - 774,154 (sign-off figure)
     - full_pass_f3.rst, signoff_f2.txt
   * - F3
     - f3 branch, c02fc5c
     - global route
     - -1.415 (scan_out)
     - -6.100
     - 0.113 (slow), -0.224 (fast)
     - 0
     - not run
     - see final
     - full_pass_f3.rst
   * - F3
     - f3 branch, c02fc5c
     - ECO, final GDS (scaled extraction)
     - -1.778 (scan_out; func paths met)
     - -54.2 (scan_out and test_mode reset paths)
     - 0.116 (slow), -0.059 (fast)
     - 0
     - 0 router markers, 1 antenna net; sign-off DRC not reported when recorded
     - 746,842 cells and 29,682 diodes (final report)
     - full_pass_f3.rst, signoff_f3.txt
   * - F4
     - 260298c (main)
     - ECO, final GDS (scaled extraction)
     - -0.872
     - -226.7 (mostly test_mode reset paths of the flow SDC)
     - 0.020 (slow), -0.022 (fast)
     - 0
     - 0 antenna nets; DRC not run
     - see signoff_f4.txt
     - full_pass_f3.rst, signoff_f4.txt
   * - F5
     - bd78d2f (main), from F4's placed database
     - global route, after repair
     - -1.116
     - -4.172
     - -0.293 (slow), -0.634 (fast)
     - 0
     - not run
     - 4,356,006 (design area with macros, 54%)
     - signoff_f5.txt
   * - F5
     - bd78d2f (main), from F4's placed database
     - ECO, final GDS (scaled extraction)
     - -1.193
     - -101.5
     - -0.364 (slow), -0.369 (fast)
     - 0
     - 0 router markers, 0 antenna nets; sign-off DRC in signoff_f5.txt
     - 749,529 cells and 29,655 diodes (final report)
     - signoff_f5.txt
   * - F6
     - bfae706, from F4's placed database
     - global route, stopped: the stage passed its 3,600 s limit in hold repair
     - -1.013 (before repair)
     - not reported
     - -0.539 (slow), -0.730 (fast), before repair
     - not reached
     - not run
     - not reported
     - this table; ADC test tap 4 delay buffers at the tree (offset -0.026 ns at slow), 8 more at global route (offset 0.472 to -0.309 ns at slow, target -0.35 ns)
   * - G1
     - 9362e3b (main), new RTL (ca9288f) from synthesis
     - clock tree, after repair
     - -0.235
     - -0.378
     - 0.030 (slow), -0.013 (fast)
     - not routed
     - not run
     - design area 4,324,622 with macros, 54%
     - clock_tree.rst; core_clk 3.018 to 3.310 ns at slow (skew 0.292 ns), 196 balance buffers
   * - G1
     - 9362e3b; global route script of 7fa0afa
     - global route, after repair (3,254 s)
     - -0.704
     - -2.208
     - -0.007 (slow), 0.014 (fast)
     - 0
     - not run
     - 4,365,402 (design area with macros, 54%)
     - run_time.rst; repair_design 2,409 s
   * - G1
     - as above
     - detailed route (2,289 s), extracted
     - -0.309
     - -2.639
     - -0.088 (slow), -0.064 (fast)
     - 0
     - 0 router markers
     - 4,365,947 (design area with macros, 54%)
     - this table
   * - G1
     - ECO script of e46f1e7 (efd226d restores it)
     - ECO, final GDS (scaled extraction)
     - -0.384
     - -0.483
     - 0.162 (slow), 0.025 (fast)
     - 0
     - 0 router markers; 1 antenna net left after two rounds (net3029, 286.79 against 200; the flow's check reported it, this row first said none)
     - see signoff_g1.txt
     - signoff_g1.txt; the ECO with kept clock routes failed twice (DRT-1010, then 20,392 markers)
   * - G2
     - c2277a2, from G1's stitched placement
     - global route, stopped after repair (about 2,900 s)
     - -1.717 (before repair)
     - not reported
     - -0.247 (slow), -0.195 (fast), before repair
     - not read
     - not run
     - not reported
     - run_time.rst; repair_design 1,952 s, hold repair 282 s
   * - G3
     - 9386cbf, in a clean clone whose build folder held G1's stages up to the stitched placement
     - clock tree, after repair (448 s)
     - -0.242
     - -0.388
     - 0.035 (slow), -0.013 (fast)
     - not routed
     - not run
     - 4,334,325 (design area with macros, 54%)
     - rx_test_tap.rst; 196 balance buffers; receive test tap 6 delay buffers (offset 0.504 to -0.008 ns at slow)
   * - G3
     - as above
     - global route, after repair (1,875 s)
     - -1.366 (test_mode to a reset pin, a flow-only bound); scan_out[6] -0.742
     - -46.154
     - -0.170 (slow), -0.362 (fast)
     - 0
     - not run
     - 4,369,552 (design area with macros, 54%)
     - run_time.rst; repair_design 877 s on 122 slew misses (G1 2,409 s); hold met before the second global route (+0.051 ns), -0.362 ns after it
   * - G3
     - as above
     - detailed route (3,073 s), extracted
     - -0.212
     - -2.547
     - -0.228 (slow), -0.289 (fast)
     - 0
     - 0 router markers
     - 4,370,592 (design area with macros, 54%)
     - clock_tree.rst; core_clk 2.891 to 3.986 ns at slow on the nominal extraction, clktree_row2_0_net 415 fF against 104 fF in G1
   * - G3
     - as above
     - ECO (4,123 s), final GDS (scaled extraction)
     - -0.439 (scan_out[6])
     - -7.699
     - 0.031 (slow), -0.165 (fast)
     - 0
     - 0 router markers, 0 antenna nets after four antenna rounds (128, 7, 3 and 1 nets before them)
     - 44,547 standard cells, 756,971 µm² (final report)
     - signoff_g3.txt; repair_design 15 s (42 buffers); hold met before the ECO's routing, -0.165 ns after it; hold_eco_trial.rst
   * - G4
     - 50eea09 (global route), c28f0bb (detailed route), in a clean clone whose build folder held G3's stages up to the clock tree
     - global route, after repair (434 s)
     - +0.021
     - 0.000
     - -0.017 (slow), +0.014 (fast)
     - 0
     - not run
     - 4,364,575 (design area with macros, 54%)
     - clock_layers.rst; clock nets on Metal3 to TopMetal2, signal nets reaching TopMetal1 and TopMetal2 with them; global route 13 s (G3 2 min 12 s); 135 repair cells (G3 287); before repair -0.433 ns setup (G3 -3.256)
   * - G4
     - as above
     - detailed route (2,198 s), extracted
     - +0.112
     - 0.000
     - -0.103 (slow), -0.065 (fast)
     - 0
     - 0 router markers; antenna rounds found 65, then 9 nets
     - 4,365,740 (design area with macros, 54%)
     - wire 3,093,324 um, 188,512 um on TopMetal1 and 3,789 um on TopMetal2; core_clk 2.758 to 3.472 ns at slow on the nominal extraction (``scripts/clock_tree_report.tcl`` with SPEF), row 0 taps early
   * - G4
     - dfc49dc (ECO)
     - ECO, stopped after 1,669 s (ODB-0373 in antenna repair)
     - -0.161 on the ECO's global route after its repair (-0.037 on the scaled extraction before it)
     - -1.668 (same estimate)
     - +0.013 (slow), +0.011 (fast), same estimate
     - 0
     - 0 router markers after seven passes; 133 antenna nets
     - not reported
     - eco_g4.rst; clock balance on the extraction 25 delay buffers (core_clk 2.868 to 3.568 ns at slow before it); repair on the ECO's own global route 100 cells
   * - G4
     - aea518f (ECO)
     - ECO, stopped by hand in the routing after antenna repair
     - as above
     - as above
     - as above
     - 0
     - one short on TopMetal1 from the sixth pass on (2,493, 398, 203, 19, 19, 1, 1)
     - not reported
     - eco_g4.rst; antenna nets 133, 8, 0; commit 174bfa7 caps the ECO's routing at seven passes
   * - G4b
     - c28f0bb's detailed route, finished by hand (``9_detail_route.odb`` copied to ``9_1_eco.odb``, ``make final FINAL_DEPENDS=``, flow at d0111b5)
     - final GDS without the ECO, release run
     - -0.037 (capture output scan_out[6]); setup met elsewhere
     - not read
     - -0.021 (slow), -0.091 (fast)
     - 0
     - 0 router markers; release DRC and LVS pass; 3 antenna nets
     - 44,410 standard cells, 755,050 µm² (final report)
     - signoff_g4b.txt; SIGNOFF FAIL on antenna, slack, clocks, electrical (26 passed, equiv and record among them); core_clk skew 0.714 ns, insertion 3.472 ns
   * - G4
     - 174bfa7 (ECO, routing capped)
     - ECO, stopped by hand in a later antenna round's routing
     - as for dfc49dc
     - as for dfc49dc
     - as for dfc49dc
     - 0
     - 1 short on TopMetal1 (net6200, net7574, 557 um on one track) after eight passes
     - not written
     - eco_g4.rst
   * - G5 attempts 1 to 3
     - not committed (kept wires)
     - ECO, stopped in routing
     - as G4
     - as G4
     - as G4
     - 0
     - DRT-1010 on 68 kept nets; then 319,144 violations on the kept wires in the first pass
     - not written
     - eco_g5.rst
   * - G5 attempt 4
     - not committed (guides kept, cap 8 passes, antenna rounds)
     - ECO done in 4,011 s
     - -0.582 (flow-only test_mode reset path)
     - not read
     - +0.063 (slow), +0.010 (fast), ECO's scaled extraction
     - 0
     - 41 router markers over swa3 and swb2 after three antenna rounds
     - not read
     - eco_g5.rst
   * - G5 attempt 5
     - not committed (174bfa7's ECO with diode-only antenna repair)
     - ECO, stopped by hand in the routing after the first antenna round
     - as G4
     - as G4
     - as G4
     - 0
     - 1 marker from the sixth pass on, as with jumpers in G4's third attempt
     - not written
     - eco_g5.rst
   * - G5 attempt 6
     - 6c8807f (cap 24 passes, antenna rounds)
     - ECO, stopped by hand in the third antenna round
     - as attempt 4
     - as attempt 4
     - as attempt 4
     - 0
     - 3 markers after the first antenna round (24 passes), 14 after the second, over swa3 and swb2
     - not written
     - eco_g5.rst
   * - G5 attempt 7
     - not committed (commands as 8fcbda4: no antenna repair)
     - ECO done in 1,615 s
     - -0.584 (flow-only test_mode reset path)
     - not read
     - +0.063 (slow), +0.010 (fast), ECO's scaled extraction
     - 0
     - 0 router markers; 25 antenna nets
     - not read
     - eco_g5.rst; core_clk skew 0.382 ns, insertion 3.564 ns on the ECO's extraction
   * - G5
     - 8fcbda4 (ECO on G4's detailed route, clean clone)
     - final GDS, make signoff, release run, hand-off views
     - +0.134 (setup met in every mode)
     - not read
     - -0.091 (fast, shift and capture), -0.009 (typ)
     - 0
     - 0 router markers; DRC (main rules) and LVS pass; 25 antenna nets
     - 44,531 standard cells, 756,926 µm² (final report)
     - signoff_g5.txt; release 1.0; SIGNOFF FAIL on antenna, slack, clocks (stale row), electrical (26 passed); core_clk skew 0.382 ns, insertion 3.564 ns
   * - G6 attempt A
     - 76ea0c7 with the latest-branch trim left out (not kept)
     - ECO, final, partial sign-off (slack, clocks, electrical, antenna, crossings)
     - +0.137 (sign-off)
     - not read
     - +0.005 (sign-off)
     - 0
     - 0 router markers; 23 antenna nets
     - not read
     - eco_g6.rst; core_clk skew 0.371 ns, insertion 3.559 ns
   * - G6 attempt B
     - 76ea0c7 (ECO on G4's detailed route, clean clone)
     - final GDS, make signoff
     - +0.176 (setup met in every mode)
     - not read
     - +0.015 (fast, shift and capture)
     - 0
     - 0 router markers; DRC and LVS pass; 22 antenna nets
     - 44,528 standard cells, 756,804 µm² (final report)
     - signoff_g6_attempt_b.txt; SIGNOFF OPEN (27 passed; open antenna, electrical); every own check passes; core_clk skew 0.387 ns, insertion 3.487 ns
   * - G6 attempt C
     - 8be048e (B with antenna diodes on the global routes' findings, clean clone)
     - ECO, final, partial sign-off
     - +0.030 (sign-off, capture scan_out[6])
     - not read
     - +0.016 (sign-off)
     - 0
     - 0 router markers; 14 antenna nets
     - not read
     - eco_g6.rst
   * - G6 attempt C'
     - 7e37f32 (C, comments changed; clean clone)
     - final GDS, hand-off views, make signoff stopped by hand after 68 minutes
     - as C
     - not read
     - as C
     - 0
     - 0 router markers; 14 antenna nets
     - 44,528 standard cells, 756,804 µm² (final report)
     - eco_g6.rst; core_clk insertion 3.505 ns (a diode on the trunk), skew 0.385 ns
   * - G6
     - a96deff (ECO on G4's detailed route, clean clone)
     - final GDS, make signoff, release run, hand-off views
     - +0.250 (setup met in every mode)
     - not read
     - +0.013 (fast, shift and capture)
     - 0
     - 0 router markers; DRC (main rules) and LVS pass; 18 antenna nets
     - 44,536 standard cells, 756,993 µm² (final report)
     - signoff_g6.txt; release 1.0; make signoff SIGNOFF OPEN (27 passed; open antenna, electrical on the bond pads); release run FAIL on antenna, electrical, record; every own check passes; core_clk skew 0.386 ns, insertion 3.478 ns

   * - X1
     - 9751c0d without the slew buffers (ECO on G4's detailed route, clean clone)
     - ECO, final, partial sign-off (antenna, slack, electrical, clocks, routing)
     - -0.062 (sign-off, func, capture and bist; 4 endpoints)
     - -0.204 (sign-off, func)
     - -0.008 (sign-off, fast, lanes accumulator to product)
     - 0
     - 0 router markers; 0 antenna nets (6 after routing, 0 after one round); routing passes
     - not read
     - antenna_g6.rst; 5,526 diodes before routing; 152 slew misses at slow
   * - X2
     - 9751c0d with the bond pads' pins off the pad nets (clean clone)
     - ECO stopped by hand after the slew buffers (35), superseded by X3
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - antenna_g6.rst
   * - X3
     - 26ed65b (X2 with repair after the diodes on placement estimates)
     - ECO stopped by hand in antenna round 2
     - -1.439 (flow, placement estimate, before repair)
     - not read
     - -0.022 (flow, placement estimate, before repair)
     - not read
     - 5 router markers on TopMetal1 and Metal5 over an SRAM; 29 antenna nets after routing, 2 after round 1
     - not read
     - antenna_g6.rst; repair_design put 887 buffers on 485 nets
   * - X4
     - 0973ae0 (repair on the routes; clean clone, common constraints of a31efbb)
     - ECO stopped by hand during routing: run G7 ran the same ECO on identical stages
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - antenna_g6.rst
   * - Bond pad trial
     - G6's final database with the bond pads' pins off the pad nets (script outside the flow)
     - sign-off's structure, electrical, lvs and drc checks
     - not run
     - not run
     - not run
     - not read
     - structure and DRC pass; LVS fails with 76 shorts (pad nets joined to unconnected bond pad pins); electrical no longer judges the bond pads, 2 internal pins over at slow (wire2571/A and _28803_/Y at 1.066 ns, as in G6)
     - as G6
     - bond_pads.rst and signoff/pending (electrical rows); the change was reverted
   * - G7 first attempt
     - 0973ae0 (clean checkout and empty build folder; stages up to the detailed route byte-identical to G4's)
     - ECO stopped by hand in its first antenna round
     - not read
     - not read
     - not read
     - 0
     - 25 router markers after the first routing, 28 after the repair on the routes, over one SRAM at x 1,761 to 1,777 um; 4 antenna nets after routing
     - not read
     - antenna_g6.rst
   * - G7
     - 253e43b (the same checkout and build folder; ECO of 0ac5fe1)
     - final GDS, make signoff, release run, hand-off views
     - +0.128 (setup met in every mode)
     - 0
     - +0.037 (fast, shift and capture)
     - 0
     - 0 router markers; DRC (main rules) and LVS pass; antenna passes (9, 3, 2, 0 nets over the ECO's rounds)
     - 44,576 standard cells, 757,982 µm², and 10,820 diodes, 58,895 µm² (final report)
     - signoff_g7.txt; release 1.1; make signoff SIGNOFF OPEN (28 passed; open electrical: 35 internal pins at slow, the bond pads); own check ``checks`` fails on core_clk insertion 3.535 ns (skew 0.395 ns)
   * - R3
     - 253e43b with a buffer beside each driver that the repair on the routes cannot size (ECO on G7's stages, not a clean checkout)
     - ECO, final, partial sign-off (antenna, slack, electrical, clocks, routing) and check-clock-tree
     - +0.130 (sign-off)
     - 0
     - +0.037 (sign-off)
     - 0
     - 0 router markers; antenna and routing pass (8, 3, 0 nets over the rounds)
     - not read
     - antenna_g6.rst; 4 internal pins over at slow (one net, 1.10 ns on the flow's extraction); core_clk insertion 3.535 ns
   * - R4
     - 5f28ec2 (R3 with the latest-branch trim at 3.40 ns; ECO on G7's stages, not a clean checkout)
     - ECO, final, partial sign-off (antenna, slack, electrical, clocks, routing) and check-clock-tree
     - +0.217 (sign-off)
     - 0
     - -0.008 (sign-off, fast, shift and capture, packet byte FIFO read pointer synchronizer; 2 endpoints)
     - 0
     - 0 router markers; antenna and routing pass (9, 1, 0 nets over the rounds); no internal slew miss
     - not read
     - antenna_g6.rst; core_clk insertion 3.373 ns, skew 0.365 ns on sign-off's parasitics
   * - R5
     - ca663a2 (R4 with delay cells ahead of the packet byte FIFO's five read pointer synchronizer first stages; ECO on G7's stages, not a clean checkout)
     - ECO, final, partial sign-off (antenna, slack, electrical, clocks, routing) and check-clock-tree
     - +0.214 (sign-off)
     - 0
     - +0.014 (sign-off)
     - 0
     - 0 router markers; antenna and routing pass (8, 1, 0 nets over the rounds)
     - not read
     - antenna_g6.rst; 7 internal pins over at slow on one net (u_core.u_cor.u_peak.corrected[1]_reg/Q, 1.022 ns; also in the flow's last report), fixed by the pass after the antenna rounds of commit ffd1dee; core_clk insertion 3.369 ns, skew 0.374 ns on sign-off's parasitics
   * - G8, first attempt
     - ca663a2 (clean checkout, empty build folder)
     - ECO, stopped by hand after 16 minutes to take the slew pass after the antenna rounds (trial R5's 7 pins)
     - not read
     -
     -
     - 0
     -
     - not read
     - stages up to the detailed route byte-identical to run G7's (synthesis netlist, placement, tree, global and detailed route)
   * - G8, second attempt
     - ffd1dee (same checkout and build folder, ECO run again)
     - final GDS, make signoff
     - +0.214 (flow, slow)
     - 0
     - +0.011 (flow, fast)
     - 0
     - sign-off routing fails: 16,804 Metal2, 2,029 Metal3 and 604 Metal4 minimum-area violations, 5 Metal2 spacing, 1 NS_Metal; DRC 3 M2.a and 3 M2.b; LVS and antenna pass
     - not read
     - make signoff SIGNOFF FAIL (26 passed; failed routing, drc; open electrical: the bond pads alone); every own check passes, core_clk insertion 3.369 ns, skew 0.374 ns. The slew pass sized its one net (pass 0: 7 pins, one driver to ``sg13g2_sdfrbpq_2``; pass 1: none) and the stage ended on that last extraction, which rewrites the wires in the database (net ``_00006_``: 20 entries on trial R5's final database, 4 after an extraction, 4 in this run's final database); commit 0a034b1 routes once more after it
   * - G8
     - 0a034b1 (same checkout and build folder, ECO run again)
     - final GDS, make signoff, hand-off views
     - +0.214 (setup met in every mode)
     - 0
     - +0.014 (fast, func and bist)
     - 0
     - 0 router markers; routing, DRC (main rules) and LVS pass; antenna passes (8, 1, 0 nets over the ECO's rounds, then 1 and 0 after the slew pass)
     - 816,935 µm² (sign-off ``cell_area_um2``)
     - signoff_g8.txt; release 1.2; make signoff SIGNOFF OPEN (28 passed; open electrical: the bond pads alone, ``tool:`` rows); every own check passes; core_clk insertion 3.369 ns, skew 0.374 ns; release run (commit ad03c30, after the record figures) SIGNOFF FAIL on electrical alone (29 passed, record passes)
   * - Bond pad trial 2
     - G8's final database with the bond pads removed from it as physical-only cells, G8's GDS (script outside the flow)
     - sign-off's structure, placement, antenna, routing, electrical, lvs and drc checks
     - not run
     - not run
     - not run
     - not read
     - structure, placement, antenna, routing and electrical (37 of 37) pass; DRC fails with 1,103 markers of the kit's Pad.fR rules where each bond pad meets its I/O cell, which G8's DRC read and did not count while the bond pad was a cell of the database; LVS passes (25 of 25)
     - as G8
     - bond_pads.rst; not kept
   * - G8 ECO again
     - ad03c30 with trial 2's change in the final stage (not kept), in a clone whose build folder was a copy of G8's
     - ECO and final stage, stopped by hand at sign-off when trial 2's DRC failed
     - as G8
     - as G8
     - as G8
     - 0
     - ECO database and final DEF byte-identical to G8's (the ECO script of commit 208fb8f; 4,918 s beside other runs)
     - as G8
     - signoff_g8.txt (notes)
   * - CC1
     - 9632665 with the first stage's later steps (script run by hand)
     - clip count ECO: edit, repair and detailed route on G8's final database, stopped in the route
     - -2.13 (global route, before the register file's change to the first index)
     - 
     - not read
     - 0
     - 5,064, 3,916, 3,662, 2,778 router markers in four passes (about 9 minutes each)
     - not read
     - eco_clip_count.rst; rows around the new logic at 90% to 130% of their sites in 20 µm bins
   * - CC2
     - as CC1, new cells with two free sites on each side (make)
     - ECO first stage, stopped in the route
     - not read
     - 
     - not read
     - 0
     - 4,639 and 3,624 router markers in two passes
     - not read
     - eco_clip_count.rst; the released wires over the new cells blocked their pins
   * - CC3
     - as CC2, wires of 2,511 nets crossing new cells removed before routing (make)
     - ECO first stage done; closure stopped in repair_design (RSZ-3006)
     - -2.027 (extracted, slow)
     - -26.3
     - +0.019 (extracted, fast)
     - 0
     - 5,335 router markers in the first pass, 1 at the 47th
     - not read
     - eco_clip_count.rst; the path through the index increment and the first-index compare into clipped_windows_q
   * - CC4
     - de32214 (make; RTL with the registered window end), closure at 8858d63 and after it
     - ECO first stage done; closure stopped three times (ODB-0373 in repair_timing; DRT-1010 twice, the last on released nets whose wires the first stage's saved extraction had rewritten)
     - -1.200 (extracted, slow, response_data_q[5] through a single-drive nand4 on a long net)
     - -1.7
     - +0.016 (extracted, fast)
     - 0
     - 5,331 router markers in the first pass, 0 at the 24th
     - not read
     - eco_clip_count.rst; 813 cells added by the first stage, 297 removed; chains 645 to 665; not signed off
   * - CC5, first closure
     - 1c5284b (make; first stage again from the cone finder, CC4's figures)
     - ECO closure, stopped by hand in the route
     - -1.200 (first stage, extracted, slow)
     - -1.7
     - +0.016 (first stage, extracted, fast)
     - 0
     - 8,402, 3,794, 3,405 and 2,644 router markers in four passes
     - not read
     - eco_clip_count.rst; the wires of nets crossing the closure's cells were left in place
   * - CC5, second closure
     - eb42e4e (make)
     - ECO closure and finishing stages done
     - -2.295 (extracted, slow)
     - -5.4
     - +0.017 (extracted, fast)
     - 0
     - 0 router markers at the 35th pass; antenna 46, 1, 1, 0 nets
     - not read
     - eco_clip_count.rst; 299 first-stage cells moved by up to 137 µm, 599 pins over the slew limit; equiv and frozen pass (``--only``), cells_added 898
   * - CC5, third closure
     - 85d02bd with aa255d9's fanout-line parse (make)
     - ECO closure and finishing stages done; make clip-signoff run
     - -0.201 (extracted, slow; sign-off -0.20071)
     - -0.36
     - +0.018 (extracted, fast)
     - 0
     - 0 router markers; antenna 46, 2, 1, 1, 0 nets; 12 slew buffers routed with none
     - not read
     - eco_clip_count.rst, signoff_clip_count.txt; not signed off
   * - G9a
     - 56ccfc6 (make final RESULT_DIR=build/pilot, empty build folder)
     - detailed route, stopped by hand in its antenna rounds
     - -0.489 (global route after repair, ``scan_out[6]``)
     - -1.231
     - +0.004 (global route, fast)
     - 0
     - 0 router markers; 90 antenna nets after the first routing
     - 33,144 synthesized cells
     - release_1_3.rst; the clip count in ``rtl/`` without the mends
   * - G9
     - 990c419 (make final, empty build folder), make signoff at 136b0b6
     - final GDS, make signoff
     - +0.026 (flow, after the ECO)
     - 0.000
     - +0.034 (flow, fast)
     - 0
     - 0 router markers; antenna 10, 2, 1, 1 nets over the ECO's rounds, one left on a clock net; DRC (main rules) and LVS pass
     - 773,526 µm² of standard cells and 60,654 µm² of diodes (final report)
     - release_1_3.rst, signoff_g9.txt; release 1.3; make signoff SIGNOFF FAIL (25 passed; failed antenna, slack, clocks, electrical); register spread 0.432 ns
   * - G9 fix stage
     - 15f3f47 (stage 9_2_eco_fix on a copy of G9's build folder, build/fix)
     - final GDS, signoff run with ``-D results=build/fix``, own checks on that folder
     - +0.026 (sign-off, capture, ``scan_out[6]``)
     - 0.000
     - +0.035 (sign-off, fast, func and bist)
     - 0
     - 0 router markers, 0 antenna nets (15 nets routed again); DRC (main rules) and LVS pass
     - 834,250 µm² of cells (``check-floorplan-final``)
     - release_1_3.rst; SIGNOFF FAIL on clocks alone (port skew in capture), electrical open on the bond pads; register spread 0.453 ns
   * - G9 fix stage, clock steps
     - 7c7d6b4 (stage 9_2_eco_fix and the final stage by hand on a copy of G9's ECO database, build/fix3)
     - final database, signoff run ``--only clocks,slack`` and the clock tree check on that folder
     - +0.026 (sign-off, capture, ``scan_out[6]``)
     - 0.000
     - +0.018 (sign-off, fast, correlator peak registers)
     - 0
     - 0 router markers, 0 antenna nets (20 nets routed again)
     - not read
     - release_1_4.rst; port skew in capture 0.325 ns (was 0.703), register spread 0.361 ns (was 0.453)
   * - G10, first sign-off
     - 1e14c39 (make eco, empty build folder), make signoff at 7c7d6b4
     - final GDS, make signoff stopped by hand during DRC
     - -0.107 (sign-off, capture output ``scan_out[7]``)
     - -0.107
     - +0.030 (flow, fast)
     - 0
     - 0 router markers; antenna 14, 0 nets over the ECO's rounds; LVS passes, DRC not finished
     - 33,596 synthesized cells
     - release_1_4.rst; electrical fanout 9 on clkbuf_host_tx_1; core_clk insertion 3.700 ns (own check)
   * - G10 fix stage trials
     - 79e6c9a and a first form of it (stage 9_2_eco_fix and the final stage by hand on a copy of G10's ECO database)
     - final database, signoff run ``--only electrical,slack,clocks,antenna``
     - +0.087 (sign-off)
     - 0.000
     - +0.030 (sign-off)
     - 0
     - 0 router markers, 0 antenna nets (21 nets routed again)
     - not read
     - release_1_4.rst; the first form read 198.73 ps of clock pin slew at typ on the moved host link register; the second passed
   * - G10
     - 1e14c39 (make eco, empty build folder), make signoff at 79e6c9a
     - final GDS, make signoff
     - +0.087 (sign-off, capture, ``scan_out[6]``)
     - 0.000
     - +0.030 (sign-off, fast)
     - 0
     - 0 router markers; antenna 14, 0 nets over the ECO's rounds; DRC (main rules) and LVS pass
     - 775,230 µm² of standard cells and 59,282 µm² of diodes (final report)
     - release_1_4.rst, signoff_g10.txt; release 1.4; make signoff SIGNOFF OPEN (28 passed; electrical open on the bond pads); core_clk insertion 3.699 ns (own check)
   * - G11, first start
     - bfd579c (make eco, empty build folder)
     - ECO, stopped by hand
     - not read
     - not read
     - not read
     - 0
     - 0 router markers after the detailed route
     - not read
     - release_1_5.rst; stopped because CI's chain check failed on this RTL (group 3's chains 683 flops, 5.42% apart)
   * - G11
     - 99c14b8 (make eco, empty build folder)
     - detailed route, stopped by the stage's two-hour limit in its second antenna round
     - -0.371 (flow, global route, slow)
     - -1.083
     - -0.001 (flow, global route, slow)
     - 0
     - first route 0 markers after 41 iterations; antenna 84 then 21 nets; the second round's route stopped at 977 markers
     - 33,692 synthesized cells
     - release_1_5.rst; release 1.5 not laid out; chains 646 to 678 flops, 4.72% apart
   * - G12
     - 3b512b0 (global and detailed route on G11's tree), make signoff at 72ec473, 15c5cce and 2a90f72
     - final GDS; no make signoff finished
     - -0.639 (flow, global route, slow); sign-off slack passed (78 of 78)
     - -1.975 (flow, global route)
     - +0.016 (flow, global route, fast)
     - 0
     - first route 0 markers after 4 iterations; antenna 68 then 7 nets; sign-off antenna failed once on ``clkbuf_host_tx_0_net`` (444.82)
     - 33,692 synthesized cells
     - release_1_5.rst; 5 internal pins of net7563 over 1.0 ns at slow; the core ring's TopMetal2 rails 4 um apart (TM2.bR)
   * - G13
     - eead7fd (make final, empty build folder; ECO and after at bfd093f), make signoff at 4dc7fe8
     - final GDS; make signoff cut off by the end of the working session while DRC ran
     - +0.094 (sign-off, slow, func, capture and bist, ``u_core.u_seq.sweep_count_q[15]_reg``)
     - 0.000
     - +0.011 (sign-off, fast, func and bist, ``u_core.u_swb2.u_macro``)
     - 0
     - first route 0 markers after 7 iterations; antenna 72 then 7 nets; ECO's first start stopped on an overflow of 1 (GRT-0116)
     - 33,692 synthesized cells
     - release_1_5.rst; build folder lost with the machine before the command's last line
   * - G14
     - 4dc7fe8 (make signoff from an empty build folder; flow files as at bfd093f)
     - final GDS, make signoff
     - +0.094 (sign-off, slow, func, capture and bist, ``u_core.u_seq.sweep_count_q[15]_reg``)
     - 0.000
     - +0.011 (sign-off, fast, func and bist, ``u_core.u_swb2.u_macro``)
     - 0
     - as G13, to the marker; sign-off DRC (main rules) and LVS pass
     - 33,692 synthesized cells
     - release_1_5.rst, signoff_g14.txt; release 1.5; SIGNOFF OPEN on the bond pads alone; core_clk insertion 3.332 ns (own check)

Synthesis counts for the correlator width are in lanes.rst.
