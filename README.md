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

![Placed chip, run P3](runs/undercroft_placed.png)

The design is **not signed off**. The RTL, testbench, constraints and flow
reach a globally routed database (run C1), whose core_clk skew still misses
its target. Detailed routing, GDS and the full sign-off run are the next
stage.

## Targets

Measured at commit 1572106 (run P3) and b39562a (run C1). Bench figures
come from the sign-off bench run of the `workload` test, flow figures from
the runs named in the last column (`runs/runs.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Correlator search time | at most 32 cycles per bin | 32 | bench `workload`, `bench_correlator_cycles_per_bin` |
| Sweep end to last estimate in the filter | at most 36,864 cycles | 36,864 | bench `workload`, `bench_estimate_latency_cycles` |
| Synthesized cells | about 31,000 (at most 1.5 x 62,000) | 32,552 | run P3 synthesis |
| Core utilization | 52% | 51.95% sized, 53.4% placed | run P3 |
| Setup, slow corner, every mode | slack of at least 0 | -0.15 ns in func, capture and bist, +2.30 ns in shift, after placement with ideal clocks | run P3 (open) |
| Setup and hold after the clock tree | slack of at least 0 | setup +0.06 ns slow, hold +0.03 ns slow and fast, func | run C1 tree stage |
| Setup and hold at global route | slack of at least 0 | setup -1.07 ns slow, hold -0.61 ns slow and -0.89 ns fast, func, no repair at this stage | run C1 (open) |
| core_clk skew and insertion delay, slow | 0.6 ns, 3.5 ns | registers 2.84 ns skew, insertion 1.20 to 4.04 ns; SRAM clock pins 2.12 to 2.77 ns | run C1 (open) |
| adc_clk insertion to the capture registers | 1.0 ns slow, 0.85 ns fast | 0.90 to 0.99 ns slow, 0.37 to 0.46 ns fast | run C1 |
| Hold buffers | under 10% of cell area | 603 buffers, 1.7% | run C1 |
| Static IR drop, functional peak and shift | 1.6% at the workload's power | not measured | |
| Scan chains | 8, balanced within 5% | not stitched; groups hold 724, 552, 2,417 and 1,481 flops | run P3 scan replacement (open) |
| State read-modify-write | within 10 cycles | 7 cycles, asserted in every bench run | `rtl/fusion.sv` |
| ADC capture | adc_clk flops, no logic after the pad | 24 plain flops fixed at their pads | run P3 |
| Global route overflow | none | none | run C1 |
| DRC and LVS | no violation | not run | |

Open items are listed in `signoff/pending`.

## Using it

Tools the project needs: the machine's `signoff` command (the sign-off),
Yosys with `read_slang`, OpenROAD, Verilator, Icarus Verilog, KLayout, GNU
make and Python 3 with pytest. The IHP SG13G2 kit is read from `$PDK_ROOT`
and the platform files of OpenROAD-flow-scripts from `$FLOW_HOME`. `.ci/run`
installs pytest if it is missing.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's unit tests, `signoff run signoff/undercroft.toml --only
lock,design,bench,mutants`, the flow through detailed placement with its CI
checks (unconstrained endpoints, constraints that match nothing, illegal
macros, unconnected supplies), `signoff run --early` on the placed database,
and the floorplan check together with its two deliberately broken inputs.

Other targets: `make synth`, `floorplan`, `place`, `check-floorplan`. Every
stage writes its database under `build/undercroft/` and runs again only when
the content of one of its inputs changes.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `undercroft.sv` is the pad ring, `undercroft_core.sv` the core |
| `tb/` | the self-checking top-level testbench (ten runs) |
| `model/` | the bit-accurate Python reference model and its tests |
| `tests/cases/` | generated bench vectors with their generator, and the floorplan check's bad cases |
| `constraints/` | SDC for the modes func, shift, capture and bist, and the flow SDC |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and their make rules |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan (the specification), the interface note, the design review, constraints and flow notes |
| `runs/` | the run table, run records and the layout picture |
