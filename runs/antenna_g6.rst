Antenna after the ECO's routing: run G6's nets, and diodes on the long nets
===========================================================================

Run G6's ECO left 18 nets (19 pins) over the cumulative area ratio of 200. Its antenna step put
diodes only at the pins that ``check_antennas`` found on the global routes (241 pins, 239 diodes
with the two clock pins left out), and 15 of the 18 nets had not been over there. We read G6's
ECO database (``9_1_eco.odb``) twice with ``check_antennas -verbose``: once on its detailed
wires, and once with every signal wire destroyed, so that the check reads the global routes. The
second reading has G6's diodes in place, which the ECO's own guide check did not. The scripts
ran outside the flow and are not committed.

Global against detailed routes
------------------------------

Cumulative area ratio against the required ratio, at the pin over the ratio, per layer, as
``guides -> detailed``. A required ratio above 200 means that a diode counts at that layer.

.. list-table::
   :header-rows: 1

   * - Net, pin
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
   * - net2439, wire7501/A
     - 1/200 -> 0/200
     - 1/200 -> 0/200
     - 1/200 -> 1/200
     - 2/200 -> 2/200
     - 951/108888 -> 1447/200
   * - net7514, macro_pin_buffer_896/A
     - 5/200 -> 5/200
     - 519/56544 -> 442/200
     - 624/56544 -> 549/56544
     - 636/56544 -> 560/56544
     -
   * - net8711, fanout8711/A
     - 52/54444 -> 288/200
     - 62/215676 -> 299/215676
     -
     -
     -
   * - net3217, macro_pin_buffer_468/A
     - 141/40308 -> 280/200
     - 203/96852 -> 343/96852
     -
     -
     -
   * - net7477, fanout7477/A
     - 7/200 -> 3/200
     - 7/200 -> 5/200
     - 518/56544 -> 456/200
     - 461/56544 (detailed)
     -
   * - _13793_, _28813_/A1
     - 2/200 -> 1/200
     - 59/200 -> 55/200
     - 199/14136 -> 220/200
     - 211/14136 -> 232/14136
     -
   * - net2875, _28561_/B1 and _28583_/B1
     - 4/200 -> 4/200
     - 16/200 -> 10/200
     - 126/14136 -> 217/200
     - 156/14136 -> 248/14136
     -
   * - net3002, macro_pin_buffer_92/A
     - 145/200 -> 287/200
     - 214/137160 -> 354/137160
     -
     -
     -
   * - net2968, macro_pin_buffer_105/A
     - 144/200 -> 281/200
     - 144/200 -> 281/200
     - 145/200 -> 282/200
     - 206/56544 -> 344/56544
     -
   * - net7496, _39314_/A
     - 113/200 -> 222/200
     - 114/200 -> 224/200
     - 114/200 -> 224/200
     - 218/56544 -> 327/56544
     -
   * - net7527, macro_pin_buffer_705/A
     - 108/200 -> 210/200
     - 122/200 -> 225/200
     - 122/200 -> 226/200
     - 250/56544 -> 353/56544
     -
   * - net7562, _48448_/B
     - 122/200 -> 239/200
     - 122/200 -> 240/200
     - 122/200 -> 241/200
     - 373/56544 -> 489/56544
     -
   * - net3515, macro_pin_buffer_392/A
     - 3/200 -> 4/200
     - 139/200 -> 244/200
     - 140/200 -> 245/200
     - 153/200 -> 259/200
     - 556/28272 -> 665/28272
   * - net5410, _48397_/A1
     - 3/200 -> 1/200
     - 3/200 -> 1/200
     - 117/200 -> 226/200
     - 417/56544 -> 526/56544
     -
   * - net5901, fanout5900/A
     - 6/200 -> 3/200
     - 78/200 -> 152/200
     - 178/200 -> 232/200
     - 180/14136 -> 234/14136
     -
   * - _13801_, _28821_/A1
     - 2/200 -> 1/200
     - 23/200 -> 21/200
     - 163/200 -> 364/200
     - 170/14136 -> 367/14136
     -
   * - net4959, wire4959/A
     - 1/200 -> 0/200
     - 106/200 -> 106/200
     - 309/200 -> 305/200
     - 347/137160 -> 345/177468
     -
   * - net6029, dly_host_tx_data_2_0/A
     - 497/200 -> 498/200
     - 1093/96852 -> 1092/96852
     -
     -
     -

