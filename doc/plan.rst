Undercroft-DAS plan
===================

Undercroft-DAS is a full chip in IHP SG13G2 that demodulates a distributed
acoustic sensing interrogator's returns at 100 MHz. It takes I and Q from a
dual 12-bit ADC, forms 1,024 gauge bins per pulse, measures bin phase on
phase pulses and bin power on scan pulses, correlates each bin's 32-point
spectrum against a stored reference, fuses the two estimates per bin and
streams 1,024 results per phase pulse to a host FPGA. The pins, registers
and packets are in the interface note. This plan is the specification of
what lies behind them.

We implement the chip flat, as one level named ``undercroft``: the pad ring,
``undercroft_core`` and all 14 macros in one database. Flat timing is
therefore the sign-off timing.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clocks
     - Group
     - Function
   * - ADC front end
     - ``u_afe``
     - adc_clk, core_clk
     - 0
     - capture, FIFO, offset removal, bin sums, CORDIC phase, bin power
   * - spectrum writer
     - ``u_swr``
     - core_clk
     - 1
     - writes scan-pulse power bytes into the current sweep bank
   * - correlator
     - ``u_cor``
     - core_clk
     - 1, lanes 2
     - 16 lags over 32 points per bin on ``LANES`` multipliers, peak and interpolation
   * - fusion
     - ``u_fus``
     - core_clk
     - 3
     - phase increment, spatial difference, complementary filter
   * - pulse sequencer
     - ``u_seq``
     - core_clk
     - 1
     - pulse timing, laser trigger and step code, capture window
   * - packet interface
     - ``u_pkt``
     - host_rx_clk, core_clk
     - 3
     - receiver, FIFO, decoder, registers, reference loader, result framer
   * - memory BIST
     - ``u_mbist``
     - core_clk
     - 1
     - March C- over all 14 macros through their BIST ports
   * - clock and reset control
     - ``u_clkrst``
     - all
     - none
     - reset synchronizers, soft reset pulses, test clock controller, group gates

The group column gives the ``core_clk`` group gate that clocks the unit (see
Clocks). The adc_clk registers join group 0 and the host_rx_clk registers
group 3 in test mode. The assignment is first set by unit and then moved by
instance until the four groups hold equal register counts within 4%. The
memory wrappers follow the table below rather than their unit.

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Scan flops (run P4)
   * - 0
     - ``u_afe`` (both clocks), sweep wrappers ``u_swa*`` and ``u_swb*``, ``u_outbuf``
     - 1,285
   * - 1
     - ``u_swr``, ``u_seq``, ``u_mbist``, ``u_state``, ``u_ref*``, correlator control and peak, lags 0 to 2 (``u_spill_gate``)
     - 1,296
   * - 2
     - correlator lanes, lags 3 to 15 (``u_lane_gate``, ``u_head_gate``, ``u_bank_gate``)
     - 1,305
   * - 3
     - ``u_pkt`` (both clocks), ``u_fus``
     - 1,282

The 33 registers of ``u_clkrst`` on the ungated core_clk (reset synchronizers
and soft reset pulses) and the 14 of the test clock controller stay plain
flops off the chains, because they would shift on every core_clk edge.

A bin takes 10 cycles, and everything after the ADC FIFO runs on core_clk at
one sample per cycle. The units hand bins to each other with one-cycle
strobes (``bin_valid``, ``last_pulse_bin_written``, ``shift_valid``,
``result_written``) that carry the bin index.

ADC front end
~~~~~~~~~~~~~

The 24 ADC bits are captured by adc_clk registers directly behind the input
pads, with no logic in between, and written into an 8-entry asynchronous FIFO
with Gray pointers. Both clocks come from one oscillator, so the fill level
holds after start-up. After a reset of either side the reader waits until it
sees two entries, by which time four or five samples are stored, because each
side sees the other's pointer about two cycles late. It then reads one sample
every core_clk cycle. Waiting for four entries as the reader sees them would
fill the FIFO once after every reset and drop a sample. Whether four or five
are stored depends on the core_clk edge that first sees the write pointer
move, and on-chip delays that change with temperature and supply can move
that decision. The window's first sample can therefore differ by one sample
from one reset to the next, so the host aligns again with ``WINDOW_SAMPLE``
after every reset (interface note, Resets). A write into a full FIFO sets
``fifo_overflow`` and a read from an empty one ``fifo_underflow``. Both flags
are sticky until an ADC or chip reset.

