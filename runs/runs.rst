Runs
====

One row per flow run that decided something. Timing is at the slow corner with
5% derates and 0.3 ns setup uncertainty, from the flow's own report
(``build/undercroft/reports/6_2_detail_place.txt``) with placement-estimated
parasitics and ideal clocks. Overflow, DRC and hold after the clock tree are
not available before routing. From C1 on, the clock-tree rows come from
``reports/7_cts.txt`` (propagated clocks, placement parasitics) and the
global-route rows from ``reports/8_global_route.txt`` (global-routing
parasitics), with the host_tx outputs left out (see cts_groute.rst).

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

Synthesis counts for the correlator width are in lanes.rst.