The pins fall into two groups.

- **The diode joins above the gate's layer.** On the guides a diode on the net counts at every
  layer, and the required ratio rises to 14,136 or more. In the detailed routes the router joined
  the diode to the net higher up than the gate's own branch, so the ratio stays at 200 at the
  layer that breaks it. Seven pins (net2439, net7514, net8711, net3217, net7477, _13793_, net2875)
  read 0.01 to 0.8 of their limit on the guides and 1.1 to 7.2 times it after routing. No margin
  on the guide check finds these.
- **The detailed wire is longer than its guide.** Where no diode counts, the detailed ratio is
  1.0 to 2.2 times the guide ratio (net3002 145 to 287, net7562 122 to 241, _13801_ 163 to 364).
  A guide check would need a margin of about 0.45 of the limit to find them.

Over the whole design the verbose guide reading puts 720 pins above 0.5 of their limit and catches
11 of the 19. Every one of the 19 pins, though, lies on a net whose guides add up to more than
500 um (511 to 2,110 um). That class holds 1,810 nets and 5,493 input pins.

Macro crossings and one-gate nets
---------------------------------

On G6's detailed routes 278 signal nets cross an SRAM on TopMetal1 (median 698 um of TopMetal1,
longest 1,156 um), and no clock net does. Ninety of them end on one gate. Of the 18 nets over the
ratio, only net2439 (over swb3 and swb0) and net3515 (over outbuf and ref2) cross a macro on
TopMetal1. The design has 488 nets with guides over 500 um that end on one gate, and two of them
(net6029, net7477) are among the 18. A TopMetal1 capacity cut over the macros or drivers per
channel would address at most two of the 18, so neither was tried. Both would also take back part
of what TopMetal1 gave setup at global route (run G4, -0.433 to +0.021 ns before repair).

The fix
-------

The ECO (``flow/eco.tcl``) now puts an ``sg13g2_antennanp`` beside every input pin of a
standard cell on a net whose guides exceed 500 um, as well as at the guide check's own pins,
before detailed routing. Clock nets get none. After routing it runs rounds: ``check_antennas``, a
diode at each pin still over, new guides for those nets alone, and routing to the router's end.
It stops when the check reads zero, and after four rounds at most. A net that the flow holds
fixed is freed for the diode's connection.

Trials
------