``window_start`` from the sequencer marks the next sample read from the FIFO
as sample 0 of the capture window. The pulse type and step are latched with
it. Samples 10b to 10b+9 of the window form bin b, for b from 0 to 1,023.

.. list-table::
   :header-rows: 1

   * - Step
     - Arithmetic
   * - offset
     - ``i = sat12(I - offset_i)``, likewise q, saturating to -2,048 to 2,047
   * - bin sums
     - ``sum_i``, ``sum_q``: sums of ten samples, 16-bit signed, never overflowing
   * - phase
     - 16-step vectoring CORDIC below, 16 bits, 65,536 = 2π
   * - power
     - ``p = sum_i² + sum_q²`` (30 bits unsigned), compressed to 8 bits below

The CORDIC works on 18-bit signed x and y and a 16-bit angle z that wraps.

1. If ``sum_i < 0``: x = -sum_i, y = -sum_q, z = 0x8000. Otherwise x = sum_i, y = sum_q, z = 0.
2. For i = 0 to 15: if y >= 0, x' = x + (y >>> i), y' = y - (x >>> i), z' = z + A[i]; else x' = x - (y >>> i), y' = y + (x >>> i), z' = z - A[i]. The shifts are arithmetic and x and y update together.
3. The phase is z.

A = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0,
which is atan(2^-i) x 32,768 / π rounded. Two micro-rotations per cycle
finish inside the bin time.

The power byte is 0 for p = 0. Otherwise e is the position of p's leading
one (0 to 29) and m the three bits below it, with zeros filled in where
e < 3. The byte is 8e + m.

``bin_valid`` is high for one cycle per bin, a fixed number of cycles after
the bin's last sample, with ``bin_index``, ``bin_phase``, ``bin_power``,
``bin_is_scan`` and ``bin_step``. Consecutive strobes are exactly 10 cycles
apart while the FIFO runs steadily. ``busy`` is high from ``window_start`` to
the last strobe of the window. ``window_sample`` holds the raw 24-bit word,
as captured at the pins, of the latest window's sample 0.

Spectrum writer
~~~~~~~~~~~~~~~

Scan pulse k writes bin b's power byte into byte k mod 8 of word b of macro
k/8 in the current bank, with only that byte's mask bits set. Bank 0 is
``swa0`` to ``swa3`` and bank 1 ``swb0`` to ``swb3``. ``sweep_bank`` from the
sequencer changes only at a sweep's first trigger. The writer takes it with
``window_start`` and keeps it for every bin of that window, because the last
bins of a window that opens late (``WINDOW_DELAY`` near 2,047 at the minimum
period) arrive after the next sweep's first trigger. So point n of a bin's
spectrum lies in byte n mod 8 of macro n/8 of its own sweep's bank.

The write is issued in the cycle after ``bin_valid``. A correlator read
request to the same macro in that cycle is refused (``read_grant`` low) and
the correlator repeats it in the next cycle. When the pulse is scan pulse 31
the writer raises ``last_pulse_bin_written`` with the bin index and the
window's bank (``last_pulse_bank``) in the cycle of the write.

Correlator
~~~~~~~~~~

For each bin the correlator computes

   C(l) = Σ S(n) R(n + l - 8), for l = 0 to 15 and n = 0 to 31,

where S(n) is the sweep's power byte (unsigned) and R(m) the reference point
(signed byte), with R read as zero outside 0 to 31. The sweep spectrum keeps
its mean, so the correlator also forms the spectrum sum ``ΣS`` and, for each
lag, the sum ``ΣR(l)`` of the reference points that the lag overlaps, and
removes the mean before the peak search:

   C'(l) = 32 C(l) - ΣS x ΣR(l)

That is 32 times the correlation of the mean-free spectrum with the
reference. Without it each step away from l = 8 loses a large positive
product, and the peak is pulled to zero shift. The references are loaded
mean-free by the host.

The peak lag p is the smallest l with the largest C'(l). If p is 1 to 14,
with a = C'(p-1), b = C'(p) and c = C'(p+1), the fraction is

   f = trunc(128 (a - c) / (a - 2b + c)),

truncated toward zero, and f = 0 where p is 0 or 15. Because p is the
smallest lag of the maximum, a is strictly below b, so the denominator is
always negative and f lies between -127 and 128. The shift estimate is the
16-bit signed value 256 (p - 8) + f, in 1/256 of a frequency step. A sweep
whose peak lies at higher points than its reference's gives a negative
estimate (sweep peak at point 20, reference peak at 16: p = 4, estimate
-1,024).

