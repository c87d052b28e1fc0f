Release 1.5: the framer's lag limit, runs G11 to G14
====================================================

Release 1.5 mends one fault seen at the pins on release 1.4's RTL. It was
laid out once more from synthesis with the floorplan, constraints, outline and
fix stage of release 1.4. The first run, G11, with release 1.4's flow
unchanged, stopped in the detailed route. Run G12 adds one flow change, which
keeps the global route's signal nets off Metal4 and half of TopMetal1 over the
SRAMs. Run G13 adds the core ring's 5 um TopMetal2 space; its sign-off was
cut off. Run G14 repeats G13 from an empty build folder and is release 1.5's
layout and sign-off.

The fault
---------

A phase window held up by ``reset_adc`` made the next phase pulse lose
results. With ``reset_adc`` written back to back from about 100 cycles into a
phase window at ``WINDOW_DELAY`` 2,047 until the next (scan) window opened,
and ``WINDOW_DELAY`` lowered to 0 for the next phase pulse, the held frame
waited for each late result and, once it gave up, still sent every remaining
result at 16 cycles each. It ended about 8,500 cycles late. The next frame's
header waited for its trailer, fusion ran more than 512 results ahead of that
frame, and the framer sent the overwritten results as 0. Release 1.4's
restart mend holds only the sequencer's start, so it cannot help a running
sequence.

The framer now bounds each frame's lag (commit bfd579c). From the opening of
each phase window it counts the cycles in which the frame is due but has not
started and those in which a burst waits for its result. At 4,096 such cycles
a header that has not started starts, and the pulse is closed, so the results
not yet written go out as 0. A frame then ends at most about 20,510 cycles
after its window opened, while the next phase window opens at least 22,529
cycles after it, so fusion never writes a word that the frame still has to
send. The result-lost and replaced-pulse terms and the collision hold, which
can no longer act, were removed, and the framer's result count clears when a
phase window opens.

The first form of the mend kept a separate closed count. It added flops to
clock group 3, and CI's chain check on a clean clone of e6a48c7 failed on
balance (the requirements allow 5%):

.. code-block:: text

   6      3          683        0  group 3
   7      3          683        1  group 3, rx mux
   FAIL balance      lengths 646 to 683, 5.42% apart (limit 5%)

The count now stops when the pulse closes, in place of the closed count's 11
flops (commit 99c14b8). A first G11 run of the flow from synthesis on
bfd579c was stopped during its ECO for this, and G11 was started again from
an empty build folder at 99c14b8.

The bench's ``sweeps`` run now carries the case in its second sweep (commit
e6a48c7): pulse 108 held by 402 ``reset_adc`` writes at ``WINDOW_DELAY``
2,047, every result of pulse 110 at ``WINDOW_DELAY`` 0 compared, and in pulse
112 adc_clk stopped past the lag limit, whose header must come 4,096 to 4,136
cycles after its window opens with every result 0. It is part of the sweeps
run because the sign-off command's design check allows at most 12 bench runs.
On release 1.4's RTL (59c8694) it fails:

.. code-block:: text

   FIGURE held_clean_header_after_trigger_cycles 2406
   BENCH FAIL at 14000165.0 ns: frame 56 (pulse 110, the first after the held window): 55 results differ, first bin 457 is 0x00000000, expected 0xfffff800
   FIGURE held_header_after_window_cycles 5044
   BENCH FAIL at 14201031.0 ns: frame 57 header started 5044 cycles after its window opened, expected 4096 to 4136

On the mended RTL ``signoff run --only lock,design,bench,mutants,coverage -j
4`` passed: bench 17 of 17 (the runs took 58 s), mutants 29 of 30 and 20 of
20 with release 1.3's one survivor (the sequencer's stop with ``run`` stuck at
1), coverage with lines at 99.4% and branches at 99.2%. Pulse 110's header
comes 39 cycles after its trigger, and pulse 112's 4,099 cycles after its
window opens. A probe build outside the repository read the held frame's lag
reaching the limit 6,799 cycles after its window opened, with 168 results
written, and its trailer 20,499 cycles after the opening, 2,030 cycles before
pulse 110's window.

