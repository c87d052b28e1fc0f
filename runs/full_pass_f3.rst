Runs F2 and F3: the first sign-off fixes
=========================================

F1's sign-off (``runs/full_pass.rst``) left three errors without a figure and
a list of misses. We made two runs from it.

- **F2** takes F1's detailed-route database through the ECO again (with the
  status fix committed after F1), the finishing stage with the macro antenna
  diodes renamed, and the fill along each layer's routing direction. It ran
  at commit 0a1ad2c in ``build/undercroft``, and ``make signoff`` ran whole
  on it.
- **F3** is a full rebuild from synthesis at branch ``f3`` (commit c02fc5c,
  whose flow files are those of 7ad8429 plus the ECO fixes below), with every
  change listed under F3 below. It ran in a clean checkout with its own build
  folder, and ``make signoff`` ran on it as committed there (the steps one
  after another).

Both used four threads a stage and eight in detailed routing. F3's stages
ran beside F2's sign-off and a third build, so their times are longer than
F1's: synthesis 48 s, detailed placement 5 minutes, clock tree 5 minutes,
global route 32 minutes, detailed route 40 minutes, ECO 50 minutes.

F2: names and parasitics
------------------------

F1's power and IR analysis stopped on ``net
antenna_u_core.u_ref2.u_macro_A_BIST_BM[58] not found``. The global-route
stage names each of its 4,894 macro antenna diodes after the SRAM pin it
guards, brackets and dots included, and readers of the netlist and the SPEF
take those for bus bits and hierarchy. The same names left 2,334 nets without
parasitics, among them every SRAM data and mask net. The finishing stage now
numbers the diodes ``antenna_macro_<n>``. On F2 the parasitics check found
every loaded net annotated at all three corners, and power and IR ran:

.. list-table::
   :header-rows: 1

   * - Check
     - F1
     - F2
   * - parasitics
     - 2,334 of 44,349 nets unannotated
     - all annotated
   * - power, func workload
     - error (net not found)
     - passes
   * - IR, func workload
     - error
     - passes, worst static drop 6.38 mV on VDD and 5.07 mV on VSS
   * - slew misses at slow, func
     - 502
     - 706, now that the SRAM nets carry their wires

Every other result of F2 matches F1's (the same placement and routing), and
F2's figures stand in ``runs/signoff_f2.txt``.

F3: changes
-----------

Each change answers a miss of F1 or F2.

