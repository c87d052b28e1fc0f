Releases 1.0 to 1.2
===================

RTL freeze
----------

The RTL was frozen at commit eef07f6. Synthesis of the frozen RTL gives
33,003 standard cells of 512,601 µm² and 14 macros of 3,581,950 µm². With the
scan allowance of 76,002 µm² they fill 51.98% of a 2,774.4 x 2,891.7 µm core,
which gives a 3,535 x 3,654 µm die (plan, RTL freeze). The outline is held by
the core height in ``flow/plan.tcl``.

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test. Three changes have been made:

- test_mode holds laser_trig and host_tx_valid low, because the bench's shift
  test failed on run F1's final netlist.
- The scan enable is gated by test_mode. This followed from run F5's
  sign-off.
- The laser registers drive their pads directly and are cleared in test mode.
  This also followed from run F5's sign-off.

The plan's RTL freeze section gives the reason for each change in full.

Earlier release runs
--------------------

Runs G3, G4b and G5 were the release runs before release 1.0. Their items are
in ``runs/signoff_g3.txt``, ``runs/signoff_g4b.txt`` and
``runs/signoff_g5.txt``. Run G1 passed DRC with the kit's extra rules and LVS
(``runs/signoff_g1_drc.txt``). That DRC took 3 h 15 min. Release runs use
the kit's main rules, as a release does at this size (set in
``signoff/undercroft.toml``).

Release 1.0 (run G6)
--------------------

Release 1.0 is run G6 at commit a96deff (``runs/signoff_g6.txt``). Its ECO is
described in ``runs/eco_g6.rst``. Sign-off ended ``SIGNOFF OPEN`` with two
items open:

- antenna, on 18 nets;
- the bond pads of the output pads (electrical).

Two internal pins also read 1.066 ns at slow against the 1.0 ns slew limit,
which the run's record missed.

Release 1.1 (run G7)
--------------------

Release 1.1 is run G7 at commit 253e43b (``runs/signoff_g7.txt``). Its stages up
to the detailed route match run G4's, and the ECO of commit 0ac5fe1 finished
them. Antenna passes from this run on. Sign-off ended ``SIGNOFF OPEN`` on
electrical, and three items stayed open:

- 35 internal pins over 1.0 ns at slow;
- the bond pads;
- a core_clk insertion delay of 3.535 ns against 3.5 ns.

Its release run failed on electrical alone.

Release 1.2 (run G8)
--------------------

Changes
~~~~~~~

Release 1.2 closes the two items of release 1.1 that were the design's own,
the internal slew pins and the core_clk insertion. It does so with four ECO
changes after release 1.1. The notes are in ``doc/flow.rst`` and the trials
in ``runs/antenna_g6.rst``.

- A driver that the repair on the routes cannot size further gets an
  ``sg13g2_buf_8`` beside it (commit f48dbca). Run G7 had 35 internal pins
  over 1.0 ns at slow, 34 of them on seven such nets.
- The latest-branch trim works to 3.40 ns instead of 3.46 ns (commit
  5f28ec2). Run G7 read 3.535 ns of core_clk insertion after the routing with
  the antenna diodes.
- The packet byte FIFO's five read pointer synchronizer first stages get the
  delay cell that the ADC FIFO's have (commit ca663a2). Trial R4 read hold
  -0.008 ns at fast in shift and capture there, a path that only sign-off
  times.
- After the antenna rounds the routed design is extracted again, and each net
  with a pin over 0.95 ns has its driver sized (commit ffd1dee). Trial R5 had
  7 pins at 1.022 ns on one net after the rounds. The stage then routes once
  more when its last step was an extraction (commit 0a034b1), because
  extraction rewrites the wires in the database.

The run
~~~~~~~

We started ``make signoff`` from a clean checkout of commit ca663a2 with an
empty build folder (``build/`` linked to a new folder). The checkout was moved
forward twice, each time before the ECO, which ``make signoff`` then ran again
with the earlier stages up to date by content hash in the same build folder:

- to commit ffd1dee, 16 minutes into the first ECO, which was stopped by hand
  to take the slew pass after the antenna rounds (trial R5's 7 pins on one
  net);
- to commit 0a034b1 after the second attempt's ``make signoff``. That ECO
  ended on an extraction, and sign-off's routing check read 16,804 Metal2
  minimum-area violations (2,029 on Metal3, 604 on Metal4) and its DRC 6
  Metal2 width and spacing errors, with LVS and antenna passing. Commit
  0a034b1 routes once more after such an extraction.

No stage was kept from an earlier run. Every stage ran in this build folder,
and the stages up to the detailed route came out byte-identical to runs G7's
and G4's. The second attempt's verdicts are in ``runs/runs.rst``.

On run G8 the flow took 47 min from synthesis to the detailed route, 67 min for
the ECO and 7 min for the final stage and the filled GDS. The command then took
1 h 5 min with the own checks beside it, so the last attempt took 2 h 20 min
from the ECO.

Results
~~~~~~~

- ``make signoff``: ``signoff run --record`` gave ``SIGNOFF OPEN undercroft
  (not signed off): 28 passed; open: electrical``, with antenna, routing, DRC
  and LVS passing. The shift workload's power and IR pass. Every own check
  passes with its bad cases. The target ends ``not signed off, failed:
  signoff-command``, since the command's verdict is not PASS.
- ``signoff run signoff/undercroft.toml --release`` ran on the same database
  in the same clone, moved forward to commit ad03c30 once the record figures
  were committed (commit 8984fdc). It took 1 h 20 min and ended ``SIGNOFF FAIL
  undercroft (not signed off): 29 passed; failed: electrical``, on the bond
  pads' items alone, with ``record`` passing all 30 figures.
- ``make handoff`` wrote all fifteen views on G8's final database. Its
  sessions took 134 s.

Commit ad03c30 holds the ECO script of commit 208fb8f, which puts the
legalization in one procedure without changing the commands. G8's database
came from the ECO of commit 0a034b1. The ECO of commit 208fb8f, run again on a
copy of G8's build folder, gave G8's ECO database and final DEF byte for byte
(``runs/signoff_g8.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run G7 (release 1.1)
     - Run G8 (release 1.2)
   * - Setup, worst of all modes
     - +0.128 ns
     - +0.214 ns (capture, slow, scan_out[0])
   * - Setup, func
     - +0.252 ns
     - +0.412 ns
   * - Hold, func and bist
     - +0.037 ns
     - +0.014 ns
   * - Hold, shift and capture
     - +0.040 ns
     - +0.062 ns
   * - core_clk insertion, slow
     - 3.535 ns
     - 3.369 ns
   * - core_clk skew, slow
     - 0.395 ns
     - 0.374 ns
   * - Internal pins over 1.0 ns, slow
     - 35
     - none

DRC ran the kit's main rules only. The bond
pads' slew stays open as a fault of the command, so release 1.2 is a release
of the design and its views, not a signed-off GDS.
