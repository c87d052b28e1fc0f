Undercroft-DAS integration
==========================

Undercroft-DAS is a phase and spectral-shift demodulator for distributed
acoustic sensing, built as a full chip in IHP SG13G2 with 92 pads. It sits in
a fiber interrogator between a dual 12-bit ADC and a host FPGA. It takes I and
Q at 100 MHz, forms 1,024 gauge bins per laser pulse, correlates each bin's
32-point spectrum against a reference loaded by the host, and streams one
32-bit result per bin for every phase pulse. It drives the laser trigger and
step code itself. The host configures it with short packets on a 4-bit link
and receives frames and register reads on an 8-bit link with a forwarded
clock. Packets, frames and registers are specified in the interface note.
This note gives what the board and the tester need in addition.

Measured figures below come from run G8 (``make signoff`` in a clean
checkout, flow of commit 0a034b1), the release 1.2 run, where G8 is named;
figures that name run G7 (flow of commit 253e43b, release 1.1), run G6
(commit a96deff, release 1.0), run G3 (commit 9386cbf) or run F5 (commit
bd78d2f) were not read again on G8. Run G8 is not signed off; its open item
is in Items not signed off and ``runs/signoff_g8.txt``. The pinout table was
generated from G3's final database; G4 to G8 kept G3's floorplan, pads and
placement up to the clock tree, so pads, sides and coordinates are the same.
Release 1.3 is run G9 and release 1.4 is run G10, each laid out again from
synthesis with the same floorplan and pad ring (their floorplan checks pass
on the planned pad sides). This note's measured figures have not been read
again on G9 or G10. Their sign-off is in ``runs/signoff_g9.txt``,
``runs/release_1_3.rst``, ``runs/signoff_g10.txt`` and
``runs/release_1_4.rst``, and the hand-off views have not been written from
either.

Pinout
------

The die is 3,535 x 3,654 µm. Coordinates count from its lower left corner
and give the centre of each pad cell. Every pad has a 70 x 70 µm bond pad on
its centre line, whose centre lies 105 µm from the die edge. We read these
from run G3's final database. The ring holds 29 pads on the west side, 16 on
the north, 22 on the east and 25 on the south.

Inputs use ``sg13g2_IOPadIn``. The host link outputs use
``sg13g2_IOPadOut30mA`` and the other outputs ``sg13g2_IOPadOut16mA``. Every
output is timed into 5.0 pF.

.. include:: integration_pinout.rst

Supplies
--------

The core runs from VDD and VSS at 1.2 V, and the pad ring from IOVDD and IOVSS
at 3.3 V. Sign-off covers the core at 1.08, 1.2 and 1.32 V and the ring at 3.0,
3.3 and 3.6 V. Core supply enters only through its twelve pads. Every signal
pad and every supply pad sits on the IOVDD and IOVSS ring.

.. list-table::
   :header-rows: 1

   * - Net
     - Voltage
     - Cell
     - Pads
   * - VDD
     - 1.2 V
     - ``sg13g2_IOPadVdd``
     - ``u_pad_vdd_west``, ``u_pad_vdd_north``, ``u_pad_vdd_east0``, ``u_pad_vdd_east1``, ``u_pad_vdd_south0``, ``u_pad_vdd_south1``
   * - VSS
     - 0 V
     - ``sg13g2_IOPadVss``
     - ``u_pad_vss_west``, ``u_pad_vss_north``, ``u_pad_vss_east0``, ``u_pad_vss_east1``, ``u_pad_vss_south0``, ``u_pad_vss_south1``
   * - IOVDD
     - 3.3 V
     - ``sg13g2_IOPadIOVdd``
     - ``u_pad_iovdd_west``, ``u_pad_iovdd_north``, ``u_pad_iovdd_east``, ``u_pad_iovdd_south``
   * - IOVSS
     - 0 V
     - ``sg13g2_IOPadIOVss``
     - ``u_pad_iovss_west``, ``u_pad_iovss_north``, ``u_pad_iovss_east``, ``u_pad_iovss_south``

Clocks
------

