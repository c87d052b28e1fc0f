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

![Routed chip with seal ring and fill, run G5](runs/undercroft_routed_g5.png)

**The chip is not signed off.** Release 1.0 is run G5: run G4's detailed
route, finished by the ECO of commit 8fcbda4 (`runs/eco_g5.rst`). Open on it
(`signoff/pending`): hold at fast in shift and capture into the ADC FIFO's
read pointer synchronizers (-0.091 ns, 4 endpoints); 34 slew misses at slow,
29 of them the output pads' bond pads into the 5 pF board load, which the
sign-off command refuses to list as board-facing pins (a `tool:` row for the
typical corner; `make check-pad-load` stands in), and 5 internal pins at up
to 1.05 ns; 25 nets over the antenna ratio, since the ECO makes no antenna
repair; and the project's clock-tree check on the core_clk insertion delay
(3.564 ns against 3.5 ns; skew 0.382 ns, now met). The verdicts of the
release run and of `make signoff` are in Release 1.0 and
`runs/signoff_g5.txt`.

Run G5's ECO (commits 6c8807f and 8fcbda4, `runs/eco_g5.rst`, notes in
doc/flow.rst):

- The guides of every net that the ECO does not touch are kept (incremental
  global route around the edits); every signal wire is routed again on them,
  since the router cannot read its own wires back in a new session (DRT-1010,
  then 319,144 violations). The routing reached no marker in five passes.
- One pass of the core_clk branch balance on the extraction (25 delay
  buffers) took the sinks' spread at slow on the scaled extraction from 0.700 ns
  to 0.382 ns.
- The forwarded-clock leaves are regrouped by distance: the four clock pins
  over 150 ps at typ in G4b now pass. Scan output gates with little setup
  slack get a buffer: scan_out[6]'s setup miss is gone.
- No antenna repair: every attempt on this database left router markers over
  the SRAMs swa3 and swb2, where nets that cross them on TopMetal1 in one
  column meet the macros' supplies on Metal4.

