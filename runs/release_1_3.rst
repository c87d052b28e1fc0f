Release 1.3: runs G9a and G9 from synthesis
============================================

Release 1.3 is the clip count (interface note, Clipped samples) and the mends
of four faults seen at the pins, laid out once, as a new run from synthesis
with every change in ``rtl/``. The clip count ECO on run G8's database
(``runs/eco_clip_count.rst``) was left unfinished; its scripts run at commit
56f26b3. The flow, constraints, floorplan and outline are those of release
1.2. Both runs used this machine's 15 cores with the flow's thread counts
(8 for the detailed route, 7 in the ECO).

The four faults
---------------

Each fault has a bench check that fails on release 1.2's RTL with the clip
count and passes after its mend (``tb/README.rst``, runs ``sweeps`` and
``reset_core``, and the checks in every run).

.. list-table::
   :header-rows: 1

   * - Fault at the pins
     - Cause
     - Mend
   * - A frame carried the previous frame's word after a ``reset_adc`` early
       in a phase window
     - the framer read result r at a fixed slot after the header, whether or
       not fusion had written it
     - the framer counts fusion's writes in the pulse and holds a slot until
       its result is written; an abandoned window's results go out as 0
   * - With ``WINDOW_DELAY`` near 2,047 at the minimum period, scan pulse
       31's last bins went into the next sweep's bank
     - the spectrum writer took ``sweep_bank`` at each write, the correlator
       at bin 0
     - the writer takes the bank with ``window_start`` and reports it with
       each write (``last_pulse_bank``), which the correlator takes
   * - ``run`` set again while the correlator finished a sweep left some bins
       with the old estimate
     - the sequencer's start waited for BIST alone
     - the start also waits for the correlator (``hold_off``); ``idle`` also
       needs ``run`` clear
   * - ``reset_core`` cut the laser outputs off the ``status[3]`` phase and
       the host link outputs in mid-cycle
     - these registers were cleared through the datapath reset
     - they are on the chip reset, and ``datapath_stop`` (the reset pulse
       register) clears them on a clock edge, the laser outputs only where
       ``status[3]`` rises

On the RTL with the mends, ``signoff run --only design,bench,mutants,coverage``
(scratch copies of commits e0c1926 and b3005c6) passed: twelve bench runs in
71 s, coverage 6 of 6, mutants 29 of 30 over all modules and 20 of 20 in
control logic. The one survivor is equivalent by reasoning (``tb/README.rst``,
Known weaknesses).

Run G9a: the clip count alone
-----------------------------

Commit 56ccfc6 (the clip count in ``rtl/``, no mends), ``make final
RESULT_DIR=build/pilot``, to see the flow on the changed netlist while the
mends were written. Synthesis gave 33,144 standard cells (release 1.2:
33,151). The global route after repair read -0.489 ns at slow, on
``scan_out[6]`` in the flow SDC, with hold met. The detailed route reached 0
markers, and the run was stopped by hand in its antenna rounds, once run G9
had started, to give G9 the cores.

Run G9: the release run
-----------------------

