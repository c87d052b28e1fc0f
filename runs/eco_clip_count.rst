Clip count ECO (release 1.3)
============================

Release 1.3 adds ``CLIP_COUNT`` and ``ERRORS.clipped_windows`` (interface
note, Clipped samples) to release 1.2's routed chip, run G8, as a functional
ECO. The RTL, bench, model and vector changes are patches in
``eco/clip_count/`` that ``make clip-source`` applies to a copy of the tree in
``build/clip_count/source``. The copy is synthesized with the frozen
synthesis script, and two stages on G8's final database
(``build/undercroft/10_final.odb``) bring in the change:

- ``9_1_eco_route`` (``eco/clip_count/eco.tcl``): the cone finder, the edit,
  placement of the new cells, scan stitching, the sweep of dead cells, repair
  on the new nets and the detailed route;
- ``9_1_eco`` (``eco/clip_count/eco_closure.tcl``): repair on the extracted
  routes, delay cells for hold, antenna rounds and fill.

The flow's finishing stages then write the final database, the netlist and
the filled GDS in ``build/clip_count``. ``make clip-signoff`` runs the
sign-off of ``signoff/undercroft_clip_count.toml`` with the shift workload
and the own checks.

Cone finder
-----------

``eco/clip_count/cones.py`` compares the released and the patched
synthesized netlists at every input pin of a named cell (register, pad,
macro, or a kit cell that the RTL instantiates). Nets are compared by their
structure first, then by their values under 65,536 random patterns, and z3
decides between cones that differ in structure and agree in value. A net of
a new cone that an old net equals, or equals inverted, is taken from the
database by the old net's driver once z3 has shown the two equal.

- A comparison by structure alone reported 46 pins as changed, at macro pins
  and a clock gate's enable, because ABC restructures the whole netlist when
  one part changes. It was replaced.
- Values under 4,096 patterns alone missed six changed bits of the framer's
  response data register, whose new terms need the read address and the
  read accept together. From then on every cone that differs in structure
  and agrees in value goes to z3.
- The finder's last run gave 30 changed registers (``response_data_q``
  except bits 14 and 15, which read 0 at 0x0D), 80 added registers, 544
  copied cells and 99 old nets taken over, 35 of them through an inverter.
  z3 decided 2,580 endpoint cones and 253 reuse candidates. 37 endpoint
  cones, in the correlator's multipliers, were not decided within 10 s and
  are taken as unchanged, which sign-off's equivalence check then proves or
  refutes for the whole netlist.

The patched synthesis has 33,144 standard cells, 65 more than the released
one, while the change itself is 624 cells of it (the 80 registers and the 544
gates of the changed cones), since ABC restructured the rest. The ECO's goal
on added cells counts from the change.

Attempts
--------

Trials CC1 and CC2 ran the first stage's script before the split into two
stages and were stopped during detailed routing. Trial CC3 is the first
that ran both stages through make.

- **CC1** (script run by hand, commit 9632665 with the edit, repair and
  routing steps of the first stage). The 676 new cells were legalized into
  the free sites nearest their cones. In 20 µm bins the rows around the new
  logic held 90% to 130% of their sites in cells, and the router went from
  5,064 markers in its first pass to 3,916, 3,662 and 2,778, about 9 minutes
  a pass. On global-route parasitics the path into ``clipped_windows_q`` read
  -2.13 ns at slow, through the 14-bit count and its compare. The
  register file then took ``clipped_windows`` from the first index in place
  of the count, and new cells got two free sites on each side.
- **CC2** (make, with the sites). Its first two passes left 4,639 and 3,624
  markers. The router keeps the released wires until they break a rule, and
  those over the new cells blocked the new pins. The stage then removed the
  wires of every net with a Metal1 or Metal2 guide in a global routing cell
  that a new cell covers (2,511 nets), so that those are routed again on
  their guides.
- **CC3** (make). The passes went from 5,335 markers to 1,281 and down to 1
  at the 47th pass, in 45 minutes. On the extracted routes setup read
  -2.027 ns at slow, ``clip_index_q[0]`` through the index increment, the
  first-index multiplexer and its compare into ``clipped_windows_q[6]``
  (21 levels of single-drive cells). The closure stage stopped in
  ``repair_design`` with RSZ-3006: a net of a new cell into
  ``response_data_q[5]_reg/D``, a released register held for repair, could
  not be buffered. The RTL then registered the window end in the front end
  and kept the next index in the index register, so the register file loads
  registers and the increment stays in its own loop, and the repair leaves
  released cells free where they take a net of a new cell, with a stop if
  one is resized.
