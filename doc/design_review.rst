Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete
cases through it and reported the faults they could show. A second reading
of the plan and the requirements added cases C1 to C4, found by reading
alone. Every fix below is in the plan and the interface note. The last
column names the run or check that covers the case. A bench run is a run of
the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One 8-bit stream per memory gives 32 cycles per bin at any lane count, so 32 lanes miss 16 cycles. At 16 lanes the first reference points and a serial peak stage add about 8 cycles a bin, 3.3 pulse periods per sweep.
     - high
     - Streams carry ``LANES``/16 points per cycle, the next bin's first reference points load during the current bin, and the peak search is a separate stage of at most 512/``LANES`` cycles.
     - bench ``workload``: ``FIGURE correlator_cycles_per_bin`` against the goal of 32
   * - R2
     - A level bit holding the receiver in reset drops the very packet that would clear it, and a 10 ns strobe is missed by the 20 ns receive clock half the time.
     - high
     - Self-clearing soft resets of 16 core cycles, a busy bit until the release, host_rx_clk free-running.
     - bench ``reset_rx``: reset from a packet, then an access in the first allowed cycle
   * - R3
     - Resetting one side of a Gray FIFO leaves the other side's pointer, so the reader sees stale entries or the writer sees it full.
     - high
     - Both clocks of a FIFO see each reset of either side, the reader restarts at the start fill, minimum lengths given.
     - bench ``reset_adc``, ``reset_core``, ``reset_chip``: alignment read back through ``WINDOW_SAMPLE`` after every release
   * - R4
     - A reset released inside a packet pairs nibbles wrongly, so payload can be taken for a command. Reads queued behind a frame overflow the response store.
     - high
     - Start-of-packet flag in each FIFO entry, the receiver arms on a rising edge of valid, bad length or CRC dropped and counted, one outstanding read.
     - bench ``packets``
   * - R5
     - Plain clock muxes switched by scan_en give partial or extra pulses while the enable spreads.
     - high
     - Test clock controller with clock gates, one pulse in four per group in shift, exactly two capture pulses, test_mode alone selects the adc and rx muxes.
     - bench ``shift``; ``make scan-sim`` on the final netlist (passes on run F1)
   * - R6
     - With cut-through frames the link is idle in the last scan pulse, so the functional-peak workload never happens.
     - medium
     - Framer paced at one result per 16 cycles (buffer peak 384 words), so the frame tail overlaps the correlator in the last scan pulse.
     - bench ``workload``: ``FIGURE peak_window_start_ns`` and ``peak_window_end_ns``
   * - R7
     - A 16-bit unwrapped phase field wraps after about 16 pulses of a steady 0.2 rad slope.
     - medium-high
     - The state stores the wrapped phase, and the filter takes the change of the spatial difference.
     - bench ``phase_ramp``
   * - R8
     - BIST or a reference reload during a running datapath flips the BIST enable mid-access or mixes references into a running sweep.
     - medium
     - Idle state defined, BIST and loads accepted only when idle, enable guard cycles in the collars, test_mode holds the macros off.
     - bench ``bist`` and ``busy``
   * - R9
     - The ADC hold check binds at the slow corner, because the clock path doubles while the pad delay hardly changes.
     - high
     - adc_clk insertion to the capture registers within 1.0 ns at slow and 0.85 ns at fast, one mux at the pad, capture registers on their own spine.
     - ``check-clock-tree`` on the routed database (0.881 ns slow, 0.393 ns fast on run F1); sign-off hold on adc_data
   * - R10
     - One clock leaf for the forwarding gate and nine output registers exceeds the fanout of 8, and the pads' rise and fall asymmetry breaks the 0.0 ns hold budget at fast.
     - medium
     - Two sibling leaves under one buffer, delay cells on the data outputs balanced by hand.
     - sign-off output hold and electrical checks on host_tx (run F1, see ``runs/signoff_f1.txt``)
   * - R11
     - A 0.4 ns early SRAM clock tap leaves too little of the 0.6 ns skew target for the register trees.
     - medium
     - Tap at most 0.2 ns early, register spread within 0.4 ns, delay cells on SRAM inputs within 6.5% of cell area, unused masks tied.
     - ``check-clock-tree`` and ``check-hold-buffers`` (run F1: SRAM pins 0.254 ns after the earliest register, register spread 0.718 ns, open)
   * - C1
     - The power bytes are positive and points outside the spectrum read as zero, so every step away from lag 8 loses a large positive product. A sweep of 100 with 200 at point 20 against a reference of 100 with 200 at point 16 scores 340,000 at lag 8 and 310,000 at the true lag 4.
     - high
     - References are loaded mean-free as signed bytes, and the correlator subtracts the sweep mean's share, C'(l) = 32 C(l) - ΣS ΣR(l), before the peak search.
     - model test of the case; bench ``workload`` bins built on it
   * - C2
     - In shift every core cycle pulses one group. When scan_en falls the registers see it at once but the controller two cycles later, so groups 0 and 1 take extra functional pulses over their loaded pattern.
     - high
     - The controller drives every register's scan enable itself, completes the group round, closes the gates, lowers the enable, waits four cycles and then gives two capture pulses.
     - bench ``shift``
   * - C3
     - The laser outputs change on alternate cycles fixed by reset release, and no pin shows which, so a 50 MHz receiver samples on the wrong edge after about half of all resets.
     - medium
     - The laser phase is output on ``status[3]``, and the interface note gives the sampling edge relative to it.
     - bench assertion in every run; port budget in the constraints
   * - C4
     - The spatial difference of two wrapped increments is not wrapped, so a common movement of 3.10 and 3.20 rad in bins 99 and 100 gives -6.18 rad instead of +0.10.
     - high
     - The difference is taken modulo 2^16 as well, so it is wrapped to ±π.
     - model test of the case; bench ``phase_ramp``

