Undercroft-DAS interface
========================

Undercroft-DAS sits between a dual 12-bit ADC and a host FPGA in a fiber
interrogator. It captures I and Q at 100 MHz, forms 1,024 gauge bins per
pulse, and streams one 32-bit result per bin for every phase pulse. The host
configures it with short packets on a 4-bit link and receives results and
register read responses on an 8-bit link with a forwarded clock. This note
gives everything that can be seen at the pins. The algorithms behind the
results are in the plan (Units and pipeline).

Ports
-----

Every signal passes through an IHP SG13G2 pad cell. Inputs use
``sg13g2_IOPadIn``. The host link outputs use ``sg13g2_IOPadOut30mA`` and the
other outputs ``sg13g2_IOPadOut16mA``. Outputs are specified into 5 pF.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Clock
     - Function
   * - ``core_clk``
     - in
     - north
     - own
     - 100 MHz core clock, the ADC sample rate
   * - ``adc_clk``
     - in
     - west
     - own
     - 100 MHz clock forwarded with the ADC data
   * - ``adc_data[23:0]``
     - in
     - west
     - ``adc_clk``
     - I in bits 11:0, Q in bits 23:12, two's complement
   * - ``host_rx_clk``
     - in
     - east
     - own
     - 50 MHz clock forwarded with configuration packets, free-running
   * - ``host_rx_valid``
     - in
     - east
     - ``host_rx_clk``
     - high for every nibble of a packet
   * - ``host_rx_data[3:0]``
     - in
     - east
     - ``host_rx_clk``
     - packet nibbles, low nibble of each byte first
   * - ``host_tx_clk``
     - out
     - east
     - ``core_clk``
     - ``core_clk`` forwarded, not inverted, stopped while ``rst_n`` holds the chip in reset and running through ``reset_core``
   * - ``host_tx_valid``
     - out
     - east
     - ``host_tx_clk``
     - high for every byte of a burst
   * - ``host_tx_data[7:0]``
     - out
     - east
     - ``host_tx_clk``
     - frame and response bytes
   * - ``laser_trig``
     - out
     - north
     - ``core_clk``
     - laser trigger, high for two cycles at the start of each pulse
   * - ``laser_step[5:0]``
     - out
     - north
     - ``core_clk``
     - bit 5 marks a scan pulse, bits 4:0 give its step
   * - ``status[3:0]``
     - out
     - north
     - ``core_clk``
     - see Status pins
   * - ``rst_n``
     - in
     - south
     - none
     - chip reset, active low, asynchronous assertion
   * - ``test_mode``
     - in
     - south
     - none
     - 1 selects scan and test clocking, static in every mode
   * - ``scan_en``
     - in
     - south
     - ``core_clk``
     - 1 requests shift, 0 requests capture (test mode only)
   * - ``scan_in[7:0]``
     - in
     - south
     - shift clocks
     - chain inputs, bits 2g and 2g+1 belong to group g
   * - ``scan_out[7:0]``
     - out
     - south
     - shift clocks
     - chain outputs, bits 2g and 2g+1 belong to group g

Timing at the pins
~~~~~~~~~~~~~~~~~~

All figures are at the pins and count from the clock edge at the pin named.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget
   * - ``adc_data``
     - valid from 1.0 ns to 6.5 ns after the ``adc_clk`` rising edge that launched it (minimum and maximum input delay)
   * - ``host_rx_data``, ``host_rx_valid``
     - input delay 0.0 ns to 9.0 ns after the ``host_rx_clk`` rising edge
   * - ``host_tx_data``, ``host_tx_valid``
     - output delay 4.0 ns (setup) and 0.0 ns (hold) against the ``host_tx_clk`` rising edge that follows the launch
   * - ``laser_trig``, ``laser_step``
     - 50 MHz system-synchronous: output delay 8.0 ns against the second ``core_clk`` edge after launch, hold 0.0 ns
   * - ``status``
     - output delay 0.0 ns to 1.0 ns against ``core_clk``
   * - other inputs
     - input delay 0.0 ns to 5.0 ns against ``core_clk``

In shift, every port is given a quarter of its shift clock's period. In
capture, inputs arrive at half the period and outputs have 0.0 ns to 1.0 ns.