Each trial ran in a clean clone whose build folder held run G4's stages up to the detailed route
(kept by content hash), with ``make final`` (7 router threads), then ``signoff run
signoff/undercroft.toml --only antenna,slack,electrical,clocks,routing`` on its database in an
output folder of its own.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Diodes before routing
     - Antenna rounds
     - Sign-off
   * - X1
     - long-net diodes and rounds (commit 9751c0d, without the slew buffers)
     - 5,526
     - 6 nets after routing, 0 after round 0, no router marker
     - antenna and routing pass; setup -0.062 ns (4 endpoints, peak_value[12] to
       peak_right[7]), hold -0.008 ns at fast (accumulator[9] to product[8]/SCD), 152 slew misses
       at slow
   * - X3
     - X1 with the slew buffers and a repair after the diodes, on placement estimates, before
       routing (commit 26ed65b)
     - 5,526, then 887 buffers on 485 nets from ``repair_design``
     - 29 nets and 5 router markers after routing, 2 nets and the same 5 markers after round 1;
       stopped by hand in round 2. The markers are shorts and spacing on TopMetal1 and Metal5 over
       an SRAM at x 1,760 to 1,771 um, between nets that cross it (_14325_, _15201_, net5941)
     - not run
   * - X4
     - X1 with the slew buffers and a repair on the routes after the first detailed route
       (extraction, sizing for slew to 0.9 ns and for setup, hold buffers; commit 0973ae0)
     - stopped by hand during routing, since run G7 ran the same ECO on identical stages
     -
     -
   * - G7, first attempt
     - commit 0973ae0 in run G7's clean build (stages byte-identical to run G4's up to the
       detailed route)
     - 5,526
     - 25 markers at the end of the first routing (24 passes), 28 after the repair on the routes,
       all over one SRAM at x 1,761 to 1,777 um (TopMetal1 shorts and spacing beside a VSS stripe,
       shorts against the macro's VSS and VDD on Metal4); 4 nets over after routing. Stopped by
       hand in round 0
     - not run
   * - G7
     - commit 0ac5fe1: over each SRAM the nets guided again keep off Metal4 and take at most half
       of TopMetal1; the router's cap goes to 48 passes
     - 5,526 (242 pins from the guide check)
     - first routing clean at pass 6; after the repair on the routes (54 drivers upsized, 57 cells
       new or resized) 9 nets over, then 3, 2 and 0 after rounds 0 to 2, no router marker
     - antenna, routing, DRC and LVS pass; setup +0.128 ns, hold +0.037 ns; electrical open at
       slow: 35 internal pins, 34 of them on seven nets whose drivers could not be sized further
       (worst ``_28798_/A2`` at 1.433 ns); core_clk insertion 3.535 ns against 3.5 ns
       (``runs/signoff_g7.txt``)
   * - R3
     - G7's flow with an ``sg13g2_buf_8`` beside each driver that the repair on the routes cannot
       size further, after the sizing; on G7's stages (not a clean checkout)
     - 5,526
     - 10 slew buffers; 8, 3 and 0 nets over the ratio after rounds 0 to 1, no router marker
     - antenna and routing pass; setup +0.130 ns, hold +0.037 ns; 4 internal pins over at slow,
       all on the net into ``macro_pin_buffer_269/A`` (1.102 ns); ``check-clock-tree``: insertion
       3.535 ns, skew 0.393 ns
   * - R4
     - R3 with the ECO's latest-branch trim at 3.40 ns instead of 3.46 ns (commit 5f28ec2); on
       G7's stages
     - 5,526
     - 14 slew buffers; 9, 1 and 0 nets over the ratio after rounds 0 to 1, no router marker
     - antenna and routing pass; setup +0.217 ns; no internal slew miss at slow (29 bond pads);
       hold -0.008 ns at fast in shift and capture, ``rd_pointer_gray_q[0]_reg`` to the packet
       byte FIFO's ``g_pointer_sync[0].u_rd_pointer_sync.stage1_q_reg`` (2 endpoints), a path
       that only sign-off times; ``check-clock-tree``: insertion 3.373 ns, skew 0.365 ns
   * - R5
     - R4 with an ``sg13g2_dlygate4sd3_1`` ahead of each of the packet byte FIFO's five read
       pointer synchronizer first stages (commit ca663a2); on G7's stages
     - 5,526
     - 11 slew buffers after the repair on the routes; 8, 1 and 0 nets over the ratio after
       rounds 0 to 1, no router marker
     - antenna, routing, slack and clocks pass; setup +0.214 ns, hold +0.014 ns; 7 internal pins
       over at slow, all on the net of ``u_core.u_cor.u_peak.corrected[1]_reg/Q``
       (``sg13g2_sdfrbpq_1``, 1.022 ns, also in the ECO's last report), whose slow capacitance
       grew from 124 fF on the extraction of the repair on the routes to 150 fF on the final one;
       ``check-clock-tree``: insertion 3.369 ns, skew 0.374 ns. Commit ffd1dee adds a slew pass
       after the antenna rounds; read on R5's final database in a separate session, it finds that
       net alone over 0.95 ns and sizes its driver to ``sg13g2_sdfrbpq_2`` (no routing in that
       session)

X1 showed the cost of the diodes. Each adds 1.1 fF and a short wire to its net (median 3.8 um from
the cell of its pin, 99% within 33 um). The reset and fanout trees driven by ``sg13g2_buf_1`` and
``sg13g2_buf_2`` carry up to thirteen loads each, and their slews reached 1.23 to 1.49 ns at slow.
X3's repair before routing buffered far more than those trees, and the new nets had no diodes.
X4 and G7 repair on the extraction of the routed design instead, by sizing and a few hold buffers,
and route only the changed nets again. The first attempt of G7 showed that the ECO's new guides
could still crowd the TopMetal1 column over an SRAM, as in run G5, so the nets guided again are
kept off Metal4 over the macros and to half of TopMetal1 there.

Two pins came back in G7's rounds with a new diode beside them each time
(``peak_right[15]_reg/SCD`` and ``macro_pin_buffer_840/A``, both on Metal2), and read clear after the diodes of round 2.
The router had joined the earlier diodes to the net above Metal2. A fallback that runs the
router's own ``repair_antennas`` (jumpers and diodes) from round 2 on was written and started on
the same stages, then stopped once G7 read zero. It is not committed.

