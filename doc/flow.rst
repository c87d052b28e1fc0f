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
``place``                  ``flow/detail_place.tcl``    ``6_2_detail_place.odb``
``cts``                    ``flow/cts.tcl``             ``7_cts.odb``
``global_route``           ``flow/global_route.tcl``    ``8_global_route.odb``
=========================  ===========================  =====================================

A stage runs again only when the content of one of its inputs changes: its script, the shared
Tcl files, the upstream result, the RTL files for synthesis and the SDC for placement. The
SHA-256 of these and of the command line is kept beside the result (``.NAME.sha256``) and written
only after the stage has passed, so a failed stage always runs again. Every stage runs under
``timeout`` on four threads.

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
tracks. Signal routing is set to Metal2 to Metal5 in every stage; TopMetal1 and TopMetal2 carry
only the supply grid.

Scan replacement
----------------

``flow/scan_replace.tcl`` runs before the power grid, because scan edits after the grid crash on
IHP. It replaces every ``sg13g2_dfrbp_*`` and ``sg13g2_dfrbpq_*`` by its scan twin
(``sg13g2_sdfrbp_*``, ``sg13g2_sdfrbpq_*``) under the same name and connections, connects SCE
to the net driven by ``u_core.u_clkrst.u_test_clock.u_scan_enable_buffer/X`` and ties SCD to its
own ``sg13g2_tielo`` until the chains are stitched. The test clock controller's registers
(``u_core.u_clkrst.u_test_clock.``) and the first stage of every synchronizer (``stage1_q``) stay
plain. ``reports/4_scan_replace.txt`` counts the replaced flops by clock root (group gates
``u_group_gate_<g>.u_cell``, the adc and rx muxes) and by shift group, where each mux is counted
with the group whose gated clock reaches its A1 input.

Power grid
----------

- Core ring on TopMetal1 and TopMetal2, 10 um wide, 4 um apart, 6 um outside the core. It taps
  the core supply rails of the pad ring on TopMetal2; those rails are fed only through the six
  VDD and six VSS pads.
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
- Global placement at a target density of 0.60, not timing-driven (the switch is at the top of
  ``flow/global_place.tcl``). Before repair the slack is set by the unbuffered scan enable and
  reset nets, so timing weights have nothing useful to work on.
- ``repair_design`` for slew, capacitance and fanout, in two rounds: the first round's fanout
  buffers can still drive long nets (the BIST bus runs to all 14 SRAMs), and the second mends
  their slew. No port buffers: every top port ends on a pad pin.
- Detailed placement, mirroring, ``check_placement`` (the stage fails on a violation).
- ``reports/6_2_detail_place.txt``: utilization, worst setup and hold slack (ideal clocks, both
  corners), TNS, electrical violations, the worst path of each group, and the grid check.
  ``reports/6_2_detail_place.png`` is the layout with the supply nets hidden, written by
  ``save_image`` with ``QT_QPA_PLATFORM=offscreen``.

Clock tree
----------

``flow/cts.tcl`` reads ``6_2_detail_place.odb`` with both corners and the flow SDC.

- ``clock_tree_synthesis -sink_clustering_enable -repair_clock_nets``, clusters of at most 8
  sinks within 100 um, buffers every 200 um, ``-apply_ndr none``. Liberty's fanout limit of 8
  binds clock nets too, and the tree's non-default rules stop ``repair_timing`` (ODB-0445).
- Clock nets are routed on Metal3 to Metal5 (``set_routing_layers -clock``) and their wires are
  estimated on those layers (``set_wire_rc -clock -layers``), here and at global route.
- The tree builder builds one tree for each clock net behind a gate or mux: the four group gate
  outputs, the correlator's four gates, the adc and rx mux outputs and the ungated core_clk net.
  It skips a net that already holds a buffer, so our own branches are cut from the built tree
  by odb edits, and a tree buffer left without loads is removed:

  - ADC capture: the adc_clk mux drives only ``clkbuf_adc_capture`` (``sg13g2_buf_16``), which
    drives three ``sg13g2_buf_16`` leaves of eight capture registers each, in order along the
    west edge, and the root of the tree of the other adc_clk registers. The FIFO and front-end
    registers are thus on a later branch.
  - Forwarded clock: the transmit clock gate and the nine registers behind the host_tx data
    pads hang on two sibling ``sg13g2_buf_8`` leaves under ``clkbuf_host_tx``, fed from the
    tree net above the gate's original leaf.
  - Correlator gates (``u_lane_gate``, ``u_head_gate``, ``u_bank_gate``, ``u_peak_gate``) take
    their clock from the group gate's own net rather than from a leaf of the group's tree.