Status pins
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Meaning
   * - ``status[0]``
     - the sequencer is running
   * - ``status[1]``
     - an error is recorded (a sticky FIFO flag, or a nonzero count in ``ERRORS`` bits 23:0)
   * - ``status[2]``
     - the chip is idle (see Idle)
   * - ``status[3]``
     - laser phase, toggling every ``core_clk`` cycle

``laser_trig`` and ``laser_step`` change only on the ``core_clk`` rising edges
at which ``status[3]`` rises, and hold for at least two cycles. A 50 MHz
receiver on the board must sample them on the next rising edge of
``status[3]``, 20 ns after they changed. The phase follows the release of
``rst_n`` and keeps toggling through ``reset_core``, so the board must read it
from ``status[3]`` after every ``rst_n``. At ``reset_core`` the laser outputs
go to 0 on a rising edge of ``status[3]``, within four ``core_clk`` cycles of
the write's decode, and a trigger that has started keeps its two cycles.

Each laser output leaves its own register, placed below its pad, with no logic
between. These registers and the laser phase register that drives
``status[3]`` are clocked by the same ``core_clk`` edge, so at the pins the
laser outputs change with the rising edge of ``status[3]``, each within its
pad's delay (the static timing of every mode is in the integration note). In
test mode the laser registers are cleared at the first clock pulse of their
scan group and stay low. They are on no scan chain.

Configuration packets
---------------------

A packet is one unbroken run of ``host_rx_valid`` high. Each byte is sent as
two nibbles, low nibble first. The receiver arms on a rising edge of
``host_rx_valid`` seen after its reset is released, so a packet that was
already under way at the release is ignored whole. The last byte of every
packet is a CRC-8 (polynomial 0x07, initial value 0x00, not reflected) over
all the bytes before it.

.. list-table::
   :header-rows: 1

   * - Command
     - Code
     - Bytes after the code
     - Length with CRC
     - Accepted
   * - register write
     - 0x01
     - address, data bits 31:24, 23:16, 15:8, 7:0
     - 7
     - always
   * - register read
     - 0x02
     - address
     - 3
     - when no read is outstanding
   * - reference load
     - 0x03
     - bin bits 9:8, bin bits 7:0, reference points 0 to 31
     - 36
     - only when idle
   * - BIST start
     - 0x04
     - none
     - 2
     - only when idle

Packets are decoded in the order in which they end. A packet with an unknown
code, a length that does not match its code, an odd number of nibbles or a
bad CRC is dropped and counted in ``ERRORS.bad_packets``. A reference load or
BIST start that arrives when the chip is not idle is rejected: it changes
nothing, it is counted in ``ERRORS.rejected``, and an error response is sent.
A register read that arrives while an earlier read has not yet been answered
is dropped and counted in ``ERRORS.dropped_reads``. A read is answered once the
last byte of its response has been sent. A register write takes effect before
any later packet is decoded.

A packet is decoded on one ``core_clk`` rising edge, at which a write takes
effect and a read takes the register's value. E0 is the first ``host_rx_clk``
rising edge that samples ``host_rx_valid`` low after the packet. The receiver
writes the packet's last byte into the packet FIFO on the next
``host_rx_clk`` edge, and the decode comes four ``core_clk`` cycles after the
``core_clk`` edge that first sees that write through the pointer
synchronizer. That edge depends on the phase between the clocks and on the
on-chip delays. The decode therefore comes on the seventh ``core_clk`` rising
edge after E0, or on the sixth or eighth where a ``core_clk`` edge falls close
to the write. These bounds are derived from the RTL.

Reference points are signed bytes. The host must load each bin's reference
with its mean removed (the sum of the 32 points within ±31), because the
correlator removes only the sweep spectrum's mean (see the plan, Correlator).

Result frames and responses
---------------------------

The chip sends bursts: ``host_tx_valid`` is high for every byte of a burst and
low between bursts. Bytes change on ``core_clk`` rising edges and are sampled
by the host on the next rising edge of ``host_tx_clk``. Every burst ends with
its CRC-16 (polynomial 0x1021, initial value 0xFFFF, not reflected, high byte
first), except the header and result bursts of a frame, whose CRC is the
frame's trailer.