Work starts on bin b of a sweep as soon as ``last_pulse_bin_written`` reports
it, and bins are taken in order, 0 to 1,023. The bank is the one that the
writer reports with bin 0 (``last_pulse_bank``). ``LANES`` multipliers search a bin in exactly
512 / ``LANES`` cycles, 32 at 16 lanes. Each of the eight macros that a bin
needs is read once per bin into the 64-bit register at the macro, and a byte
select at the macro streams ``LANES``/16 points per cycle to the lanes. The
spectrum points are broadcast, and the reference window slides by
``LANES``/16 points per cycle. The window's first eight points of the next
bin are loaded while the current bin finishes, so bins follow without a gap.
The 16 sums go to a separate peak stage, which takes at most 512 / ``LANES``
cycles per bin, so the lanes restart at once.

The estimate is written into bits 63:48 of the bin's ``state`` word through
fusion (``shift_valid`` until ``shift_accept``). ``last_estimate_written``
pulses when bin 1,023's estimate has been accepted. ``cycles`` holds the
cycles from the peak stage's first estimate of a sweep to its last, which is
1,023 bin times unless the correlator waited for a bin. ``busy`` is high from
the first bin start until the last estimate is accepted. The reference
memories' ports belong to the correlator and take the loader's writes
(``ref_load_valid``) when it is idle.

Fusion
~~~~~~

Fusion does one read-modify-write of a bin's ``state`` word per phase-pulse
bin. The word holds the previous wrapped phase (bits 15:0), the filter state
y (bits 47:16, signed) and the shift estimate (bits 63:48, signed). The read
is issued in the cycle after ``bin_valid``, the same cycle in which the
spectrum writer would issue its write, and the write follows within 10
cycles of the read, registered read included.

All phase arithmetic is modulo 2^16, read as signed, so every difference is
wrapped to ±π.

.. list-table::
   :header-rows: 1

   * - Step
     - Arithmetic
   * - increment
     - ``inc = phase - previous``
   * - spatial difference
     - ``d = inc - inc_previous_bin``, where ``inc_previous_bin`` is bin b-1's increment in this pulse and 0 for bin 0
   * - integration
     - ``t = sat32(y + (d << 8))``
   * - scaled shift
     - ``s = (shift x shift_gain) >>> 8``
   * - filter
     - ``y' = sat32(t - (t >>> a) + (s >>> a))``, with a = ``alpha_shift``
   * - result
     - y', written to ``outbuf`` word b mod 512 and the state word

Wrapping d as well as inc keeps a common phase movement of neighbouring bins
from turning into false 2π steps. Fusion writes bits 47:0 with the mask and
leaves the shift field to the correlator. In the first phase pulse after
``run`` rises, fusion writes the whole word as (0, 0, phase) and the result is
0. A shift write that meets a fusion access waits, so fusion always wins.

Within one run, a sweep's estimates are in every bin's state word from the
second phase pulse after the sweep on. The first phase pulse after the sweep finds the
new estimate in a leading run of bins and the old one in the rest, depending
on how far the correlator has come. ``estimate_latency`` counts from the last scan pulse's write of bin 1,023 to
fusion's first read of bin 1,023 after ``last_estimate_written``. At the
minimum period that read comes in the second phase pulse after the sweep,
exactly three pulse periods after the write, because both are issued in the
cycle after their ``bin_valid``.

Pulse sequencer
~~~~~~~~~~~~~~~

The sequencer starts when ``run`` is set and ``hold_off`` is low, and a
running sequence stops only when ``run`` is clear at a pulse's end.
``hold_off`` is BIST busy, correlator busy or framer busy. A start then
waits for the correlator's last estimate of the sweep before, so fusion's
initializing writes in the run's first phase pulse come after every estimate
write. It also waits for the frame under way, so the run's first results
cannot rewrite an ``outbuf`` word that the previous run's last frame has still
to send.
``laser_phase`` and the laser output registers are on the chip reset and the
pulse counters on the datapath reset. At ``reset_core`` the laser outputs are
cleared by ``datapath_stop``, the reset pulse register, on an edge at which
``laser_phase`` rises, so the output rule holds and ``laser_phase`` runs on.
Pulse periods are ``max(PULSE_PERIOD, 12288)`` with bit 0 cleared. The laser
outputs are registers that may change only when ``laser_phase``, which
toggles every cycle from 0 at the chip reset, is 0, so they change on the edges at
which it rises. ``window_start`` pulses ``window_delay`` cycles after the
trigger. ``first_phase_pulse`` is high for the whole first phase pulse after
``run`` rises. ``sweep_bank`` is bit 0 of ``sweep_count``, which counts sweeps
started since reset, so the first sweep is sweep 1 and writes bank 1.