- Forwarded outputs: each of the nine registers behind the host_tx data pads drives its pad
  through four ``sg13g2_dlygate4sd3_1`` in series, for the 0.0 ns hold budget against
  host_tx_clk (the output pads fall faster than they rise). The count is set by hand from
  one-corner timing, since repair cannot judge these outputs (below).
- Then ``::clock_tree_built`` is set, the SDC is read again (port budgets against the tree) and
  every clock is propagated.
- Repair: ``repair_design``, ``repair_timing -setup`` (margin 0.05 ns), ``repair_timing -hold``
  (margin 0.03 ns, at most 20% buffers), all at most 70% utilization, at both corners at once.
  The forwarded outputs (``host_tx_data[*]``, ``host_tx_valid``) are set false in the session
  before repair: with both corners loaded, the generated clock's latency mixes them. They are
  timed one corner at a time instead.
- Detailed placement, mirroring, ``check_placement``.
- ``reports/7_cts.txt``: ``report_cts``, slack before repair, utilization, hold cells and area,
  WNS and TNS for setup and hold per corner, insertion and skew per clock and corner (registers
  and macro clock pins apart, the ADC capture registers alone), ``report_clock_skew``,
  electrical violations and the worst path of each group. Insertion is the mean of early and
  late arrival at each sink's active edge, counted from the clock port, as the SDC's port
  budgets count it.

Global route
------------

``flow/global_route.tcl`` reads ``7_cts.odb`` with the tree built.

- The Metal1 to Metal5 tracks from the floorplan stage (0.48 x 0.42 um) are checked; the stage
  fails if they are off the cells' grid.
- Layer adjustments 0.65 on Metal2, 0.5 on Metal3 and 0.15 on Metal4 and Metal5. Crowding
  Metal2 slows detailed routing most.
- ``global_route -congestion_iterations 50 -verbose``; its log, with the per-layer usage and
  overflow table, goes to ``reports/8_global_route_log.txt``, and the congestion report, written
  only when overflow is left, to ``reports/8_congestion.rpt``.
- ``estimate_parasitics -global_routing`` and ``reports/8_global_route.txt``: utilization,
  setup and hold per corner, electrical violations, worst path of each group. No repair runs at
  this stage yet.

Engineering notes from run C1 (``runs/cts_groute.rst``):

- The tree builder skips any clock net that already holds a buffer (CTS-0105), and with it
  everything below that net. Branches of our own are therefore cut in after the tree, never
  before.
- With both corners in one session, host_tx_clk's latency mixes them, so the flow cannot judge
  the forwarded outputs. We time them in a session with one corner loaded.
- The ADC capture branch is within 11 ps of its 1.0 ns limit at slow; the pad and the
  ``sg13g2_mux2_2`` take half of it. Any added load on the mux output costs directly.
- core_clk is far from its 0.6 ns skew target: the 47 ungated ``u_clkrst`` registers are about
  1.5 ns ahead of the gated trees, each gated tree spreads by 1.0 to 1.6 ns, and the correlator's
  second-level gates come last. Hold at global route (-0.89 ns) follows from it.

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
utilization is within 2 points of 52% (placed, before the clock tree and chain stitching), that
no standard cell is unplaced, that the 14 macros stand in their rows, columns and orientations
with at least 60 um column gaps and 10 um between back-to-back rows, that no row or cell lies
within 10 um of a macro, that every column gap between neighbours has a soft blockage, that
every signal pad is on its side with 29, 22, 16 and 25 pads and the planned supply pads, and
that signal routing is Metal2 to Metal5 with no signal wire on a top metal. Scan chains are
not stitched yet: the check prints ``chains: not stitched yet`` and fails on it only with
``--require-chains`` (``make check-floorplan CHECK_FLOORPLAN_ARGS=--require-chains``).

``make check-floorplan-bad`` shows that the check fails. ``tests/cases/floorplan/make_bad_cases.tcl``
writes two copies of the placed database, one with ``ref2`` turned R180 and one with the
``adc_data[5]`` and ``host_tx_data[2]`` pads swapped between the west and east sides. The target
passes only when the check rejects each copy for its own fault.
