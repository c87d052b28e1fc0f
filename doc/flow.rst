Implementation flow
===================

Undercroft-DAS is implemented flat, as one database named ``undercroft`` that holds the pad
ring, the core logic and all 14 SRAMs. The flow is our own Yosys and OpenROAD Tcl, one script
per stage, each stage reading the previous stage's result from ``build/undercroft/`` and writing
its own, with a log in ``logs/`` and a short report in ``reports/``.

Stages
------

=========================  ===========================  =====================================
make target                script                       result
=========================  ===========================  =====================================
``synth``                  ``flow/synth.tcl``           ``1_synth.v``
``floorplan``              ``flow/floorplan.tcl``       ``2_floorplan.odb``
``macros``                 ``flow/macros.tcl``          ``3_macros.odb``
``scan_replace``           ``flow/scan_replace.tcl``    ``4_scan_replace.odb``
``pdn``                    ``flow/pdn.tcl``             ``5_pdn.odb``
``global_place``           ``flow/global_place.tcl``    ``6_1_global_place.odb``
``scan_stitch``            ``flow/scan_stitch.tcl``     ``6_1_scan_stitch.odb``
``place``                  ``flow/detail_place.tcl``    ``6_2_detail_place.odb``
``cts``                    ``flow/cts.tcl``             ``7_cts.odb``
``global_route``           ``flow/global_route.tcl``    ``8_global_route.odb``
``detail_route``           ``flow/detail_route.tcl``    ``9_detail_route.odb``
``eco``                    ``flow/eco.tcl``             ``9_1_eco.odb``
``eco_fix``                ``flow/eco_fix.tcl``         ``9_2_eco_fix.odb``
``final``                  ``flow/final.tcl`` and two   ``10_final.odb``, ``10_final.gds``
                           KLayout scripts
=========================  ===========================  =====================================

A stage runs again only when the content of one of its inputs changes: its script, the shared
Tcl files, the upstream result, the RTL files for synthesis and the SDC for placement. The
SHA-256 of these and of the command line is kept beside the result (``.NAME.sha256``) and written
only after the stage has passed, so a failed stage always runs again. Every stage runs under
``timeout`` with a fixed thread count: eight for the detailed route, seven for the ECO and the
fix stage, four for the others.