.. list-table::
   :header-rows: 1

   * - Burst
     - Bytes
   * - frame header
     - 0xA5, 0x01, frame number bits 15:8, frame number bits 7:0
   * - result
     - result bits 31:24, 23:16, 15:8, 7:0
   * - frame trailer
     - CRC-16 over the header and all 1,024 result bursts
   * - read response
     - 0xA5, 0x02, address, data bits 31:24, 23:16, 15:8, 7:0, CRC-16 over the seven bytes before it
   * - error response
     - 0xA5, 0x03, command code, error code 0x01 (busy), CRC-16 over the four bytes before it

One frame is sent for each phase pulse. Its header starts when fusion
delivers the pulse's first result, and bursts then start every 16 cycles:
result r at 16(r+1) cycles after the header and the trailer at 16 x 1,025.
Results leave in bin order. The frame number counts phase pulses since the
last ``rst_n`` or ``reset_core``, starting at 0. A frame takes at least 16,402
cycles.

A result is sent only once fusion has written it in the frame's pulse. The
burst of result r starts 16 cycles after the burst before it, or 5 cycles
after fusion writes result r if that is later. A late result, for example
behind a ``reset_adc`` that stops the ADC FIFO in mid-window, therefore moves
its burst and every later burst of the frame by the same number of cycles.
The window is taken as abandoned in two cases:

* the framer has waited 1,024 cycles for one result;
* the frame's lag has reached 4,096 cycles. The lag counts from
  ``WINDOW_DELAY`` core_clk cycles after the trigger, where the window opens
  even if the ADC FIFO delivers no sample. It counts every cycle in which the
  frame's header is due but has not started and every cycle in which a burst
  waits for its result. A header that has not started by then starts at
  once.

The result that the frame waits for (result 0 for a header that had not
started) and every later one are then sent as 0 at 16 cycles each, even
those that fusion writes afterwards, and the
frame keeps its header, frame number, 1,024 result bursts and trailer. A
result of 0 is therefore also what the host sees of an abandoned window.
A frame therefore ends at most about 20,510 cycles after its window opens. The next
phase window opens at least 22,529 cycles later (two minimum pulse periods
less a ``WINDOW_DELAY`` of 2,047), so each frame ends before the next phase
pulse's first result, and every result sent is its own pulse's.

A new run's first trigger waits for the frame under way (see Pulse sequence),
so the last frame of the previous run is sent whole, with every result that
fusion wrote in its pulse, before the new run's first result.

Responses leave only between frames. The first byte of a response that need
not wait is launched on the second ``core_clk`` rising edge after its packet's
decode. A response that is ready while a frame is under way waits for the
trailer. A frame whose first result arrives during a response burst starts
when that burst has ended, and all its bursts move later by the same number of
cycles. At most one read response and one error response can wait at a time.
When both wait, the read response goes first. A second rejected command while
an error response is waiting is only counted.

Registers
---------