Packet interface
~~~~~~~~~~~~~~~~

The receiver runs on host_rx_clk. It pairs nibbles into bytes and writes
each byte with a start-of-packet flag and an end-of-packet flag into an
asynchronous FIFO of 16 entries with Gray pointers. A byte is written when
the next one is complete or ``host_rx_valid`` falls, so the last byte of a
packet carries the end flag. The decoder on core_clk collects a packet from
a start flag to an end flag and drops it whole if a start flag comes early.
The register file, the reference loader (four word writes per packet, one to
each reference macro), the BIST start, the result framer and the reply path
sit behind the decoder. The forwarded clock leaves through the clock gate
``u_tx_clock_gate``, which is opened one cycle after the core's reset release,
and the nine output registers hang under the same clock leaf. These output
registers are on the chip reset, and ``datapath_stop`` clears them on a clock
edge at ``reset_core``.

The framer counts the results that fusion has written in the latest pulse
(``result_written`` and ``result_bin``, in bin order). The count clears when
a phase window opens (``window_start`` of a phase pulse) and stops when the
frame's pulse is closed. The framer reads
result r from ``outbuf`` only once the count passes r, and holds the slot
otherwise, so a late result moves every later burst. The frame's pulse is
closed after 1,024 cycles without the awaited result, which only an abandoned
window reaches (a window that is still open writes its next result within
about 60 cycles, even with ``reset_adc`` written back to back). A lag counter
bounds the whole frame. From the window's opening it counts the cycles in
which the header is due but not started and those in which a slot waits for
its result. At 4,096 the header starts if it has not, and the pulse is
closed. Results that the count had not reached when the pulse closed are
sent as 0 without a read. A frame therefore ends at most about 20,510 cycles after its
window opens, while the next phase window opens at least 22,529 cycles after
it. Fusion writes at most one result in 10 cycles and a frame sends one in
16, so fusion keeps less than 400 results ahead of the frame, and a word is
never written while its result waits to be sent.

Memory BIST
~~~~~~~~~~~

``u_mbist`` runs March C- on all 14 macros at once: up (w0), up (r0, w1),
up (r1, w0), down (r0, w1), down (r1, w0), up (r0). The data are all zeros
or all ones from ``bist_pattern``. The 512-word ``outbuf`` is written through
port A and read through port B, and ignores addresses from 512. Each collar
compares its own read data with the expected pattern two cycles after the
read and keeps a sticky fail bit. A BIST leaves every macro all zeros.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Name
     - Macro
     - Count
     - Written by
     - Read by
   * - ``swa0`` to ``swa3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 4
     - spectrum writer
     - correlator
   * - ``swb0`` to ``swb3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 4
     - spectrum writer
     - correlator
   * - ``ref0`` to ``ref3``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 4
     - reference loader
     - correlator
   * - ``state``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 1
     - fusion, correlator (masked)
     - fusion
   * - ``outbuf``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - fusion (port A)
     - framer (port B)

Every macro sits behind a wrapper (``sram_sp_1024x64``, ``sram_dp_512x32``)
that contains the macro as ``u_macro``, the read data register and the BIST
collar. The read data register takes the macro's output every cycle with no
logic in between, because the output is valid only 7.2 to 7.6 ns after the
clock at the slow corner and may drive only 64 fF. Read data are therefore
valid in the second cycle after the read is issued. The collar makes the BIST
data from the pattern bit, holds the mask fully enabled, holds the macro
enable low for one cycle on each side of every change of ``A_BIST_EN``, and
compares locally. A_BIST_CLK shares A_CLK's net, and A_DLY and B_DLY are tied
to 1. With ``test_mode`` high, A_MEN, A_BIST_EN and A_BIST_MEN are held low so
scan never reaches a macro.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - core_clk
     - pad, north
     - 10 ns
     - all
   * - adc_clk
     - pad, west, centred in the ADC bus
     - 10 ns
     - func, bist
   * - host_rx_clk
     - pad, east
     - 20 ns
     - func, bist
   * - host_tx_clk
     - generated on the host_tx_clk port from core_clk, not inverted
     - 10 ns
     - func, bist, capture
   * - shift_clk0 to shift_clk3
     - group gate outputs, one core_clk pulse in four, rising edges 10 ns apart
     - 40 ns
     - shift