Commit 990c419 for the flow (the four mends), in the working checkout with an
empty build folder (``build`` linked to a new folder), ``make final`` from
synthesis, then ``make signoff SIGNOFF_CORES=12`` at commit 136b0b6, whose
RTL, flow and constraints are the same. The bench changes after 990c419 are
read by sign-off only.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures (slow setup, hold; the flow's reports)
   * - synthesis
     - 32 s
     - 33,654 standard cells, 522,443 µm²
   * - placement
     - 5 min
     - 
   * - clock tree
     - 268 s
     - setup -0.785 ns, hold +0.022 ns (fast +0.028 ns); core_clk registers
       3.430 to 3.701 ns at slow on placement parasitics, 183 balance buffers
   * - global route
     - 318 s
     - after repair -0.444 ns (``scan_out[6]``, capture), hold +0.050 ns slow,
       +0.021 ns fast
   * - detailed route
     - 2,791 s
     - 0 markers; -0.400 ns on ``scan_out[6]``, hold -0.099 ns slow and
       -0.063 ns fast on the platform's extraction
   * - ECO
     - 3,725 s
     - see below; after it +0.026 ns setup at slow, +0.034 ns hold at fast
   * - final, stream and fill
     - 396 s
     - 45,336 standard cells of 773,526 µm² and 11,143 antenna diodes of
       60,654 µm² (``reports/10_final.txt``)

Part of placement, the tree and the global route ran beside run G9a's
detailed route, so their times are longer than alone.

The clock tree is later than release 1.2's. On the detailed route's
extraction (``scripts/clock_tree_report.tcl``) core_clk reaches its 4,916
register and macro sinks at 3.076 to 3.985 ns at slow (mean 3.682 ns),
against 3.074 to 3.753 ns on run G1's routing. The top tree's nodes arrive
0.4 to 0.7 ns later than in run G1 (``clktree_tap1_2_0`` 2.418 ns against
1.739 ns), because the tree stage's branch balance put delay buffers on the
trunk to bring every branch up to the latest one, 3.705 ns at slow on
placement parasitics before the balance (run G1: 3.328 ns). Which sink set
that latest branch was not found in this run.

The ECO's latest-branch trim then took 23 delay buffers off the branches above
3.40 ns, and the balance on the extraction put in 13 (``reports/9_1_eco.txt``):

.. code-block:: text

   routed slow max: worst slack -0.561 ns, tns -0.836 ns
   latest branch: core_clk sinks 2.794 to 3.394 ns at slow after removal, as counted
   clock balance on the extraction: 13 delay buffers
   antenna diodes placed before detailed routing: 5831 (pins on clock nets left out: 4)
   routed with the diodes slow max: worst slack -1.244 ns, tns -621.890 ns
   repair on the routes: 65 drivers upsized for slew, 27 slew buffers, 85 cells new or resized in all
   slew after the antenna rounds, pass 0: 0 pins over 0.95 ns on signal nets with a core driver
   routed once more after the last extraction: 1 nets over the antenna ratio, 0 router markers
   after eco slow max: worst slack 0.026 ns, tns 0.000 ns
   after eco fast min: worst slack 0.034 ns, tns 0.000 ns

The miss after the first routing with the diodes (-1.244 ns, 621 ns in all)
was mended by the repair on the routes, which sizes drivers only; its paths
were not read. The antenna rounds left one net over the ratio, the forwarded
clock's leaf ``clkbuf_host_tx_0_net`` (cumulative ratio 240.37 on Metal3 at
the transmit clock gate's CLK pin, against 200), since the rounds put no
diode on a clock net.

Sign-off of run G9
------------------

``make signoff SIGNOFF_CORES=12`` at commit 136b0b6, on G9's final database
(``runs/signoff_g9.txt``, ``runs/worst_paths_g9.txt``). Setup passed in every
mode and corner. The command failed on these items:

.. code-block:: text

   FAIL  antenna      clkbuf_host_tx_0_net on Metal3 at u_core.u_pkt.u_tx_clock_gate.u_cell/CLK (ratio 240.37, at most 200.00)
   FAIL  electrical   capacitance/*/slow_1p08V_125C: u_core.u_outbuf.u_macro/B_DOUT[0] 66.9 fF (at most 64)
   FAIL  slack        hold/shift/fast_1p32V_m40C: -0.044648 ns, rd_pointer_gray_q[2]_reg/Q to g_pointer_sync[2].u_rd_pointer_sync.stage1_q_reg/D; 4 endpoints
   FAIL  slack        hold/capture/fast_1p32V_m40C: -0.044632 ns, the same 4 endpoints
   FAIL  clocks       slew/*/typ_1p20V_25C: 153.78 ps (at most 150), u_core.u_pkt.host_tx_valid_reg/CLK; 2 of 5357 pins over
   FAIL  clocks       port_skew/capture/slow_1p08V_125C/core_clk: 0.70338 ns (at most 0.5), u_core.u_clkrst.u_adc_reset.u_sync.stage2_q_reg/CLK at 3.982, mean 3.279
   FAIL  clocks       port_skew/capture/typ_1p20V_25C/core_clk: 0.51511 ns (at most 0.5), the same register at 2.634, mean 2.119

The bond pads' slew stayed open on its two ``tool:`` rows. Of the own checks
only the clock tree check failed, on the register spread (0.432 ns against
0.4 ns). The causes, read from the reports and the database:

- The hold miss is the one that run G5 met on the same four paths. The ECO's
  ``sg13g2_dlygate4sd3_1`` ahead of each first stage gives 0.25 ns, and the
  later tree left the capture clock through the ADC test tap 0.045 ns short.
- The ECO's antenna rounds put no diode on a clock net, and the forwarded
  clock's leaf runs from the transmit clock gate to two output registers
  900 µm away.
- Placement put ``b_read_data[0]_reg`` 200 µm along the output buffer
  macro's edge from its pin; the other 31 bits sit within 30 µm of theirs.
- In capture mode the ADC reset synchronizer's second stage, a port register
  because rst_n reaches it directly in test mode, takes core_clk through the
  ADC test tap. The tree stage balanced that tap to the core_clk mean with 8
  delay buffers; the ECO's trim then took core_clk's late branches down by up
  to 0.6 ns and left the tap as it was.

The fix stage
-------------

``flow/eco_fix.tcl`` (make stage ``9_2_eco_fix``, commit 15f3f47) works on
the ECO's routed database and the final stage reads its result. It puts a
second ``sg13g2_dlygate4sd3_1`` ahead of each of the four first stages, moves
``b_read_data[0]_reg`` to the column of its pin (legalized 36 µm from it),
and puts an ``sg13g2_antennanp`` beside the transmit clock gate on the leaf
net. It routes the 15 nets of those cells again and leaves every other wire
(726 s, 0 router markers, 0 antenna nets). It was run by ``make final
RESULT_DIR=build/fix`` on a copy of G9's build folder, then signed off with
``signoff run signoff/undercroft.toml -D results=build/fix --out
build/signoff/fix -j 8`` (not ``make signoff``) and the own checks with that
folder. The command's last lines (log kept outside the project):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 641 s
   OPEN  electrical   29 of 37 items passed, 659 s
   PASS  slack        78 of 78 items passed, 664 s
   FAIL  clocks       39 of 41 items passed, 1016 s
           fail port_skew/capture/slow_1p08V_125C/core_clk: 0.70342 ns (at most 0.5), u_core.u_clkrst.u_adc_reset.u_sync.stage2_q_reg/CLK at 3.982, mean 3.279
           fail port_skew/capture/typ_1p20V_25C/core_clk: 0.51514 ns (at most 0.5), the same register at 2.634, mean 2.119
   PASS  lvs          26 of 26 items passed, 3420 s
   PASS  drc          3 of 3 items passed, 3988 s
   PASS  record       30 of 30 items passed, 0 s
   SIGNOFF FAIL undercroft (not signed off): 28 passed; failed: clocks; open: electrical; not applicable: frozen, rebuilt, levels, faults

Setup +0.026 ns (capture, ``scan_out[6]``), hold +0.035 ns (func and bist,
fast), 77.36 mW. The record check compared the run's figures with those of
run G9 in ``runs/signoff.csv``. The port skew rows were added to
``signoff/pending`` while this run was under way, after it had read the
list. ``signoff run ... -D results=build/fix --only clocks`` afterwards ended
``SIGNOFF PARTIAL`` with clocks ``OPEN`` on those two rows (266 s). Of the own checks, ``make checks``, ``scan-sim``, ``bist-sim``,
``bist-sim-bad`` and ``check-x-netlist`` ran with ``RESULT_DIR=build/fix``:
all pass but the clock tree check (register spread 0.453 ns). The other own
checks read the RTL or the placement, which the fix stage leaves as they
are.

The clock pin slew at typ passed there as well. The leaf net was routed
again with its diode, which is the only change on it; why its slew fell was
not analysed. A trial that also sized the leaf buffer up was stopped and not
kept, because the run without it had passed. The
port skew and the register spread stay open in ``signoff/pending``. The
register spread grew from 0.432 to 0.453 ns, because the moved register
stayed on its clock leaf 200 µm away (3.461 ns, the latest register).

Not run
-------

- ``make signoff`` on the committed flow in one piece: the sign-off above
  ran on G9's stages with the fix stage run after them in a copied folder,
  whose content hashes equal those that ``make`` computes.
- The release run and ``make handoff`` on release 1.3, and the integration
  note's measured figures on G9.