Run G4b (`runs/signoff_g4b.txt`) and run G3 (commit 9386cbf,
`runs/signoff_g3.txt`) are the earlier release runs; run G1 passed DRC with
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
figures name their run (`runs/runs.rst`). G5 is run G4's detailed route (flow
at commit c28f0bb: clock and signal nets up to TopMetal2, on run G3's tree
database) finished by the ECO of commit 8fcbda4 in a clean clone, with
`make signoff` and the release run on it (`runs/signoff_g5.txt`); G4b is the
same detailed route finished without an ECO (`runs/signoff_g4b.txt`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Correlator search time | at most 32 cycles per bin | 32 | bench `workload`, `bench_correlator_cycles_per_bin` |
| Sweep end to last estimate in the filter | at most 36,864 cycles | 36,864 | bench `workload`, `bench_estimate_latency_cycles` |
| Synthesized cells | about 31,000 (at most 62,000 in the limits) | 33,151 | G5 release run, `synth_cells` |
| Core utilization | 52% | G5: 52.75% sized, 54.44% with the cells the tools added | G5 `check-floorplan-final` |
| Setup, all modes, slow | slack of at least 0 | G5: met in every mode and corner (G4b: -0.037 ns on capture output scan_out[6]) | G5 release run |
| Hold, all modes | slack of at least 0 | G5: -0.091 ns at fast and -0.009 ns at typ in shift and capture into the ADC FIFO's read pointer synchronizers, 4 endpoints (open); met in func and bist | G5 release run |
| core_clk skew and insertion delay, slow | 0.6 ns, 3.5 ns | G5: skew 0.382 ns (met; G4b 0.714 ns on the nominal extraction), latest 3.564 ns (open; G4b 3.472 ns on the nominal extraction, 3.568 ns on the scaled one) | G5 `check-clock-tree` |
| Port skew at core_clk | 0.5 ns | G5: within the bar in every mode | G5 release run `clocks` |
| Clock-pin slew at typ | 150 ps | G5: met (G4b: 217 ps on four forwarded-clock registers) | G5 release run `clocks` |
| SRAM clock pins early | at most 0.2 ns before the registers | G5: 0.073 ns after the earliest register | G5 `check-clock-tree` |
| adc_clk insertion to the capture registers | 1.0 ns slow, 0.85 ns fast | G5: 0.870 to 0.903 ns slow, 0.356 to 0.386 ns fast | G5 `check-clock-tree` |
| Slew, capacitance, fanout | Liberty's and 1.0 ns | G5: 34 slew misses at slow: 29 bond pads of the output pads into 5 pF (1.39 to 1.56 ns), which sign-off refuses to list as board-facing, and 5 internal pins (up to 1.053 ns); 19 at typ, all bond pads (1.026 ns); none at fast; no capacitance or fanout miss (open) | G5 release run `electrical` |
| Output pads' board load | inside each pad's delay tables | 5 pF within 1 to 15 pF (16 mA) and 2 to 30 pF (30 mA) at all three corners | `check-pad-load` on G5's netlist |
| Hold buffers | under 10% of cell area | G5: 1.05% | G5 `check-hold-buffers` |
| Scan chains | 8, two per group, within 5% | 641 to 653 flops, 1.84% apart | G5 `check-chains` |
| Final-netlist shift and capture | every chain, all groups | passes | G5 `scan-sim` |
| Final-netlist memory BIST | all 14 macros pass; a stuck bit is reported | passes; the bad cases report their macros | G5 `bist-sim`, `bist-sim-bad` |
| No control output unknown after reset | four-state run | passes on G5's final netlist and on the RTL | `check-x-netlist`, `check-x` |
| State read-modify-write | within 10 cycles | 6 cycles | `check-rmw` on the RTL |
| Global route overflow | none | none | G4 |
| Static IR drop, functional peak and shift | 1.6% (19.2 mV) | G5: func 5.82 mV VDD, 4.53 mV VSS; shift 4.36 mV VDD, 3.41 mV VSS (maps `runs/ir_vdd_func_g5.png`, `runs/ir_vss_func_g5.png`, `runs/ir_vdd_shift_g5.png`, `runs/ir_vss_shift_g5.png`) | G5 sign-off `ir` |
| Power, functional peak | within the limits file | G5: 75.91 mW, shift 62.96 mW | G5 sign-off `power_mw` |
| Antenna | no violation | G5: 25 nets (open; worst 367.32 against 200 on Metal4); the ECO makes no antenna repair | G5 release run |
| Grid, routing | no violation | G5: both pass | G5 release run |
| DRC and LVS | no violation | G5: DRC (main rules) and LVS pass; G1: DRC with the extra rules passes | G5 release run, `runs/signoff_g1_drc.txt` |
| Equivalence | final netlist equal to the synthesized one | G5: passes | G5 release run `equiv` |

## Release 1.0

Release 1.0 is run G5, at commit 8fcbda4. A clean clone at that commit had
run G4's stages up to the detailed route in its build folder (the same
content hashes; run G4 was built in a clean clone from run G3's tree
database). `make eco` ran the ECO (1,339 s) and `make final` the final stage
(423 s). Then, side by side on that database: `make signoff
SIGNOFF_CORES=6`, `signoff run signoff/undercroft.toml --release -j 6` and
`make handoff HANDOFF_DEPENDS=`. The lines are in `runs/signoff_g5.txt`.

- `--release`: `SIGNOFF FAIL undercroft (not signed off): 26 passed; failed:
  antenna, slack, clocks, electrical`. DRC (the kit's main rules, as a release
  takes them at this size), LVS, equiv, rtl, mutants, gatesim, IR, power,
  routing, grid and record pass; `clocks` failed only on its stale pending
  row (below).
- `make signoff` (1 h 14 min after the final stage): `signoff run --record`
  gave `SIGNOFF FAIL undercroft (not signed off): 25 passed; failed: clocks;
  open: antenna, slack, electrical`, with DRC and LVS passing; the shift
  workload's power and IR pass; the target ends `not signed off, failed:
  signoff-command checks`.
- Both sign-off runs read the pending list of commit 8fcbda4, whose rows were
  written from run G4b; its `undercroft:clocks` row failed because nothing
  fails under it any more. The rows were rewritten from these runs afterwards
  (commit 08b6640).
- Own checks in `make signoff`: every one passes, with its bad cases, except
  `checks`, which fails on the core_clk insertion delay (3.564 ns against 3.5
  ns). `check-pad-load`, written after the run, passes on G5's netlist and
  rejects its 40 pF bad case.
- `make handoff` wrote all fifteen views on G5's final database.

The chip is therefore not signed off, and release 1.0 is a release of the
design and its views with the open items above, not a signed-off GDS.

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

The full run, which takes several hours and runs outside CI (run G3 took about 2 h 55 min from the stitched placement to the final GDS; run G5's ECO and final stage took 29 min and its `make signoff` 1 h 14 min beside the release run (1 h 11 min); DRC runs the kit's main rules, as a release does at this size, set in `signoff/undercroft.toml`; with the extra rules run G1's DRC took 3 h 15 min):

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
`make handoff` writes the integration views from the final database (built on run G5; GDS,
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