The core_clk tree splits into four group roots, each behind a clock gate
``u_clkrst.u_group_gate_<g>`` (``sg13g2_lgcp_1``). In functional modes the
gates are open. adc_clk and host_rx_clk each pass one ``sg13g2_mux2_2`` at the
pad (``u_adc_clock_mux``, ``u_rx_clock_mux``), selected by ``test_mode`` alone,
which passes group 0's and group 3's gated clock in test mode.

Clock distribution
~~~~~~~~~~~~~~~~~~

Through run F5 each group gate stood at the core's centre and drove a tree that
spanned the whole core, the correlator's unit gates added levels below it, and
the ADC test input and the SRAM clock pins were tuned afterwards with delay
buffers. Skew was 1.13 ns and the latest insertion 4.25 ns at slow. The
distribution is therefore built by ``flow/clock_distribution.tcl`` before the
tree builder runs, and the tree builder makes only the local trees.

- A trunk runs from the core_clk pad's input buffer down the column gap
  between the west and middle macro columns to the centre of channel 2.
- Three branches of one length (1,646 µm) and one stage count run from there
  to a node in each channel. The channel 1 and channel 3 branches go through
  the same column gap. The channel 2 branch runs west and back.
- In each channel an H puts four taps at an eighth, three eighths, five
  eighths and seven eighths of the core's width, so twelve taps in all.
- Every register and SRAM clock pin belongs to its nearest tap. At each tap,
  each group gate and each unit gate with sinks in the tap's region is cloned,
  with the same enable net; the original serves the tap with most sinks. A
  unit gate's clone hangs on its group gate's clone at the same tap, so every
  register under a unit gate sits under two gates and every other gated
  register under one.
- Each clone drives a small buffer (sg13g2_buf_4) beside it, and the tree
  builder is given only those nets and the two mux outputs. The ungated
  registers take a buffer at the tap nearest to them.
- The ADC clock mux's test input takes a group 0 clone at the end of a
  branch from the centre with the channel branches' stage count, so the ADC
  tree below the mux stands in for the H. The receive mux, beside the
  centre, takes its group 3 clone on the channel 2 node. Delay buffers
  between the ADC clone and the mux's test input then trim the ADC registers
  to the core_clk mean, so the functional adc_clk path is unchanged.
- Trunk and branch stages are sg13g2_buf_16 at most 800 µm apart, with no
  non-default rule (one stopped repair_timing with ODB-0445). Their wires
  are estimated on Metal3 to Metal5 and routed on Metal3 to TopMetal2: on
  Metal3 to Metal5 alone a branch up the crowded column gap took four times
  its run in run G3 (runs/clock_layers.rst). A final balance walks the whole tree, local trees included, and
  adds delay buffers on the highest net whose branch ends more than 0.3 ns
  before the latest sink.

Chains are stitched by location within a group, and lockup latches stand
where a chain passes from one group to another. Within a group a chain passes
between local trees whose skew is bounded only by the balance window, so
those links rest on shift-mode hold repair.

Delay budget at slow, with placement parasitics, from the tree trial on run
G1's placement (``runs/clock_tree.rst``):

.. list-table::
   :header-rows: 1

   * - Part
     - Delay
     - Arrival at its end
   * - core_clk pin, pad and root buffer
     - 0.43 ns
     - 0.43 ns
   * - trunk, 2 stages, 1,596 µm
     - 0.40 ns
     - 0.83 ns
   * - channel branch, 3 stages, 1,646 µm
     - 0.54 to 0.60 ns
     - 1.37 to 1.42 ns
   * - H, 2 stages, 1,040 µm
     - 0.35 ns
     - 1.73 to 1.78 ns
   * - group gate clone
     - about 0.25 ns
     -
   * - unit gate clone, where there is one
     - 0.25 to 0.45 ns
     -
   * - local buffer and local tree, 2 to 5 levels
     - 0.4 to 1.0 ns
     - 2.2 to 3.3 ns before balance

The targets are a skew of at most 0.6 ns over registers and SRAM clock pins,
a register spread of at most 0.4 ns and a latest insertion of at most 3.5 ns
at slow. The 0.3 ns balance window leaves 0.1 ns of the spread for routing.

Crossings are adc_clk to core_clk (the sample FIFO), host_rx_clk to core_clk
(the packet FIFO) and core_clk to host_rx_clk (reset requests), each through
two-stage synchronizers behind the ``sync_2ff`` wrapper. All clock pairs are
timed as asynchronous, with a maximum delay of 10 ns on each crossing.

