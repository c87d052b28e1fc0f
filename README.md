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

![Routed chip with seal ring and fill, run G10 (release 1.4)](runs/undercroft_routed_g10.png)

**Release 1.5 is not signed off.** The RTL in this tree is release 1.5.
Its layout, run G12, went from synthesis through the detailed route, the ECO,
the fix stage and the final stage ([`runs/release_1_5.rst`](runs/release_1_5.rst)),
but no `make signoff` of it has finished. The first sign-off of G12
(fix stage of commit 72ec473) passed lock, design, size, structure, bench,
placement, parasitics, slack (78 of 78), corners, coverage and crossings, and
failed antenna on one forwarded clock net; its electrical check read five
internal pins of net7563 over 1.0 ns at slow (1.046 to 1.160 ns), which the
bond pad rows in `signoff/pending` hide. The fix stage now mends both (commits
15c5cce, 39bb315, 109bf77, 2a90f72). The second sign-off (commit 15c5cce)
passed antenna, clocks, power, IR, equivalence and gate-level simulation
with the slew pins still over; the third, at 2a90f72, was stopped by the end
of the working session in the fix stage. The own clock tree check passed on
G12's first final database (core_clk insertion 3.341 ns, limit 3.5 ns). The
last finished layout and sign-off is release 1.4's run G10 (flow of commit
1e14c39 to the ECO and 79e6c9a from the fix stage), which does not have the
framer's lag limit.

## Releases

The RTL was frozen at commit eef07f6 (doc/plan.rst, RTL freeze). The outline
is held by the core height in `flow/plan.tcl`, and an RTL change since then
needs a reason from a report, a review or a failing test. The plan lists the
changes of releases 1.3 to 1.5 and their reasons. Each release was laid out
from synthesis; its record gives the faults it mends, how they were found and
its runs. The releases, each with its commit and sign-off record:

- 1.5: run G12, [`runs/release_1_5.rst`](runs/release_1_5.rst). Laid out, not signed off. Adds the framer's lag limit (interface note, Result frames and responses).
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
figures name their run (`runs/runs.rst`). G10 is release 1.4, signed off with
`make signoff` (`runs/release_1_4.rst`). G9 is release 1.3 and G8 release 1.2.
G11 (release 1.5) reached the detailed route only, so its figures are given
where it has them. The bench figures are the same on releases 1.4 and 1.5.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Correlator search time | at most 32 cycles per bin | 32 | bench `workload`, `bench_correlator_cycles_per_bin` |
| Sweep end to last estimate in the filter | at most 36,864 cycles | 36,864 | bench `workload`, `bench_estimate_latency_cycles` |
| Synthesized cells | about 31,000 (at most 62,000 in the limits) | G11: 33,692; G10: 33,596 (G9: 33,654) | G11 and G10 `reports/synth_area.txt` |
| Core utilization | 52% | G10: 53.28% sized, 55.05% with the cells the tools added | G10 `check-floorplan-final` |
| Setup, all modes | slack of at least 0 | G10: met in every mode and corner, +0.087 ns (capture, slow, `scan_out[6]`), func +0.238 ns | G10 `make signoff`, `runs/worst_paths_g10.txt` |
| Hold, all modes | slack of at least 0 | G10: met, +0.030 ns (fast, every mode) | G10 `make signoff` |
| core_clk skew and insertion delay, slow | 0.6 ns, 3.5 ns | G10: skew 0.361 ns; latest 3.699 ns, not met, in `signoff/pending` (G9: 0.432 ns, 3.440 ns) | G10 `check-clock-tree` |
| core_clk register spread, slow | 0.4 ns (plan) | G10: 0.361 ns (G9: 0.432 ns) | G10 `check-clock-tree` |
| Port skew at core_clk | 0.5 ns | G10: 0.240 ns in capture at slow, other modes within (G9: 0.703 ns in capture) | G10 `clocks` |
| Clock-pin slew at typ | 150 ps | G10: 133.91 ps (`host_tx_data[6]_reg`) | G10 `clocks` |
| SRAM clock pins early | at most 0.2 ns before the registers | G10: 0.058 ns after the earliest register | G10 `check-clock-tree` |
| adc_clk insertion to the capture registers | 1.0 ns slow, 0.85 ns fast | G10: 0.908 to 0.979 ns slow, 0.368 to 0.428 ns fast | G10 `check-clock-tree` |
| Slew, capacitance, fanout | Liberty's and 1.0 ns | G10: no internal pin over; the output pads' bond pads over at slow (29) and typ (19), open as `tool:` rows | G10 `electrical` |
| Output pads' board load | inside each pad's delay tables | 5 pF within 1 to 15 pF (16 mA) and 2 to 30 pF (30 mA) at all three corners | G10 `check-pad-load` |
| Hold buffers | under 10% of cell area | G10: 1.16% | G10 `check-hold-buffers` |
| Scan chains | 8, two per group, within 5% | G11 placed: 646 to 678 flops, 4.72% apart; G10: 646 to 677 flops, 4.58% apart | G11 and G10 `check-chains` |
| Final-netlist shift and capture | every chain, all groups | G10: passes (2,051 rounds) | G10 `scan-sim` |
| Final-netlist memory BIST | all 14 macros pass; a stuck bit is reported | G10: pass; the bad cases report their macros | G10 `bist-sim`, `bist-sim-bad` |
| No control output unknown after reset | four-state run | passes on G10's final netlist and on the RTL | `check-x-netlist`, `check-x` |
| State read-modify-write | within 10 cycles | 6 cycles | `check-rmw` on the RTL |
| Global route overflow | none | G11: none; G10: none | G11 and G10 `logs/8_global_route.log` |
| Static IR drop, functional peak and shift | 1.6% (19.2 mV) | G10: func 5.87 mV VDD, 4.63 mV VSS; shift 4.27 mV VDD, 3.39 mV VSS (maps `runs/ir_vdd_func_g10.png`, `runs/ir_vss_func_g10.png`, `runs/ir_vdd_shift_g10.png`, `runs/ir_vss_shift_g10.png`) | G10 sign-off `ir` |
| Power, functional peak | within the limits file | G10: 78.14 mW, shift 64.34 mW | G10 sign-off `power_mw` |
| Antenna | no violation | G10: passes | G10 `antenna` |
| Grid, routing | no violation | G10: both pass | G10 `make signoff` |
| DRC and LVS | no violation | G10: DRC (main rules) and LVS pass; G1: DRC with the extra rules passes | G10 `drc`, `lvs` |
| Equivalence | final netlist equal to the synthesized one | G10: passes | G10 `make signoff` `equiv` |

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
`check-floorplan` and `check-pad-load`. `build/signoff/summary.txt` lists
each verdict. On run G10 with an empty build folder the flow took 68 min to
the detailed route, 52 min for the ECO, 7 min for the fix stage and 6 min for
the final stage and the filled GDS, then 50 min for the command. On run G11
the detailed route stage alone ran past two hours (its first route 96 min). DRC runs the kit's main rules, as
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
