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

![Routed chip with seal ring and fill, run G8](runs/undercroft_routed_g8.png)

**The chip is not signed off.** Release 1.2 is run G8: `make signoff` in a
clean checkout with an empty build folder, on the flow of commit 0a034b1. It
ends `SIGNOFF OPEN undercroft (not signed off): 28 passed; open: electrical`.
Setup (+0.214 ns), hold (+0.014 ns), antenna, routing, DRC (the kit's main
rules) and LVS pass, and every own check passes with its bad cases, the clock
tree check among them (core_clk insertion 3.369 ns, skew 0.374 ns). The
verdicts and figures are in `runs/signoff_g8.txt`, and the worst path of each
mode and corner in `runs/worst_paths_g8.txt`. What stays open:

- **Electrical, two `tool:` rows in `signoff/pending`.** The bond pads of the
  output pads drive the 5 pF board load with a slew over the design-wide
  1.0 ns limit: 29 at 1.39 to 1.56 ns at slow and 19 at up to 1.026 ns at
  typ. The command judges these board-facing pins but refuses to list them
  under `[[timing.macro_pin]]` ("matches no macro or pad pin"), though it
  exempts the pads' own pins on the same nets. `make check-pad-load` stands
  in. No internal pin is over the limit. Two trials cleared the item but
  failed another check, so neither was kept (`runs/bond_pads.rst`). With the
  bond pads' pins off the pad nets, LVS failed (76 shorts). With the bond pads
  removed from the database as physical-only cells and the layout unchanged,
  DRC failed on 1,103 markers of the kit's Pad.fR rules where each bond pad
  meets its I/O cell. DRC leaves those uncounted only while both cells are in
  the database.
- **The release run fails on the same items.** `signoff run
  signoff/undercroft.toml --release` on G8's database, after the record
  figures were committed, ends `SIGNOFF FAIL undercroft (not signed off): 29 passed; failed: electrical`,
  since a release run allows nothing on the pending list. Its record check
  passes all 30 figures.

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
needs a reason from a report, a review or a failing test. The releases so
far, each with its commit and sign-off record:

- 1.2: run G8, commit 0a034b1, [`runs/signoff_g8.txt`](runs/signoff_g8.txt). Open on the bond pads alone.
- 1.1: run G7, commit 253e43b, [`runs/signoff_g7.txt`](runs/signoff_g7.txt). Open on 35 internal pins over the slew limit at slow, the bond pads and core_clk insertion (3.535 ns).
- 1.0: run G6, commit a96deff, [`runs/signoff_g6.txt`](runs/signoff_g6.txt). Open on antenna (18 nets) and the bond pads.

How each release was run and what changed between them, with the RTL freeze
and the earlier release runs G3, G4b and G5, is in
[`runs/releases.rst`](runs/releases.rst).

## Targets

