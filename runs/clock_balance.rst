Clock tree balance
==================

C1 missed the core_clk targets by far (skew 2.84 ns against 0.6, latest
insertion 4.04 ns against 3.5). We rebuilt the tree stage on the placed
database of the rebalanced scan groups (commit a15fd25) and judged each
idea on the tree alone, before repair, with placement parasitics and only the
slow corner loaded (``/opt/signoff/sdc.tcl`` latencies, mean of early and
late arrival).

Cause
-----

A breakdown of every core_clk sink by the gates on its clock path showed
two faults:

- Each group gate (``sg13g2_lgcp_1``, the only size) drove the top wire of
  its tree directly: 0.21 pF, 1.32 ns slew, 1.07 ns of delay, and 0.41 ns
  more in the next buffer.
- With 200 µm between tree buffers the group trees were 13 levels deep, most
  of them repeaters of about 0.12 ns with a fanout of one or two, because
  every group spans the whole core.

::

   1.172 ^ u_core.u_clkrst.u_group_gate_1.u_cell/CLK (sg13g2_lgcp_1)
   2.240 ^ u_core.u_clkrst.u_group_gate_1.u_cell/GCLK (sg13g2_lgcp_1)
   2.649 ^ clkbuf_regs_2_core_clk/X (sg13g2_buf_16)
   ...   12 more sg13g2_buf_16 levels
   4.602 ^ u_core.u_cor.sweep_select[1]_reg/CLK (sg13g2_sdfrbpq_1)

The 47 registers on the ungated core_clk (reset synchronizers, soft reset
pulses, test clock controller) sat at 1.23 ns, well before every gated
branch.

Trials
------

All trials add one ``sg13g2_buf_16`` beside each clock gate output after the
tree is built. Figures are core_clk sinks (registers and SRAM clock pins) at
slow:

.. list-table::
   :header-rows: 1

   * - Trial
     - Buffer distance (µm)
     - Other settings
     - Latest gated sink (ns)
     - Tree buffers
   * - stock (C1 settings)
     - 200
     - no gate buffers
     - 4.37
     - 1,110
   * - a
     - 200
     -
     - 3.69
     - 1,200
   * - b
     - 600
     -
     - 3.17
     - 996
   * - c
     - 1,000
     -
     - 3.02
     - 976
   * - d
     - 1,000
     - cluster diameter 50 µm
     - 3.05
     - 1,295
   * - e
     - 1,500
     -
     - 2.99
     - 992
   * - f
     - 1,000
     - ``-balance_levels``
     - 3.02
     - 976

We kept c. The gated branches then spread from 2.04 ns (the correlator's
head registers) to 3.02 ns, and the ungated registers stayed at 1.23 ns.

Branch balance
--------------

``flow/clock_balance.tcl`` walks the tree from the core_clk pad. A branch
whose sinks are all earlier than 0.45 ns below the latest sink gets a chain of
``sg13g2_buf_8`` at its root, as high in the tree as the latest sink below it
allows, and a single early sink on a shared net gets a chain of its own. The
walk repeats until nothing moves. On trial c it added 83 buffers and gave 2.80
to 3.24 ns. The target was first taken afresh in every pass, which let the
latest sink creep up by 0.22 ns, so it is now fixed at the first pass.

Two faults were found on the way: buffers added in a pass were timed
without parasitics until ``estimate_parasitics`` ran again, and sink names
with brackets did not match between the database and the timer, so the
correlator's registers were left out. Both are fixed.

Run C2
------

C2 ran the new tree stage and the new global route stage (antenna diodes at
the macros, a second balance on global-route parasitics, setup and hold repair,
routing again) on the unstitched placed database, in a scratch folder.

.. list-table::
   :header-rows: 1

   * - Stage
     - core_clk sinks, slow (ns)
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Cells added
   * - C1 clock tree
     - 1.20 to 4.04
     - 0.063
     - 0.027 / 0.030
     - 603 hold
   * - C2 clock tree
     - 2.56 to 3.07
     - 0.067
     - 0.030 / 0.028
     - 61 balance, 521 hold
   * - C2 global route, before repair
     - 2.54 to 3.46
     - -0.692
     - -0.658 / -0.626
     - 4,894 diodes
   * - C2 global route, after repair
     - 3.02 to 3.57
     - -0.292
     - 0.063 / -0.083
     - 154 balance, 415 repair

Routed clock wires detour round the macros, which moved the group 0 and 3
branches by up to 0.7 ns between placement and global-route parasitics. The
second balance brings the spread back to 0.55 ns, but the latest sink is then
over the 3.5 ns insertion target on the global-route estimate.

Repair inside incremental global routing legalized after every move and had
not finished ``repair_design`` after 20 minutes, so we stopped it. Repair now
runs on the global-route estimate, and the design is routed again after it.

Not checked in C2: the ADC capture insertion after global routing, which the
clock check read at 1.014 ns on an earlier global route database against the
1.0 ns limit. The capture root now drives only its three leaves, and the other
adc_clk registers hang on a second buffer beside the mux.

ECO trials on C2
----------------

Detailed routing of C2 took 39 minutes on eight threads and ended with no
router markers. Antenna checks found 35 nets after the first pass and 6 after
one round of repair. With extracted parasitics setup improved to +0.482 ns,
and hold was -0.094 ns at slow and -0.136 ns at fast.

- The first ECO kept the routed wires and destroyed only those of the nets
  that touch a new or resized cell. The router then stopped on wires it could
  not read:

  ::

     [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2746.08, 1077.43) end=(2746.56, 1059.66), layer Metal3 on net u_core.sweep_address\[56\]

- The second ECO routed every signal net again and began with
  ``repair_design``, which added 473 buffers for slew and capacitance. Once
  routed again, one of them (an ``sg13g2_buf_1`` repeater on a BIST address
  net of ``u_swa0``) took 1.74 ns and setup fell to -1.424 ns, while hold
  reached -0.026 ns at fast. Antenna nets rose to 117, because that trial had
  no antenna round after routing.

The ECO stage now leaves out ``repair_design``, repairs setup and hold only,
routes every signal net again and makes one antenna round.
