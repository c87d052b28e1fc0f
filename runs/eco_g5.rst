Run G5's ECO: guides kept, every wire routed again, no antenna repair
======================================================================

Run G5 is the ECO on run G4's detailed route (``9_detail_route.odb`` of commit c28f0bb, the
database that run G4b finished without an ECO), then the final stage and sign-off. Every attempt
below started from that database with the stages before it kept by their content hashes, and
every one read the same figures before its edits (``reports/9_1_eco.txt``, scaled extraction):

.. code-block:: text

   routed slow max: worst slack -0.037 ns
   routed slow min: worst slack -0.043 ns
   routed fast min: worst slack -0.061 ns
   clock balance on the extraction: 25 delay buffers      (core_clk 2.868 to 3.568 ns at slow)
   forwarded clock leaves: 2 loads moved to the nearer leaf
   scan output buffers: 2                                  (scan_chain6_out, scan_chain0_out)
   eco cells: 128

The forwarded-clock leaves and the scan output buffers are new in commit 6c8807f; the attempts
before it read 124 ECO cells.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - Attempt
     - Flow
     - Outcome
   * - 1
     - global route incremental around the edits, every untouched wire kept (not committed)
     - the router stopped before routing with DRT-1010 (a non-orthogonal wire) on 68 nets that the
       ECO had not touched, such as net3605 (Metal3) and net1497 (Metal2), each with a path that
       starts or ends on an extended point at a pin
   * - 2
     - as 1, the 68 nets' wires destroyed on the error and the router called again in the same
       session (not committed)
     - the same 68 nets named again: the router seems to keep the design that it read first
   * - 3
     - as 1, with every wire that holds an extended point destroyed before routing, 3,475 of
       45,015 (not committed)
     - first pass 319,144 violations on the wires kept (99,171 Metal2 minimum area, 109,274 Metal3
       shorts), where the detailed route stage had left none; stopped by hand in the third pass
   * - 4
     - every signal wire destroyed, guides kept, routing capped at 8 passes, diode-only antenna
       repair in one iteration a round, up to four rounds (not committed; commands as 6c8807f but
       for the cap)
     - routing 12,998, 2,136, 1,805, 74, 0 markers; antenna rounds: 25 nets (66 diodes), routing
       to 16 markers; 6 nets (9 diodes), routing to 40; then to 41. Stage done in 4,011 s with 41
       markers and no net over the antenna ratio: shorts of seven nets (net5551, net5391,
       net5397, net6394, net7505, net6224, net4957) between themselves on TopMetal1 and against
       VDD and VSS on Metal4, all over the SRAMs swa3 and swb2 in the column x = 1,044 to 1,101
       um. After the ECO (scaled extraction): hold met at slow (+0.063 ns) and fast (+0.010
       ns); slow max -0.582 ns on test_mode's reset bypass into
       ``u_core.u_cor.u_peak.u_divider.divisor[18]_reg/RESET_B``, a path that only the flow's SDC
       times (test_mode is static in every sign-off mode)
   * - 5
     - run G4's ECO design (every net routed globally again, commit 174bfa7) with diode-only
       antenna repair in one iteration (not committed)
     - routing after the first antenna round 2,496, 406, 202, 19, 19, 1, 1, 1 markers, as run G4's
       third attempt with three iterations and 10 jumpers had gone (2,493, 398, 203, 19, 19, 1, 1,
       1): the jumpers were not the cause of that short. Stopped by hand
   * - 6
     - commit 6c8807f: as 4 with the routing capped at 24 passes
     - routing after the first antenna round: 1,027, 247, 167, 62, 61, 61, 16, 16, 13, 13, 13,
       11 (nine passes), 7, 3, 3 markers in 24 passes; after the second round (its diodes on the
       nets still over the ratio): 303, 378, 240, 140, 69, 69, 22, 22, 19, 19, 19, 16, 16, then 14
       for ten passes. Stopped by hand in the third round; the 14 markers were shorts of the same
       nets (net5551, net4957, net6224, net5391) on TopMetal1 and against VSS on Metal4
   * - 7
     - as 4 with no antenna repair (not committed; commands as 8fcbda4)
     - stage done in 1,615 s: no router marker, 25 nets over the antenna ratio; after the ECO hold
       met at slow (+0.063 ns) and fast (+0.010 ns), slow max -0.584 ns on the same flow-only path
       as 4. ``scripts/check_clock_tree.py`` on its own scaled extraction: core_clk skew 0.382 ns
       over 4,799 sinks (limit 0.6), register spread 0.382 ns (0.4), latest insertion 3.564 ns
       (3.5); forwarded-clock leaf pins 0.12 to 0.13 ns at slow (0.29 to 0.31 ns before)
   * - G5
     - commit 8fcbda4 in a clean clone, then ``make final`` and sign-off
     - see ``runs/signoff_g5.txt``

Cause of the routing markers after antenna repair
--------------------------------------------------

The seven nets that the rounds could not route clean join cells in the channel above swb2 to
cells in the channels below swa3 and above swa0, all at nearly the same x. Three of them (net5551,
net7505, net4957) run from one ``wire`` buffer to the macro pin buffers of swa0, swa3 and swb2,
which stand at the same x in each channel, since the three macros are alike; the other four feed
gates beside those buffers. Their guides cross
swa3 and swb2 on TopMetal1, the only upright layer over a macro, in one or two global-route cells
(7.2 um) of one column, beside the VSS stripe at x = 1,072.56 to 1,075.76 um. Once the antenna
rounds had moved them, the router dropped to Metal4 over the macros to pass each other, where the
macros' own supplies are. This column is a consequence of commit c297846, which lets signal nets
route up to TopMetal2 (``runs/clock_layers.rst``); before it they went round the macros in the
column gaps. Not tried in this session: keeping signal nets off TopMetal1 over the macros, or
driving each channel's macro pin buffers from a buffer in that channel.