core_clk and adc_clk must come from the same oscillator on the board. The
ADC sample FIFO relies on it, because its fill, and with it the capture
window's alignment, holds between resets only while both clocks run at the
same rate. The fill can differ by one sample from one reset to the next, so
the host aligns the window again after every reset (interface note, Resets).
The clocks are still timed as asynchronous to each other on chip.

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Source
     - Period
     - Modes
   * - core_clk
     - ``core_clk``, north
     - board oscillator
     - 10.0 ns
     - all
   * - adc_clk
     - ``adc_clk``, west, in the middle of the ADC bus
     - the ADC, forwarded with its data, same oscillator as core_clk
     - 10.0 ns
     - func, bist
   * - host_rx_clk
     - ``host_rx_clk``, east
     - the host FPGA, forwarded with the packets, free-running
     - 20.0 ns
     - func, bist
   * - host_tx_clk
     - ``host_tx_clk``, east (output)
     - core_clk forwarded through a clock gate, not inverted, stopped while ``rst_n`` holds the chip in reset and running through ``reset_core``
     - 10.0 ns
     - func, bist, capture
   * - shift_clk0 to shift_clk3
     - none
     - made on chip from core_clk by the test clock controller
     - 40.0 ns
     - shift

In test mode the adc_clk and host_rx_clk registers are clocked from core_clk,
so the two clock pins are not used. The final-netlist scan simulation holds
them low.

Port timing
-----------

Each mode has its own constraints, and the tables below give the port
delays as the constraint files state them. Every delay counts from the edge
of its clock at that clock's own pin, so the clock tree's insertion delay is
the chip's to cover (timing constraints note, Port budgets). In all modes
every input is driven by ``sg13g2_buf_8`` and every output carries 5.0 pF.
Clocks have 0.3 ns of setup and 0.05 ns of hold uncertainty, and cells and
nets are derated by 5% early and late.

``rst_n`` has no clock in any mode. It takes ``set_max_delay 10.0
-ignore_clock_latency`` and no hold check, because it is asserted
asynchronously and released through a synchronizer in each domain.

Functional and BIST modes
~~~~~~~~~~~~~~~~~~~~~~~~~

func and bist share their port delays. test_mode and scan_en are held at 0 by
case analysis, as the board ties both low.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Command
     - -max (ns)
     - -min (ns)
   * - ``adc_data[23:0]``
     - adc_clk
     - ``set_input_delay``
     - 6.5
     - 1.0
   * - ``host_rx_valid``, ``host_rx_data[3:0]``
     - host_rx_clk
     - ``set_input_delay``
     - 9.0
     - 0.0
   * - ``scan_in[7:0]``
     - core_clk
     - ``set_input_delay``
     - 5.0
     - 0.0
   * - ``host_tx_valid``, ``host_tx_data[7:0]``
     - host_tx_clk
     - ``set_output_delay``
     - 4.0
     - 0.0
   * - ``laser_trig``, ``laser_step[5:0]``
     - core_clk
     - ``set_output_delay``, with ``set_multicycle_path 2 -setup`` and ``1 -hold``
     - 8.0
     - 0.0
   * - ``status[3:0]``, ``scan_out[7:0]``
     - core_clk
     - ``set_output_delay``
     - 1.0
     - 0.0

The host samples ``host_tx_data`` and ``host_tx_valid`` on the rising edge of
``host_tx_clk`` that follows their launch. The laser outputs change only on
alternate core_clk cycles, when ``status[3]`` rises, and a 50 MHz receiver
samples them on the next rising edge of ``status[3]`` (interface note,
Status pins).

Capture mode
~~~~~~~~~~~~

test_mode is held at 1 and scan_en at 0. Every register is on core_clk, and
host_tx_clk is generated from it as in functional mode. The laser outputs
have no multicycle path here.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Command
     - -max (ns)
     - -min (ns)
   * - ``adc_data[23:0]``, ``host_rx_valid``, ``host_rx_data[3:0]``, ``scan_in[7:0]``
     - core_clk
     - ``set_input_delay``
     - 5.0
     - 5.0
   * - ``laser_trig``, ``laser_step[5:0]``, ``status[3:0]``, ``scan_out[7:0]``
     - core_clk
     - ``set_output_delay``
     - 1.0
     - 0.0
   * - ``host_tx_valid``, ``host_tx_data[7:0]``
     - host_tx_clk
     - ``set_output_delay``
     - 1.0
     - 0.0

Shift mode
~~~~~~~~~~