The RTL file list and top come from ``design.json`` (``files`` and ``top``) when it exists, else
every ``rtl/*.sv`` with top ``undercroft``. ``RTL_FILES``, ``TOP`` and ``SDC_FILE`` can be set on
the make command line. ``SDC_FILE`` defaults to ``constraints/flow.sdc``, which leaves
``scan_en`` and ``test_mode`` free.

Settings that several stages share are in ``flow/common.tcl`` (kit files, cell choice, threads)
and ``flow/plan.tcl`` (floorplan, pad order, macro rows, routing layers). Settings of one stage
are set at the top of its own script.

Synthesis
---------

- Kit cells, pads and the two SRAM masters are read from the slow Liberty files as black boxes,
  so the cells that the RTL instantiates (pads, ``sg13g2_lgcp_1``, ``sg13g2_mux2_2``,
  ``sg13g2_buf_1``) stay as they are, with ``keep`` set on them.
- The design is flattened. After generic synthesis every register bit is split out
  (``splitnets``) and each flop is named after the wire it drives with a ``_reg`` suffix, before
  ``dfflibmap``. A register bit is then found as ``u_core.u_afe.capture_q[3]_reg``.
- ABC maps with a delay-oriented ``map`` script (``flow/abc.script``). It has no buffering step,
  so the netlist carries no ABC buffers and none need removing later. ``TMPDIR`` is ``/tmp``.
- Not used: ``sg13g2_IOPad*`` (ABC would take input pads for buffers), the scan flops and scan
  clock gate (scan replacement must find every plain flop), and the platform's own list.
- Constants are tied with ``sg13g2_tiehi`` and ``sg13g2_tielo``; the floorplan stage gives each
  load its own tie cell.
- ``reports/synth_area.txt`` counts cells and area by class (macros, pads, flops, buffers, ties,
  clock cells, logic), with the standard-cell totals given with and without buffers.

Floorplan derivation
--------------------

The core is sized so that standard cells and macros fill 52% of it, as OpenROAD's
``report_design_area`` and signoff count utilization. The width is fixed by the macro columns,
so the height takes up the target.

Macros:

- ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` is 784.48 x 336.46 um, and there are 13 of them:
  3,431,299 um\ :sup:`2`.
- ``RM_IHPSG13_2P_512x32_c2_bm_bist`` is 685.49 x 219.77 um: 150,650 um\ :sup:`2`.
- Together 3,581,949 um\ :sup:`2`.

Width:

- West strip 300 um, three columns of 784.48 um and two gaps of 60 um give 2,773.44 um.
- Each column start is rounded up to the 0.48 um site grid, at 300.00, 1,144.80 and 1,989.60 um
  from the core's west edge. The gaps come out at 60.32 um and the core width at 2,774.40 um
  (5,780 sites), which leaves 0.32 um east of the last column.

Height:

- height = (cell area + scan growth + macro area) / 0.52 / 2,774.40 um, rounded up to whole
  rows of 3.78 um.
- Scan replacement comes after sizing, so every plain flop is counted at its scan twin's area
  (``sg13g2_dfrbpq_1`` 48.99 to ``sg13g2_sdfrbpq_1`` 63.50 um\ :sup:`2`).
- With the plan's 0.5 mm\ :sup:`2` of cells this is (0.5 + 3.58) / 0.52 = 7.85 mm\ :sup:`2`,
  a core of 2,774 x about 2,830 um. The script computes it from the synthesized netlist and
  prints it in ``reports/2_floorplan.txt``, so the outline follows the RTL until it is frozen.
  At RTL freeze the height is written into ``frozen_core_height`` in ``flow/plan.tcl``, which
  then overrides the computed one.

Die:

- Seal ring offset 70 um, bond pads 70 um, I/O cells 180 um and a 60 um gap for the core ring
  and the pad-to-core routes: 380 um from the die edge to the core.
- The core origin is rounded up to the site grid in x (380.16 um) and to whole rows in y
  (381.78 um), so rows and tracks share the die origin.
- The die is the core plus 380 um on each side, rounded up to whole microns so that the pad
  rows fill exactly with fillers. At a 2,830 um core this is about 3,535 x 3,592 um.

Pad ring
--------

Pads stand in ``flow/plan.tcl`` side by side, west and east from bottom to top, north and
south from left to right. A signal pad is named by its top port and found as the pad whose
``pad`` pin is on that port's net; a supply pad is named by its instance. ``place_pads`` spaces
each side's pads evenly, so every pad has an I/O filler on each side (20 um on the west side,
more on the others), which keeps the supply pads from abutting a neighbour.

======  =====  =============================================================================
side    pads   order
======  =====  =============================================================================
west    29     IOVSS, adc_data[0:5], VDD, adc_data[6:11], adc_clk, adc_data[12:17], VSS,
               adc_data[18:23], IOVDD
east    22     IOVSS, host_rx_data[0:1], host_rx_clk, host_rx_data[2:3], VDD, VSS,
               host_rx_valid, host_tx_data[0:3], host_tx_clk, host_tx_data[4:5], VDD, VSS,
               host_tx_data[6:7], host_tx_valid, IOVDD
north   16     IOVSS, status[0:3], VDD, core_clk, VSS, laser_trig, laser_step[0:5], IOVDD
south   25     IOVSS, scan_in[0:3], VDD, VSS, scan_in[4:7], test_mode, rst_n, scan_en,
               scan_out[0:3], VDD, VSS, scan_out[4:7], IOVDD
======  =====  =============================================================================

adc_clk has twelve ADC pads and one supply pad on each side of it. core_clk sits between the
north VDD and VSS pads. Corners, I/O fillers and 70 um bond pads follow the platform's pad
script, and ``connect_by_abutment`` joins the pad ring's rails. The bond pads of the supply pads
become the terminals of VDD, VSS, IOVDD and IOVSS.

Macros
------

``flow/macros.tcl`` finds each SRAM by its master and names it by the wrapper that holds it
(``u_core.u_swa0.u_macro`` is ``swa0``). Rows run from the south edge of the core:

====  ======  ====================  ============  ================================
row   orient  macros, west to east  faces         start above the core's south edge
====  ======  ====================  ============  ================================
1     MX      swa0 swa1 swa2        channel 1     0
2     R0      swa3 swb0 swb1        channel 1     row 1 + channel 1
3     MX      swb2 swb3 ref0        channel 2     row 2 + 10 um
4     R0      ref1 ref2 ref3        channel 2     row 3 + channel 2
5     MX      state outbuf          channel 3     row 4 + 10 um
====  ======  ====================  ============  ================================

- The height left by the macro stack (5 x 336.46 um plus two 10 um gaps, 1,702.30 um) is shared
  30%, 40% and 30% between channels 1, 2 and 3. Channel 2 is the widest because the correlator
  lanes sit there. At a 2,830 um core the channels are about 340, 450 and 340 um.
- Every row starts on the row grid, so a back-to-back gap comes out between 10 and 13.78 um.
- The output buffer keeps to the east side of its column, next to the packet interface in the
  empty north-east slot.
- Macros are placed on the site grid in x and on whole rows in y, which keeps them on the
  manufacturing grid and on the 0.48 x 0.42 um track grid. They are FIRM.
- Rows are cut under each macro and 10 um around it, which also closes the back-to-back gaps.
- A soft placement blockage fills the column gap between each pair of neighbouring macros, over
  their common height, so global placement leaves the gaps for routing into the channels while
  repair buffers can still go there.

Tracks and routing layers
-------------------------

Metal1 to Metal5 get tracks at 0.48 um in x and 0.42 um in y from the die origin, which is the
cells' own pin grid; the platform's tracks miss it. TopMetal1 and TopMetal2 keep the platform's
tracks. Signal wires are estimated on Metal2 to Metal5 (``flow/plan.tcl``) in every stage. Up
to run G3 they were routed there too, and TopMetal1 and TopMetal2 carried only the supply grid.
From run G4 the routing stages route clock nets on Metal3 to TopMetal2, the global router takes
signal nets up to TopMetal2 with them, and the detailed route and the ECO route signal nets on
Metal2 to TopMetal2, between the supply straps (``runs/clock_layers.rst``).

Scan replacement
----------------

``flow/scan_replace.tcl`` runs before the power grid, because scan edits after the grid crash on
IHP. It replaces every ``sg13g2_dfrbp_*`` and ``sg13g2_dfrbpq_*`` by its scan twin
(``sg13g2_sdfrbp_*``, ``sg13g2_sdfrbpq_*``) under the same name and connections, connects SCE
to the net driven by ``u_core.u_clkrst.u_test_clock.u_scan_enable_gate/X`` and ties SCD to its
own ``sg13g2_tielo`` until the chains are stitched. The test clock controller's registers
(``u_core.u_clkrst.u_test_clock.``) and the first stage of every synchronizer (``stage1_q``) stay
plain. ``reports/4_scan_replace.txt`` counts the replaced flops by clock root (group gates
``u_group_gate_<g>.u_cell``, the adc and rx muxes) and by shift group, where each mux is counted
with the group whose gated clock reaches its A1 input.

Power grid
----------

- Core ring on TopMetal1 and TopMetal2, 10 um wide, 5 um apart, 6 um outside the core. It taps
  the core supply rails of the pad ring on TopMetal2; those rails are fed only through the six
  VDD and six VSS pads. The 5 um space is the kit's recommended space beside a TopMetal2 line
  wider than 5 um (TM2.bR), which the sign-off's main rules do not hold.
- Mesh over the core on TopMetal1 (upright) and TopMetal2, 3.2 um straps at a 75.6 um pitch.
- Metal1 follow-pin rails, joined to TopMetal1 by via stacks.
- SRAM grid: Metal5 straps, 2 um wide at a 15 um pitch, over every macro. They cross its Metal4
  supply pins, VDD! in the pin-side 39 um of the macro and VDDARRAY! over the rest, and carry
  the TopMetal1 mesh down to them. VDD! and VDDARRAY! are on VDD, VSS! on VSS.
- Global connections: cell VDD and VSS, macro VDD!, VDDARRAY! and VSS!, pad vdd, vss, iovdd and
  iovss, as the platform's pad script does.
- ``check_power_grid`` runs on VDD and VSS after the grid (pads, ring, mesh and macros, the
  cells not yet placed) and again in full after detailed placement.

Placement
---------

- The ADC capture registers, and the adc_clk mux, are the only loads of their pads' p2c nets.
  Each is put at the core's west edge in the row facing its pad and held FIRM, and the pad net
  is set don't-touch, so no buffer goes between pad and register.
- The laser registers drive their pads on the north side with no logic between. From commit
  ca9288f each is put FIRM in the core's top row below its pad, and its pad net is set
  don't-touch.
- Global placement at a target density of 0.60, not timing-driven (the switch is at the top of
  ``flow/global_place.tcl``). Before repair the slack is set by the unbuffered scan enable and
  reset nets, so timing weights have nothing useful to work on.
- The scan chains are stitched on the globally placed cells (see Scan chains), and detailed
  placement reads ``6_1_scan_stitch.odb``.
- Macro pin buffers (``flow/macro_pin_buffers.tcl``, from commit ca9288f): a net that reaches
  pins of several macros, or more pins of one macro than a buffer drives, gets an
  ``sg13g2_buf_4`` per macro at the pin edge, 12 um outside the macro, driving at most four of
  its pins (eight up to run G1, when the diodes of the global route stage made 16 loads). Clock,
  tie-driven and single-macro nets within the limit are left alone.
- ``repair_design`` for slew, capacitance and fanout, in two rounds: the first round's fanout
  buffers can still drive long nets (the BIST bus runs to all 14 SRAMs), and the second mends
  their slew. No port buffers: every top port ends on a pad pin.
- Detailed placement, mirroring, ``check_placement`` (the stage fails on a violation).
- ``reports/6_2_detail_place.txt``: utilization, worst setup and hold slack (ideal clocks, both
  corners), TNS, electrical violations, the worst path of each group, and the grid check.
  ``reports/6_2_detail_place.png`` is the layout with the supply nets hidden, written by
  ``save_image`` with ``QT_QPA_PLATFORM=offscreen``.

Scan chains
-----------

``flow/scan_stitch.tcl`` builds the eight chains after global placement, so that their order
follows the placed flops and the chain nets are buffered by the same repair as the rest.

- Each scan flop is given its shift group by its clock root, found by the same walk as in scan
  replacement. The adc mux counts with group 0 and the rx mux with group 3, whose gated clocks
  reach their A1 inputs.
- A group is split at the median x of its flops into a west chain 2g and an east chain 2g+1,
  so the two chains of a group differ by one flop at most. Chain c runs from the p2c pin of the
  ``scan_in[c]`` pad to the c2p pin of the ``scan_out[c]`` pad.
- Inside a chain the flops of each clock root form one segment, ordered nearest neighbour first
  from the pad or from the end of the previous segment. Where a chain holds two roots, both
  segment orders are tried and the one with less Manhattan wire is kept. On run S1 this order
  needs 169 mm of chain wire against 252 mm for the best serpentine of upright strips.
- A lockup latch ``scan_chain<c>_lockup<k>`` (``sg13g2_dllrq_1`` with RESET_B on its own
  ``sg13g2_tiehi``) goes between two segments. GATE_N takes the launching flop's clock net, so
  the latch is open while that clock is low and holds the last bit while it is high, whichever
  root's edge comes later. The sign-off configuration lists the latches under ``[[allow]]``.
- Every stitched SCD and every scan_out pad loses its ``sg13g2_tielo``.
- Each chain ends on a flop with a functional reset that is neither a synchronizer stage nor a
  FIFO word: run F1's chains 1 and 7 ended on the ADC reset synchronizer's second stage and on a
  byte FIFO word, which sign-off's crossing search found reaching scan_out. The end is the
  eligible flop nearest the chain's end; when the last segment has none, it comes from an
  earlier segment behind one more lockup latch (chain 1 from run F3 on).
- An AND gate ``scan_chain<c>_out_gate`` (``sg13g2_and2_1``, B on the test_mode pad's net) sits
  between the chain's last flop and the scan_out pad, so functional data never leaves by
  scan_out and the pin is low outside test mode (added after run F1, whose final netlist left
  scan_out unknown in the four-state run).
- The chains exist only as connections, with no OpenROAD DFT records. The Tcl and Python
  bindings cannot name a ``dbScanChain`` (``setName`` takes a ``std::string_view``), and
  ``write_def`` stops on an unnamed chain (``basic_string: construction from null``).

``reports/6_1_scan_stitch.txt`` gives each chain's group, length, lockup latches, roots, wire
estimate and first and last flop. Run S1:

=====  =====  =====  =======  =======  ====================
chain  group  flops  lockups  wire mm  roots
=====  =====  =====  =======  =======  ====================
0      0      642    1        19.0     adc mux, group 0
1      0      643    1        27.0     group 0, adc mux
2      1      648    0        21.2     group 1
3      1      648    0        24.7     group 1
4      2      652    0        17.9     group 2
5      2      653    0        16.5     group 2
6      3      641    0        19.8     group 3
7      3      641    1        22.6     group 3, rx mux
=====  =====  =====  =======  =======  ====================

The lengths are 641 to 653, 1.84% apart against the 5% allowed. At detailed placement the
worst setup slack went from -0.613 to -0.975 ns and TNS from -6.78 to -14.61 ns against the
same database without chains. The worst path is the same in both
(``u_lanes.spectrum_points[0]_reg`` to a lane product), and the loss is in the first buffer
tree of its 19-load broadcast net, which ``repair_design`` builds differently once the SCD
load is added. Hold (-0.546 to -0.510 ns) and legality are unchanged.

In chain 0 the adc segment ends on ``u_afe.capture_q[23]_reg``, so its lockup latch is clocked
from the adc mux net, which the clock tree stage splits from the capture leaves. Hold at the
latch's D input must then be met by the tree stage's hold repair.

Clock tree
----------

``flow/cts.tcl`` reads ``6_2_detail_place.odb`` with both corners and the flow SDC.

- From commit 6374f76 the distribution above the local trees is placed by
  ``flow/clock_distribution.tcl`` (plan, Clock distribution): a trunk of ``sg13g2_buf_16``
  (``clktree_root``, ``clktree_trunk_*``) from the pad down the column gap to channel 2, three
  branches of one length and stage count to the channels (``clktree_row*``), an H of four taps
  in each channel (``clktree_half*``, ``clktree_tap*``), stages at most 800 um apart. Every
  register and SRAM clock pin goes to its nearest tap, and each clock gate with sinks in a tap's
  region is cloned there (``tap_<row>_<column>.`` before the original's name, the original kept
  at the tap with most sinks), with the same enable net. Each clone drives an ``sg13g2_buf_4``
  (``clkbuf_tap_*``), and the ungated registers take one at their tap. The ADC mux's test input
  takes a group 0 clone (``tap_adc.``) at the end of a branch from the centre, the receive mux's a
  group 3 clone (``tap_rx.``) on the channel 2 node.
- ``clock_tree_synthesis -clk_nets`` with the local roots and the two mux outputs only,
  ``-sink_clustering_enable -repair_clock_nets``, clusters of at most 8 sinks within 100 um,
  buffers at most 1,000 um apart, ``-apply_ndr none`` (the tree's non-default rules stop
  ``repair_timing`` with ODB-0445).
- Clock wires are estimated on Metal3 to Metal5 (``set_wire_rc -clock -layers``), here and at
  global route. From run G4 (commit 50eea09) clock nets are routed on Metal3 to TopMetal2 at global
  route, detailed route and the ECO (``set_routing_layers -clock``); the global router then routes
  signal nets up to TopMetal2 as well, so the detailed route and the ECO route signal nets on
  Metal2 to TopMetal2 (``runs/clock_layers.rst``). Before G4 every net stayed on Metal2 to Metal5.
- Own branches cut from the built tree by odb edits, a tree buffer left without loads removed:

  - ADC capture: the adc_clk mux drives two ``sg13g2_buf_16`` beside it. ``clkbuf_adc_capture``
    drives three leaves of eight capture registers each, in order along the west edge, and
    ``clkbuf_adc_rest`` the tree of the other adc_clk registers.
  - Forwarded clock: the transmit clock gate and the nine registers behind the host_tx data
    pads hang on two sibling ``sg13g2_buf_8`` leaves under ``clkbuf_host_tx``, which stands
    beside the group 3 clone's local root.

- Clock fanout (from run F3): a clock net with more than 8 loads is cut into strips of at most 8
  by height, each under an ``sg13g2_buf_8`` (``clkbuf_fanout``); run F1's lane and bank gate
  trees began with buffers of 32 and 16 loads, against Liberty's fanout limit of 8.
- Far sinks (from run F3): a register more than 150 um from its clock driver moves to a nearer
  buffer on the same net with room for a load, or gets an ``sg13g2_buf_8`` beside it
  (``clkbuf_far``); run F1's u_peak corrected_valid register hung 610 um from its buffer with
  342 ps clock slew at typical. The ADC capture spine and the forwarded clock's leaves are left
  alone.
- Branch balance (``flow/clock_balance.tcl``): from the core_clk pad, a branch whose sinks all
  lie more than 0.3 ns (0.45 ns up to run F6) before the latest sink gets a chain of ``sg13g2_buf_8``
  (``clkdelay``) at its root, as high as the latest sink below allows, until no branch moves.
- Test clock tap: delay buffers (``clkdelay_adc``) go ahead of ``clkbuf_adc_test``, the buffer
  between the ADC clone and the mux's test input, until the ADC registers' test-mode latency
  reaches the core_clk mean at slow (``tune_adc_test_tap``: one buffer to measure the step, half
  the estimate, then one at a time). The flow SDC stops core_clk at the mux's test input, so that
  latency is read as the core_clk arrival at the tap buffer's output, plus the wire's delay to
  the mux, plus the ADC tree's delay below the mux on adc_clk. From commit bb5ac3e the receive
  mux's test input (``clkbuf_rx_test``, ``clkdelay_rx``, ``tune_rx_test_tap``) is trimmed in the
  same way on host_rx_clk: in run G1 it had no trim, and the receive registers came 0.83 ns
  before the core_clk mean in capture mode.
- Forwarded outputs: four ``sg13g2_dlygate4sd3_1`` ahead of each host_tx data pad, for the
  0.0 ns hold budget against host_tx_clk, set by hand from one-corner timing. They stand at the
  core edge by the pad, and they and their nets are kept out of repair (don't-touch): in run F5
  repair had made buffers of nine of them and host_tx_valid missed its output hold by 0.88 ns.
- The tree alone is written to ``7_cts_tree.odb`` before repair, for
  ``scripts/clock_tree_report.tcl``.
- ``sg13g2_buf_1`` is kept out of this stage's repair as well as the global route's.
- Then ``::clock_tree_built`` is set, the SDC is read again (port budgets against the tree) and
  every clock is propagated.
- Repair: ``repair_design`` (from commit bb5ac3e with 30% slew and 20% capacitance margins, so
  that the global route's repair finds fewer misses), ``repair_timing -setup`` (margin 0.05 ns), ``repair_timing -hold``
  (margin 0.03 ns), at most 70% utilization, at both corners at once, with the forwarded
  outputs set false (with both corners loaded their generated clock mixes the corners).
- ``reports/7_cts.txt``: tree figures, slack per corner, insertion and skew per clock and corner
  (registers and macro clock pins apart, the ADC capture registers alone), hold cells, balance
  buffers, electrical violations and the worst paths.

Global route
------------

``flow/global_route.tcl`` reads ``7_cts.odb`` with the tree built.

- The Metal1 to Metal5 tracks from the floorplan stage (0.48 x 0.42 um) are checked.
- Macro antennas: an ``sg13g2_antennanp`` 20 um outside the macro edge at every SRAM input pin,
  and one beside every cell input that an SRAM output drives, since the SRAM abstracts carry no
  antenna areas (4,894 diodes).
- Layer adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5, none on
  TopMetal1 and TopMetal2, and ``global_route -congestion_iterations 50``. Clock nets may use
  Metal3 to TopMetal2, and the router then takes signal nets up to TopMetal2 too: on run G3's tree
  database, 388 core signal nets reached the two top layers, the top-tree branch that had detoured
  round the column gap (2,575 um of guides for a 548 um run) took 751 um, and the route needed 3
  extra iterations for overflow instead of 12 (``runs/clock_layers.rst``).
- Over each SRAM, 10 um inside its edge, signal nets keep off Metal4 and take at most half of
  TopMetal1 (``flow/sram_regions.tcl``, which the ECO shares). Without it, run G11's detailed
  route cleared its last markers, all over ``swa3`` and ``swb2``, only at iteration 41; with it,
  run G12's first route reached 0 markers at iteration 4 (``runs/release_1_5.rst``).
- On the global-route estimate: branch balance again (routed clock wires detour round the
  macros), the ADC test tap tuned again to 0.35 ns after the core_clk mean (from run F4's data,
  by this measure the offset grew 0.38 ns at slow from global route to the final extraction),
  the receive test tap tuned again to the mean (from commit bb5ac3e; on run G1, untrimmed, its
  offset read 0.859 ns on this estimate and 0.828 ns at sign-off, so it hardly moves from here),
  ``repair_design`` (from run F3: run F1 ended with 502 slew and 12 capacitance misses
  at slow, and the ECO leaves them alone; from commit bfae706 with 20% slew and capacitance
  margins, since run F5 still ended with 289 slew misses at slow), ``repair_timing -setup`` (0.3 ns from run F3, 0.05 ns
  before: sign-off's slow capacitance is 12% above the estimate's nominal) and ``-hold``
  (0.05 ns), detailed placement, and global routing again. Repair inside incremental routing
  legalized after every move and had not finished ``repair_design`` in 20 minutes, so it is not
  used here.
- ``repair_antennas`` with the same diode, then ``check_antennas``.
- ``reports/8_global_route.txt``: slack before and after repair, cells added, utilization,
  electrical violations, worst paths; ``reports/8_global_route_log.txt`` the per-layer usage.

Detailed route and ECO
----------------------

``flow/detail_route.tcl`` places plain filler (no decap), routes on eight threads and makes up
to two rounds of antenna repair, each followed by routing again. It extracts parasitics with the
platform's rules and reports slack at both corners (``reports/9_detail_route.txt``).

``flow/eco.tcl`` mends the last misses on the routed database, with extracted parasitics scaled
as sign-off scales them (from run F3: capacitance times 1.12 at slow and 0.88 at fast, by
``adjust_rc`` after RCX, whose factors count from the extraction and stay in force for the next
one, so from commit e46f1e7 they are set back to 1.0 before it; up to run F5 the fast corner was
read at 0.79 and, after the ECO, the slow corner at 1.42; run F1's ECO on nominal parasitics read
+0.286 ns setup where sign-off read -0.272 ns). Its steps, as of commit 0a034b1 (release 1.2, run G8; release 1.1, run G7, had all but the post-route slew buffers, the 3.40 ns trim, the packet byte FIFO's delay cells and the slew pass after the antenna rounds; run G6,
``runs/eco_g6.rst``, had all but the long-net diodes, the slew buffers, the repair on the routes, the region adjustments over the SRAMs
and the antenna rounds; run G5, ``runs/eco_g5.rst``, also lacked the trim, the 0.8 ns sizing
target, the read pointer delay cells, the antenna diodes before routing and a buffer on every
scan output gate):

- Fillers off, and the global router started incrementally (``global_route -start_incremental``),
  so that only the nets that the edits below touch get new guides; every other net keeps the
  guides of the detailed route stage.
- Delay buffers from the earlier balance passes come off every core_clk branch that reaches above
  3.40 ns at slow on the scaled extraction (3.46 ns up to commit 5f28ec2; run G7 then read 3.535 ns
  in sign-off after the routing with the antenna diodes, trial R4 with 3.40 ns 3.373 ns) (``flow/clock_trim.tcl``, from commit a3b5283): on run
  G4's routing, ``clkdelay8533`` and ``clkdelay8534`` on the row 1 trunk (0.196 ns together),
  which took the latest sink as counted from 3.568 to 3.454 ns. Run G6 then read 3.478 ns on
  sign-off's parasitics (run G5, without the trim, 3.564 ns against the 3.5 ns target).
- One pass of the core_clk branch balance on the scaled extraction (from commit dfc49dc): a branch
  whose sinks all lie more than 0.3 ns before the latest sink gets ``sg13g2_buf_8`` delay buffers
  at its driver. Run G5 added 25 and run G6 15; the sinks' spread at slow went from 0.700 ns
  before the ECO to 0.382 ns (G5) and 0.386 ns (G6) after it (sign-off's parasitics).
- The two forwarded-clock leaves are regrouped: each load goes to the sibling leaf whose buffer is
  nearest, and each leaf buffer to the centre of its loads (from commit 6c8807f). In run G4b one
  leaf drove five loads across about 1 mm and its registers' clock pins read up to 217 ps at typ in
  sign-off, against 150 ps; after the ECO they read 0.12 to 0.13 ns at slow.
- Every scan output gate (``scan_chain*_out_gate``, ``sg13g2_and2_2``, the kit's strongest AND)
  gets an ``sg13g2_buf_8`` beside it (from commit a96deff; before, only a gate with less than
  0.15 ns of setup slack on the flow's reading): run G4b's scan_out[6] missed setup by 0.037 ns
  in capture, and run G6's attempt C, with no buffer, read +0.030 ns there.
- ``repair_design`` (10% margins, ``sg13g2_buf_1`` kept out, since on run C2 it put
  ``sg13g2_buf_1`` repeaters on long SRAM BIST nets that took 1.7 ns each once routed), setup
  repair by sizing (0.1 ns), slew repair by sizing (``flow/slew_sizing.tcl``: in up to four passes
  the driver of every signal net with a pin over 0.8 ns moves one drive strength up in its
  family; routing again moved two of run G5's nets from 0.80 and 0.86 ns to 1.05 and 1.04 ns)
  and hold repair (0.05 ns). A driver that has no stronger twin and is still over 0.8 ns gets an
  ``sg13g2_buf_4`` beside it (from commit 9751c0d; in run G6 ``_28803_``, an
  ``sg13g2_a22oi_1``, left ``wire2571/A`` at 1.066 ns at slow in sign-off). After hold repair, each first stage of the ADC FIFO's read pointer
  synchronizers gets an ``sg13g2_dlygate4sd3_1`` ahead of D (from commit a3b5283): in shift and
  capture those paths run on core_clk through the ADC clock mux's test input, which the flow's
  SDC stops, and run G5 read -0.091 ns of hold there at fast. From commit ca663a2 so does each
  first stage of the packet byte FIFO's read pointer synchronizers, whose capture runs through
  the receive clock mux's test input: trial R4 read -0.008 ns of hold there at fast in shift and
  capture, and trial R5 with the cells +0.014 ns as the worst hold of any path. Unchanged cells are locked through
  legalization, so only new, resized and regrouped cells move. The cells that the plan fixes (the ADC capture registers and
  the ADC clock mux) are kept out of repair and set FIRM again afterwards, and one that moved stops
  the stage (runs F3 to F5 resized ``capture_q[0]`` and left it and the mux PLACED).
- ``global_route -end_incremental``, then every signal wire is destroyed and routed again on its
  guides, on seven threads, with at most 48 passes (24 up to commit 0973ae0). From commit 0ac5fe1
  the nets that the ECO guides again keep off Metal4 over the SRAMs and take at most half of
  TopMetal1 there (region adjustments 10 um inside each macro's edge): run G7's first attempt left
  25, then 28 markers over one SRAM at x 1,761 to 1,777 um, shorts and spacing between nets that
  cross it on TopMetal1 beside a VSS stripe and against the macro's supplies on Metal4. The router cannot take its own wires back from
  the database in a new session: on run G4's routed database it stopped with DRT-1010 on 68 kept
  nets, and with the 3,475 wires that hold an extended point destroyed it read 319,144 violations
  on the rest in its first pass. On the kept guides run G5 reached no marker in five passes.
- Before detailed routing, with every signal wire destroyed, ``check_antennas`` reads the global
  routes, and each pin that it finds over a ratio gets an ``sg13g2_antennanp`` beside its cell
  (from commit 8be048e; 241 pins on run G4's database). From commit 9751c0d so does every input
  pin of a standard cell on a net whose guides add up to more than 500 um (1,810 nets and 5,493
  pins on run G4's database): in run G6, 17 of the 19 pins over the ratio after routing had read
  below it on the guides, most because the router joined the net's diode above the gate's own
  branch, and all 19 lay on such nets (``runs/antenna_g6.rst``). The diodes are legalized alone
  and routed globally. Pins on clock nets get none (from commit a96deff): in attempt C a diode on
  the core_clk trunk made every sink about 0.02 ns later.
- After the first detailed route, the design is extracted and repaired once more (from commit
  0973ae0): drivers are sized for slew (to 0.9 ns) and setup, hold gets up to 2% of buffers, the
  changed cells alone are legalized, their nets get new guides, and routing runs again. Trial X1,
  with the long-net diodes and no such repair, read setup -0.062 ns, hold -0.008 ns and 152 slew
  misses at slow in sign-off, on reset and fanout trees that the diodes load. Trial X3 repaired
  before routing on placement estimates instead, buffered 485 nets, and routing left 29 nets
  over the antenna ratio and 5 markers on TopMetal1 over an SRAM. From commit f48dbca a driver
  that sizing cannot help any more gets an ``sg13g2_buf_8`` beside it: run G7 ended with 35
  internal pins over 1.0 ns at slow in sign-off, 34 of them on seven nets whose drivers had no
  stronger twin, and trial R3 on G7's stages with the buffers read 4 pins on one net (1.102 ns).
- Antenna rounds after routing (from commit 9751c0d): ``check_antennas``, a diode at each pin
  still over, new guides for those nets, routing to the router's end, until the check reads zero
  (four rounds at most). A net that the flow holds fixed is freed for the diode's connection.
  Up to run G6 nothing was repaired after routing, since rounds of ``repair_antennas`` on the
  guide-only diodes had left markers between macro-pin-buffer nets that cross the SRAMs swa3 and
  swb2 on TopMetal1 in one column (run G5). With the long-net diodes, trial X1 left 6 nets after
  routing and none after one round, with no marker.
- A slew pass after the antenna rounds (from commit ffd1dee): the routed design is extracted
  again, each signal net with a core driver and a pin over 0.95 ns has its driver sized one step
  (or, with no stronger twin, an ``sg13g2_buf_8`` beside it), the changed cells are legalized
  alone, their nets routed again and the antenna rounds run again, up to two passes. Trial R5
  read 7 pins over 1.0 ns at slow on one net after the rounds (``corrected[1]_reg/Q``, 1.022 ns),
  whose capacitance the routing after the repair on the routes had raised from 124 to 150 fF.
  Extraction rewrites the wires in the database (``extract_parasitics`` took one net's wire from
  20 entries to 4 on R5's final database), and the router writes its whole design back at the
  end of each call, so the stage routes once more when its last step was an extraction (from
  commit 0a034b1): run G8's second attempt ended on the extraction that found nothing to size,
  and sign-off's routing check read 16,804 Metal2 minimum-area violations and its DRC 6 Metal2
  width and spacing errors. Run G8 read no internal slew miss.

Up to run G4 the ECO routed the whole design globally again before detailed routing, estimated
that global route and repaired on it (commit 50eea09), and made up to four antenna rounds; on run
G4's database its routing left 133 nets over the antenna ratio and, after their repair, one
TopMetal1 short that no pass removed (``runs/eco_g4.rst``). Filler goes back and the result is
``9_1_eco.odb`` (``reports/9_1_eco.txt``).

Flow timing against sign-off
----------------------------

Every repair stage times the chip with ``constraints/flow.sdc`` at the slow and fast corners. It
holds func's clocks, port budgets and crossings, with test_mode and scan_en left free (Timing
constraints, Modes and case analysis). Sign-off times the four mode SDCs at slow, typical and
fast. The two differ in the classes of path below, and a path that only sign-off times is
repaired only where a flow step was written for it. The figures are run G6's, from the ECO's
report for the flow and from the run's sign-off record and worst paths for sign-off.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - Paths
     - Timed by
     - Covered by
   * - test_mode's reset bypass into the registers' RESET_B pins, and scan_en into the test
       clock controller
     - flow only
     - Nothing needs covering, because every sign-off mode holds test_mode and scan_en by case
       analysis. After the ECO the bypass is still the flow's worst setup path, -0.647 ns at
       slow from test_mode to ``u_core.u_cor.u_peak.u_divider.divisor[19]_reg/RESET_B``.
       Sign-off times the same bypass from rst_n in shift and capture (+1.296 ns into that
       register in shift at slow).
   * - The scan enable, from ``u_core.u_clkrst.u_test_clock.u_scan_enable_gate`` to every SCE
       pin
     - flow only
     - Not covered by sign-off, which holds the enable in every mode. The flow's setup and hold
       repair at one core_clk period is its only timing. The controller changes the enable four
       cycles ahead of the next gate pulse, so that setup check is pessimistic.
   * - ADC and receive registers against core_clk registers in shift and capture: the FIFO
       pointer synchronizers, the other paths between those domains and the core, and the scan
       links into and out of a mux's segment in the chains of groups 0 and 3
     - sign-off only
     - The flow stops core_clk at the test inputs of the ADC and receive clock muxes, so it
       times these paths as bounded crossings on adc_clk and host_rx_clk, with no hold check.
       The tree stage and global route trim both test taps against the core_clk mean as the
       flow reads it. After run G5 read -0.091 ns of hold at fast into the ADC FIFO's read
       pointer synchronizers, and trial R4 -0.008 ns into the packet byte FIFO's, the ECO puts a
       delay cell ahead of each of their nine first stages (``flow/eco.tcl``, FIFO READ POINTER
       SYNCHRONIZERS). The others depend on sign-off's
       hold check in each mode and corner alone. Run G6's worst hold, +0.013 ns at fast in shift and
       capture into the packet FIFO's write pointer synchronizer, is one of these paths, and no
       flow step repairs it.
   * - Port budgets of shift and capture
     - sign-off only
     - The flow times every port with the functional budgets. In shift each port sits a quarter
       period from its group's edge, and capture times adc_data and host_rx on core_clk at
       5.0 ns and the laser and host_tx outputs at 0.0 to 1.0 ns in one cycle. Sign-off's slack
       and port skew checks cover them in each mode and corner, and both pass in run G6.
       Capture's status and scan_out budgets equal the functional ones, so the flow sees those,
       among them run G6's worst setup (+0.250 ns in capture at slow, into scan_out[0]).
   * - The forwarded outputs host_tx_valid and host_tx_data
     - sign-off only
     - Every repair stage sets them false, because with both corners loaded their generated
       clock mixes the corners. They rest on the tree stage's four delay cells ahead of each of
       the nine pads, set by hand from one-corner timing and kept out of repair, on the ECO's
       regrouping of the forwarded clock's two leaves, and on sign-off's output setup and hold
       in each mode and corner, which pass in run G6.
   * - Paths that miss only at the typical corner
     - sign-off only
     - The flow loads the slow and fast corners alone, so only sign-off's timing at typ covers
       them. Run G5 read -0.009 ns of hold at typ, and run G6's least hold there is +0.027 ns
       (shift and capture).

Two classes are constrained differently but need nothing more. The flow times the scan shift
paths between core_clk registers at one core_clk period with every group on the same edge,
which is no looser than shift's 40 ns group clocks 10 ns apart. It also leaves the BIST enable
free, as func does, so the paths through the macros' BIST ports are in its graph, and sign-off's
bist mode times a subset of them with the enable held (run G6: setup +0.317 ns at slow, hold
+0.031 ns at fast, as in func).

Finishing
---------

``make final`` takes the ECO result ``9_1_eco.odb`` to the final database, netlist and GDS in three
steps, each with its own result, log and hash:

==============  =============================  ==================================================
step            script                         results
==============  =============================  ==================================================
``10_final``    ``flow/final.tcl``             ``10_final.odb``, ``10_final.def``, ``10_final.v``,
                                               ``reports/10_final_cells.txt``
``10_stream``   ``flow/stream_gds.py``         ``10_stream.gds``, merged with seal ring, no fill
``10_fill``     ``flow/fill_gds.py``           ``10_final.gds``, ``reports/10_final.txt``,
                                               ``reports/10_final.png``
==============  =============================  ==================================================

- ``flow/final.tcl`` runs ``global_connect`` and ``check_placement``, fails on any unplaced
  instance and counts instances and area by class. It renames the macro antenna diodes of the
  routing stage, which carry their pin's name with bus brackets and the instance path's dots, to
  ``antenna_macro_<n>`` (from run F2): sign-off read those names as bus bits and hierarchy, left
  2,334 SRAM nets without parasitics and stopped its power analysis on one in run F1. The netlist leaves out the masters of LEF
  class CORE SPACER, PAD SPACER and COVER (core fillers, pad fillers, corners, bond pads), whose
  models have no ports or do not exist. It serves our own gate-level simulations, since sign-off
  writes its netlist from the database.
- ``flow/stream_gds.py`` runs in ``klayout -n sg13g2``. It reads the DEF with the flow's LEFs
  and the kit's layer map given by full path: left to the technology file, KLayout looks for
  them beside the DEF and, when they are not there, drops every via with only a warning. Each
  LEF master is then replaced by its layout: standard cells, I/O cells and SRAMs from the kit's
  ``libs.ref``, the bond pad from the platform, since the kit's bond pad PCell is centred and
  drawn differently from ``bondpad_70x70.lef``. The step fails on a cell without layout (the
  SRAMs' empty ``BITKIT`` cells excepted) and on a DEF without vias. The DEF's placement
  blockages have no GDS layer and are dropped with a warning.
- The seal ring is the kit's ``sealring`` PCell, made static as cell ``sealring`` and placed in
  the top cell on the die outline. Its ``w`` parameter is the height and ``l`` the width; the
  kit's ``sealring.py`` passes them the other way round, which turns the ring on a die that is
  not square. The ring's metal lies 32.2 to 36.4 um inside the die edge, and the bond
  pads start at 70 um.
- ``flow/fill_gds.py`` places fill cells in the top cell, each pattern stepped from the die
  origin and kept 5 um inside the seal ring:

  =============  ==================================  ===========  ==========  ==================
  layer          shape (um)                          step (um)    space (um)  not over
  =============  ==================================  ===========  ==========  ==================
  Activ          4.2 x 4.0, crossed by a 4.7 x 1.4   5.6 x 5.0    1.2         any cell
                 GatPoly bar
  Metal1         5.0 x 2.0, centred in a row         6.2 x 3.78   0.6         macros, pads
  Metal2         2.0 x 5.0, upright                  2.8 x 6.0    1.0         macros, pads
  Metal2         1.0 x 1.0, in what is left          1.6 x 1.6    0.5         macros, pads
  Metal3         5.0 x 2.0                           6.2 x 3.2    1.0         macros, pads
  Metal4         2.0 x 5.0, upright                  3.2 x 6.2    1.0         macros, pads
  Metal5         5.0 x 2.0                           6.2 x 3.2    1.0         pads
  TopMetal1, 2   8.0 x 8.0                           11.0 x 11.0  3.5         pads
  =============  ==================================  ===========  ==========  ==================

  Space is counted from every shape of the layer (drawn, pin and no-fill, and earlier fill
  for the second Metal2 pass) in the standard cells, the pad fillers and the top cell. Activ and
  GatPoly fill keep 1.2 um from every cell's layout, so no device layer is drawn over a cell;
  inside the rows the filler cells carry Activ and GatPoly of their own. Metal1 fill sits
  between the rails of a row, so it also lands on runs of filler cells. Metal2 to Metal5 fill
  runs along the layer's routing direction, because routed wires leave long gaps that way and
  few across, and a second pass of small squares takes what is left on Metal2. Inside the SRAMs, the I/O pad cells and the bond pads nothing is filled on the layers
  they use. The pad fillers and corners carry no Metal2 and are filled on every metal like the
  rest of the die.
- The step measures the global density of each layer in deep mode, as the kit's deck counts it
  (drawn and fill, less slits, over the die), and fails when a layer is outside its rule. The
  800 um window rules and the fill shapes' own rules are left to the kit's deck.
- ``reports/10_final.txt`` holds the cell counts, the GDS size, the seal ring and the fill and
  density per layer. ``reports/10_final.png`` is the GDS drawn by KLayout's ``LayoutView``
  with fill and labels hidden.

``make final FINAL_DEPENDS= RESULT_DIR=DIR`` finishes a ``9_1_eco.odb`` copied into ``DIR``
without running the stages before it.

``make check-gds`` runs ``scripts/check_gds.py`` on ``10_final.gds`` and ``10_final.def``. It
fails unless the GDS has one top cell of the design's name; every DEF master has a cell with
layout, placed as often as the DEF places it; every via of the DEF's routing has a cell with
layout and is placed as often; one closed EdgeSeal ring lies within 50 um of the die edge with
every instance inside it; every filled layer has fill; and beside every TopMetal2 line wider
than 5 um the space is at least 5 um wherever the parallel run exceeds 50 um (the kit's
recommended rule TM2.bR). The kit's deck codes that rule as a check of the wide lines against
the rest of the layer, which passes two wide lines side by side such as the core ring's rails,
and the sign-off's main rules leave it out, so the check measures every such space itself.
``make check-gds-bad`` has ``tests/cases/gds/make_bad_cases.py`` write four broken copies of the
final GDS (SRAM cells emptied, via cells deleted, seal ring deleted, the outer ring rail widened
to stand 4 um from the inner one) and passes only when each is rejected for its own fault
(cells, vias, seal ring, wide line space). Both run in ``make signoff``.

Checks
------

``make ci-flow`` runs the flow through global placement and then ``flow/ci_checks.tcl`` on
``6_1_global_place.odb``. It fails on:

- any STA warning while the SDC is read, such as a name that matches nothing;
- an unconstrained endpoint or an unclocked register (``check_setup``); an output port that is
  the source of a generated clock (host_tx_clk) is not counted as a data endpoint;
- a macro that is not fixed, off the manufacturing grid, outside the core or overlapping
  another;
- a supply pin that is unconnected or on a net of the wrong kind, and a VDD or VSS grid that
  fails ``check_power_grid`` on pads, ring, mesh and macros.

``make check-floorplan`` runs ``scripts/check_floorplan.py`` on ``6_2_detail_place.odb`` and
``flow/plan.tcl``. It checks that the settings match the floorplan table and pad sides, that
the cells the core was sized for fill 52% of it within 2 points (below), that no standard cell
is unplaced, that the ADC capture registers and the adc_clk mux are fixed at the west edge in
the rows facing their pads, that the 14 macros stand in their rows, columns and orientations
with at least 60 um column gaps and 10 um between back-to-back rows, that no row or cell lies
within 10 um of a macro, that every column gap between neighbours has a soft blockage, that
every signal pad is on its side with 29, 22, 16 and 25 pads and the planned supply pads, and
that signal wires are estimated on Metal2 to Metal5. Up to run G3 it also failed on any signal
wire on a top metal; since signal nets are routed there from run G4, the layers item now only
lists the layers that signal wires take, and no longer judges them. Its chain item
counts OpenROAD's DFT records, which the stitching stage does not write (see Scan chains), so
it prints ``chains: not stitched yet`` and fails on it only with ``--require-chains``. The
chains themselves are judged by ``make check-chains``.

``make check-floorplan-bad`` shows that the check fails. ``tests/cases/floorplan/make_bad_cases.tcl``
writes two copies of the placed database, one with ``ref2`` turned R180 and one with the
``adc_data[5]`` and ``host_tx_data[2]`` pads swapped between the west and east sides. The target
passes only when the check rejects each copy for its own fault.

``make check-chains`` runs ``scripts/check_chains.py`` under ``openroad -python`` on
``6_2_detail_place.odb``, or on ``CHAIN_ODB`` (``make check-chains
CHAIN_ODB=build/undercroft/8_global_route.odb``). It walks each chain back from its scan_out
pad, through repair buffers and delay cells, the test-mode output gate (on its input that is
not test_mode), over Q to SCD and over lockup latches to a scan_in pad, and prints each chain's group, length, lockups and roots. It fails on:

- fewer or more than eight chains traced, or a net in a chain that is undriven, multiply
  driven or driven by anything but a scan flop, a lockup latch, a buffer, an AND gate with
  test_mode on one input or a scan_in pad;
- a chain that does not run from ``scan_in[c]`` to ``scan_out[c]`` or holds another group than
  c/2, and a chain that mixes groups;
- a scan flop on no chain or on two, a scan flop outside the four shift groups, or an SCE pin
  that is not on the test clock controller's scan enable;
- two neighbouring flops on different clock roots with no lockup latch between them, or a
  latch not clocked from the launching root or with RESET_B not tied high;
- lengths more than 5% apart, taken as (longest - shortest) / longest;
- a synchronizer first stage (``stage1_q``) or a test clock controller register on a chain.

``make check-chains-bad`` has ``tests/cases/chains/make_bad_cases.tcl`` write six broken
copies of the placed database: a group 0 and a group 1 flop with their SCD nets swapped, a
lockup latch bypassed, a core-side first stage of the ADC FIFO made a scan flop at the end of
chain 1, a controller register made a scan flop inside a correlator chain, and the last 60
flops of chain 2 moved to the end of chain 3, and chain 4's output gate with its own chain bit
on B in place of test_mode. It passes only when each copy is rejected for its own fault
(groups, lockups, first stage, controller, balance, trace).

Physical checks on the final database
-------------------------------------

Sign-off does not measure the clock, hold-cell, ADC capture and utilization targets, so four
scripts of our own measure them on the final database (``FINAL_ODB``, by default
``build/undercroft/10_final.odb``). ``make checks`` runs them all, each to its verdict even when
another fails, and keeps each report in ``build/checks/NAME.txt``. Each target also runs alone,
and ``CHECK_ODB`` points any of them at another database. Every script prints its figures, a
``PASS`` or ``FAIL`` line per item and a verdict line, and exits non-zero on a miss. An item
that cannot be measured (a missing database or SPEF, a crash, a time-out, a missing sink) fails.

==========================  =================================  ==================================================
make target                 script                             items and limits
==========================  =================================  ==================================================
``check-clock-tree``        ``scripts/check_clock_tree.py``    core_clk skew over registers and SRAM clock pins
                                                               within 0.6 ns, latest insertion at most 3.5 ns,
                                                               register spread within 0.4 ns, SRAM clock pins at
                                                               most 0.2 ns ahead of the earliest register, all at
                                                               slow; adc_clk insertion to the 24 capture registers
                                                               at most 1.0 ns at slow and 0.85 ns at fast
``check-hold-buffers``      ``scripts/check_hold_buffers.py``  hold cells under 10% of the cell area, hold cells
                                                               on SRAM inputs at most 6.5%
``check-adc-capture``       ``scripts/check_adc_capture.py``   each adc_data pad output drives only the D pin of
                                                               its own capture register, with nothing in between,
                                                               and that register is clocked from the adc_clk mux,
                                                               whose A0 input is the adc_clk pad
``check-floorplan-final``   ``scripts/check_floorplan.py``     every item of ``check-floorplan`` above
==========================  =================================  ==================================================

Clock tree:

- Each corner is timed in an openroad session of its own with only that corner's Liberty
  loaded, because with both corners in one session a generated clock's latency mixes them. The
  constraints are ``constraints/func.sdc`` with the tree built and every clock propagated.
- Insertion is the mean of early and late arrival at each sink's active edge, counted from the
  clock port (``::clock_arrival::latencies``, which the SDC loads), as for the port budgets.
- Parasitics come from sign-off's extraction when its run has left
  ``parasitics/slow_1p08V_125C.spef`` and ``fast_1p32V_m40C.spef`` in ``SIGNOFF_RUN_DIR``
  (``build/signoff/undercroft``), or from ``SPEF_SLOW`` and ``SPEF_FAST``. Without them a routed database is extracted with the
  platform's OpenRCX rules at nominal RC, a globally routed one is estimated from its routing
  guides and an unrouted one from placement. The report names the source, and the check fails
  when a clock net into the core carries none.
- The report lists the three earliest and latest registers. Latencies at fast are printed but
  only the ADC capture registers are judged there.

Hold cells:

- Hold repair names its cells ``hold<N>`` and the clock tree stage names the delay cells ahead
  of the host_tx data pads ``dly_<port>_<i>``. Both names survive resizing, so the check finds
  them in the final database alone. Both kinds count against the 10%. A database without any
  ``hold<N>`` cell fails, since the cells could then no longer be told apart.
- Cell area is that of the standard cells without fill and decap, as sign-off counts it.
- A hold cell is on an SRAM input when its output reaches a macro input pin through hold cells
  alone.

Utilization:

- The outline is sized for the netlist's own cells (with scan flops) and the macros, so the 52%
  is held against those. Cells that the tools add later are told by the names they give them
  (``fanout``, ``wire``, ``load_slew``, ``max_cap``, ``max_length``, ``rebuffer``, ``split``,
  ``clone``, ``hold``, ``clkbuf``, ``clkload``, ``clkdelay``, ``delaybuf``, ``dly``,
  ``ANTENNA``), printed with their area, and left out of the judged figure. Their growth is judged by the hold-cell
  budget and by sign-off's timing.
- The utilization with every cell is printed as well, counted as sign-off counts it (cells,
  taps and macros over the core, fill and decap left out).
- As at placement, the chain item counts DFT records only. The chains of the final database are
  judged by ``make check-chains CHAIN_ODB=...``.

``make checks-bad`` writes broken copies of ``CHECKS_BASE_ODB`` (by default ``CHECK_ODB``)
with ``tests/cases/checks/make_bad_cases.tcl`` into ``build/checks/bad/``. It passes only when
each check rejects its copy, runs to its verdict, and fails the named item with a figure:

=======================  ===========================================================  ==========================
case                     fault                                                        rejected by
=======================  ===========================================================  ==========================
``clock_late_leaf``      eight delay cells ahead of one correlator register's clock   ``core_clk skew``
``adc_clock_buffer``     two delay cells ahead of one capture leaf's eight registers  ``adc_clk insertion slow``
``adc_buffer``           a buffer between the adc_data[7] pad and its register        ``pad to register``
``hold_area``            hold-named delay cells on register inputs up to 12%          ``hold area``
``sram_delay``           hold-named delay cells on SRAM input pins up to 7%           ``SRAM delay cells``
``core_shrunk``          60 um taken off every side of the core                       ``utilization``
=======================  ===========================================================  ==========================

The edits in these copies are not routed, so the clock check times them on placement
estimates (``--parasitics placement``). A database of an earlier run whose tree misses its
targets can be given as ``CLOCK_BAD_ODB``, and must then be rejected for its skew; without it
that case is skipped and says so. The cases do not show that the base database passes the
same item. Where it already fails (core_clk skew today), the copy only shows that the item
can fail.

Not checked here: the DOUT registers and collars at their macros' pin edges, and the packet
interface in the north-east slot, for which the specification gives no distance.

Scan simulation
---------------

``make scan-sim`` runs ``scripts/scan_sim/scan_sim.py`` on the netlist of ``SCAN_SIM_DESIGN``
(by default ``build/undercroft/10_final.odb``, written out by OpenROAD's ``write_verilog``; a
``.v`` file is read as it is) and takes ``SCAN_SIM_REFERENCE`` (``build/undercroft/1_synth.v``)
as the reference for capture. Its run-time files and ``report.txt`` go to ``build/scan_sim/``,
and it ends with one line, ``SCAN SIM PASS`` or ``SCAN SIM FAIL``, and the exit code to match.

We trace the chains in the netlist itself, from each scan_out pad back to its scan_in pad through
SCD pins, lockup latches, buffers, delay cells and inverters, and walk every register's clock
back to its group gate. The run stops with a failure unless there are eight complete chains,
chain c is clocked by group c/2 alone (so every group has its two chains), and every scan
register is on a chain.

The gate-level simulation runs in Icarus with the kit's cell, pad and SRAM models (run-time
copies in ``build/scan_sim/cells/``). The testbench drives only the pins:

- rst_n low for 8 cycles with test_mode at 1 and core_clk running at 100 MHz, then released;
- scan_en high, and scan_in changed on a falling edge once per four-cycle round, for twice the
  longest chain plus 8 rounds, so that the first half of the load pattern comes back out;
- scan_en low for 24 cycles, in which the controller finishes the round and gives its capture
  pulses;
- scan_en high again for the longest chain plus 12 rounds, with a second pattern shifted in.

Every rising edge at a group gate's GCLK pin is logged with the scan enable, scan_in and
scan_out, and a model of each chain replays that log. The checks are:

==========  =====================================================================================
check       rule
==========  =====================================================================================
chains      eight complete chains, two per group, every scan register on one of them
flush       every shifted-in bit of both patterns comes out of scan_out exactly as many pulses
            later as its chain has registers, and each chain returns at least its length
pulses      shift pulses four cycles apart, group g one cycle after group g-1, and exactly two
            capture pulses at every group gate, in the same two consecutive cycles
load        before the first capture edge, every chain register holds the bit shifted into it
capture     after the two capture edges, every register equals the reference: chain registers
            by the unloaded bit and by the value held, the others by the value held
macros      no macro enable or BIST enable is high at a macro clock edge, and the macro output
            registers are unchanged at the end
==========  =====================================================================================

For the reference, ``1_synth.v`` is simulated at zero delay with loadable register models
(``scripts/scan_sim/reference_flops.v``) and the kit's other models. Each register is loaded by
name with its value before the first capture edge, the shifted-in bit for a chain register and
the gate-level value for the registers off the chains (the test clock controller, the first
synchronizer stages and the registers on the ungated core_clk). The pins are held as in the
gate-level run and core_clk is given two rising edges. A reference value that is unknown
fails, as does a register that only one of the two netlists holds.

Points that need care:

- The kit's models have no delay, and a register behind a deeper branch of the clock tree then
  sees the new value of one clocked a few delta cycles earlier. The run-time copy gives every
  register and latch output 0.1 ns. Without it a flush of a netlist after the clock tree fails.
- OpenROAD names some nets after the instance that drives them, which Verilog does not allow.
  Such nets get a ``_net`` suffix in the simulated copy.
- Test mode never enables a macro, so the output registers of the SRAM models are set to a fixed
  pattern at time zero in both simulations. This is the only value that the testbench puts
  inside the design. It reads the group gate outputs, the scan enable gate, the macro enables
  and the register outputs, and changes none of them.

The simulation does not cover timing: apart from the 0.1 ns it is zero-delay, so hold on the
chains and the lockup latches are judged by static timing in shift mode. It applies one pair of
random patterns from a fixed seed (``--seed``), which is no fault coverage. test_mode is set from
time zero, so entering test mode with core_clk parked is left to the bench's ``shift`` run on the
RTL. adc_clk and host_rx_clk are held low, adc_data and host_rx are held at fixed values, and rst_n
stays high during shift and capture. The macros' own test is the BIST simulation.

``make scan-sim-bad`` writes three broken copies of the same netlist with
``tests/cases/scan_sim/make_bad_netlists.py`` and passes only when each is rejected for its own
fault:

===================  =============================================================  ===========
case                 fault                                                          rejected by
===================  =============================================================  ===========
``link_cut``         SCD of the middle register of chain 5 tied low                 chains
``scan_enable_cut``  SCE of the middle register of chain 2 tied low                 flush
``capture_pulse``    group 2's gate enable masked with the controller's count[0],   pulses
                     which suppresses the second capture pulse
===================  =============================================================  ===========
