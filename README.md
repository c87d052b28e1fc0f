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

![Routed chip with seal ring and fill, run G14 (release 1.5)](runs/undercroft_routed_g14.png)

**Release 1.5 is not signed off: it is open on the output pads' bond pads
alone.** The RTL in this tree is release 1.5. Its layout, run G14
([`runs/release_1_5.rst`](runs/release_1_5.rst)), went from an empty build
folder to the filled GDS in `make signoff` at commit 4dc7fe8
([`runs/signoff_g14.txt`](runs/signoff_g14.txt)). The command gave
SIGNOFF OPEN (28 checks passed): every check passed but electrical, whose only pins over
the limit are the bond pads of the output pads (29 at slow, 19 at typ). The
command refuses to list them as board-facing pins, so they stand as two
`tool:` rows in `signoff/pending`, and `check-pad-load` stands in. Every own
check of `make signoff` passed, the clock tree check among them (core_clk
insertion 3.332 ns, limit 3.5 ns), and so did `check-gds`, which holds the
kit's recommended TopMetal2 space beside wide lines (TM2.bR) that the
command's DRC leaves out. The known issues are listed below.

## Known issues

Open on release 1.5 (run G14), each with where it is written down:

- `undercroft:electrical:slew/*/slow_1p08V_125C` and `typ_1p20V_25C`: the
  output pads' bond pads, 1.563 ns at slow (29 pins) and 1.026 ns at typ (19
  pins) into the 5 pF board load, against the design-wide 1.0 ns. The command
  refuses to list them with the pads' own board-facing pins (refused a ninth
  time on G14's final database); two `tool:` rows in `signoff/pending`,
  `runs/bond_pads.rst`. `check-pad-load` stands in.
- `undercroft:drc:rule/TM2.bR` (space beside a TopMetal2 line wider than
  5.0 um, over a run of more than 50.0 um, at least 5.0 um): met on G14, whose
  core ring's TopMetal2 rails stand 5 um apart, by `check-gds`. The command's
  DRC runs the kit's main rules and does not flag this rule, so `check-gds`
  alone holds it (`doc/flow.rst`).