Bench figures come from the sign-off bench run of the `workload` test. Flow
figures name their run (`runs/runs.rst`). G8 is release 1.2, and its stages
up to the detailed route came out byte-identical to runs G7's and G4's
(`runs/signoff_g8.txt`). G7 is release 1.1, the same detailed route finished
by the ECO of commit 0ac5fe1.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Correlator search time | at most 32 cycles per bin | 32 | bench `workload`, `bench_correlator_cycles_per_bin` |
| Sweep end to last estimate in the filter | at most 36,864 cycles | 36,864 | bench `workload`, `bench_estimate_latency_cycles` |
| Synthesized cells | about 31,000 (at most 62,000 in the limits) | 33,151 | G8 `make signoff`, `synth_cells` |
| Core utilization | 52% | G8: 53.14% sized, 54.83% with the cells the tools added | G8 `check-floorplan-final` |
| Setup, all modes | slack of at least 0 | G8: +0.214 ns (capture, slow, scan_out[0]); func +0.412 ns (G7: +0.128 ns and +0.252 ns) | G8 `make signoff`, `runs/worst_paths_g8.txt` |
| Hold, all modes | slack of at least 0 | G8: +0.014 ns (func and bist, fast, u_mbist.step[4] into the output buffer SRAM's BIST address pin); shift and capture +0.062 ns (G7: +0.037 ns and +0.040 ns) | G8 `make signoff`, `runs/worst_paths_g8.txt` |
| core_clk skew and insertion delay, slow | 0.6 ns, 3.5 ns | G8: skew 0.374 ns, latest 3.369 ns (G7: 0.395 ns and 3.535 ns, not met) | G8 `check-clock-tree` |
| Port skew at core_clk | 0.5 ns | G8: within the bar in every mode | G8 `make signoff` `clocks` |
| Clock-pin slew at typ | 150 ps | G8: met | G8 `make signoff` `clocks` |
| SRAM clock pins early | at most 0.2 ns before the registers | G8: 0.136 ns after the earliest register | G8 `check-clock-tree` |
| adc_clk insertion to the capture registers | 1.0 ns slow, 0.85 ns fast | G8: 0.870 to 0.903 ns slow, 0.356 to 0.386 ns fast | G8 `check-clock-tree` |
| Slew, capacitance, fanout | Liberty's and 1.0 ns | G8: no internal pin over (G7: 35 at slow); the output pads' bond pads over at slow (29) and typ (19), open as `tool:` rows; none at fast; no capacitance or fanout miss | G8 `make signoff` `electrical` |
| Output pads' board load | inside each pad's delay tables | 5 pF within 1 to 15 pF (16 mA) and 2 to 30 pF (30 mA) at all three corners | `check-pad-load` on G8's netlist |
| Hold buffers | under 10% of cell area | G8: 1.02% | G8 `check-hold-buffers` |
| Scan chains | 8, two per group, within 5% | 641 to 653 flops, 1.84% apart | G8 `check-chains` |
| Final-netlist shift and capture | every chain, all groups | passes (1,979 rounds) | G8 `scan-sim` |
| Final-netlist memory BIST | all 14 macros pass; a stuck bit is reported | passes; the bad cases report their macros | G8 `bist-sim`, `bist-sim-bad` |
| No control output unknown after reset | four-state run | passes on G8's final netlist and on the RTL | `check-x-netlist`, `check-x` |
| State read-modify-write | within 10 cycles | 6 cycles | `check-rmw` on the RTL |
| Global route overflow | none | none | G4 (G8's global route stage is byte-identical) |
| Static IR drop, functional peak and shift | 1.6% (19.2 mV) | G8: func 5.84 mV VDD, 4.55 mV VSS; shift 4.44 mV VDD, 3.47 mV VSS (maps `runs/ir_vdd_func_g8.png`, `runs/ir_vss_func_g8.png`, `runs/ir_vdd_shift_g8.png`, `runs/ir_vss_shift_g8.png`) | G8 sign-off `ir` |
| Power, functional peak | within the limits file | G8: 75.99 mW, shift 63.64 mW | G8 sign-off `power_mw` |
| Antenna | no violation | G8: passes (G6: 18 nets) | G8 `make signoff` |
| Grid, routing | no violation | G8: both pass | G8 `make signoff` |
| DRC and LVS | no violation | G8: DRC (main rules) and LVS pass; G1: DRC with the extra rules passes | G8 `make signoff`, `runs/signoff_g1_drc.txt` |
| Equivalence | final netlist equal to the synthesized one | G8: passes | G8 `make signoff` `equiv` |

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
each verdict. On run G8 in a clean checkout the flow took 47 min to the
detailed route, 67 min for the ECO and 7 min for the final stage and the
filled GDS, then 1 h 5 min for the command. DRC runs the kit's main rules, as
a release does at this size (set in `signoff/undercroft.toml`). With the
extra rules, run G1's DRC took 3 h 15 min.

The `signoff` command is the sign-off, and the own checks cover only what it
does not measure. `check-pad-load` stands in for the one item that it cannot
serve, the output pads' bond pads (`bondpad_70x70`, on the pads' own nets)
described above. It requires the SDC's 5 pF board load to lie inside every
delay and transition table of each output pad master at every corner.

`make handoff` writes the integration views from the final database (built on
run G8): GDS, abstract LEF, Liberty per corner, netlists with and without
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
| `tb/` | the self-checking top-level testbench (ten runs) |
| `model/` | the bit-accurate Python reference model and its tests |
| `tests/cases/` | generated bench vectors with their generator, and the bad inputs of the own checks |
| `constraints/` | SDC for the modes func, shift, capture and bist, and the flow SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks |
| `eco/` | the clip count ECO of release 1.3: RTL and bench patches, its make rules and scripts |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan (the specification), the interface note, the design review, constraints and flow notes |
| `runs/` | the run table, run records, the release notes and the layout picture |
