# Undercroft-DAS

Undercroft-DAS is a phase and spectral-shift demodulator for distributed
acoustic sensing, built as a full chip in IHP SG13G2 at 100 MHz. It sits in a
fiber interrogator between a dual 12-bit ADC and a host FPGA. It forms 1,024
gauge bins per laser pulse, takes bin phase with a CORDIC on phase pulses and
bin power on scan pulses, cross-correlates each bin's 32-point spectrum
against a stored reference over 16 lags, fuses the two estimates in a
complementary filter and streams one 32-bit result per bin to the host. The
chip has about 31,000 cells, 14 SRAM macros and 92 pads, and is implemented
flat as the level `undercroft`.

![Routed chip with seal ring and fill, run G9](runs/undercroft_routed_g9.png)

**The chip is not signed off.** Release 1.3 is run G9: `make signoff` with an
empty build folder, from synthesis of the RTL with the clip count and the
four mends below (flow of commit 990c419, sign-off at commit 136b0b6). It
ends `SIGNOFF FAIL undercroft (not signed off): 25 passed; failed: antenna, slack, clocks, electrical`. The verdicts and figures are in `runs/signoff_g9.txt`,
and the worst path of each mode and corner in `runs/worst_paths_g9.txt`.
Setup passes in every mode and corner. What failed:

- **Hold, shift and capture at fast:** -0.045 ns on the ADC FIFO's four read
  pointer synchronizer first stages, behind the ECO's one delay cell.
- **Antenna:** one clock net, the forwarded clock's leaf, at the transmit
  clock gate's CLK pin (ratio 240.37 against 200), since the ECO's antenna
  rounds put no diode on a clock net.
- **Electrical:** 66.9 fF on the output buffer macro's `B_DOUT[0]` against its
  64 fF limit (its read data register was placed 200 µm along the macro's
  edge), besides the bond pads of the two `tool:` rows below.
- **Clocks:** 153.78 ps of slew at typ on `host_tx_valid_reg/CLK` (limit
  150 ps), and in capture mode the port registers' skew at core_clk, 0.703 ns
  at slow and 0.515 ns at typ against 0.5 ns, on the ADC reset
  synchronizer's second stage, which takes core_clk through the ADC test tap.
- **Own clock tree check:** register spread 0.432 ns against the plan's
  0.4 ns (core_clk insertion 3.008 to 3.440 ns, skew 0.432 ns, both within
  their limits). Every other own check passes with its bad cases.

