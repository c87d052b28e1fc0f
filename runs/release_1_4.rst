Release 1.4: run G10 from synthesis
===================================

Release 1.4 mends one fault seen at the pins on release 1.3's RTL and is laid
out once, as a new run from synthesis. The floorplan, constraints and outline
are those of release 1.3. The fix stage (``flow/eco_fix.tcl``) gained four
clock steps on the ECO's extraction, two of them from run G9's open items and
two from G10's first sign-off. The run used this machine's 15 cores with the
flow's thread counts (8 for the detailed route, 7 in the ECO and the fix
stage).

The fault
---------

A run restart right after a phase pulse lost that pulse's last results. With
``run`` cleared in a phase pulse at the minimum period, ``WINDOW_DELAY``
lowered from 2,047 to 0 and ``run`` set again when the sequencer stopped, the
new run's first pulse wrote ``outbuf`` words that the previous frame had not
yet sent, and the frame sent those results as 0. The sequencer's start waited
for BIST and the correlator only. It now also waits for the framer's frame
under way (``frame_busy`` into ``hold_off``, commit 1e14c39).

The ``phase_ramp`` run of the bench now runs at ``WINDOW_DELAY`` 2,047 and
ends with that restart (commit 19d0a69, ``tb/README.rst``). On the RTL before
the mend it fails:

.. code-block:: text

   BENCH FAIL at 789215.0 ns: the new run's first trigger came 41 cycles after the stop, before the trailer of frame 3 (640 results out)
   BENCH FAIL at 850785.0 ns: frame 3 (last ramp pulse, run set again when it ended): 165 results differ, first bin 859 is 0x00000000, expected 0x00076a34

After the mend all twelve runs pass, and the first trigger comes 6,199 cycles
after the stop (``bench_restart_trigger_after_stop_cycles``), one cycle after
the host samples the last trailer byte. ``signoff run --only
lock,design,bench,mutants,coverage`` at commit 7c7d6b4 passed: bench 17 of
17 (the runs took 52 s), coverage 6 of 6, mutants 2 of 2 with the one
survivor of release 1.3 (the sequencer's stop with ``run`` stuck at 1).

One case of the same kind remains, derived from the RTL and not simulated: a
frame that waits for late results through most of a phase window, which takes
``reset_adc`` written back to back, can still be going out when the next
phase pulse's first result comes (interface note, Result frames and
responses).

Fix stage trials on run G9
--------------------------

Before G10 reached its ECO, two clock steps were added to the fix stage and
tried on a copy of G9's ECO database (``build/fix3``, the stage and the final
stage run by hand, then ``signoff run -D results=build/fix3 --only
clocks,slack`` and ``make check-clock-tree`` on that folder):