test_mode and scan_en are held at 1. Group g shifts on shift_clk<g>, which
takes core_clk edges 2g+1, 2g+2 and 2g+9. It therefore rises 10g ns into a
40 ns round and stays high for 5 ns. Every port sits a quarter period (10 ns)
from its group's edge at the core_clk pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Command
     - -max (ns)
     - -min (ns)
   * - ``scan_in[2g]``, ``scan_in[2g+1]``
     - shift_clk<g>
     - ``set_input_delay``
     - 10.0
     - 10.0
   * - ``scan_out[2g]``, ``scan_out[2g+1]``
     - shift_clk<g>
     - ``set_output_delay``
     - 10.0
     - 0.0
   * - ``adc_data[23:0]``, ``host_rx_valid``, ``host_rx_data[3:0]``
     - the shift clock of the registers behind the port (shift_clk0 where there are none)
     - ``set_input_delay``
     - 10.0
     - 10.0
   * - ``host_tx_valid``, ``host_tx_data[7:0]``, ``laser_trig``, ``laser_step[5:0]``, ``status[3:0]``
     - the shift clock of the registers behind the port (shift_clk0 where there are none)
     - ``set_output_delay``
     - 10.0
     - 0.0
   * - ``host_tx_clk``
     - the shift clock of the group that clocks the packet unit's clock gate
     - ``set_output_delay``
     - 10.0
     - 0.0

The group of a functional port is found in the netlist whenever the SDC is
read, because registers move between groups to balance them. In shift,
``host_tx_clk`` is not a clock. It carries group 3's pulses only while the
enable register of its clock gate, a scan register of group 3, holds 1, so it
follows the loaded pattern and the tester must not strobe it.

Resets
------

``rst_n`` resets the whole chip. It is asserted asynchronously and must stay
low for at least 16 core_clk cycles (160 ns) with all three clocks running.
The host can also reset one part of the chip through the ``CONTROL``
register. Each of these bits makes a pulse of 16 core_clk cycles, which is
also its minimum length, and its ``STATUS`` busy bit reads 1 until the part
reports its release. What each reset clears and keeps, and when the host link
takes packets again, are in the interface note (Resets).

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Minimum length
     - Busy bit in ``STATUS``
   * - chip
     - ``rst_n`` low
     - 16 core_clk cycles (160 ns), all clocks running
     - none
   * - ADC domain
     - ``CONTROL.reset_adc`` (bit 8)
     - 16 core_clk cycles, made on chip
     - bit 2, ``adc_reset_busy``
   * - packet receiver
     - ``CONTROL.reset_rx`` (bit 9)
     - 16 core_clk cycles, made on chip
     - bit 3, ``rx_reset_busy``
   * - core datapath
     - ``CONTROL.reset_core`` (bit 10)
     - 16 core_clk cycles, made on chip
     - bit 4, ``core_reset_busy``

The laser phase follows the release of ``rst_n`` and keeps toggling through
``reset_core``, so the board must take it again from ``status[3]`` after every
``rst_n``.

In test mode the reset synchronizers are bypassed and ``rst_n`` drives the
registers directly. The tester must then change ``rst_n``, like
``test_mode``, only while core_clk is parked.

Scan test
---------

The chip has eight scan chains in four groups, two chains per group. Chains
2g and 2g+1 run from ``scan_in[2g]`` and ``scan_in[2g+1]`` to ``scan_out[2g]``
and ``scan_out[2g+1]``. The lengths below come from the flow's scan stitch
report of run G1, whose stitched placement runs G3 to G7 took over. The
``check-chains`` and ``scan-sim`` checks found the same lengths on G7's final
database and netlist.

.. list-table::
   :header-rows: 1

   * - Chain
     - Group and clock
     - Scan flops
     - Lockup latches
   * - 0
     - 0, shift_clk0
     - 642
     - 1
   * - 1
     - 0, shift_clk0
     - 643
     - 2
   * - 2
     - 1, shift_clk1
     - 645
     - 0
   * - 3
     - 1, shift_clk1
     - 645
     - 0
   * - 4
     - 2, shift_clk2
     - 652
     - 0
   * - 5
     - 2, shift_clk2
     - 653
     - 0
   * - 6
     - 3, shift_clk3
     - 641
     - 0
   * - 7
     - 3, shift_clk3
     - 641
     - 1

