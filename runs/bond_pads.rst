Bond pads as physical-only cells
================================

Every pad cell has a 70 x 70 um ``bondpad_70x70`` beside it, placed by the platform's
``place_bondpad`` in the floorplan stage. The bond pad is a LEF cell of class COVER with one pin,
``pad``, and no Liberty view. ``place_bondpad`` joins that pin to the pad cell's ``pad`` net, so on
each of the 29 output pads the net from the pad to the board has two pins in the database: the pad
cell's own, and the bond pad's.

Sign-off lists the pad cells' pins under ``[[timing.macro_pin]]`` (signoff/undercroft.common.toml),
so their 5 pF board load is held to the delay tables' range and their slew is not judged. The bond
pads' pins carry the same slew and were judged against the design-wide 1.0 ns:

::

    fail slew/func/slow_1p08V_125C: 29 pins over; worst IO_BOND_u_pad_laser_trig/pad 1.563 ns (at most 1)
    fail slew/func/typ_1p20V_25C: 19 pins over; worst IO_BOND_u_pad_laser_trig/pad 1.026 ns (at most 1)

These stood as two ``tool:`` rows from run G6 to run G8.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Database
     - Change
     - Result
   * - Listing, 2026-12-25, twice on 2026-12-26, three times on 2026-12-27, once on 2026-12-28 and twice on 2026-12-29
     - G5, G8, G9, G9 with its fix stage, G10, G12, G13, G14
     - ``IO_BOND_u_pad_host_tx_clk/pad``, then ``IO_BOND_*/pad``, under ``[[timing.macro_pin]]``
     - refused all nine times, ``[[timing.macro_pin]] IO_BOND_*/pad matches no macro or pad pin
       (INSTANCE/PIN)`` (signoff 1.6d, ``--only electrical``, 227 s and 407 s on G8, 498 s
       on G9, 201 s on G9 with its fix stage, 167 s on G10's final database, 342 s on
       G12's, 264 s on G13's and 330 s on G14's; the last seven with a copy of the configuration
       outside the project)
   * - Pins off the nets, 2026-12-25
     - G6's final database
     - the bond pads' pins disconnected, the cells left in place
     - structure and DRC pass, electrical no longer judges the bond pads, LVS fails with 76
       shorts: in the layout each pad net is joined to a bond pad pin that the database leaves
       unconnected
   * - Physical-only, 2026-12-26
     - G8's final database and GDS
     - the 92 bond pad instances removed from the database; the GDS unchanged
     - structure, placement, antenna, routing, electrical and LVS pass; DRC fails with 1,103
       markers of the kit's Pad.fR rules where each bond pad meets its I/O cell

For the third trial a short OpenROAD session read G8's ``10_final.odb``, removed every instance
of ``bondpad_70x70`` with ``odb::dbInst_destroy`` (92) and wrote the database to a scratch
folder beside a copy of G8's ``10_final.gds`` and ``1_synth.v``. The command then ran on it with
``-D results=`` pointing there:

::

    signoff run signoff/undercroft.toml -D results=SCRATCH \
        --only structure,placement,routing,antenna,electrical,lvs,drc -j 6 --out SCRATCH_OUT

The chip's ports keep their own pin shapes on TopMetal2 over the bond pads (the supply ports are
the static IR analysis' sources, "VDD over its 6 pin shapes on TopMetal2, at pads"), so removing
the instances changes neither the ports nor the layout. The bond pad still joins its pad cell by
overlap in the GDS, and nothing in the database names it.

Result
------

Electrical and LVS passed, and DRC failed:

::

    PASS  structure    7 of 7 items passed, 26 s
    PASS  placement    3 of 3 items passed, 173 s
    PASS  antenna      1 of 1 items passed, 184 s
    PASS  electrical   37 of 37 items passed, 353 s
            note: 29 listed pad pins face the board: their load is held to their delay tables' range, and their slew is not judged
    PASS  routing      4 of 4 items passed, 866 s
    FAIL  drc          3 of 9 items passed, 4434 s
            fail rule/Pad.fR_M2: 613 of '6.9. Pad.fR_M2 : Min. recommended M2 exit length is 7.0 um' at (1780.30, 145.00) ...
            fail rule/Pad.fR_M3: 92 of '6.9. Pad.fR_M3 : Min. recommended M3 exit length is 7.0 um' at (394.00, 145.00) ...
            fail rule/Pad.fR_TM2: 122 of '6.9. Pad.fR_TM2 : Min. recommended TM2 exit length is 7.0 um' at (1762.00, 145.00) ...
    PASS  lvs          25 of 25 items passed, 6198 s

Pad.fR_M4, Pad.fR_M5 and Pad.fR_TM1 failed with 92 markers each, 1,103 in all. The GDS was G8's
own file, whose DRC passed in G8's ``make signoff``. There the same markers were read and not
counted:

::

    note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist, bondpad_70x70, sg13g2_Corner, ...
    note: not counted: 1103 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The DRC check's list of black boxes follows the masters in the database: ``bondpad_70x70`` is
on it in G8's run and not in the trial's, and the markers where each bond pad meets its I/O cell
then count against the layout. The layout is the platform's bond pad abutting the kit's I/O cell
in both runs.

Outcome
-------

The trial was not kept: the final stage still writes the bond pads into the database with their
pins on the pad nets, and the two ``tool:`` rows stand with both trials recorded in them.
``make check-pad-load`` still stands in. The same change, written into ``flow/final.tcl`` on a
trial commit, ran once in a clone whose build folder was a copy of G8's (the ECO again, then the
final stage) and was stopped at sign-off when the trial's DRC failed. The three ways open to the project (listing the pins,
leaving them off their nets, leaving the cells out of the database) each fail one of the
command's checks, and the release run of G8 failed on these items alone.