Weaknesses found on the way, not mended here:

- The bench judges the lag limit only where a header has not started (pulse
  112). The closing point of a frame that has started is read only by the
  probe above. On release 1.4's RTL the held frame itself passes, and only the
  frames after it show the fault.
- Back-to-back ``reset_adc`` lets about a quarter of the samples through, so
  it cannot hold a window's first result back to the limit. The bench stops
  adc_clk to reach that branch.
- The fusion assertion ``update_within_ten_cycles`` fired 5 ns into a
  Verilator run that started from random register values before ``rst_n``
  was ever applied, because it is gated only by ``rst_n``. Sign-off's bench
  does not start that way.
- The bench takes 58 s against the 40 s aim.

Layout
------

Run G11
~~~~~~~

G11 ran ``make eco`` from an empty build folder at 99c14b8 with the flow's
thread counts (8 for the detailed route). Synthesis gave 33,692 cells (G10:
33,596). The placed chains passed the chain check at 646 to 678 flops, 4.72%
apart. Global route had no overflow, with worst setup slack -0.371 ns and
hold -0.001 ns at slow on its own estimate (G10: -0.758 ns and +0.089 ns).

The detailed route stage failed on its two-hour limit:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   antenna round 0: 84 violating nets
   antenna round 1: 21 violating nets
   9_detail_route: FAILED after 7201 s

The first route needed 41 iterations and 96 minutes to reach 0 markers,
against 12 iterations in G10, where the stage took 51 minutes. The last
markers sat on Metal4, Metal5 and TopMetal1 (shorts and spacing), between 3
and 123 of them from the 15th iteration to the 40th. To find them, the
route was run again on a scratch copy of the global route's database with the
stage's settings and 8 threads, stopped after iteration 20 (``detailed_route
-droute_end_iter 20``). It gave the same counts as G11 (1,695, 109 and 73
after the first three iterations, 59 after iteration 20), and its marker
report puts all 59 markers in one strip, x 1,048 to 1,134 µm and y 1,108 to
1,763 µm. That strip lies over the macros ``swa3`` and ``swb2``, which stand
one above the other in the west column (x 680 to 1,465 µm). The nets in it are
long repeated wires that cross both macros from north to south on Metal5 and
TopMetal1, for example ``net7610`` from ``wire7611`` at (1,089, 1,777) to
``load_slew7610`` at (1,089, 1,058), which feeds two macro pin buffers. Their
markers are shorts to VDD on Metal4 and between each other on Metal5 and
TopMetal1. From the fifth iteration on, the router works on such tiles one at
a time (``guides tiles`` and ``stubborn tiles`` iterations, one core busy).

Each antenna round routes again (G10: 66 and 12 nets). The first round's
route reached 0 markers, and the second was at 977 markers in its first
iteration when the limit stopped it. The stage's limit is now four hours
(``flow/flow.mk``).

G11 repeated
~~~~~~~~~~~~

On 2026-12-28 the build folder of G11 was gone with its machine, and G11's
flow ran again from an empty build folder at a7a2c93 (the same RTL, flow and
constraints as 99c14b8, with the four-hour limit). It gave the same figures:
33,692 cells, global route -0.371 ns and -0.001 ns at slow, and the same
marker counts in the detailed route (15,001, 2,143, 1,695, 109 and 73 after
iterations 0 to 4, then between 17 and 65 up to iteration 27). It was
stopped by hand in iteration 28 (22 markers after iteration 27, 67 minutes
into the stage) once G12's detailed route had finished.

Run G12
~~~~~~~