Registers are 32 bits wide at 8-bit addresses. Reserved bits read 0, unknown
addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - RO
     - 0x55444153
     - chip identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0
     - bit 0 ``run``; bits 8, 9, 10 ``reset_adc``, ``reset_rx``, ``reset_core`` (self-clearing, read 0). A write with ``run`` and ``reset_core`` both set leaves ``run`` cleared.
   * - 0x02
     - ``STATUS``
     - RO
     - see text
     - bit 0 ``running``, 1 ``idle``, 2 ``adc_reset_busy``, 3 ``rx_reset_busy``, 4 ``core_reset_busy``, 5 ``bist_busy``, 6 ``bist_done``, 7 ``bist_pass``, 8 ``fifo_overflow``, 9 ``fifo_underflow``
   * - 0x03
     - ``PULSE_PERIOD``
     - RW
     - 12,288
     - bits 15:0, cycles from one laser trigger to the next
   * - 0x04
     - ``WINDOW_DELAY``
     - RW
     - 64
     - bits 10:0, cycles from a trigger to the first sample of the capture window
   * - 0x05
     - ``OFFSET``
     - RW
     - 0
     - bits 11:0 I offset, bits 27:16 Q offset, signed
   * - 0x06
     - ``FILTER``
     - RW
     - 0x01000004
     - bits 3:0 ``alpha_shift``, bits 31:16 ``shift_gain`` (signed)
   * - 0x07
     - ``ERRORS``
     - RO, write clears
     - 0
     - bits 7:0 ``bad_packets``, 15:8 ``rejected``, 23:16 ``dropped_reads``, 31:24 ``clipped_windows`` (from release 1.3), each saturating at 255
   * - 0x08
     - ``BIST_RESULT``
     - RO
     - 0
     - bit m set if macro m failed its last BIST (0 to 3 ``swa0`` to ``swa3``, 4 to 7 ``swb0`` to ``swb3``, 8 to 11 ``ref0`` to ``ref3``, 12 ``state``, 13 ``outbuf``)
   * - 0x09
     - ``SWEEP``
     - RO
     - 0
     - bits 15:0 sweeps started since reset, bits 21:16 the current pulse index, or the last pulse's while the sequencer is stopped (0 after ``rst_n`` or ``reset_core``)
   * - 0x0A
     - ``CORR_CYCLES``
     - RO
     - 0
     - bits 23:0, cycles from the correlator's first estimate of the last correlated sweep to its last (1,023 bin times, unless the correlator waited for a bin)
   * - 0x0B
     - ``ESTIMATE_LATENCY``
     - RO
     - 0
     - bits 23:0, cycles from the last scan pulse's write of bin 1,023 to the first read of bin 1,023's state by fusion that carries that sweep's estimate
   * - 0x0C
     - ``WINDOW_SAMPLE``
     - RO
     - 0
     - bits 23:0, the ADC word (as at the ``adc_data`` pins) taken as sample 0 of the latest capture window
   * - 0x0D
     - ``CLIP_COUNT``
     - RO
     - 0
     - bits 13:0 ``clipped_samples``, bits 29:16 ``first_clipped`` (from release 1.3, see Clipped samples)

``PULSE_PERIOD`` values below 12,288 read back as written but act as 12,288,
and bit 0 is ignored, so the period is always even and the laser phase stays
aligned with the triggers. ``fifo_overflow`` and ``fifo_underflow`` are sticky
and clear only on a reset of the ADC domain, of the core datapath or of the
chip, because each of these resets both sides of the ADC FIFO. ``bist_done`` and
``bist_pass`` hold the outcome of the last BIST until the next BIST start.

A write made while the sequencer runs applies as follows. ``PULSE_PERIOD``
and ``WINDOW_DELAY`` take effect at the next trigger, ``OFFSET`` from the next
sample read from the ADC FIFO, and ``FILTER`` from the next bin. The bin that
is in fusion at the moment of a ``FILTER`` write can take ``shift_gain`` from
the old value and ``alpha_shift`` from the new one.

Clipped samples
~~~~~~~~~~~~~~~

From release 1.3 the chip reports ADC clipping, which strong reflections near
the fiber's connectors cause. A sample is clipped when its I code or its Q
code, as at the ``adc_data`` pins and before ``OFFSET`` is removed, is -2,048
(0x800) or +2,047 (0x7FF). A sample with both codes clipped counts once.
Samples are numbered 0 to 10,239 in the capture window, in the order in which
they enter it. Sample 0 is the word that ``WINDOW_SAMPLE`` holds while that
window is open. ``WINDOW_SAMPLE`` changes when the next window opens, so it
describes the same window as ``CLIP_COUNT`` only between the end of one
window and the opening of the next.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``CLIP_COUNT.clipped_samples``
     - clipped samples in the latest complete capture window, 0 to 10,240
   * - ``CLIP_COUNT.first_clipped``
     - index of the first clipped sample of that window, or 0x3FFF when it had none
   * - ``ERRORS.clipped_windows``
     - complete capture windows that had at least one clipped sample, saturating at 255

Both ``CLIP_COUNT`` fields change together, two cycles after the last sample
of each window enters it, on phase and scan pulses alike. A read
during a window returns the last complete window's values. As for every
register, a read response carries the value of the cycle in which its packet
is decoded, also when the response then waits for the end of a frame. Two
reads are separate: ``CLIP_COUNT`` and ``ERRORS`` read one after the other can
describe different windows. ``CLIP_COUNT`` ignores writes. After a chip reset it reads 0 until the first window ends, so
the host can tell this case (``first_clipped`` 0 with ``clipped_samples`` 0)
from a window without clipping (``first_clipped`` 0x3FFF). A window ends when
its 10,240th sample enters it. ``run`` going low stops the sequencer only at
the end of the pulse, so the window of that pulse ends and is counted.