The chains hold 5,162 flops, 641 to 653 per chain (1.84% apart); the six laser registers left them after run F5. A lockup
latch adds no shift cycle, and the final-netlist scan simulation saw each
chain's first bit at its ``scan_out`` after exactly its flop count of shifts.
The first stages of the synchronizers, the other registers on the ungated
core_clk and the test clock controller stay off the chains (68 registers in
run F5). The SRAMs are not scanned. In test
mode their enables are held low, so a scan load leaves their contents as they
were.

The test clock controller makes every shift and capture pulse from core_clk.
The scan_en pin reaches no register directly. The controller synchronizes it
in two stages and drives the scan enable of every scan register itself. A
test runs as follows:

1. With core_clk parked, set ``test_mode`` to 1, and apply and release
   ``rst_n`` if the test needs it.
2. Raise ``scan_en`` and run core_clk at 10 ns. Once the controller sees
   scan_en high, it raises the scan enable and waits four cycles with every
   group gate closed. It then opens one group gate per core_clk cycle, groups
   0 to 3 in turn, so each group shifts once per 40 ns round. In the scan
   simulation of F5's netlist, group 0's first shift pulse came on the eighth
   core_clk rising edge after scan_en rose.
3. Shift for as many rounds as the longest chain to load or unload
   (653 rounds). Drive and strobe each chain pair as the shift table above
   gives for its group.
4. Lower ``scan_en``. The round in progress completes, so every group gets
   the same number of shift pulses. The controller then lowers the scan
   enable, waits four cycles with every gate closed, and gives exactly two
   capture pulses to all groups at once. In the scan simulation, with
   scan_en lowered just before a group 1 pulse, the capture pulses came on
   the eighth and ninth rising edges after it fell.
5. Raise ``scan_en`` again to unload the captured state while the next
   pattern is loaded.

The sequence of controller states is in the plan (Test clock controller).
In test mode ``laser_trig`` and ``host_tx_valid`` are held low, and the laser
registers are cleared (plan, RTL freeze).

``make scan-sim`` runs this sequence on the final netlist. On run F5 it passed
with 1,313 load shifts and 663 to 664 unload shifts per group, two capture
pulses per group, and no difference against the synthesized netlist over the
5,168 chain registers and 68 registers off the chains. On run G3 it passed
again: it traced the eight chains (642, 643, 645, 645, 652, 653, 641 and 641
registers) and simulated 1,979 rounds of the gate-level netlist against the
synthesized one, and on runs G5, G6 and G7 the same (1,979 rounds).

Memory BIST
-----------

The BIST runs March C- on all 14 SRAMs at once. The host starts it with the
BIST start packet, code 0x04 followed by its CRC-8 (2 bytes in all). The chip
accepts it only when idle. Otherwise it is rejected, counted in
``ERRORS.rejected``, and answered with an error response (0xA5, 0x03, 0x04,
0x01 and the CRC-16). While the BIST runs, the sequencer cannot start, and a
``run`` written meanwhile takes effect after it. A BIST leaves every SRAM all
zeros, so the references must be loaded after it.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - Name
     - Meaning
   * - 5
     - ``bist_busy``
     - the BIST is running
   * - 6
     - ``bist_done``
     - the last BIST has finished, held until the next BIST start
   * - 7
     - ``bist_pass``
     - the last BIST found no failing SRAM, held until the next BIST start

``BIST_RESULT`` (address 0x08) has bit m set if SRAM m failed its last BIST.

.. list-table::
   :header-rows: 1

   * - Bits
     - SRAMs
   * - 0 to 3
     - ``swa0`` to ``swa3``
   * - 4 to 7
     - ``swb0`` to ``swb3``
   * - 8 to 11
     - ``ref0`` to ``ref3``
   * - 12
     - ``state``
   * - 13
     - ``outbuf``

A BIST takes 10,304 core_clk cycles from the start to ``bist_done`` in the
testbench on the RTL, as run F5's sign-off recorded it. The BIST simulation
of run G7's final netlist passed, as runs G3, G5 and G6 had, with ``BIST_RESULT`` 0 and
``STATUS`` 0x000000C2, and found ``bist_done`` at its first poll after 10,440 cycles
(it polls every 256 cycles). Its record is "Memory BIST on the final netlist"
(Results). A BIST that a scan test cuts short ends with ``bist_done`` set,
``bist_pass`` clear and ``BIST_RESULT`` at 0x3FFF, because the SRAM enables
are held low in test mode.