The ECO already kept the nets that it guides again off Metal4 over the SRAMs
and gave them at most half of TopMetal1 there (region adjustments 10 µm inside
each macro's edge), after run G5's ECO had left 41 markers over ``swa3`` and
``swb2`` and run G7's first ECO attempt 25 and then 28 over another SRAM. The
global route stage did not, and G11's strip is the same fault in the stage's
own route. From commit 3b512b0 the global route stage sets the same
adjustments before it routes (``flow/sram_regions.tcl``, shared with the ECO).

G12 took G11's repeated stages up to the tree, which that change does not
touch, and ran the global route and the detailed route again at 3b512b0,
beside the repeat of G11. Global route had no overflow; TopMetal1 took 1.72%
of its resources (1.07% before the repair's second route). Its setup slack at
slow was -0.639 ns after repair (G11: -0.371 ns), hold +0.037 ns at slow and
+0.016 ns at fast. The detailed route stage took 1,717 s:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15031.
   [INFO DRT-0199]   Number of violations = 2019.
   [INFO DRT-0199]   Number of violations = 1655.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 0.
   antenna round 0: 68 violating nets
   antenna round 1: 7 violating nets
   9_detail_route: done in 1717 s

Each antenna round's route reached 0 markers. On the stage's extraction,
setup read -0.299 ns at slow and hold -0.183 ns at slow and -0.100 ns at
fast, which the ECO repairs. ``make signoff`` then ran at commit 72ec473,
whose flow differs from 3b512b0 only in comments, and took the stages up to
the detailed route as up to date.

The first ``make signoff`` (fix stage of 72ec473) was stopped by hand once
its antenna check had failed on ``clkbuf_host_tx_0_net`` at
``u_core.u_pkt.host_tx_valid_reg/CLK`` (ratio 444.82, limit 200). Its
electrical check read five pins of net7563 over 1.0 ns at slow (1.046 to
1.160 ns) beside the bond pads. Commits 15c5cce, 39bb315, 109bf77 and
2a90f72 add the fix stage's antenna and slew steps; the sign-off at 15c5cce
passed antenna with the slew pins still over, and the run at 2a90f72 did not
finish within the working session.

The own checks that read only the RTL ran on release 1.5's RTL at 5c5a625
(``make check-x check-x-bad check-rmw check-rmw-bad``): ``check-x`` passes,
``check-rmw`` passes at 6 cycles against 10, and both bad cases are rejected
as expected.

Run G13
~~~~~~~

G12's layout broke the kit's recommended rule TM2.bR (5 um beside a
TopMetal2 line wider than 5 um over a run of more than 50 um) at two places,
(1767.36, 363.78) and (1767.36, 3291.48): the middle of the south and north
sides of the core ring, whose two 10 um TopMetal2 rails stood 4 um apart. The
sign-off's DRC runs the kit's main rules, and the kit's deck checks the wide
lines only against the rest of the layer, so neither showed it. On the PDN
stage streamed with the 4 um ring, the deck's topmetal2 table gave no marker,
and ``check-gds``'s new space check gave exactly those two places. From commit
eead7fd the rails stand 5 um apart (``flow/pdn.tcl``).

G13 ran ``make final`` from an empty build folder at eead7fd. Synthesis gave
33,692 cells and the global route the same figures as G12 (no overflow, setup
-0.639 ns at slow, hold +0.037 ns and +0.016 ns). The detailed route took
2,399 s and reached 0 markers after 7 iterations (14,994, 2,050, 1,619, 15, 2,
1, 1, 0), with antenna rounds of 72 and 7 nets. The ECO stopped after 179 s:

.. code-block:: text

   antenna diodes placed before detailed routing: 5956 (pins on clock nets left out: 3)
   [ERROR GRT-0116] Global routing finished with congestion.

A copy of the stage run to that point with ``-allow_congestion`` read a total
overflow of 1, on TopMetal1. Each incremental global route of the ECO and the
fix stage that a detailed route follows now allows such an overflow (commit
bfd093f). The ECO then took 5,113 s and ended at +0.094 ns setup and +0.101
ns hold at slow and +0.005 ns hold at fast, by its own reading, with 0 router
markers and one clock net over the antenna ratio, which the fix stage mended
with a diode (1,371 s, 21 nets routed again, 0 markers). ``make signoff``
started at commit 4dc7fe8. By the end of the working session every own check
had passed, the clock tree check among them (core_clk insertion 3.332 ns), and
so had ``signoff-shift`` (65.01 mW, 4.26 mV). The command had passed every check
but electrical, which was open on the 29 bond pads alone, and DRC was still
running its density deck. The machine was replaced before the command's last
line was read, and the build folder went with it, so G13 has no sign-off
record.

Run G14
~~~~~~~

G14 ran ``make signoff`` at commit 4dc7fe8 from an empty build folder on the
replaced machine, with the flow files of G13 from the ECO on. Two commits made
while it ran, 4b22c9d and ef131df, change only the bench checks' scripts; its
``check-rmw`` step ran at ef131df. The layout repeats G13's to the figure:
33,692 cells, the same global route, detailed route iterations (14,994,
2,050, 1,619, 15, 2, 1, 1, 0) and antenna rounds (72, 7), the ECO's 5,956
diodes and its final +0.094 ns, +0.101 ns and +0.005 ns, and the fix stage's
diode on ``clkbuf_host_tx_0_net`` (21 nets routed again, 0 markers, 0 nets
over the antenna ratio). With a CI run beside it for its first 16 minutes the
flow took 92 min from synthesis to the filled GDS (detailed route 1,422 s,
ECO 2,450 s, fix stage 526 s).

The ECO's incremental global route after its diodes ended with congestion
(``[WARNING GRT-0115]``), as G13's did, and its detailed route then reached 0
markers. The overflow's amount is not in the log, and the
``-congestion_report_file`` that ``flow/eco.tcl`` gives that route wrote no
file (``reports/9_1_eco_congestion.rpt`` is missing), so G14 has no figure for
it.

.. list-table::
   :header-rows: 1

   * - Item
     - G12, first sign-off
     - G14
   * - TM2.bR, ``check-gds``
     - not checked (2 places on the 4 um ring)
     - passes
   * - antenna
     - fails (``clkbuf_host_tx_0_net``, ratio 444.82)
     - passes
   * - internal pins over 1.0 ns at slow
     - 5 (net7563, 1.046 to 1.160 ns)
     - none; 29 bond pads, as pending
   * - slack, corners, clocks
     - pass
     - pass (78 of 78, 18 of 18, 41 of 41)
   * - core_clk insertion (own check)
     - 3.341 ns
     - 3.332 ns, skew 0.345 ns
   * - DRC, LVS
     - not reached
     - pass (DRC main rules 3 of 3 in 2,807 s, LVS 26 of 26 in 2,646 s)

The command gave ``SIGNOFF OPEN`` with 28 checks passed and electrical open
on the bond pads alone (29 pins at slow, 1.563 ns; 19 at typ, 1.026 ns), both
``tool:`` rows of ``signoff/pending``. Worst setup +0.094 ns (slow, func, capture
and bist), worst hold +0.011 ns (fast, func and bist), port skew at core_clk
0.264 ns (capture, slow), clock-pin slew 136.1 ps at typ, functional power
77.37 mW and shift 65.01 mW, static IR drop 5.82 mV and 4.75 mV (func) and
4.26 mV and 3.65 mV (shift). Every own check and its bad cases passed, among
them the clock tree check (core_clk insertion 3.332 ns against 3.5 ns, so the
``clock_insertion`` row of release 1.4 is dropped from ``signoff/pending``) and
``check-gds`` with its wide line space. A listing of the bond pads under
``[[timing.macro_pin]]`` was refused once more on G14's final database
(``runs/bond_pads.rst``).

The run's record is ``runs/signoff_g14.txt`` and its worst paths
``runs/worst_paths_g14.txt``.