- **CC4** (make, commit de32214). The cone finder took 624 cells from the
  patched synthesis (80 registers, 544 gates; 30 changed registers), 32
  released nets feed their new loads through a new buffer, and the sweep
  removed 297 released cells (gates, repair buffers and antenna diodes of
  the old cones). Chains 0 and 1 hold 665 and 664 flops, 6 and 7 hold 659
  each, 2 to 5 are unchanged (645 to 653). Repair on the new nets inserted
  157 buffers in 65 nets and resized 9 cells. The wires of 2,657 nets that
  cross new cells were removed before routing. The router went from 5,331
  markers to 1,392, 1,055, 457 and 44 in its first nine passes, and held at
  28 to 43 from the tenth to the twenty-first, and reached none at the 24th.
  On the extracted routes setup read -1.200 ns at slow and hold +0.016 ns at
  fast. The worst path ran from the decoder's ``payload_q[2]`` through the
  read address decode into ``response_data_q[5]``, with an
  ``sg13g2_nand4_1`` of the new read multiplexer driving 0.225 pF to a
  buffer 1.2 mm away, at the framer (3.62 ns, 3.98 ns of slew).

  The closure stage was run three times on this first stage's database.
  The first stopped in ``repair_timing`` with ODB-0373, a cloned gate or a
  pin swap connecting a held released net, so setup repair went on by sizing
  and buffering alone. The second stopped in the router with DRT-1010, a
  non-orthogonal Metal2 wire on a net that the repair had split, so the
  wires of every net of a new or resized cell are now removed before
  routing; that run also put an ``sg13g2_buf_8`` beside each of 54 new
  drivers without a stronger twin, among them the ``nand4_1`` above. The
  third stopped in the router with DRT-1010 on released nets that the
  closure had not touched (``macro_pin_buffer_692_net``,
  ``u_core.sweep_address[56]``, a group 1 clock leaf). The first stage had
  written its database after its extraction for the reports, and
  extraction rewrites the wires in the database, which run G8's second
  attempt had already shown. The first stage now writes its database before
  that extraction.
