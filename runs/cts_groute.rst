Clock tree and global route of the full chip
============================================

C1: first tree and global route
-------------------------------

C1 ran ``make global_route`` (stages ``cts`` and ``global_route`` of
``flow/flow.mk``) on P3's placed database, at commit c9dc402 with the two new
scripts ``flow/cts.tcl`` and ``flow/global_route.tcl`` not yet committed.
Both corners were loaded in each stage. The clock tree stage took 70 s and the
global route stage 76 s, on four threads.

The tree builder reported, before our own branches were cut in:

::

   Total number of Clock Roots: 16.
   Total number of Buffers Inserted: 1110.
   Total number of Sinks: 5283.
   Cells used:
     sg13g2_buf_16: 1121

Before repair the slack with the tree was -2.128 ns (setup) and -3.784 ns
(hold), forwarded outputs included. ``repair_design`` mended 38 slew violations (33 buffers), setup repair
resized 7 cells for 16 endpoints, and hold repair found 1,397 endpoints and
``Inserted 603 hold buffers`` (RSZ-0032). The new cells of the hold step are
607 cells and 9,970 µm², 1.7% of the cell area against the plan's 10%.
``check_placement`` was clean.

Figures from ``reports/7_cts.txt`` (C1, placement parasitics, clock wires
estimated on Metal3 to Metal5). Insertion is the mean of early and late
arrival from the clock port:

.. list-table::
   :header-rows: 1

   * - Sinks
     - Corner
     - Insertion (ns)
     - Skew (ns)
   * - core_clk registers (4,788)
     - slow
     - 1.20 to 4.04
     - 2.84
   * - core_clk SRAM clock pins (15)
     - slow
     - 2.12 to 2.77
     - 0.66
   * - core_clk registers
     - fast
     - 0.59 to 2.04
     - 1.45
   * - core_clk SRAM clock pins
     - fast
     - 1.05 to 1.34
     - 0.30
   * - ADC capture registers (24)
     - slow
     - 0.903 to 0.989
     - 0.085
   * - ADC capture registers
     - fast
     - 0.365 to 0.455
     - 0.090
   * - all adc_clk registers (235)
     - slow
     - 0.90 to 1.91
     - 1.01
   * - host_rx_clk registers (219)
     - slow
     - 1.94 to 2.05
     - 0.11

The capture registers meet the 1.0 ns limit at slow with 11 ps to spare, and
the 0.85 ns at fast easily. core_clk misses its targets: skew is 2.84 ns
against 0.6, and the latest register is at 4.04 ns against 3.5. The 47
ungated registers of ``u_clkrst`` (test clock controller, reset synchronizers,
pulse counter) sit at 1.2 to 1.4 ns, and the trees under the group gates spread
by 1.0 to 1.6 ns each. The correlator's lane and peak trees, behind a second
gate, are the latest. In trial runs before C1 (tree only, no repair), taking
the correlator gates' clock from the group gate's own net in place of a leaf
of the group tree brought the latest register from 5.64 to 5.16 ns, estimating
clock wires on Metal3 to Metal5 (where they are routed) read 4.47, and 200 µm
between tree buffers in place of 100 gave 4.04.

Setup and hold per corner (forwarded outputs excluded, see below):

.. list-table::
   :header-rows: 1

   * - Stage
     - Corner
     - Setup WNS / TNS (ns)
     - Hold WNS / TNS (ns)
   * - after the tree and repair
     - slow
     - 0.063 / 0.000
     - 0.027 / 0.000
   * - after the tree and repair
     - fast
     - 2.262 / 0.000
     - 0.030 / 0.000
   * - global route
     - slow
     - -1.074 / -5.145
     - -0.610 / -27.188
   * - global route
     - fast
     - 2.158 / 0.000
     - -0.890 / -107.573

Global route (``reports/8_global_route_log.txt``) left no overflow:

::

   Metal2          573791         95590           16.66%             0 /  0 /  0
   Metal3         1027000        143462           13.97%             0 /  0 /  0
   Metal4         1409150         82351            5.84%             0 /  0 /  0
   Metal5         1746311         89730            5.14%             0 /  0 /  0
   Total          4756252        411133            8.64%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3761280 um

With global-route parasitics the worst setup path is
``u_core.u_pkt.u_registers.shift_gain[4]_reg`` to
``u_core.u_fus.product_q[31]_reg`` (-1.074 ns), and the worst hold paths end in
the lanes' window registers, from the datapath reset synchronizer (removal,
-0.890 ns) and from a neighbouring window register (-0.757 ns). Routed clock
wires move the unbalanced trees apart further than the estimate showed. No
repair runs at global route yet.

The forwarded outputs were left out of repair, because with both corners
loaded the generated clock host_tx_clk takes the slow latency against fast
data. Each of the nine data outputs has four ``sg13g2_dlygate4sd3_1`` ahead of
its pad, a count set from one-corner timing in trial runs (two left -0.35 ns of
hold at fast, five 0.38 ns). On C1's tree database, timed in a session with
one corner loaded, the worst output has 3.228 ns setup and 1.068 ns hold at
slow, and 4.599 ns setup and 0.133 ns hold at fast. The same check on the
global-route database, with global routing run again in that session without
the stage's layer adjustments, gave 3.529 and 0.733 ns at slow, 4.991 and
-0.278 ns at fast.

Cell area is 576,213 µm²: P3's 509,608 µm² plus the 66,605 µm² by which
``report_design_area`` grew (4,349,552 µm², 54% utilization).

Not done or not checked in C1:

- core_clk skew and insertion targets (missed, above), and hold at global
  route at both corners.
- 122 slew and 21 capacitance violations remain after the tree (357 and 28 at
  global route). Most are at pads, as in P3; 35 are SRAM inputs over their
  0.38 ns limit, among them ``u_core.u_outbuf.u_macro/A_CLK`` and
  ``A_BIST_CLK`` at 0.52 ns.
- Forwarded outputs: judged only by the one-corner checks above, which are
  not part of the flow's reports.
- No antenna cells at the SRAM edges, no detailed routing, no DRC, no
  extraction.
- Timing in the shift, capture and bist modes.