``clipped_windows`` counts in the same cycle as ``CLIP_COUNT`` changes. A
write to ``ERRORS`` clears it together with the other fields. When a window
ends in the cycle in which a write to ``ERRORS`` takes effect, that window is
counted after the clear, so the field reads 1 if the window had a clipped
sample and 0 if it had none. Clipping does not raise
``status[1]``, because a fiber with a strong near reflection clips on every
pulse and would hide the link and FIFO errors that the pin reports.

A window that does not end contributes nothing to either register. A
``reset_adc`` in mid-window stops the ADC FIFO, and the window goes on with
the words taken after the FIFO restarts, which are numbered on from the last
word taken before the reset. How many words at the pins are skipped depends on
the length of the reset and on the phase between ``adc_clk`` and ``core_clk``,
so the host must not rely on the index of a clipped sample near such a reset.

.. list-table::
   :header-rows: 1

   * - Event, applied alone
     - ``CLIP_COUNT``
     - ``clipped_windows``
     - Window under way
   * - ``rst_n``
     - 0
     - 0
     - abandoned
   * - ``reset_core``
     - kept
     - kept
     - abandoned, the first window after the release counts from its own sample 0
   * - ``reset_adc``
     - kept
     - kept
     - continues with the samples taken after the ADC FIFO restarts; if the next window opens first, the cut window is abandoned
   * - ``reset_rx``
     - kept
     - kept
     - not affected
   * - ``run`` cleared
     - kept
     - kept
     - ends with its pulse and is counted

Pulse sequence
--------------

Setting ``run`` starts a sweep at pulse 0. A sweep is 64 pulses, each
``PULSE_PERIOD`` cycles long. Even pulses are phase pulses (``laser_step`` =
0). Odd pulse 2k+1 is scan pulse k (``laser_step`` = 0x20 + k, k from 0 to
31). At the start of every pulse ``laser_trig`` is high for two cycles, and
``laser_step`` takes the pulse's code on the same edge. The capture window
opens ``WINDOW_DELAY`` samples after the trigger and lasts 10,240 samples.
The sample taken as the window's first depends on the fill of the ADC FIFO,
which can differ by one sample from one reset to the next (see Resets). The
host aligns the window with the fiber by reading ``WINDOW_SAMPLE`` while the
ADC sends a known pattern, and does so again after every reset.
Clearing ``run`` stops the sequencer at the end of the current pulse. If
``run`` is set again before that pulse ends, the sequencer does not stop and
the sweep goes on. The next ``run`` starts a new sweep at pulse 0. When
``run`` is set while the correlator is still working on the sweep that ended
before, the first trigger waits until the correlator has written that sweep's
last estimate, about 2.7 pulse periods after the sweep's last trigger at 16
lanes and the minimum period. The first trigger also waits until the frame
under way has been sent. A frame's trailer ends about ``WINDOW_DELAY`` +
16,441 cycles after its phase pulse's trigger, so with ``run`` cleared during
a phase pulse at the minimum period and a ``WINDOW_DELAY`` of 2,047 the first
trigger comes about 6,200 cycles after the stop.

Idle
----

The chip is idle when ``run`` is clear, the sequencer is stopped, no BIST
runs, and the front end, the correlator, fusion, the framer and the reference loader have no work
left. BIST start and reference loads are accepted only when idle. A BIST
overwrites every macro, so references must be loaded after it. The first
phase pulse after ``run`` is set initializes every bin's state and produces
results of 0.

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously and released
in each clock domain through a two-stage synchronizer. It must stay low for
at least 16 ``core_clk`` cycles (160 ns) with all three clocks running, which
covers two ``host_rx_clk`` periods of synchronization with margin.