- **CC5** (make, commits 92a6a80 to 85d02bd). The first stage ran again
  from the cone finder with the database written before its extraction,
  and gave CC4's figures again: 813 cells added by the first stage, 297
  removed, the same chains, no marker at the end of routing, setup
  -1.200 ns at slow and hold +0.016 ns at fast on its own extraction. The
  closure now reads those parasitics in place of extracting again, since
  an extraction in its own session would rewrite the wires ahead of its
  routing. It ran three times on that database:

  1. As in CC4, with the wires of the nets of new or resized cells
     removed. The router fell from 8,402 markers to 3,794, 3,405 and 2,644
     in its first four passes (about 8 minutes each), where the first
     stage's had reached 1,055 by its third; the run was stopped. The
     closure then also removed the wires of the nets crossing its cells,
     as the first stage does.
  2. With that removal (1,123 crossing nets), the router reached no
     marker at its 35th pass, and three antenna rounds took 46, 1 and 1
     nets to none. But on the final extraction setup read -2.295 ns at
     slow (tns -5.393 ns) and 599 pins were over the slew limit, up to
     4.17 ns. Two causes were read from the reports and the databases.
     The closure's legalization had locked only the released cells, and
     moved 299 of the first stage's cells by up to 137 µm
     (``clip_eco_29076`` by 114 µm, and its output to 4.17 ns). And
     released nets that take new loads far from their drivers were over
     their limits already after the first stage
     (``u_core.u_seq.sweep_count_q[0]_reg/Q`` at 2.52 ns and 0.40 pF,
     ``_54456_/Y`` with a fanout of 17), which repair leaves alone since
     it holds released nets. This database's sign-off ``equiv`` and
     ``frozen`` checks passed (``--only equiv,frozen,goals``, 92 s and
     104 s; ``cells_added`` 898, ``cells_removed`` 282, ``cells_moved``
     0), so the 37 cones that z3 left undecided are equal.
  3. The closure then locked every cell of the first stage's database
     unless it resized it, put an ``sg13g2_buf_8`` at the driver of each
     released net over a limit, with the net's new loads behind it (110
     of 560 such nets at a 0.85 ns bar had new loads), and after the
     antenna rounds extracted its routes in a separate process, sized
     new drivers on them and routed their nets again. This is the script
     of commit 85d02bd with the parse of fanout lines that commit aa255d9
     carries (its first start stopped on an unparsed fanout line). The
     legalization moved no cell of the first stage. 184 cells were added
     by the repair, the wires of 185 nets of new or resized cells and of
     1,739 nets crossing them were removed, and the router reached no
     marker at its 35th pass. Antenna rounds took 46, 2, 1 and 1 nets to
     none. On the routes, setup read -0.168 ns at slow; the slew pass
     sized no driver (of 163 pins over 0.95 ns, 75 drivers were released
     or without a stronger twin) and put 12 buffers beside new drivers,
     which routed with no marker. On the final extraction setup read
     -0.201 ns at slow (tns -0.358 ns, ``response_data_q[11]``) and hold
     +0.018 ns at fast, with internal pins up to 1.78 ns of slew, on nets
     of released drivers (``fanout5930/X``) that the closure holds.

  ``make clip-signoff`` then ran on this database (``SIGNOFF_CORES=12``);
  its figures are in the next section. ``make clip-picture`` drew the
  final GDS with the 1,059 cells that the ECO marked (50 of them antenna
  diodes) outlined in magenta:

  .. image:: eco_clip_count_cc5.png
     :width: 60%

  .. image:: eco_clip_count_cc5_zoom.png
     :width: 80%

  The new cells lie in the logic band between the upper and middle macro
  rows, with a column of them in the channel between two upper macros.

A fourth stage was then written and tried on a copy of this database
outside the build folder (``eco/clip_count/eco_fix.tcl``, commit aa255d9).
The closure now writes ``9_1_eco_closed.odb``, and the fix stage sizes the
new drivers of nets with a pin over 0.97 ns or over its capacitance limit,
splits the others at their driver with an ``sg13g2_buf_8`` that takes the
net's loads, does the same on the nets of paths within 0.05 ns of setup
whose driver's slew is over 0.5 ns, and then routes, runs antenna rounds
and fills. On the copy it sized 6 drivers, split 9 nets and treated 11
nets of setup paths, 20 cells in all, with 230 crossing nets to route
again. A first form of it that also counted the flow's fanout report split
516 nets, since that report reads 16 and 17 on released nets that sign-off
passed in run G8, so fanout was left out of it. On the copy it routed to no
marker at the 7th pass, one antenna round took 6 nets to none (12 diodes),
and on its own extraction setup read -0.129 ns at slow (tns -0.129 ns) and
hold +0.016 ns at fast, with two internal pins over the slew limit, both on
the net of ``clip_eco_29174`` (an ``sg13g2_a221oi_1``) at 1.08 ns. The
copy is not the committed flow's output: its input had the fill of the
old closure, which the trial script removed first, and it was not signed
off. Its worst path, into ``response_data_q[22]``, shows what is left:
the new ``sg13g2_mux2`` ahead of that register sits far from it, so both
the wire into the multiplexer (seven repair buffers) and the one out of it
(0.458 ns through the split buffer) are long, and the splits on released
nets add about 0.35 ns each. The first stage places each new cell by its
cone's inputs; a new cell that drives a released register's D pin belongs
beside that register, which has not been written.

Sign-off of trial CC5
---------------------

``make clip-signoff SIGNOFF_CORES=12`` ran on the database of CC5's third
closure, from the tree of commit 1c9cae1. The full verdicts, with each
failing item, are in ``signoff_clip_count.txt`` and the worst path of each
mode and corner in ``worst_paths_clip_count.txt`` (both written by
``make_signoff_clip_count.sh``).

- The command (``signoff/undercroft_clip_count.toml`` with ``--record``):
  ``SIGNOFF FAIL undercroft_clip_count (not signed off): 26 passed; failed:
  power, ir, slack, electrical; not applicable: rebuilt, levels, faults,
  record``.