Clock distribution review
-------------------------

The revised clock distribution (plan, Clock distribution) was read by one
reviewer who had no part in it, given only the requirements and the plan,
after the first tree trials on run G1's placement. The findings and what was
done with each:

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Finding
     - Severity
     - Response
     - Covered by
   * - K1
     - The budget's maxima add to about 3.48 ns of insertion (3.65 ns with the 5% derate) against 3.5 ns, and 3.3 ns before balance leaves nothing for routing.
     - must fix
     - Two trial changes took the latest sink from 4.36 ns to 3.33 ns at placement: trunk stages of up to 800 µm, and small local root buffers that unload the gate cells. Hanging unit clones on the tap with a combined enable was not taken, since it changes the gating logic of the RTL. After routing the latest sink still missed (run G1 3.753 ns, run G5 3.564 ns), so from run G6 the ECO first takes delay buffers of the earlier balance passes off the latest branch. Met on run G6: latest sink 3.478 ns at slow with 0.386 ns of skew, 0.022 ns inside the target. Short again on run G7 (release 1.1): 3.535 ns after the ECO's routing with the antenna diodes. From commit 5f28ec2 the ECO trims to 3.40 ns; closed on run G8 (release 1.2): latest sink 3.369 ns with 0.374 ns of skew, 0.131 ns inside the target. The check takes the mean of early and late arrival, so the figure carries no derate.
     - ``check-clock-tree`` on the routed database (runs G6 to G8, sign-off's slow parasitics)
   * - K2
     - A 0.45 ns balance window leaves no room for routing and derate within 0.6 ns of skew and 0.4 ns of register spread, and most spread lies inside one tap.
     - must fix
     - The window is 0.3 ns. The balance walks the whole tree, local trees included, and delays the highest net whose branch is early, so spread inside a tap is balanced too.
     - ``check-clock-tree``; 7_cts report
   * - K3
     - A trim below the ADC mux would add to the functional adc_clk insertion (1.0 ns slow, 0.85 ns fast).
     - must fix
     - The trim buffers go between the group 0 clone and the mux's test input, ahead of the tap buffer, so the adc_clk path is unchanged. The plan says so now.
     - ``check-clock-tree`` (adc_clk insertion)
   * - K4
     - The receive mux path has no stages, trim or budget.
     - should fix
     - The receive mux stands beside the centre (1,667 µm, 1,908 µm), not at the east pad, and its clone hangs on the channel 2 node, which leaves out the H. Run G1, with no trim, put the receive registers 0.828 ns early against the core_clk mean in capture (limit 0.5 ns) and read -0.626 ns of hold at slow into the packet FIFO's write pointer synchronizer in shift and capture. From commit bb5ac3e the receive test tap is trimmed to the core_clk mean at the tree stage and at global route, as the ADC tap is. Closed on run G6: the clocks check passes 41 of 41 items, and hold into that synchronizer reads +0.013 ns at fast.
     - sign-off clocks (capture port skew) and shift and capture hold (runs G1 and G6)
   * - K5
     - The SRAM clock pins have no placement rule, and a late macro clock adds hold delay cells on 700 to 1,000 SRAM inputs.
     - should fix
     - The macro pins are sinks of the balance like the registers. The rule is the project's check: at most 0.2 ns ahead of the earliest register. Closed on run G1 and held since: the earliest SRAM clock pin came 0.085 ns after the earliest register in G1 and 0.072 ns after it in G6. Hold repair in G1 left 2 delay cells on 2 SRAM input pins (0.00% of the cell area), and hold cells in G6 come to 1.07% of the cell area.
     - ``check-clock-tree``, ``check-hold-buffers`` (runs G1 and G6)
   * - K6
     - Links within a group between local trees rest on hold repair against up to 0.6 ns of skew, and the lockup latch sentence no longer fits.
     - should fix
     - Chains are stitched by location within a group, and lockup latches stand only at group changes. Links between taps rest on shift-mode hold repair, whose cost the hold buffer check bounds. The plan says so.
     - sign-off slack (shift hold), ``check-hold-buffers``
   * - K7
     - The shift clocks are defined on the group gates, and the clones have other names.
     - should fix
     - shift.sdc puts each group's shift clock on the original and on every clone, found by their names (``tap_*.`` before the original's). A check of the clone count was not added.
     - sign-off sdc and slack in shift
   * - K8
     - Capture-mode port budgets are not stated against the later insertion.
     - should fix
     - The capture SDC's budgets stand (inputs at half the period, outputs 0.0 to 1.0 ns). Not changed.
     - sign-off slack and clocks in capture
   * - K9
     - The forwarded clock's gate and nine output registers may be split by the tree builder.
     - should fix
     - The clock script builds their two sibling leaves under one buffer after the tree, and the gate is not cloned (it has one sink).
     - sign-off output hold on host_tx
   * - K10
     - Cloned gates add latches with no RTL counterpart, which may break equivalence.
     - should fix
     - Sign-off's equiv and rtl checks take clock gates as enables, clones included. Closed: both pass 6 of 6 items on run G1's final netlist, and on run G6's in the make signoff run and in the release run. Run G3's release run once failed equiv on 28 points (host_tx_clk, the transmit clock gate, which is not cloned, and 26 SRAM clock inputs) while its make signoff run proved every point on the same database. The cause was not found, and the failure has not come back in runs G4b, G5 and G6.
     - sign-off equiv and rtl (runs G1 and G6)
   * - K11
     - Clone enables span the whole core and lose about 1.3 ns of the cycle. Unit gates must stay open in shift.
     - note
     - About 7 ns remains. The unit gates' enables include their test enable in the RTL, and the clones share the enable net.
     - sign-off slack (clock gating checks)
   * - K12
     - No clock transition limit is stated, and no non-default rule is used.
     - note
     - Liberty's limits apply through the electrical check. The non-default rule stays off for the tool fault named in the plan.
     - sign-off electrical

