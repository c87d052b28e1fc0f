First full pass to GDS
======================

F1 is the first run of the whole flow, from synthesis of the rebalanced scan
groups through stitching, the new clock tree, global and detailed routing, the
ECO and the finishing stage to ``10_final.gds``, followed by ``make signoff``.
It ran in ``build/undercroft`` at commit 1a39ec7 for the stages up to
detailed routing and at commit 8accd8a for the ECO and the finishing stage
(``flow/eco.tcl`` and ``flow/fill_gds.py`` as committed there). Every stage
used four threads, detailed routing eight.

Stage times: synthesis 50 s, detailed placement 5 minutes, clock tree 4
minutes, global route 39 minutes (most of it hold repair on the routed
estimate), detailed route 38 minutes, ECO about 30 minutes, finishing 8
minutes.

Timing through the stages
-------------------------

Parasitics are those of each stage (placement estimate, global-route estimate,
then extraction with the platform's OpenRCX rules). The forwarded host_tx
outputs are left out, as in C1.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Cells added
   * - detailed placement (ideal clocks)
     - -0.975
     - -0.510 (ideal)
     - 8 chains, 3 lockup latches
   * - clock tree
     - 0.062
     - 0.018 / 0.030
     - 153 balance, 509 hold
   * - global route, before repair
     - -0.685
     - -0.388 / -0.667
     - 4,894 antenna diodes
   * - global route, after repair
     - -0.251
     - -0.066 / -0.346
     - 79 balance, 526 repair
   * - detailed route
     - 0.294
     - -0.099 / -0.212
     - 
   * - ECO
     - 0.286
     - -0.123 / -0.066
     - 74

Global routing left no overflow (9.36% of the capacity used, 4.10 m of
wire). Detailed routing ended with no router markers; antenna repair left 49
nets after the first pass and 6 after one round. The ECO routed every signal
net again and its antenna round left 4 nets (below).

The ECO did not close hold. Routing every net again moves the margins that
repair had just made, and repair inserted only 26 buffers for 91 endpoints.
Setup with extracted parasitics is 0.5 ns better than on the global-route
estimate.

Own checks on the final database
--------------------------------

Run by hand on ``10_final.odb`` before ``make signoff`` reached them, with
the same targets:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``check-clock-tree``
     - fails: core_clk registers 2.886 to 3.605 ns, SRAM pins 3.141 to 3.401 ns, skew 0.718 ns (0.6), latest 3.605 ns (3.5); ADC capture 0.852 to 0.881 ns slow, 0.360 to 0.393 ns fast (pass)
   * - ``check-hold-buffers``
     - passes: 17,400 µm², 2.25% of cell area; SRAM delay cells 0.11%
   * - ``check-adc-capture``
     - passes
   * - ``check-floorplan-final``
     - fails: the macros and the ADC capture cells came out PLACED instead of FIRM, because the ECO locked every unchanged cell and then set it to PLACED; utilization 52.52% for the sized cells and macros, 54.30% with every cell
   * - ``check-chains`` on the final database
     - passes: 641 to 653 flops, 1.84% apart
   * - ``scan-sim`` on the final database
     - passes (125 s)
   * - ``check-x-netlist`` on ``10_final.v``
     - fails: scan_out unknown from cycle 539, because chain ends hold functional data that starts unknown in the SRAM models

The ECO's status fault is fixed in ``flow/eco.tcl`` after F1 (the previous
status is restored after legalization); F1's database was not built again.

Sign-off
--------

The verdicts of ``make signoff`` on F1 are in ``runs/signoff_f1.txt``, copied
from ``build/signoff/summary.txt`` and the command's own lines. Each miss has a
row in ``signoff/pending``.