- Passing among them: design, bench, coverage, mutants, gatesim, equiv,
  rtl, structure, frozen (``cells_moved`` 0 and the except list of 80
  added registers and 282 removed cells), placement, macros, grid,
  routing, antenna, LVS (4,074 s), DRC with the kit's main rules (4,464 s),
  corners, parasitics, clocks, crossings, sdc, constrained and exceptions.
- Failing:

  - slack: setup -0.20071 ns at slow in func, capture and bist, from
    ``u_core.u_pkt.u_decoder.payload_q[3]_reg`` to
    ``u_core.u_pkt.u_framer.response_data_q[11]_reg``, 2 endpoints;
  - electrical: fanout, 34 pins over 8 in every mode and corner, the worst
    two clock leaves at 11 sinks, where the first stage put up to three
    new registers on leaves that already drove eight; and slew, on
    internal pins up to 1.78 ns on released nets (``fanout5930/X``) as
    well as the bond pads of the pending rows;
  - power and IR: the workload was named as plusargs, which the command
    does not take for a bench whose runs carry a data folder; it names
    them ``test=workload,cases=cases``. Both configurations now use that
    form, and the shift configuration's power and IR then passed
    (``--only power,ir`` with its own output folder, 64.284 mW); the
    functional configuration's power and IR were not run again.

- The shift run of ``make clip-signoff`` failed on the same workload name.
- Own checks: every one passed with its bad case (chains, scan-sim,
  bist-sim, RMW, X after reset on the RTL and the netlist, pad load),
  except the clock tree check, whose register spread read 0.442 ns at slow
  against the plan's 0.4 ns (run G8: 0.374 ns), with insertion 2.937 to
  3.379 ns and skew 0.442 ns inside its 0.6 ns limit.

The record figures of this run went to ``signoff.csv`` under
``undercroft_clip_count``; the release run and ``make clip-handoff`` were
not run, since the sign-off failed.

Where it stands
---------------

The ECO was not finished. Release 1.3 is laid out as a new run from
synthesis instead, with the clip count in ``rtl/`` together with the mends of
four faults found at the pins, so that the chip is laid out once (run G9,
``runs/release_1_3.rst``). The ECO's scripts, patches, make rules
(``eco/clip_count.mk``, no longer included by the Makefile) and sign-off
configurations (``signoff/undercroft_clip_count*.toml``) stay in the tree
outside the build and CI. They run at commit 56f26b3, where the patches apply
to release 1.2's RTL.

At that commit the state was as follows. Since trial CC5:

- a clock leaf takes no new register once it drives eight sinks (first
  stage);
- clock nets keep their wires unless their pins change (closure and fix
  stages);
- the fix stage mends the last slew and setup misses, as tried on a copy
  above.

The first stage, run with the new leaf rule on a scratch copy up to its
route, stopped with FLW-0206: no leaf of group 0's clock tree near
``u_core.u_afe.clip_running_q[9]_reg`` had room for another register under
eight sinks. The new registers of the front end needed a new leaf buffer of
their group's tree, which was not written. The setup miss that the copy left
(-0.129 ns) needed the new read multiplexers placed beside the registers that
they load, which was not written either.

Known weaknesses:

- An ``ERRORS`` write in the cycle in which a window's counts are loaded
  cannot be placed from the pins, so the bench does not reach it; a mutant
  in which the clear wins in that cycle survives (tb/README.rst in the
  patched copy).
- The cone finder takes 37 endpoint cones that z3 did not decide in 10 s as
  unchanged; sign-off's equivalence check then passed on CC5's second and
  third databases, so they are equal there, but the finder itself does not
  prove them.
- The frozen table's except list is written from the ECO's reports by
  ``eco/clip_count/frozen_except.py`` and committed; it must be written
  again after each first stage that changes which registers or cells it
  adds or removes.
- ``duplicates`` (against commit 53abdc8) still lists three pairs: the
  closure's and fix stage's first lines, alike in shape; the first stage's
  legalization (``legalize_new_cells``) beside the later stages' one, which
  differs in what it locks; and the antenna report parser, which copies
  the released ECO stage's in ``flow/eco.tcl``, whose content the released
  build's hashes hold.
