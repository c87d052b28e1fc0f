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

![Routed chip with seal ring and fill, run G7](runs/undercroft_routed_g7.png)

**The chip is not signed off.** Release 1.1 is run G7: `make signoff` of
commit 253e43b in a clean checkout with an empty build folder, then the
release run of commit 0903f57 (which adds only the record figures) on its
database. Its `make signoff` ends `SIGNOFF OPEN undercroft (not signed off):
28 passed; open: electrical`, with antenna, DRC (the kit's main rules) and
LVS passing, and one own check fails. What stays open:

- **Electrical at slow (`signoff/pending`):** 35 internal pins over the
  1.0 ns slew limit in every mode, 34 of them on seven nets whose drivers
  the ECO could not size further (worst `_28798_/A2` at 1.433 ns) and one
  SRAM address pin at 0.601 ns against its 0.6 ns. The 29 bond pads of the
  output pads (1.39 to 1.56 ns into the 5 pF board load) fall under the same
  item and are a fault of the command (see below).
- **Electrical at typ, a `tool:` row:** the 19 bond pads at 1.026 ns. The
  command judges these board-facing pins but refuses to list them under
  `[[timing.macro_pin]]` ("matches no macro or pad pin"), though it exempts
  the pads' own pins on the same nets. Taking the bond pads' pins off the pad
  nets cleared the item but failed LVS (76 shorts), so it was reverted.
  `make check-pad-load` stands in.
- **core_clk insertion delay (own check, `signoff/pending`):** 3.535 ns at
  slow against 3.5 ns (skew 0.395 ns met), read by `make check-clock-tree`
  on sign-off's parasitics. The ECO trims the tree before it routes again and
  reads nothing after.

The verdicts of `make signoff` and of the release run are in Release 1.1 and
`runs/signoff_g7.txt`; the worst path of each mode and corner is in
`runs/worst_paths_g7.txt`.

The ECO of release 1.1 (commits 9751c0d to 0ac5fe1, `runs/antenna_g6.rst`,
notes in doc/flow.rst) closes antenna at its cause:

- Every input pin on a net whose guides exceed 500 um gets a diode before
  detailed routing (5,526). In run G6, 17 of the 19 pins over the ratio had
  read below it on the global routes, mostly because the router joined the
  net's diode above the gate's own branch, and all 19 lay on such nets.
- After the first routing the design is extracted and repaired by sizing
  and a few hold buffers, and only the changed nets are routed again.
- Antenna rounds run after routing until `check_antennas` reads zero: 9, 3,
  2 and 0 nets in G7, with no router marker.
- Over the SRAMs, nets that the ECO guides again keep off Metal4 and take at
  most half of TopMetal1; G7's first attempt without this left 25 markers
  over one SRAM.

After release 1.1 the head adds two ECO changes, tried on G7's stages with
partial sign-off runs only (`runs/antenna_g6.rst`): a buffer beside each
driver that the repair on the routes cannot size further (commit f48dbca,
trial R3: 4 internal pins left at 1.102 ns), and the latest-branch trim at
3.40 ns instead of 3.46 ns (commit 5f28ec2, trial R4 with both: core_clk
insertion 3.373 ns, skew 0.365 ns, no internal slew miss, antenna and
routing passing, but hold -0.008 ns at fast in shift and capture into the
packet byte FIFO's read pointer synchronizer, a path that only sign-off
times). Neither has had a full `make signoff`.

Release 1.0 was run G6 (commit a96deff, `runs/signoff_g6.txt`): `SIGNOFF OPEN` with antenna (18 nets) and the bond pads open, and two internal pins at 1.066 ns at slow that its record missed.

Runs G5, G4b and G3 are the earlier release runs, and run G1 passed DRC with
the kit's extra rules and LVS (`runs/signoff_g1_drc.txt`).

## RTL freeze

The RTL is frozen at the commit that adds this section. Synthesis gives 33,003
standard cells of 512,601 µm² and 14 macros of 3,581,950 µm². With the scan
allowance of 76,002 µm² they fill 51.98% of a 2,774.4 x 2,891.7 µm core, which
gives a 3,535 x 3,654 µm die (doc/plan.rst, RTL freeze). From here on an RTL
change needs a reason from a report, a review or a failing test. Three changes
have been made. In the first, test_mode holds laser_trig and host_tx_valid
low, because the bench's shift test failed on run F1's final netlist. Two more
followed from run F5's sign-off: the scan enable gated by test_mode, and the laser registers
driving their pads directly and cleared in test mode (doc/plan.rst, RTL freeze).
The outline is held by the core height in `flow/plan.tcl`.

## Targets

Bench figures come from the sign-off bench run of the `workload` test. Flow
figures name their run (`runs/runs.rst`). G7 is release 1.1: synthesis to
GDS and `make signoff` in a clean checkout (flow of commit 253e43b), whose
stages up to the detailed route came out byte-identical to run G4's; the
release run followed on its database (`runs/signoff_g7.txt`). G6 is release
1.0, the same detailed route finished by the ECO of commit a96deff.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Correlator search time | at most 32 cycles per bin | 32 | bench `workload`, `bench_correlator_cycles_per_bin` |
| Sweep end to last estimate in the filter | at most 36,864 cycles | 36,864 | bench `workload`, `bench_estimate_latency_cycles` |
| Synthesized cells | about 31,000 (at most 62,000 in the limits) | 33,151 | G7 `make signoff`, `synth_cells` |
| Core utilization | 52% | G7: 53.14% sized, 54.83% with the cells the tools added | G7 `check-floorplan-final` |
| Setup, all modes | slack of at least 0 | G7: +0.128 ns (capture, slow, scan_out[0]); func +0.252 ns (G6: +0.250 ns and +0.317 ns) | G7 `make signoff`, `runs/worst_paths_g7.txt` |
| Hold, all modes | slack of at least 0 | G7: +0.037 ns (shift and capture, fast, into the packet FIFO's write pointer synchronizer); func +0.040 ns (G6: +0.013 ns and +0.031 ns) | G7 `make signoff`, `runs/worst_paths_g7.txt` |
| core_clk skew and insertion delay, slow | 0.6 ns, 3.5 ns | G7: skew 0.395 ns, latest 3.535 ns, **not met** (G6: 0.386 ns and 3.478 ns) | G7 `check-clock-tree` |
| Port skew at core_clk | 0.5 ns | G7: within the bar in every mode | G7 `make signoff` `clocks` |
| Clock-pin slew at typ | 150 ps | G7: met | G7 `make signoff` `clocks` |
| SRAM clock pins early | at most 0.2 ns before the registers | G7: 0.099 ns after the earliest register | G7 `check-clock-tree` |
| adc_clk insertion to the capture registers | 1.0 ns slow, 0.85 ns fast | G7: 0.868 to 0.901 ns slow, 0.355 to 0.386 ns fast | G7 `check-clock-tree` |
| Slew, capacitance, fanout | Liberty's and 1.0 ns | G7: 35 internal pins over at slow, **not met** (34 on seven nets, worst 1.433 ns; an SRAM address pin at 0.601 ns against 0.6); the 29 bond pads of the output pads at 1.39 to 1.56 ns at slow and 19 at 1.026 ns at typ, which sign-off judges but refuses to list as board-facing (`tool:`); none at fast; no capacitance or fanout miss | G7 `make signoff` `electrical` |
| Output pads' board load | inside each pad's delay tables | 5 pF within 1 to 15 pF (16 mA) and 2 to 30 pF (30 mA) at all three corners | `check-pad-load` on G7's netlist |
| Hold buffers | under 10% of cell area | G7: 1.04% | G7 `check-hold-buffers` |
| Scan chains | 8, two per group, within 5% | 641 to 653 flops, 1.84% apart | G7 `check-chains` |
| Final-netlist shift and capture | every chain, all groups | passes (1,979 rounds) | G7 `scan-sim` |
| Final-netlist memory BIST | all 14 macros pass; a stuck bit is reported | passes; the bad cases report their macros | G7 `bist-sim`, `bist-sim-bad` |
| No control output unknown after reset | four-state run | passes on G7's final netlist and on the RTL | `check-x-netlist`, `check-x` |
| State read-modify-write | within 10 cycles | 6 cycles | `check-rmw` on the RTL |
| Global route overflow | none | none | G4 (G7's global route stage is byte-identical) |
| Static IR drop, functional peak and shift | 1.6% (19.2 mV) | G7: func 5.84 mV VDD, 4.55 mV VSS; shift 4.44 mV VDD, 3.47 mV VSS (maps `runs/ir_vdd_func_g7.png`, `runs/ir_vss_func_g7.png`, `runs/ir_vdd_shift_g7.png`, `runs/ir_vss_shift_g7.png`) | G7 sign-off `ir` |
| Power, functional peak | within the limits file | G7: 76.06 mW, shift 63.70 mW | G7 sign-off `power_mw` |
| Antenna | no violation | G7: passes (G6: 18 nets) | G7 `make signoff` |
| Grid, routing | no violation | G7: both pass | G7 `make signoff` |
| DRC and LVS | no violation | G7: DRC (main rules) and LVS pass; G1: DRC with the extra rules passes | G7 `make signoff`, `runs/signoff_g1_drc.txt` |
| Equivalence | final netlist equal to the synthesized one | G7: passes | G7 `make signoff` `equiv` |

## Release 1.1

Release 1.1 is run G7. A clean checkout of commit df959e4 with an empty
build folder (`build/` linked to a new folder) started `make signoff`.
Before the stages that they touch, the checkout was moved forward:

- to commit 837c82c during the detailed route, before the final stage (the
  bond pad change reverted, since its trial failed LVS);
- to commit 0973ae0 before the ECO, whose first attempt routed with 25 and
  then 28 markers over one SRAM and was stopped by hand during its first
  antenna round;
- to commit 0ac5fe1 for the ECO and the stages after it, which `make
  signoff` ran again from the ECO (the earlier stages up to date by content
  hash, from this same build folder);
- to commit 253e43b (the pending list only) before the sign-off command.

No stage was kept from an earlier run: every stage ran in this build folder,
and the stages up to the detailed route came out byte-identical to run G4's.
The first attempt's records are in `runs/antenna_g6.rst`.

- `make signoff` (3 h 39 min from the start, the stopped ECO attempt
  included; the command itself 1 h 6 min): `signoff run --record` gave
  `SIGNOFF OPEN undercroft (not signed off): 28 passed; open: electrical`,
  with antenna, DRC and LVS passing. The shift workload's power and IR pass.
  Every own check passes with its bad cases but `checks`, whose clock tree
  check fails on the core_clk insertion delay (3.535 ns). The target ends
  `not signed off, failed: signoff-command checks`.
- `--release` (commit 0903f57, after the record figures were committed; 1 h
  3 min, beside `make handoff`): `SIGNOFF FAIL undercroft (not signed off):
  29 passed; failed: electrical`. `record` passes (30 of 30 figures equal to
  the committed ones), and so do antenna, DRC and LVS. A release run allows
  nothing on the pending list, so electrical fails there.
- `make handoff` wrote all fifteen views on G7's final database in under
  three minutes.

The chip is therefore not signed off. Release 1.1 is a release of the design
and its views with the three open items above, not a signed-off GDS.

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

The full run, which takes several hours and runs outside CI (run G7 in a clean checkout: about 50 min from synthesis to the detailed route, 49 min for the ECO, 7 min for the final stage and the filled GDS, then 1 h 6 min for the command with the own checks beside it; DRC runs the kit's main rules, as a release does at this size, set in `signoff/undercroft.toml`; with the extra rules run G1's DRC took 3 h 15 min):

    make signoff

It builds the chip to `build/undercroft/10_final.gds` and runs `signoff run
signoff/undercroft.toml --record` whole (beside the other steps, since its DRC and LVS
take over an hour each), the shift workload's power and IR
(`signoff/undercroft_shift.toml`, `--only power,ir`) and the project's own
checks, each with its broken inputs: `checks` (clock tree, hold buffers, ADC
capture, floorplan), `check-chains`, `scan-sim`, `check-rmw`, `check-x` and
`check-x-netlist`, `check-floorplan`, `check-pad-load`. `build/signoff/summary.txt` lists each
verdict. The `signoff` command is the sign-off; the own checks cover only
what it does not measure, and one item that it cannot serve: its electrical
check judges the output pads' bond pads (bondpad_70x70, on the pads' own
nets) against the design-wide 1.0 ns slew limit and refuses to list them
under `[[timing.macro_pin]]`, as it lists the pads' own pins. That stays open
in a `tool:` row of `signoff/pending`, and `check-pad-load` stands in: the
SDC's 5 pF board load must lie inside every delay and transition table of
each output pad master at every corner.

`make signoff` also runs `bist-sim` and `bist-sim-bad` (memory BIST on the
final netlist with the kit's SRAM models, started and read at the pins).
`make handoff` writes the integration views from the final database (built on run G7; GDS,
abstract LEF, Liberty per corner, netlists with and without supplies, SPEF
per corner, SDC per mode; doc/integration.rst lists them), and `make pinout`
regenerates the integration note's pad table.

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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan (the specification), the interface note, the design review, constraints and flow notes |
| `runs/` | the run table, run records and the layout picture |