``rst_n`` is asserted asynchronously and released through a synchronizer in
each domain. The soft resets of the interface note are pulses of 16 core_clk
cycles into the same synchronizers. Both clocks of a FIFO see each reset of
either side. In test mode the synchronizers are bypassed and ``rst_n`` drives
the registers directly.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - Clocking
   * - func
     - 0
     - 0
     - functional clocks
   * - shift
     - 1
     - 1
     - group g on shift_clk<g>, only scan paths timed
   * - capture
     - 1
     - 0
     - every register of every domain on core_clk
   * - bist
     - 0
     - 0
     - functional clocks, macro inputs from the BIST collars

Test clock controller
~~~~~~~~~~~~~~~~~~~~~

The controller ``u_clkrst.u_test_clock`` runs on the ungated core_clk and
stays off the scan chains. It synchronizes ``scan_en`` and drives the scan
enable of every scan register itself, through ``u_scan_enable_gate``, an
AND gate with test_mode, so that outside test mode the enable is low whatever
the controller's register holds. The scan_en pin therefore reaches no register
directly, so no group can take a functional pulse while its pattern is loaded.

.. list-table::
   :header-rows: 1

   * - State
     - Scan enable
     - Gates
     - Leaves when
   * - wait
     - 0
     - closed
     - synchronized scan_en is 1: to shift settle
   * - shift settle
     - 1
     - closed
     - after 4 cycles: to shift, phase 0
   * - shift
     - 1
     - group ``phase`` open for one cycle, phase counts 0 to 3
     - phase is 3 and synchronized scan_en is 0: to capture settle
   * - capture settle
     - 0
     - closed
     - after 4 cycles: to capture
   * - capture
     - 0
     - all open
     - after 2 cycles: to wait

Every round of shift therefore gives each group exactly one pulse, and the
round in which scan_en is seen low completes before the enable falls. The
test patterns count that round. Every shift sequence ends with exactly two
capture pulses to all groups.

Sizing
------

``LANES`` is planned at 16 and accepted from 8 to 32. At 8 a bin takes 64
cycles and the estimate needs 5.3 pulse periods, so only 16 and 32 meet the
latency requirement. Cells are counted at the first synthesis at both, and
``LANES`` is set to whichever comes nearer 31,000 cells.

Floorplan and budgets
---------------------

The die is 3,535 x 3,654 µm and the core 2,774.4 x 2,891.7 µm (frozen, see RTL freeze below). The
core width is set by a 300 µm west strip, three macro columns of 784.48 µm
and two 60 µm gaps. The height then gives 52% utilization for the cells and
macros that synthesis reports. The arithmetic is in the flow notes
(Floorplan derivation). The macros stand in three columns of five rows:

.. list-table::
   :header-rows: 1

   * - Row (bottom to top)
     - Orientation
     - Macros, west to east
     - Faces
   * - 1
     - MX
     - swa0, swa1, swa2
     - channel 1
   * - 2
     - R0
     - swa3, swb0, swb1
     - channel 1
   * - 3
     - MX
     - swb2, swb3, ref0
     - channel 2
   * - 4
     - R0
     - ref1, ref2, ref3
     - channel 2
   * - 5
     - MX
     - state, outbuf
     - channel 3

Back-to-back rows abut with a 10 µm halo, and the gaps between columns carry
soft placement blockages. The packet interface belongs in the empty slot in
the north-east corner, beside the host pads.

RTL freeze
~~~~~~~~~~

The RTL is frozen at the commit that declares it in the README. Synthesis of
the frozen RTL gives the figures below (``reports/synth_area.txt`` and
``reports/2_floorplan.txt`` of the floorplan stage), and the outline that
follows from them is fixed from here on. ``flow/plan.tcl`` holds the core
height (``frozen_core_height``, 2,891.7 µm), so that no later netlist moves the
outline; the core width follows from the macro columns, and the specification's
die area is a goal of the locked limits.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - standard cells
     - 33,003 cells, 512,601 µm²
   * - scan replacement allowance
     - 76,002 µm² over 5,236 flops
   * - macros
     - 14, 3,581,950 µm²
   * - pads
     - 92, 1,324,800 µm²
   * - core
     - 2,774.4 x 2,891.7 µm at (380.16, 381.78)
   * - die
     - 3,535 x 3,654 µm
   * - utilization
     - 51.98% of the core (cells, scan allowance and macros)

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the outline changes only with the specification.

Changes since the freeze:

- test_mode holds laser_trig and host_tx_valid low (two AND gates in
  ``undercroft_core``). Reason: the bench's shift test on run F1's final
  netlist failed, because a scan load left both outputs toggling in test mode
  (sign-off gatesim, ``runs/signoff_f1.txt``). The outline is unchanged.
- The scan enable leaves the test clock controller through an AND gate with
  test_mode (``u_scan_enable_gate``) in place of a buffer. Reason: sign-off's
  rtl check on runs F3 to F5 found 4,873 of 5,068 register next states
  different, because the controller's register was free in the comparison and
  every scan register then took SCD. With the enable held at the buffer the
  check passed on F5's netlist (``runs/rtl_scan_enable.rst``).
- The laser registers drive their pads with no logic between. test_mode clears
  them, and they stay off the scan chains, in place of the AND gate that held
  laser_trig low after its register. Reason: capture-mode output setup missed
  by 0.80 ns on laser_step[5] in run F5, whose register synthesis had merged
  with the sequencer's pulse index far from the pad (``runs/laser_outputs.rst``).
- The clip count (``CLIP_COUNT``, ``ERRORS`` bits 31:24, interface note,
  Clipped samples). Reason: a change of the specification for release 1.3.
  It was first laid out as a functional ECO on run G8's database
  (``runs/eco_clip_count.rst``) and is now in the RTL.
- Four faults seen at the pins on release 1.2's RTL with the clip count, each
  with a bench run that fails before its mend (``tb/README.rst``): the framer
  waits for each result, the spectrum writer takes the bank with the window,
  the sequencer's start waits for the correlator, and the laser and host link
  outputs are on the chip reset and stop on clock edges at ``reset_core``.
  The outline is unchanged.
- The sequencer's start waits for the frame under way (``frame_busy`` from
  the packet interface into ``hold_off``). Reason: a fault seen at the pins on
  release 1.3's RTL, where ``run`` set again right after a phase pulse with a
  lower ``WINDOW_DELAY`` let the new pulse rewrite ``outbuf`` words that the
  previous frame had not sent. Its bench run fails before the mend
  (``tb/README.rst``). The outline is unchanged.
- The framer bounds each frame's lag from its phase window's opening at
  4,096 cycles (Packet interface). Reason: a fault seen at the pins on
  release 1.4's RTL, where a phase window held up by ``reset_adc`` written
  back to back made its frame end so late that the next phase pulse's frame
  fell more than 512 results behind fusion and sent some results as 0. Its
  bench run fails before the mend (Top-level testbench, Runs). The outline is
  unchanged.

Timing budgets at the slow corner, with 0.3 ns of setup uncertainty and 5%
derates:

- SRAM read. Data leave the macro 7.2 to 7.6 ns after its clock, 8.0 ns with
  the derate. The read data register at the pins needs about 0.4 ns of setup,
  which leaves about 1.3 ns, plus whatever the macro clock is tapped early
  (at most 0.2 ns).
- ADC capture. Data are valid from 1.0 to 6.5 ns after the adc_clk edge at
  the pins, and the input pad adds about 0.9 ns at slow. Setup keeps about
  1.6 ns plus the capture clock's insertion delay (1.96 ns in run P3). Hold
  has only the 1.0 ns minimum delay and the pad against the clock's
  insertion, so the insertion from the adc_clk pin to the 24 capture
  registers must stay within 1.0 ns at slow and 0.85 ns at fast. There is no
  logic between the pad and those registers.
- Forwarded clock. host_tx_clk and the nine data outputs leave through the
  same 30 mA pads, so their pad delays cancel to first order. Setup keeps
  about 3 ns. The output pads fall about 0.3 ns faster than they rise, so
  the 0.0 ns hold budget needs about 0.5 ns of delay cells on the data at
  fast.
- Laser outputs. They change only on alternate cycles and are sampled 20 ns
  after they change, so setup is checked over two cycles against 8.0 ns of
  output delay.

Power and area budgets:

- Static IR drop must stay within 2% of the supply at 1.25 times each
  workload's current, so the limit is 1.6% (19.2 mV at 1.2 V) at the
  workload's own power. The functional-peak workload is the last scan pulse
  of a sweep, from the correlator's first bin to the end of the preceding
  phase frame, which the bench reports as ``peak_window_start_ns`` and
  ``peak_window_end_ns`` (about 4,150 cycles). The shift workload shifts a
  toggling pattern through all four groups.
- Hold buffers must stay under 10% of the cell area, about 51,000 µm² of
  the 510,000 µm² placed in run P3. The delay cells on the SRAM inputs (700
  to 1,000 nets) are planned within 6.5%, so masks that a unit never needs
  are tied.

