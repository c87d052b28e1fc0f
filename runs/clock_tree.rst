core_clk distribution
=====================

Run F5 ended with 1.127 ns of core_clk skew over registers and SRAM clock pins
against 0.6 ns, a latest insertion of 4.249 ns against 3.5 ns and a register
spread of 1.127 ns against 0.4 ns (``check-clock-tree`` on the final
database). Sign-off's clocks check read 1.234 ns of capture-mode port skew
against 0.5 ns, and its slack check -0.453 ns of hold into the ADC overflow
synchronizer in shift and capture.

Cause
-----

Each group gate stood at the core's centre and drove a tree that spanned the
whole core, because the tree builder formed its groups by unit. The
correlator's unit gates added levels below that tree, and the ADC test input
and the SRAM pins were tuned afterwards with delay buffers. At the tree stage
F5 read 2.964 to 3.415 ns at slow (skew 0.450 ns). Routing then took its
branches round the macros and moved them apart, and the global route's
balance and the tap tuning added delay on top, which is how the final
database reached 1.13 ns and 4.25 ns.

Fix
---

``flow/clock_distribution.tcl`` builds the distribution by query before the
tree builder runs: a trunk from the pad's input buffer down the column gap to
channel 2, three branches of one length and stage count to the three
channels, an H of four taps in each channel, and at each tap a clone of every
clock gate with sinks in the tap's region. The tree builder gets only the
local roots below the clones and the two mux outputs. The plan's clock
section gives the structure and its delay budget, and the design review's
K cases record an independent reading of it.

Trials
------

All on run G1's placement (commit ca9288f's netlist), at slow with placement
parasitics, before balance unless said otherwise. The trials ran the tree
stage's script up to the balance in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Taps
     - Sinks
     - Latest sinks
   * - T1
     - first version: stages of up to 600 µm, sg13g2_buf_16 at each clone
     - 1.86 to 1.91 ns
     - 2.26 to 4.36 ns
     - forwarded clock leaves 4.08 to 4.36 ns, hung on the tap's gate cell; correlator peak and spill gates 3.3 to 3.5 ns
   * - T2
     - stages of up to 800 µm (trunk 2, branches 3, H 2 stages), forwarded leaves on the clone's root buffer
     - 1.73 to 1.78 ns
     - 2.13 to 3.40 ns
     - peak gate 3.40 ns: the unit clone took 0.45 ns driving the sg13g2_buf_16
   * - T3
     - sg13g2_buf_4 as each clone's local root
     - 1.73 to 1.78 ns
     - 2.17 to 3.61 ns
     - forwarded leaves' first buffer stood by the pads, 350 µm from its root (3.61 ns)
   * - G1 tree
     - that buffer beside the root; balance window 0.3 ns
     - 1.73 to 1.78 ns
     - 2.17 to 3.33 ns before balance; 3.035 to 3.328 ns after
     - ungated registers 2.17 ns before balance, 3.13 ns after 10 delay buffers

The per-root breakdown of the G1 tree after balance and before repair is in
``runs/clock_tree_g1.txt`` (44 local roots, both corners, and the arrival at
each node of the top tree). Its summary lines:

.. code-block:: text

   slow: all 4799 sinks, 3.035 to 3.328 ns, mean 3.179 ns
   fast: all 4799 sinks, 1.440 to 1.637 ns, mean 1.512 ns

and from the tree stage's report (``reports/7_cts.txt``, after repair):

.. code-block:: text

   core_clk slow register *: 4784 sinks, insertion 3.018 to 3.310 ns, skew 0.292 ns
   core_clk slow macro *: 15 sinks, insertion 3.053 to 3.116 ns, skew 0.064 ns
   core_clk fast register *: 4784 sinks, insertion 1.427 to 1.629 ns, skew 0.202 ns
   adc_clk slow register u_core.u_afe.capture_q*: 24 sinks, insertion 0.944 to 1.031 ns, skew 0.087 ns
   adc_clk fast register u_core.u_afe.capture_q*: 24 sinks, insertion 0.386 to 0.477 ns, skew 0.091 ns

.. list-table::
   :header-rows: 1

   * - Figure at the tree stage, slow
     - F5 (old tree)
     - G1
   * - registers
     - 2.964 to 3.415 ns
     - 3.018 to 3.310 ns
   * - SRAM clock pins
     - 2.965 to 3.314 ns
     - 3.053 to 3.116 ns
   * - skew over both
     - 0.451 ns
     - 0.292 ns
   * - delay buffers of the balance
     - not recorded
     - 196