Register map
------------

Release 1.3 adds ``CLIP_COUNT`` at 0x0D and ``ERRORS`` bits 31:24. The
fields, and what each reset does to the new ones, are in the interface note
(Registers, Clipped samples). The pinout and the port timing are unchanged.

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
     - bit 0 ``run``; bits 8 to 10 ``reset_adc``, ``reset_rx``, ``reset_core`` (self-clearing)
   * - 0x02
     - ``STATUS``
     - RO
     - see the interface note
     - bits 0 to 9: running, idle, the three reset busy bits, the BIST bits, the FIFO flags
   * - 0x03
     - ``PULSE_PERIOD``
     - RW
     - 12,288
     - bits 15:0
   * - 0x04
     - ``WINDOW_DELAY``
     - RW
     - 64
     - bits 10:0
   * - 0x05
     - ``OFFSET``
     - RW
     - 0
     - bits 11:0 I, bits 27:16 Q
   * - 0x06
     - ``FILTER``
     - RW
     - 0x01000004
     - bits 3:0 ``alpha_shift``, bits 31:16 ``shift_gain``
   * - 0x07
     - ``ERRORS``
     - RO, write clears
     - 0
     - bits 7:0 ``bad_packets``, 15:8 ``rejected``, 23:16 ``dropped_reads``, 31:24 ``clipped_windows`` (release 1.3)
   * - 0x08
     - ``BIST_RESULT``
     - RO
     - 0
     - bits 13:0, one per SRAM
   * - 0x09
     - ``SWEEP``
     - RO
     - 0
     - bits 15:0 sweeps, bits 21:16 pulse index
   * - 0x0A
     - ``CORR_CYCLES``
     - RO
     - 0
     - bits 23:0
   * - 0x0B
     - ``ESTIMATE_LATENCY``
     - RO
     - 0
     - bits 23:0
   * - 0x0C
     - ``WINDOW_SAMPLE``
     - RO
     - 0
     - bits 23:0
   * - 0x0D
     - ``CLIP_COUNT``
     - RO
     - 0
     - bits 13:0 ``clipped_samples``, bits 29:16 ``first_clipped`` (release 1.3)

Hand-off views
--------------

``make handoff`` writes these views from the final database into
``build/undercroft/handoff/`` (not committed), with ``views.txt`` listing
them; a view that cannot be written stops the target. It was run on run G7's
final database (release 1.1), where it wrote all fifteen in under three
minutes. Each Liberty model is written in a session of its own with one
corner loaded, so that the fast model does not take the slow corner's
delays.

.. list-table::
   :header-rows: 1

   * - File
     - View
     - Corner
     - Mode
   * - ``undercroft.gds``
     - layout with seal ring and fill
     - none
     - none
   * - ``undercroft.lef``
     - abstract of the chip
     - none
     - none
   * - ``undercroft.v``
     - final netlist
     - none
     - none
   * - ``undercroft_pg.v``
     - final netlist with supply pins
     - none
     - none
   * - ``undercroft_slow.spef``, ``undercroft_typ.spef``, ``undercroft_fast.spef``
     - extracted parasitics
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - none
   * - ``undercroft_func.sdc``, ``undercroft_shift.sdc``, ``undercroft_capture.sdc``, ``undercroft_bist.sdc``
     - constraints as the final database is timed
     - none
     - func, shift, capture, bist
   * - ``undercroft_func_model.sdc``
     - constraints the timing models were written from (no driving cells; host_tx_clk timed as an output of core_clk)
     - none
     - func
   * - ``undercroft_slow.lib``, ``undercroft_typ.lib``, ``undercroft_fast.lib``
     - timing models
     - slow_1p08V_125C, typ_1p20V_25C, fast_1p32V_m40C
     - func

Measured results
----------------

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2% of the supply at 1.25 times each workload's
current. The limit at the workload's own current is therefore 1.6%, which is
19.2 mV at 1.2 V. Sign-off analyses both workloads on run G8's final
database at the typical corner (1.2 V, 25 C), with power from the workload's
activity over the window below.