Clip count ECO (release 1.3)
----------------------------

The interface note's Clipped samples section and the plan's Clip count
section were reviewed before the patch's RTL was written, against the
released RTL and run G8's final database, by a reviewer who had no part in
the change. The cases below are the findings, and each fix is in the note,
the plan or the ECO script.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every released flop near the new logic lies on one chain of its group (chain 1 for group 0, chain 7 for group 3), so putting each new flop beside the nearest chain flop gives 686 against 642 (6.4%) and 677 against 641 (5.3%).
     - high
     - Each new flop goes into the shorter chain of its group at that moment, and only then next to the nearest flop of that chain.
     - ``check-chains`` on the ECO's final database (balance), ``scan-sim``
   * - E2
     - The nearest chain flop can be a reset synchronizer on the ADC or receive mux root (``u_rx_reset.u_sync.stage2_q``, ``u_adc_reset.u_sync.stage2_q``), so a new flop beside it adds a change of clock root without a lockup latch.
     - high
     - A new flop goes ahead of a flop whose clock comes from the same group gate through buffers alone.
     - ``check-chains`` (lockups), sign-off hold in shift
   * - E3
     - A new flop put in after a chain's last flop becomes the chain's end, further from the output gate, on the capture-mode path to ``scan_out[0]`` that has G8's worst setup slack (+0.214 ns).
     - medium
     - New flops go ahead of a chain flop, never after, so every chain keeps its end flop.
     - sign-off slack in capture
   * - E4
     - The note counts a window that ends in the cycle of a clear after it, but a counter written like the other error counters (clear first) would read 0.
     - medium
     - The plan gives the next value, (clear ? 0 : count) + 1 for a window with a clipped sample, and the note says the field then reads 1 only if the window had one.
     - model test of the case; the bench cannot place the cycle from the pins (tb/README.rst, weaknesses)
   * - E5
     - A read that waits behind a frame (16,402 cycles) always sees a window end before its response leaves, and the note did not say which value it carries.
     - medium
     - The note states that a response carries the value of the cycle in which its packet is decoded, and that two reads can describe different windows.
     - bench ``clip`` (reads during windows)
   * - E6
     - The words skipped by a ``reset_adc`` in mid-window are not given, so the index of a later clipped sample cannot be predicted.
     - low
     - The note says the window goes on numbering from the last word taken and that the host must not rely on indexes near such a reset.
     - bench ``clip`` (``reset_adc`` case, built not to depend on the gap)
   * - E7
     - ``WINDOW_SAMPLE`` changes when the next window opens, so it names a different window than ``CLIP_COUNT`` for most of the time.
     - low
     - The note says sample 0 is the word ``WINDOW_SAMPLE`` held while that window was open, and when the two agree.
     - interface note
   * - E8
     - New flops on the nearest clock leaf put about 40 flops on three group 0 leaves of six sinks, about 50 ps later on those leaves.
     - low
     - A leaf takes at most three new flops; the rest go to the next nearest leaf of the group.
     - ``check-clock-tree`` on the ECO's final database

The review found no fault in the free room near the new logic (filler is 26%
to 48% of the rows there), the path from the front end to the register file
(150 to 400 µm), the read mux path, the counts at their limits, the first
read after each reset, or the window that ends after ``run`` is cleared.