The ADC test input's clone came 0.354 ns before the core_clk mean by
construction. The tuning then put in one buffer, measured a step of 0.045 ns
and put in six more at once, which left the ADC registers 0.253 ns late. The
tuning now puts in half its estimate before going one at a time (commit
7fa0afa, after G1's tree).

Routed result
-------------

On G1's final database, with sign-off's extracted parasitics
(``check-clock-tree``, ``runs/signoff_g1.txt``):

.. code-block:: text

   core_clk registers: 4784 sinks, insertion 3.074 to 3.753 ns
   core_clk SRAM clock pins: 15 pins on 14 macros, insertion 3.158 to 3.545 ns
   latest registers: u_core.u_ref1.read_data[5]_reg/CLK 3.721, u_core.u_pkt.host_tx_data[4]_reg/CLK 3.741, u_core.u_pkt.host_tx_data[0]_reg/CLK 3.753
   FAIL core_clk skew            0.679 ns over 4799 sinks (limit 0.6 ns)
   FAIL core_clk insertion       3.753 ns latest (limit 3.5 ns)
   FAIL register spread          0.679 ns (limit 0.4 ns)
   PASS SRAM clock early         earliest SRAM pin 0.085 ns after the earliest register (limit 0.2 ns ahead)
   PASS adc_clk insertion slow   0.872 to 0.904 ns over the capture registers, latest capture_q[7] (limit 1.00 ns)
   PASS adc_clk insertion fast   0.356 to 0.387 ns over the capture registers, latest capture_q[7] (limit 0.85 ns)

.. list-table::
   :header-rows: 1

   * - Routed, slow
     - F5 (old tree)
     - G1
   * - skew over registers and SRAM pins
     - 1.127 ns
     - 0.679 ns
   * - latest insertion
     - 4.249 ns
     - 3.753 ns
   * - register spread
     - 1.127 ns
     - 0.679 ns
   * - capture-mode port skew (sign-off)
     - 1.234 ns
     - 0.828 ns

This is the first of the attempts that the three-attempts rule counts for
these targets. Routing added 0.39 ns of spread and 0.44 ns of insertion to
the tree stage's figures, and the global route stage's balance, on the
routed estimate, read 3.42 to 3.73 ns. The latest sinks are the forwarded
clock's registers, on their own leaves under ``clkbuf_host_tx``, and SRAM
read data registers. The capture port skew comes from the receive
registers, whose test input has no trim (0.83 ns early). Not yet tried: a
non-default rule on the trunk and branches, the receive tap's trim, and the
forwarded leaves taken earlier in the tree.

Run G3: a top-tree branch detoured
----------------------------------

Run G3 (commit 9386cbf) kept the clock distribution of G1 and added the
receive tap's trim. Its tree stage read the same figures as G1's (3.018 to
3.310 ns at slow, skew 0.292 ns). After detailed routing,
``scripts/clock_tree_report.tcl`` (with the routed database and its nominal
SPEF in place of the placement estimate, run by hand) read:

.. code-block:: text

   slow: all 4799 sinks, 2.891 to 3.986 ns, mean 3.531 ns
   fast: all 4799 sinks, 1.423 to 2.053 ns, mean 1.703 ns
   node clktree_row0_0  slow 1.041 ns    node clktree_row0_1  slow 1.463 ns
   node clktree_row1_0  slow 1.061 ns    node clktree_row1_1  slow 1.172 ns
   node clktree_row2_0  slow 1.093 ns    node clktree_row2_1  slow 1.691 ns

The stage from ``clktree_row2_0`` to ``clktree_row2_1``, a straight 548 um
run up the column gap, took 0.60 ns. Its net's routed wire, summed from the
database by layer, was 2,302 um (Metal3 864, Metal4 652, Metal5 786 um), and
its SPEF capacitance 415 fF; in G1 the same net had 104 fF after detailed
routing and 132 fF after the ECO, and run G3's twin branch in row 0 had
565 um of wire. The global route stage already showed it: its hold was met
(+0.051 ns) on the estimate before its second global route and -0.362 ns at
fast after it, on a path whose capture clock passed ``clktree_row2_1`` at
0.529 ns at fast.

So the top tree's routes are not held: the router may detour any of its nets
round local congestion in the column gaps, and the branches' balance, made
on the global route's estimate, then no longer holds. The ECO routes every
net again, so the final figures can differ from these.

Run G4: top tree and signals up to TopMetal2 (third attempt)
------------------------------------------------------------

Run G4 kept G3's tree database and opened TopMetal1 and TopMetal2 to clock
nets from global route on (``runs/clock_layers.rst``). After detailed routing,
``scripts/clock_tree_report.tcl`` with ``SPEF`` set to the stage's nominal
extraction read:

.. code-block:: text

   slow: all 4799 sinks, 2.758 to 3.472 ns, mean 3.244 ns
   fast: all 4799 sinks, 1.251 to 1.607 ns, mean 1.497 ns
   node clktree_row2_0  slow 0.957 ns    node clktree_row2_1  slow 1.124 ns
   taps: clktree_tap*_*_0 from 1.588 to 1.911 ns at slow

The column-gap branch now takes 0.17 ns (G3 0.60 ns). The taps lie within
0.32 ns of each other; the spread below them comes from the local trees, the
registers under the row 0 taps (local roots' means 2.83 to 3.04 ns) 0.3 to
0.4 ns before those of the middle channel (3.12 to 3.45 ns), where the global route's estimate
after its balance had read 3.217 to 3.514 ns over all sinks.

Run G4b, that detailed route finished without the ECO, gave in
``check-clock-tree`` (nominal extraction, ``runs/signoff_g4b.txt``): skew
0.714 ns against 0.6 ns, register spread 0.714 ns against 0.4 ns, latest
insertion 3.472 ns within 3.5 ns, SRAM pins 0.040 ns after the earliest
register, adc_clk insertion 0.857 to 0.887 ns slow and 0.362 to 0.395 ns
fast. Sign-off's port skew passes in every mode; clock-pin slew at typ fails
on four pins (217 ps on host_tx_data[0]'s register).

This is the third attempt at the clock targets. Insertion is met; skew is
not. The ECO's balance on the extraction (25 delay buffers on the scaled
extraction, ``runs/eco_g4.rst``) is aimed at the remaining spread, and its
run had not finished when this was written.

Run G5 (``runs/eco_g5.rst``) made one pass of the branch balance on the
scaled extraction of run G4's routing in its ECO: 25 ``sg13g2_buf_8`` delay
buffers on the branches whose sinks all lay more than 0.3 ns before the
latest (2.868 to 3.568 ns at slow before). ``check-clock-tree`` in run G5's
``make signoff``, on sign-off's slow parasitics (``runs/signoff_g5.txt``):

.. code-block:: text

   core_clk registers: 4784 sinks, insertion 3.182 to 3.564 ns
   core_clk SRAM clock pins: 15 pins on 14 macros, insertion 3.255 to 3.391 ns
   PASS core_clk skew            0.382 ns over 4799 sinks (limit 0.6 ns)
   FAIL core_clk insertion       3.564 ns latest (limit 3.5 ns)
   PASS register spread          0.382 ns (limit 0.4 ns)
   PASS SRAM clock early         earliest SRAM pin 0.073 ns after the earliest register
   PASS adc_clk insertion slow   0.870 to 0.903 ns
   PASS adc_clk insertion fast   0.356 to 0.386 ns

The skew target is met. The latest sinks, the correlator lanes' ``lag_sum``
registers, stand at 3.564 ns, 0.064 ns over the insertion limit. Run G4b's
3.472 ns had been read on the nominal extraction (its check ran without
sign-off's parasitics, and extracted its own); on the scaled extraction the
same routing read 3.568 ns, so the insertion target was not met on sign-off's
parasitics in run G4b either. The balance adds delay to early branches only.
The latest register, ``lag_sum[51]``, hangs below the group gate 2 clone at
tap (1,1), four ``sg13g2_buf_8`` delay buffers that the balance passes before the ECO
put there (``clkdelay8559``, ``7694``, ``7635``, ``7636``: 0.41 ns) and the
correlator's bank gate (``sg13g2_lgcp_1``, 0.28 ns), read with sign-off's slow
parasitics and the flow's constraints. One delay buffer fewer on that branch
would take about 0.1 ns off the latest sinks below it; that was not tried in
this session.