A fix stage on the ECO's routed database (`flow/eco_fix.tcl`, make stage
`9_2_eco_fix`, which the final stage now reads) adds a second delay cell
ahead of those four first stages, moves the read data register to its pin
and puts a diode on the clock leaf. It was run on a copy of G9's build
folder (`make final RESULT_DIR=build/fix`), which `make` finds up to date
with the committed flow, and signed off there with `signoff run
signoff/undercroft.toml -D results=build/fix` and the own checks, not with
one `make signoff` (`runs/release_1_3.rst`). That run ended `SIGNOFF FAIL undercroft (not signed off): 28 passed; failed: clocks; open: electrical`: hold, antenna, the macro pin and the clock-pin slew pass, DRC (the kit's main rules) and LVS pass, the record check passes all 30 figures, and electrical is open on the bond pads alone. scan-sim, bist-sim with its bad cases and check-x-netlist pass on its netlist. The port skew rows were added to `signoff/pending` while that run was under way; `--only clocks` on the same folder afterwards read clocks as `OPEN` on them. What stays open
on the committed flow:

- **Clocks, in `signoff/pending`:** the port skew in capture mode, unchanged
  by the fix stage. The tree stage balanced the ADC test tap to the core_clk
  mean, and the ECO's latest-branch trim then took core_clk's late branches
  down without it.
- **Own clock tree check, in `signoff/pending`:** register spread 0.453 ns,
  since the moved register stays on its clock leaf.

- **Electrical, two `tool:` rows in `signoff/pending`.** The bond pads of the
  output pads drive the 5 pF board load with a slew over the design-wide
  1.0 ns limit: 29 at 1.56 ns at slow and 19 at up to 1.026 ns at typ. The
  command judges these board-facing pins but refuses to list them under
  `[[timing.macro_pin]]` ("matches no macro or pad pin", tried again on run
  G9), though it exempts the pads' own pins on the same nets.
  `make check-pad-load` stands in. Two trials cleared the item but failed
  another check, so neither was kept (`runs/bond_pads.rst`). With the bond
  pads' pins off the pad nets, LVS failed (76 shorts). With the bond pads
  removed from the database as physical-only cells and the layout unchanged,
  DRC failed on 1,103 markers of the kit's Pad.fR rules where each bond pad
  meets its I/O cell. DRC leaves those uncounted only while both cells are in
  the database.
- **No release run.** `signoff run signoff/undercroft.toml --release` was not
  run on release 1.3, since its sign-off failed.

Release 1.2 (run G8) stays as recorded in `runs/signoff_g8.txt`: it ended
`SIGNOFF OPEN` on the bond pads alone.

## Release 1.3

Release 1.3 adds the clip count (`CLIP_COUNT` at 0x0D and `ERRORS` bits
31:24, interface note, Clipped samples) and mends four faults that were seen
at the pins on release 1.2's RTL with the clip count:

- a frame could carry the previous frame's word after a `reset_adc` early in
  a phase window (the framer now waits for each result);
- with `WINDOW_DELAY` near 2,047 at the minimum period, scan pulse 31's last
  bins went into the next sweep's bank (the spectrum writer now takes the
  bank with the window);
