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

![Routed chip with seal ring and fill, run F1](runs/undercroft_routed.png)

The design is **not signed off**. Run F1 takes the chip from RTL through scan
stitching, clock trees, global and detailed routing, an ECO and the finishing
stage to a GDS with seal ring and fill, and `make signoff` reached a verdict on
it in every mode (`runs/full_pass.rst`, `runs/signoff_f1.txt`). Every miss has
a row in `signoff/pending`.

## RTL freeze

The RTL is frozen at the commit that adds this section. Synthesis gives 33,003
standard cells of 512,601 µm² and 14 macros of 3,581,950 µm². With the scan
allowance of 76,002 µm² they fill 51.98% of a 2,774.4 x 2,891.7 µm core, which
gives a 3,535 x 3,654 µm die (doc/plan.rst, RTL freeze). From here on an RTL
change needs a reason from a report, a review or a failing test.

## Targets

Bench figures come from the sign-off bench run of the `workload` test, flow
figures from run F1 (`runs/runs.rst`, `runs/full_pass.rst`), built at commits
1a39ec7 and 8accd8a.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Correlator search time | at most 32 cycles per bin | 32 | bench `workload`, `bench_correlator_cycles_per_bin` |
| Sweep end to last estimate in the filter | at most 36,864 cycles | 36,864 | bench `workload`, `bench_estimate_latency_cycles` |
| Synthesized cells | about 31,000 (at most 62,000 in the limits) | 33,003 | F1 synthesis |
| Core utilization | 52% | 51.98% sized, 52.52% placed without cells the tools added, 54.30% with them | F1, `check-floorplan-final` |
| Setup, slow corner | slack of at least 0 | +0.286 ns after the ECO, flow's own extraction | F1 ECO report |
| Hold, slow and fast | slack of at least 0 | -0.123 ns slow, -0.066 ns fast after the ECO (open) | F1 ECO report |
| core_clk skew and insertion delay, slow | 0.6 ns, 3.5 ns | skew 0.718 ns, insertion 2.886 to 3.605 ns (open) | F1 `check-clock-tree` |
| SRAM clock pins early | at most 0.2 ns before the registers | 0.254 ns after the earliest register | F1 `check-clock-tree` |
| adc_clk insertion to the capture registers | 1.0 ns slow, 0.85 ns fast | 0.852 to 0.881 ns slow, 0.360 to 0.393 ns fast | F1 `check-clock-tree` |
| Hold buffers | under 10% of cell area | 2.25% | F1 `check-hold-buffers` |
| Scan chains | 8, two per group, within 5% | 641 to 653 flops, 1.84% apart, 3 lockup latches | F1 `check-chains` |
| Scan groups | equal within 4% | 1,285, 1,296, 1,305, 1,282 flops | F1 scan replacement |
| Final-netlist shift and capture | every chain, all groups | passes | F1 `scan-sim` |
| State read-modify-write | within 10 cycles | 6 cycles over 35,840 updates | `check-rmw` on the RTL |
| ADC capture | adc_clk flops, no logic after the pad | each pad drives only its capture flop | F1 `check-adc-capture` |
| Global route overflow | none | none | F1 |
| Static IR drop, functional peak and shift | 1.6% at the workload's power | see `runs/signoff_f1.txt` | F1 sign-off |
| DRC and LVS | no violation | see `runs/signoff_f1.txt` | F1 sign-off |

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

The full run, which takes about three hours and runs outside CI:

    make signoff

It builds the chip to `build/undercroft/10_final.gds` and runs `signoff run
signoff/undercroft.toml` whole, the shift workload's power and IR
(`signoff/undercroft_shift.toml`, `--only power,ir`) and the project's own
checks, each with its broken inputs: `checks` (clock tree, hold buffers, ADC
capture, floorplan), `check-chains`, `scan-sim`, `check-rmw`, `check-x` and
`check-x-netlist`, `check-floorplan`. `build/signoff/summary.txt` lists each
verdict. The `signoff` command is the sign-off; the own checks cover only
what it does not measure.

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