- DRC (the kit's main rules) and LVS pass on G14. The 1,103 Pad.fR markers
  where each bond pad meets its I/O cell lie inside black boxes and are noted,
  not counted, by the command (`runs/bond_pads.rst`).
- The command's DRC with the kit's extra rules last ran on run G1 (3 h 15 min);
  releases run the main rules (`signoff/undercroft.toml`).
- The integration views (`make handoff`) were last written on run G8, not on
  releases 1.3 to 1.5.
- The ECO's incremental global route after its antenna diodes ends with
  congestion (GRT-0115) that its detailed route clears; the congestion report
  named in `flow/eco.tcl` is not written, so the overflow has no figure on G14.
- The bench's known weaknesses, among them the mutants that used to survive
  and the fusion branches too long to reach in CI, are in `tb/README.rst`.

## Releases

The RTL was frozen at commit eef07f6 (doc/plan.rst, RTL freeze). The outline
is held by the core height in `flow/plan.tcl`, and an RTL change since then
needs a reason from a report, a review or a failing test. The plan lists the
changes of releases 1.3 to 1.5 and their reasons. Each release was laid out
from synthesis; its record gives the faults it mends, how they were found and
its runs. The releases, each with its commit and sign-off record:

- 1.5: run G14, make signoff from an empty build folder at commit 4dc7fe8, [`runs/signoff_g14.txt`](runs/signoff_g14.txt), [`runs/release_1_5.rst`](runs/release_1_5.rst). Open on the bond pads alone. Adds the framer's lag limit (interface note, Result frames and responses).
- 1.4: run G10, flow of commit 1e14c39 to the ECO and 79e6c9a from the fix stage, [`runs/signoff_g10.txt`](runs/signoff_g10.txt), [`runs/release_1_4.rst`](runs/release_1_4.rst). Open on the bond pads; the own clock tree check fails on the core_clk insertion (3.699 ns). Its RTL has no lag limit.
- 1.3: run G9, flow of commit 990c419, [`runs/signoff_g9.txt`](runs/signoff_g9.txt), [`runs/release_1_3.rst`](runs/release_1_3.rst). Not signed off: hold in shift and capture, one antenna net, one macro pin's capacitance, clock pin slew and port skew, the register spread and the bond pads.
- 1.2: run G8, commit 0a034b1, [`runs/signoff_g8.txt`](runs/signoff_g8.txt). Open on the bond pads alone.
- 1.1: run G7, commit 253e43b, [`runs/signoff_g7.txt`](runs/signoff_g7.txt). Open on 35 internal pins over the slew limit at slow, the bond pads and core_clk insertion (3.535 ns).
- 1.0: run G6, commit a96deff, [`runs/signoff_g6.txt`](runs/signoff_g6.txt). Open on antenna (18 nets) and the bond pads.

Releases 1.0 to 1.2, with the RTL freeze and the earlier release runs G3,
G4b and G5, are in [`runs/releases.rst`](runs/releases.rst).

The clip count was first laid out as a functional ECO on run G8's routed
database ([`runs/eco_clip_count.rst`](runs/eco_clip_count.rst)), which was not
finished. Its scripts, patches, make rules (`eco/clip_count.mk`) and sign-off
configurations (`signoff/undercroft_clip_count*.toml`) stay in the tree
outside the build and CI, and they run at commit 56f26b3. Release 1.5's
layout uses no ECO script, patch or metal change outside the flow's stages.

## Targets

Bench figures come from the sign-off bench run of the `workload` test. Flow
figures name their run (`runs/runs.rst`). G14 is release 1.5, run with
`make signoff` (`runs/release_1_5.rst`), and G10 release 1.4. The bench
figures are the same on releases 1.4 and 1.5.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Correlator search time | at most 32 cycles per bin | 32 | bench `workload`, `bench_correlator_cycles_per_bin` |
| Sweep end to last estimate in the filter | at most 36,864 cycles | 36,864 | bench `workload`, `bench_estimate_latency_cycles` |
| Synthesized cells | about 31,000 (at most 62,000 in the limits) | G14: 33,692 (G10: 33,596) | G14 `reports/synth_area.txt` |
| Core utilization | 52% | G14: 53.32% sized | G14 `check-floorplan-final` |
| Setup, all modes | slack of at least 0 | G14: met in every mode and corner, +0.094 ns (slow, func, capture and bist, `u_core.u_seq.sweep_count_q[15]_reg`) | G14 `make signoff`, `runs/worst_paths_g14.txt` |
| Hold, all modes | slack of at least 0 | G14: met, +0.011 ns (fast, func and bist, into `u_core.u_swb2.u_macro`) | G14 `make signoff` |
| core_clk skew and insertion delay, slow | 0.6 ns, 3.5 ns | G14: skew 0.345 ns, latest 3.332 ns (G10: 0.361 ns, 3.699 ns, not met) | G14 `check-clock-tree` |
| core_clk register spread, slow | 0.4 ns (plan) | G14: 0.345 ns (G10: 0.361 ns) | G14 `check-clock-tree` |
| Port skew at core_clk | 0.5 ns | G14: 0.264 ns in capture at slow (`capture_q[12]_reg`), other modes within (G10: 0.240 ns) | G14 `clocks` |
| Clock-pin slew at typ | 150 ps | G14: 136.1 ps (`host_tx_valid_reg`) | G14 `clocks` |
| SRAM clock pins early | at most 0.2 ns before the registers | G14: 0.093 ns after the earliest register | G14 `check-clock-tree` |
| adc_clk insertion to the capture registers | 1.0 ns slow, 0.85 ns fast | G14: 0.903 to 0.968 ns slow, 0.366 to 0.422 ns fast | G14 `check-clock-tree` |
| Slew, capacitance, fanout | Liberty's and 1.0 ns | G14: no internal pin over; the output pads' bond pads over at slow (29) and typ (19), open as `tool:` rows | G14 `electrical` |
| Output pads' board load | inside each pad's delay tables | 5 pF within 1 to 15 pF (16 mA) and 2 to 30 pF (30 mA) at all three corners | G14 `check-pad-load` |
| Hold buffers | under 10% of cell area | G14: 1.13% | G14 `check-hold-buffers` |
| Scan chains | 8, two per group, within 5% | G14: 646 to 678 flops, 4.72% apart | G14 `check-chains` |
| Final-netlist shift and capture | every chain, all groups | G14: passes (2,054 rounds) | G14 `scan-sim` |
| Final-netlist memory BIST | all 14 macros pass; a stuck bit is reported | G14: pass; the bad cases report their macros | G14 `bist-sim`, `bist-sim-bad` |
| No control output unknown after reset | four-state run | passes on G14's final netlist and on the RTL | `check-x-netlist`, `check-x` |
| State read-modify-write | within 10 cycles | 6 cycles | `check-rmw` on the RTL |
| Global route overflow | none | G14: none; the ECO's incremental route after its diodes ends with congestion (GRT-0115, the amount not logged; a copy of G13's stage read 1 on TopMetal1), cleared by its detailed route (0 markers) | G14 `logs/8_global_route.log`, `logs/9_1_eco.log` |
| Static IR drop, functional peak and shift | 1.6% (19.2 mV) | G14: func 5.82 mV VDD, 4.75 mV VSS; shift 4.26 mV VDD, 3.65 mV VSS (maps `runs/ir_vdd_func_g14.png`, `runs/ir_vss_func_g14.png`, `runs/ir_vdd_shift_g14.png`, `runs/ir_vss_shift_g14.png`) | G14 sign-off `ir` |
| Power, functional peak | within the limits file | G14: 77.37 mW, shift 65.01 mW | G14 sign-off `power_mw` |
| Antenna | no violation | G14: passes | G14 `antenna` |
| Grid, routing | no violation | G14: both pass | G14 `make signoff` |
| DRC and LVS | no violation | G14: DRC (main rules, 3 of 3) and LVS (26 of 26) pass; G1: DRC with the extra rules passes | G14 `drc`, `lvs` |
| Equivalence | final netlist equal to the synthesized one | G14: passes | G14 `make signoff` `equiv` |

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
the floorplan and chain checks together with their deliberately broken
inputs, and the bench on a 32-lane core with two one-line RTL faults that the
bench must catch (`make bench-variants`, `tb/README.rst`).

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
`check-floorplan`, `check-pad-load` and `check-gds` (the streamed GDS against
the DEF, the seal ring, fill, and the kit's recommended TopMetal2 space beside
wide lines, TM2.bR, which the command's DRC leaves out). `build/signoff/summary.txt`
lists each verdict. On run G14 with an empty build folder the flow took 15 min
to the global route, 24 min for the detailed route, 41 min for the ECO, 9 min
for the fix stage and 4 min for the final stage and the filled GDS (92 min),
then 41 min for the command and its side steps (`runs/signoff_g14.txt`). DRC runs the kit's main rules, as
a release does at this size (set in `signoff/undercroft.toml`). With the
extra rules, run G1's DRC took 3 h 15 min.

The `signoff` command is the sign-off, and the own checks cover only what it
does not measure. `check-pad-load` stands in for the one item that it cannot
serve, the output pads' bond pads (`bondpad_70x70`, on the pads' own nets)
described above. It requires the SDC's 5 pF board load to lie inside every
delay and transition table of each output pad master at every corner.

`make handoff` writes the integration views from the final database (last
run on run G8, not on releases 1.3 to 1.5): GDS, abstract LEF, Liberty per corner, netlists with and without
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