- `run` set again while the correlator finished a sweep left some bins with
  the old estimate (the sequencer's start now waits for the correlator);
- `reset_core` cut the laser outputs off the `status[3]` phase and the host
  link outputs in mid-cycle (they are now on the chip reset and stop on clock
  edges).

Each fault has a bench check that fails before its mend and passes after it
(`tb/README.rst`). The interface note, the plan and the integration note
give the outcomes, together with seventeen corrections and additions to the
documents. All changes are in `rtl/`, and the chip is laid out once, from
synthesis (run G9, [`runs/release_1_3.rst`](runs/release_1_3.rst)).

The clip count was first laid out as a functional ECO on run G8's routed
database ([`runs/eco_clip_count.rst`](runs/eco_clip_count.rst)). That ECO
was not finished. Its scripts, patches, make rules (`eco/clip_count.mk`) and
sign-off configurations (`signoff/undercroft_clip_count*.toml`) stay in the
tree outside the build and CI, and they run at commit 56f26b3.

## Releases

The RTL was frozen at commit eef07f6 (doc/plan.rst, RTL freeze). The outline
is held by the core height in `flow/plan.tcl`, and an RTL change since then
needs a reason from a report, a review or a failing test. Release 1.3's
changes and their reasons are listed there too. The releases so
far, each with its commit and sign-off record:

- 1.3: run G9, flow of commit 990c419, [`runs/signoff_g9.txt`](runs/signoff_g9.txt). Not signed off: hold in shift and capture, one antenna net, one macro pin's capacitance, clock pin slew and port skew, the register spread and the bond pads (see above).
- 1.2: run G8, commit 0a034b1, [`runs/signoff_g8.txt`](runs/signoff_g8.txt). Open on the bond pads alone.
- 1.1: run G7, commit 253e43b, [`runs/signoff_g7.txt`](runs/signoff_g7.txt). Open on 35 internal pins over the slew limit at slow, the bond pads and core_clk insertion (3.535 ns).
- 1.0: run G6, commit a96deff, [`runs/signoff_g6.txt`](runs/signoff_g6.txt). Open on antenna (18 nets) and the bond pads.

How each release was run and what changed between them, with the RTL freeze
and the earlier release runs G3, G4b and G5, is in
[`runs/releases.rst`](runs/releases.rst).

## Targets

Bench figures come from the sign-off bench run of the `workload` test. Flow
figures name their run (`runs/runs.rst`). G9 is release 1.3, signed off with
`make signoff`. "G9 fixed" is G9 with the fix stage `9_2_eco_fix`, which the
committed flow runs, signed off by `signoff run -D results=build/fix` and the
own checks on that folder (`runs/release_1_3.rst`). G8 is release 1.2.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Correlator search time | at most 32 cycles per bin | 32 | bench `workload`, `bench_correlator_cycles_per_bin` |
| Sweep end to last estimate in the filter | at most 36,864 cycles | 36,864 | bench `workload`, `bench_estimate_latency_cycles` |
| Synthesized cells | about 31,000 (at most 62,000 in the limits) | G9: 33,654 (G8: 33,151) | G9 `reports/synth_area.txt` |
| Core utilization | 52% | G9: 53.30% sized, 55.05% with the cells the tools added | G9 `check-floorplan-final` |
| Setup, all modes | slack of at least 0 | G9 and G9 fixed: met in every mode and corner, G9: +0.026 ns (capture, slow, `scan_out[6]`), func +0.393 ns | G9 `make signoff`, `runs/worst_paths_g9.txt` |
| Hold, all modes | slack of at least 0 | G9: -0.045 ns in shift and capture at fast (ADC FIFO read pointer synchronizers, 4 endpoints), func and bist +0.035 ns (fast); G9 fixed: met | G9 `make signoff`; G9 fixed `slack` |
| core_clk skew and insertion delay, slow | 0.6 ns, 3.5 ns | G9: skew 0.432 ns, latest 3.440 ns; G9 fixed: 0.453 ns, 3.461 ns (G8: 0.374 ns, 3.369 ns) | `check-clock-tree` |
| core_clk register spread, slow | 0.4 ns (plan) | G9: 0.432 ns; G9 fixed: 0.453 ns, not met, in `signoff/pending` | `check-clock-tree` |
| Port skew at core_clk | 0.5 ns | G9 and G9 fixed: 0.703 ns at slow and 0.515 ns at typ in capture on one register, not met, in `signoff/pending`; other modes within | `clocks` |
| Clock-pin slew at typ | 150 ps | G9: 153.78 ps on two host_tx register pins; G9 fixed: met | `clocks` |
| SRAM clock pins early | at most 0.2 ns before the registers | G9: 0.057 ns after the earliest register | G9 `check-clock-tree` |
| adc_clk insertion to the capture registers | 1.0 ns slow, 0.85 ns fast | G9: 0.907 to 0.977 ns slow, 0.367 to 0.427 ns fast | G9 `check-clock-tree` |
| Slew, capacitance, fanout | Liberty's and 1.0 ns | G9: 66.9 fF on the output buffer's `B_DOUT[0]` (64 fF); G9 fixed: no internal pin over; both: the output pads' bond pads over at slow (29) and typ (19), open as `tool:` rows | `electrical` |
| Output pads' board load | inside each pad's delay tables | 5 pF within 1 to 15 pF (16 mA) and 2 to 30 pF (30 mA) at all three corners | G9 `check-pad-load` |
| Hold buffers | under 10% of cell area | G9: 1.17% | G9 `check-hold-buffers` |
| Scan chains | 8, two per group, within 5% | G9: 646 to 677 flops, 4.58% apart | G9 `check-chains` |
| Final-netlist shift and capture | every chain, all groups | G9: passes (2,051 rounds); G9 fixed: passes | `scan-sim` |
| Final-netlist memory BIST | all 14 macros pass; a stuck bit is reported | G9 and G9 fixed: pass; the bad cases report their macros | `bist-sim`, `bist-sim-bad` |
| No control output unknown after reset | four-state run | passes on the final netlists of G9 and G9 fixed and on the RTL | `check-x-netlist`, `check-x` |
| State read-modify-write | within 10 cycles | 6 cycles | `check-rmw` on the RTL |
| Global route overflow | none | G9: none | G9 `logs/8_global_route.log` |
| Static IR drop, functional peak and shift | 1.6% (19.2 mV) | G9: func 5.86 mV VDD, 4.57 mV VSS; shift 4.23 mV VDD, 3.56 mV VSS (maps `runs/ir_vdd_func_g9.png`, `runs/ir_vss_func_g9.png`, `runs/ir_vdd_shift_g9.png`, `runs/ir_vss_shift_g9.png`) | G9 sign-off `ir` |
| Power, functional peak | within the limits file | G9: 77.35 mW, shift 64.64 mW | G9 sign-off `power_mw` |
| Antenna | no violation | G9: one clock net (ratio 240.37); G9 fixed: passes | `antenna` |
| Grid, routing | no violation | G9: both pass | G9 `make signoff` |
| DRC and LVS | no violation | G9 and G9 fixed: DRC (main rules) and LVS pass; G1: DRC with the extra rules passes | `drc`, `lvs` |
| Equivalence | final netlist equal to the synthesized one | G9: passes | G9 `make signoff` `equiv` |

## Using it

Tools the project needs: the machine's `signoff` command (the sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU
make and Python 3 with pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`
and the platform files of OpenROAD-flow-scripts from `$FLOW_HOME`. `.ci/run`
installs pytest if it is missing.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, `signoff run signoff/undercroft.toml --only
lock,design,bench,mutants,coverage`, the flow through detailed placement with
its CI checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), `signoff run --early` on the placed database,
and the floorplan and chain checks together with their deliberately broken
inputs.

The full run takes several hours and runs outside CI:

    make signoff

It builds the chip to `build/undercroft/10_final.gds` and runs `signoff run
signoff/undercroft.toml --record` whole, beside the other steps because its
DRC and LVS take over an hour each. The other steps are the shift workload's
power and IR (`signoff/undercroft_shift.toml`, `--only power,ir`) and the
project's own checks, each with its broken inputs: `checks` (clock tree, hold
buffers, ADC capture, floorplan), `check-chains`, `scan-sim`, `bist-sim` and
`bist-sim-bad` (memory BIST on the final netlist with the kit's SRAM models,
started and read at the pins), `check-rmw`, `check-x` and `check-x-netlist`,
`check-floorplan` and `check-pad-load`. `build/signoff/summary.txt` lists
each verdict. On run G9 with an empty build folder the flow took 64 min to
the detailed route (part of it beside another run), 62 min for the ECO and
7 min for the final stage and the filled GDS, then 1 h 17 min for the
command. The fix stage `9_2_eco_fix` adds about 12 min. DRC runs the kit's main rules, as
a release does at this size (set in `signoff/undercroft.toml`). With the
extra rules, run G1's DRC took 3 h 15 min.

The `signoff` command is the sign-off, and the own checks cover only what it
does not measure. `check-pad-load` stands in for the one item that it cannot
serve, the output pads' bond pads (`bondpad_70x70`, on the pads' own nets)
described above. It requires the SDC's 5 pF board load to lie inside every
delay and transition table of each output pad master at every corner.

`make handoff` writes the integration views from the final database (last
run on run G8, not on release 1.3): GDS, abstract LEF, Liberty per corner, netlists with and without
supplies, SPEF per corner and SDC per mode. `doc/integration.rst` lists them,
and `make pinout` regenerates the integration note's pad table.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `global_route`,
`detail_route`, `eco`, `final`. Every stage writes its database under
`build/undercroft/` and runs again only when the content of one of its inputs
changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `undercroft.sv` is the pad ring, `undercroft_core.sv` the core |
| `tb/` | the self-checking top-level testbench (twelve runs) |
| `model/` | the bit-accurate Python reference model and its tests |
| `tests/cases/` | generated bench vectors with their generator, and the bad inputs of the own checks |
| `constraints/` | SDC for the modes func, shift, capture and bist, and the flow SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks |
| `eco/` | the unfinished clip count ECO on release 1.2's database: RTL and bench patches, its make rules and scripts, outside the build and CI (they run at commit 56f26b3) |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan (the specification), the interface note, the design review, constraints and flow notes |
| `runs/` | the run table, run records, the release notes and the layout picture |