.. list-table::
   :header-rows: 1

   * - Miss
     - Change
   * - gatesim: laser_trig and host_tx_valid toggle in the final netlist's shift run
     - test_mode holds both low in ``undercroft_core`` (the RTL change after freeze, see the plan's RTL freeze section)
   * - crossings: chain ends on a synchronizer stage and a FIFO word reach scan_out
     - chains end off synchronizer stages, FIFO words and crossing sources, and an AND gate with test_mode sits ahead of each scan_out pad
   * - sdc: port budgets against the mean register arrival read wrong against the pin edge
     - every port budget counts from the clock's pin edge
   * - electrical: 706 slew, 12 capacitance misses and clock roots of 32 and 16 loads
     - ``repair_design`` at global route, and clock nets split to at most 8 loads after the tree
   * - clocks: 342 ps clock slew on a register 610 um from its buffer
     - registers over 150 um from their clock driver move to a nearer buffer or get their own
   * - slack: hold -0.93 ns in shift and capture into the ADC FIFO's read pointer synchronizers
     - the ADC clock mux's test input is fed from the top of group 0's tree
   * - slack: setup -0.272 ns at sign-off against +0.286 ns in the ECO
     - the ECO times slow and fast on extraction scaled by 1.12 and 0.88, as sign-off does
   * - antenna: 4 nets after one ECO round
     - a second ECO antenna round

The first F3 ECO stopped with a segmentation fault in
``GlobalRouter::getPinGridPositions`` (setup repair's buffer removal), the
second in the same call from buffering, and a third attempt with the repair
estimate set to placement stopped on EST-0104 against the read SPEF. The ECO
that finished skips buffering and buffer removal, so its setup repair can
only size, swap pins and clone.

F3: timing through the stages
-----------------------------

Flow figures with the flow's parasitics; from the ECO on the extraction is
scaled as sign-off scales it. The worst setup paths from global route on are
scan_out ports, which the flow SDC times with test_mode free and which
sign-off times only in capture mode, and test_mode's reset bypass, which no
sign-off mode has.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS slow (ns)
     - Hold WNS slow / fast (ns)
     - Cells added
   * - clock tree
     - -0.925 (scan_out[6])
     - 0.019 / 0.006
     - 10 fanout, 14 far-sink moves, 138 balance, 443 hold
   * - global route, after repair
     - -1.415 (scan_out)
     - 0.113 / -0.224
     - 968 repair, 64 balance
   * - detailed route
     - -0.863
     - -0.081 / -0.091
     -
   * - ECO (scaled extraction)
     - -1.778 (scan_out[2]); func paths met
     - 0.116 / -0.059
     - 89

Global routing left no overflow (9.42% of the capacity used, 4.12 m of
wire). Detailed routing ended with 0 router markers after two antenna rounds,
and so did the ECO's routing, which left one net over the antenna ratio.

F3: sign-off
------------

``runs/signoff_f3.txt`` holds the verdicts as they stood when this record was
written; DRC had not reported yet, so F3 has no sign-off verdict of its own.
Against F2, sdc, parasitics,
gatesim, power and crossings now pass (crossings fails only on its stale
pending row), clock slew is met, and no functional setup path misses at any
corner. What is left:

- Capture-mode outputs: eight scan_out ports miss setup by up to 1.08 ns at
  slow. The chain ends sit up to 2 mm from their pads, and the 16 mA pad
  alone takes 3.7 ns into 5 pF against a 1.0 ns budget from the pin edge.
  Chains now end on the eligible flop nearest their pad (after F3).
- host_tx_data[7] misses output hold by 1.99 ns at slow in func and capture.
  Its register ended chain 7 in F3, so the scan_out gate hung behind the four
  delay cells that the clock tree stage puts ahead of each forwarded data pad.
  Setup repair on the scan_out path then took them out (32 of 36 are left),
  and the forwarded outputs are left out of the flow's own hold repair. After
  F3 (run F4) chain 7 ends on a decoder register instead.
- Shift and capture hold into the ADC overflow synchronizer, -0.33 ns at slow:
  the new test clock tap now brings the ADC registers early, the opposite of
  F1, and the capture-mode port skew of the ADC capture registers is 1.18 ns
  against 0.5 ns for the same reason.
- Slew into four SRAM bit-mask pins of swb3 (3.3 ns at slow against 0.6 ns),
  behind ``sg13g2_buf_1`` fanout buffers that repair_design chose at global
  route; the flow keeps that cell out of repair after F3.
- One antenna net, and the core_clk tree: skew 0.896 ns and latest insertion
  3.972 ns at slow (``check-clock-tree``), worse than F1's 0.718 and 3.605 ns
  since the fanout split adds a stage and the forwarded clock's registers are
  latest.
- ``check-floorplan-final`` finds the ADC clock mux and capture registers
  PLACED, not FIRM, in F3's final database.
- The rtl check, which passed on F1 and F2, compares F3's final netlist with
  the RTL and finds 4,872 of 4,996 registers' next states different, with 104
  RTL registers and 8 netlist registers left without a partner. The equiv
  check passes on the same run. The cause was not found in this session.

Run F4
------

F4 is a rebuild from scan stitching at commit 260298c on main, beside F3:
chains end on the eligible flop nearest their scan_out pad and never on a
crossing source, ``sg13g2_buf_1`` is kept out of the repairs, and the ECO
routes globally before it repairs. Its first two ECO attempts stopped in the
router (``addDirtyNet`` from sizing, then RSZ-0074 from buffering); the one
that finished sizes and inserts hold buffers only.

Only part of sign-off ran on F4 (``runs/signoff_f4.txt``): crossings,
antenna, sdc and parasitics are clean (each fails only on its stale pending
row), slew misses at slow fall from 515 to 329, the capture-mode port skew is
1.11 ns, and slack misses are the ADC overflow synchronizer's hold in shift
and capture (-0.29 ns), host_tx_data[3]'s output hold at fast (-0.065 ns) and
the capture-mode scan_out setup. ``check-chains`` and ``check-x-netlist``
pass; ``check-clock-tree`` reads 0.872 ns skew and 3.824 ns latest insertion,
and ``check-floorplan-final`` again finds the ADC cells PLACED. DRC, LVS,
power, IR, gatesim and the rtl check were not run on F4.

The forwarded-output delay cells now go only ahead of their pads
(``flow/cts.tcl``, after F4); no run has been built with that change.