- The ADC test tap loses delay buffers until its registers lie near 0.1 ns
  after the core_clk mean at slow on the ECO's extraction. G9's ECO had moved
  the mean 0.5 ns earlier with its latest-branch trim and left the tap as it
  was (0.031 ns before the mean on the detailed route's extraction, 0.507 ns
  after it on the ECO's). The stage took four buffers off.
- A branch whose registers all lie more than 0.36 ns before the latest gets
  delay buffers at its driver, none on a branch that clocks an SRAM. On G9 it
  put one on each of two fusion and correlator branches.

.. list-table::
   :header-rows: 1

   * - Figure (G9's ECO database)
     - Fix stage of release 1.3
     - With the two clock steps
   * - port skew in capture, core_clk, slow
     - 0.703 ns
     - 0.325 ns
   * - port skew in capture, core_clk, typ
     - 0.515 ns
     - 0.277 ns
   * - register spread (own check)
     - 0.453 ns
     - 0.361 ns
   * - hold, worst
     - +0.035 ns
     - +0.018 ns (fast, correlator peak registers)
   * - setup, worst
     - +0.026 ns
     - +0.026 ns

Run G10
-------

Commit 1e14c39 for the flow up to the ECO, ``make eco`` in the working
checkout with an empty build folder, then ``make signoff SIGNOFF_CORES=12``
for the fix stage, the final stage and the sign-off.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (the flow's reports)
   * - synthesis
     - 38 s
     - 33,596 standard cells, 522,260 µm²
   * - placement
     - 5 min
     -
   * - clock tree
     - 295 s
     - setup -0.560 ns, hold +0.022 ns (fast +0.027 ns); core_clk registers
       3.341 to 3.654 ns at slow on placement parasitics, 274 balance buffers
   * - global route
     - 411 s
     - after repair -0.758 ns at slow, hold +0.089 ns slow, +0.011 ns fast
   * - detailed route
     - 3,045 s
     - 0 markers; -0.274 ns, hold -0.053 ns slow and -0.113 ns fast on the
       platform's extraction
   * - ECO
     - 3,148 s
     - +0.087 ns setup at slow, +0.030 ns hold at fast; 0 antenna nets
   * - fix stage
     - 452 s (first), 429 s (second)
     - see below

The ECO's latest-branch trim could not bring the tree down as far as in G9.
Its reading after the trim was 2.875 to 3.668 ns at slow (G9: 2.794 to 3.394
ns), and the balance on the extraction then lifted the early branches to
within 0.3 ns of that. On the ECO's extraction the latest registers are the
output buffer's read data registers at 3.700 ns, behind two ECO balance
buffers above the tap and nine delay buffers that the tree stage put between
their group gate and tap buffer. The branch that set the ECO's target of
3.668 ns was not identified.

G10's first sign-off
~~~~~~~~~~~~~~~~~~~~

The first ``make signoff`` (fix stage of commit 7c7d6b4) was stopped by hand
while DRC ran, once its failures were known, to give the cores to the fixed
run. Its command had reported:

.. code-block:: text

   FAIL  electrical   17 of 37 items passed, 290 s
           fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_host_tx_1/X 9 (at most 8)
   FAIL  slack        77 of 78 items passed, 295 s
           fail output_setup/capture/slow_1p08V_125C: -0.10722 ns (at least 0), u_core.u_pkt.u_receiver.data_q[1]_reg/Q to scan_out[7]; 1 of 27 endpoints miss, by 0.1072 ns in all
   PASS  clocks       41 of 41 items passed, 447 s
   PASS  lvs          26 of 26 items passed, 2804 s

Every other check that had reported passed, and so did every own check but
the clock tree check, which failed on the core_clk insertion (3.700 ns against
the plan's 3.5 ns; register spread 0.346 ns and skew 0.346 ns pass). The fanout
miss came from the ECO's regrouping of the forwarded clock leaves, which put
all nine host link registers on ``clkbuf_host_tx_1``. The output setup miss
came from the receive test tap: in capture mode the receive registers took
core_clk 0.202 ns after the mean, behind 12 delay buffers, and the last
register of scan chain 7 is a receive register.

The fix stage of commit 79e6c9a trims the receive tap to the core_clk mean
(two buffers off in G10) and moves the host link register nearest
``clkbuf_host_tx_0`` onto it, that buffer going to the centre of its loads.
On a copy of G10's ECO database, ``signoff run --only
electrical,slack,clocks,antenna`` passed slack (+0.087 ns setup, +0.030 ns
hold), clocks and antenna, with electrical open on the bond pads alone. A
first trial that left the buffer beside the transmit clock gate read
198.73 ps of clock pin slew at typ on the moved register.

Sign-off of run G10
~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_CORES=12`` at commit 79e6c9a, on G10's stages with
the fix stage run again (``runs/signoff_g10.txt``, ``runs/worst_paths_g10.txt``).
It took 63 minutes from the fix stage to the last own check. The command ended:

.. code-block:: text

   OPEN  electrical   29 of 37 items passed, 335 s
   PASS  slack        78 of 78 items passed, 338 s
   PASS  clocks       41 of 41 items passed, 537 s
   PASS  lvs          26 of 26 items passed, 2647 s
   PASS  drc          3 of 3 items passed, 3002 s
   SIGNOFF OPEN undercroft (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

Electrical is open on the bond pads' two ``tool:`` rows alone. Every own check
passes with its bad cases except the clock tree check, which fails on the
core_clk insertion:

.. code-block:: text

   core_clk registers: 4902 sinks, insertion 3.339 to 3.699 ns
   PASS core_clk skew            0.361 ns over 4917 sinks (limit 0.6 ns)
   FAIL core_clk insertion       3.699 ns latest (limit 3.5 ns)
   PASS register spread          0.361 ns (limit 0.4 ns)

The insertion is listed in ``signoff/pending``. Port budgets count from the
mean clock arrival, so sign-off's timing does not depend on it. The
``--record`` run wrote its figures to ``runs/signoff.csv`` and did not compare
them.

.. list-table::
   :header-rows: 1

   * - Figure
     - G9 (release 1.3)
     - G10 (release 1.4)
   * - setup, worst
     - +0.026 ns (``scan_out[6]``, capture, slow)
     - +0.087 ns (``scan_out[6]``, capture, slow); func +0.238 ns
   * - hold, worst
     - -0.045 ns (shift and capture, fast)
     - +0.030 ns (fast, correlator lanes)
   * - port skew in capture, core_clk, slow
     - 0.703 ns
     - 0.240 ns
   * - clock pin slew at typ
     - 153.78 ps
     - 133.91 ps
   * - antenna
     - one clock net
     - passes
   * - core_clk insertion and register spread (own check)
     - 3.440 ns, 0.432 ns
     - 3.699 ns, 0.361 ns
   * - power, functional peak; shift
     - 77.35 mW; 64.64 mW
     - 78.14 mW; 64.34 mW
   * - static IR drop, functional peak (VDD, VSS)
     - 5.86 mV, 4.57 mV
     - 5.87 mV, 4.63 mV (maps ``runs/ir_vdd_func_g10.png``, ``runs/ir_vss_func_g10.png``)
   * - standard cells (final report)
     - 773,526 µm², 11,143 antenna diodes
     - 775,230 µm², 10,891 antenna diodes
   * - verdict
     - SIGNOFF FAIL (antenna, slack, clocks, electrical)
     - SIGNOFF OPEN (electrical, bond pads)

Not run
-------

- The release run (``signoff run --release``), since the bond pads' two
  ``tool:`` rows stay open and a release run allows nothing open.
- ``make handoff`` on release 1.4, and the integration note's measured
  figures on G10.
- DRC of G10's first sign-off, which was stopped.