Clip count (release 1.3)
------------------------

Release 1.3 adds ``CLIP_COUNT`` and ``ERRORS.clipped_windows`` (interface
note, Clipped samples) in the RTL.

Logic
~~~~~

The count is taken in the ADC front end, on the core side of the ADC FIFO,
where the raw word (``raw_q``, as at the pins) enters the offset stage. The
front end runs on group 0's clock with the datapath reset, and the register
file on group 3's clock with the chip reset. Both groups are ``core_clk`` in
the functional modes.

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit, group
     - Bits
     - Function
   * - clip flag
     - front end, 0
     - 1
     - the raw word had I or Q at -2,048 or +2,047, taken beside the offset stage's sample
   * - next sample index, running count, running first index
     - front end, 0
     - 3 x 14
     - the window in progress, restarted by its first sample
   * - window end
     - front end, 0
     - 1
     - set in the cycle after the window's last sample
   * - ``clipped_samples``, ``first_clipped``
     - register file, 3
     - 2 x 14
     - loaded from the running registers when the window end is set
   * - ``clipped_windows``
     - register file, 3
     - 8
     - saturating count, cleared by a write to ``ERRORS``; unlike the other error counters, a window that ends in the cycle of the clear counts after it (next value = (clear ? 0 : count) + 1 when that window had a clipped sample and the base is below 255)

The window's end is the existing ``window_closing`` term of the bin sums (the
10,240th sample entering the window), registered once. The register file then
loads the front end's running registers directly, so the path between the two
units, 150 to 400 µm in run G8's placement, holds no adder. The index register
holds the next sample's index, so its increment stays in a loop of its own. The read mux gains address 0x0D and
``ERRORS`` bits 31:24. ``status[1]`` keeps its term, so its register does
not change.

ECO
~~~

The patched RTL is synthesized with the frozen synthesis script. The changed
registers are the 80 new flops and the framer's response data register
(``response_data_q``), which takes the read mux. Their fan-in cones are copied
from the patched netlist into G8's final database, with new names, and the
old gates that no longer drive anything are removed. A cone ends at a
register, a pad, a macro or a cell that the RTL names. Where G8 has buffered
such a net (resets, scan enables, clock leaves and wide fanouts), a new load
takes the buffered net nearest to it, so that the released trees keep their
shape.

- Placement: each new cell starts at the centre of the pins it connects to
  and is legalized with every released cell locked. Core utilization is
  about 55%, so free rows lie within a few rows of every cone.
- Clocks: a new flop takes the clock leaf of the nearest released flop of
  its own group, so it is clocked like its neighbours and the tree gets no
  new buffer. A leaf takes at most three new flops, and the next nearest
  leaf of the group takes the rest, because G8's leaves drive at most eight
  sinks (six in the median) and twenty would add about 50 ps to them. Nor
  does a leaf take a new flop once it drives eight sinks, the fanout limit
  that sign-off holds clock nets to (trial CC5 put up to 11 on a leaf and
  failed electrical, runs/eco_clip_count.rst).
  core_clk insertion must stay at most 3.5 ns (G8: 3.369 ns).
- Scan: the new flops are scan flops, stitched into the two chains of their
  group (44 into chains 0 and 1, 36 into chains 6 and 7). Each goes into the
  shorter chain of its group at that moment, which splits each group's new
  flops evenly, since in G8 every released flop near the new logic lies on
  one chain of its group (chain 1 for group 0, chain 7 for group 3). Within
  that chain it is put in ahead of the nearest flop that is clocked from the
  same group gate through buffers alone, so a chain never passes between
  clock roots at a new place (the reset synchronizers near the new logic are
  on the ADC and receive mux roots). Being put in ahead, never after, a new
  flop never becomes a chain's last flop, so the paths to ``scan_out`` keep
  their end flops. G8's chains hold 641 to 653 flops; afterwards 645 to 664,
  2.9% apart, within the 5% bar.
- Timing: the read mux feeds a register that only a read response takes, so
  its path has most of the 10 ns. The end-of-window path crosses from the
  front end to the register file, which lie in different parts of the
  core; it goes through at most a 14-bit increment and a mux.
- Routing: incremental global route around the edits, detailed route, the
  antenna rounds and repair on the extracted routes of the released ECO
  stage, then filler and the finishing stages of the flow.

The ECO's own sign-off configuration holds the same limits, a ``[frozen]``
table against G8's final database and goals on the cells added and moved.