The three ``CONTROL`` reset bits reset one part of the chip alone. Each makes
a pulse of 16 ``core_clk`` cycles, which is also its minimum length, and its
``STATUS`` busy bit reads 1 until the part reports its release.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What it keeps
   * - ``reset_adc``
     - ADC capture registers, both sides of the ADC FIFO, the FIFO flags
     - registers, sequencer, everything after the FIFO, a BIST under way, which completes
   * - ``reset_rx``
     - the packet receiver, both sides of the packet FIFO, a packet under way
     - registers, the decoder's counters, frames and responses
   * - ``reset_core``
     - front end after the FIFO, spectrum writer, correlator, fusion, sequencer (``run`` is cleared), framer, decoder, both FIFOs and the FIFO flags. ``SWEEP``, ``CORR_CYCLES``, ``ESTIMATE_LATENCY`` and ``WINDOW_SAMPLE`` read 0 until they take a new value, and frame numbers start again at 0. A read or error response that is waiting is dropped, and the next read is accepted.
     - ``PULSE_PERIOD``, ``WINDOW_DELAY``, ``OFFSET``, ``FILTER``, error counters, ``CLIP_COUNT``, BIST result, a BIST under way, which completes

While a part is in reset its ports accept nothing. The ADC FIFO takes no
samples, the receiver takes no nibbles, and ``host_tx_valid`` stays low.
``reset_core`` stops the host link outputs on a ``core_clk`` edge, three
cycles after the write's decode, so a burst under way ends early without its
trailer or CRC. The
side of a FIFO that is not being reset sees it empty. Memory contents are not
cleared by any reset.

After the release the ADC FIFO reader starts once its synchronized view of the
write pointer shows two entries, by which time four or five samples are
stored (plan, ADC front end). Which of the two it is depends on the
``core_clk`` edge that first sees the write pointer move. The on-chip clock
and pointer delays shift that edge relation by about 1.2 to 1.4 ns between
the slow and fast corners (clock insertion delays of run G8), so on a board
whose phase lies within about 1 ns of the decision a reset taken cold and one
taken hot can start the window one sample apart. The window's first sample can
therefore differ by one from one reset to the next, and the host must align
again with ``WINDOW_SAMPLE`` after every reset.

The receiver takes the first packet whose ``host_rx_valid`` rises after its
release. The table gives the first ``host_rx_clk`` rising edge on which a
packet's first nibble may be sampled and is certain to be taken, with
``host_rx_valid`` low on the edge before. E0 is the edge that first samples
``host_rx_valid`` low after the ``CONTROL`` write (see Configuration packets).
A packet that starts earlier is ignored whole. It changes nothing and is not
counted.

.. list-table::
   :header-rows: 1

   * - Reset
     - Counted from
     - First nibble sampled on
   * - ``rst_n``
     - the ``rst_n`` rise
     - the fifth ``host_rx_clk`` rising edge (the fourth at most phases)
   * - ``reset_rx``, ``reset_core``
     - E0
     - the 16th ``host_rx_clk`` rising edge

These figures are derived from the RTL. The receiver leaves reset on the
second ``host_rx_clk`` edge that sees its reset removed, and its first sample
after that must see ``host_rx_valid`` low. The fifth edge after the ``rst_n``
rise is needed only where the rise reaches the synchronizer too close to the
first edge. After a ``reset_rx`` or ``reset_core`` write, the 16-cycle pulse
ends 18 ``core_clk`` cycles after the decode, about 240 to 250 ns after E0, so
the receiver leaves reset on the 14th ``host_rx_clk`` edge after E0 at every
phase.

Shared resources
----------------

Where two requests can meet on one memory in one cycle, the outcome is fixed.

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests that can meet
     - Outcome
   * - sweep bank macros
     - spectrum writer write and correlator read in the last scan pulse
     - the write wins, the read is retried in the next cycle with no loss of throughput
   * - ``state``
     - fusion read or write and correlator shift write
     - fusion wins, the shift write waits and is retried
   * - ``ref0`` to ``ref3``
     - reference loader write and correlator read
     - cannot meet, loads are accepted only when idle
   * - ``outbuf``
     - fusion write (port A) and framer read (port B)
     - never the same address in one cycle, because the framer reads only results already written in its pulse, and a word is written again only after its frame has sent it. Fusion keeps less than 400 results ahead of the frame, a frame ends before the next phase window opens (Result frames and responses), and a new run's first trigger waits for the frame under way.
   * - every macro
     - BIST and functional access
     - cannot meet, BIST starts only when idle and the sequencer cannot start while BIST runs (``run`` written during BIST takes effect after it)
   * - reply path
     - frame and read or error response
     - the frame wins between its header and its trailer