.. list-table::
   :header-rows: 1

   * - Workload
     - Testbench run and window
     - Power
     - VDD drop
     - VSS drop
   * - functional peak: a sweep's last scan pulse with the correlator busy and the previous frame streaming
     - ``workload``, 9.51428e6 to 9.55576e6 ns as the command prints them (about 41,480 ns)
     - 75.99 mW
     - 5.84 mV (0.487%)
     - 4.55 mV (0.379%)
   * - shift: all four groups shifting a toggling pattern
     - ``shift``, 29,185 to 101,185 ns (72,000 ns)
     - 63.64 mW
     - 4.44 mV (0.370%)
     - 3.47 mV (0.289%)

Both workloads pass on both rails in run G8's sign-off (``make signoff``'s
record run for the functional peak, its shift run for shift). The drops are
the sign-off command's worst-case lines of its analysis logs for each rail.
The maps are ``runs/ir_vdd_func_g8.png``, ``runs/ir_vss_func_g8.png``,
``runs/ir_vdd_shift_g8.png`` and ``runs/ir_vss_shift_g8.png``
(``scripts/ir_map.py``, 25 um cells, scale 0 to 19.2 mV); the worst spot of
both rails lies in the channel between the middle and upper macro rows, by
the column gap at x = 1,464 to 1,524 um: (1,452, 2,140) um on VDD in both
workloads, (1,440, 2,136) um on VSS in the functional peak and (1,434, 2,136)
um in shift. The analysis is static, with ideal supplies at the pads (six pin
shapes per core rail on TopMetal2). The pads' own current is left out, and
IOVDD and IOVSS were not analysed, since they feed no logic cell or SRAM.

Correlator throughput
~~~~~~~~~~~~~~~~~~~~~

The testbench's ``workload`` run measures the correlator through the
``CORR_CYCLES`` and ``ESTIMATE_LATENCY`` registers. Run G8's sign-off
recorded the figures below from the run on the RTL (bench), as run G3's had.
The same run, with its checks of both counters, also passed on run G8's
final netlist (gatesim, zero delay).

.. list-table::
   :header-rows: 1

   * - Figure
     - Specification
     - Measured, run G8
   * - correlator search time per bin (``bench_correlator_cycles_per_bin``)
     - 512/M cycles, 32 at the 16 lanes built
     - 32 cycles
   * - sweep end to estimate in the filter (``bench_estimate_latency_cycles``)
     - within three pulse periods, 36,864 cycles at the minimum period
     - 36,864 cycles

Items not signed off
--------------------

Run G8 (``runs/signoff_g8.txt``) is the release 1.2 database: run G4's
placement and tree, routed again in a clean checkout, and finished by the ECO
of commit 0a034b1 (``runs/antenna_g6.rst``). Its ``make signoff`` run ends
``SIGNOFF OPEN``, with the item below open; every own check passes. The
release run (``signoff run --release``) on the same database fails on that
item alone, since a release allows nothing on the pending list, and its record
check passes.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure in run G8
     - Cause, as far as found
   * - electrical (slew) at slow and typ, two ``tool:`` rows
     - the 29 bond pads of the output pads at 1.39 to 1.56 ns at slow and 19 at 1.026 ns at typ into the 5 pF board load; no internal pin over the limit
     - the bond pads carry the pads' own slew into the board load; the sign-off command judges them but refuses to list them as board-facing pins, though it exempts the pads' own pins on the same nets (``check-pad-load`` stands in: 5 pF lies inside the pads' tables); with the bond pads' pins off the pad nets LVS failed (76 shorts), and with the bond pads left out of the database as physical-only cells DRC failed (1,103 markers of the kit's Pad.fR rules where each bond pad meets its I/O cell; ``runs/bond_pads.rst``)

Release 1.1 (run G7, ``runs/signoff_g7.txt``) had two more items open: 35
internal pins over 1.0 ns at slow, on nets whose drivers the ECO could not
size further, and a core_clk insertion delay of 3.535 ns against 3.5 ns. Run
G8 reads no internal pin over and 3.369 ns. Antenna, open on runs G5 and G6,
passes since run G7. Release 1.0 (run G6) had antenna (18 nets) and the bond
pads open, and two internal pins at 1.066 ns at slow that its record missed.
The earlier release runs' items are in ``runs/signoff_g7.txt`` (run G7),
``runs/signoff_g6.txt`` (run G6), ``runs/signoff_g5.txt`` (run G5),
``runs/signoff_g4b.txt`` (run G4b) and ``runs/signoff_g3.txt`` (run G3).
