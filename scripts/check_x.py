#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

import simulation
from simulation import ROOT, SetupError

OUTPUTS = ["laser_trig", "laser_step", "status", "host_tx_valid", "host_tx_clk", "host_tx_data", "scan_out"]
READ_RESPONSE_BYTES = 9
RESPONSE_HEADER = 0xA5
COMPILE_TIMEOUT = 600
RUN_TIMEOUT = 1800

def icarus_sources(run_dir, files):
    return [Path(path) for path in files]


def judge(text):
    figures = {}
    for line in text.splitlines():
        if line.startswith("XCHECK ") and not line.startswith("XCHECK unknown cycle"):
            words = line.split()[1:]
            for name, value in zip(words[0::2], words[1::2]):
                figures[name] = value
    if "XCHECK done" not in text:
        raise SetupError("the testbench printed no summary (the run stopped early or crashed)")
    needed = ["cycles", "samples", "unknown_samples", "unknown_outputs", "at_power_up", "at_reset_end", "tx_bytes",
              "first_byte", "triggers"]
    absent = [name for name in needed if name not in figures]
    if absent:
        raise SetupError("summary lacks " + ", ".join(absent))

    def names(mask):
        # Bit 0 of the mask is the first output in the list.
        return [OUTPUTS[index] for index in range(len(OUTPUTS)) if mask[len(OUTPUTS) - 1 - index] != "0"]

    misses = []
    unknown = names(figures["unknown_outputs"])
    if int(figures["unknown_samples"]) > 0:
        misses.append(f"{figures['unknown_samples']} samples with an unknown output from cycle "
                      f"{figures['first_unknown_cycle']} ({', '.join(unknown)})")
    if int(figures["samples"]) == 0:
        misses.append("no output was sampled")
    if int(figures["tx_bytes"]) < READ_RESPONSE_BYTES or int(figures["first_byte"]) != RESPONSE_HEADER:
        misses.append(f"the register read got no response ({figures['tx_bytes']} bytes sent)")
    if int(figures["triggers"]) == 0:
        misses.append("no laser trigger after run was set")
    return figures, names(figures["at_power_up"]), names(figures["at_reset_end"]), misses


def main():
    parser = argparse.ArgumentParser(description="four-state check of the control outputs after reset")
    parser.add_argument("--out", default="build/sim_checks/x")
    parser.add_argument("--netlist", help="gate-level netlist of the chip in place of the RTL")
    parser.add_argument("--patch", help="RTL patch applied to a copy before the build")
    parser.add_argument("--name", default="check-x")
    arguments = parser.parse_args()

    run_dir = (ROOT / arguments.out).resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    try:
        simulation.require(simulation.SRAM_MODELS + simulation.CELL_MODELS)
        if arguments.netlist:
            netlist = (ROOT / arguments.netlist).resolve()
            simulation.require([netlist, simulation.IO_MODEL])
            design_files = [netlist, simulation.IO_MODEL]
            subject = f"netlist {arguments.netlist}"
        else:
            rtl = simulation.source_copy(run_dir, arguments.patch)
            design_files = [simulation.directional_pads(run_dir)] + icarus_sources(run_dir, rtl)
            subject = "RTL" + (f" with {Path(arguments.patch).name}" if arguments.patch else "")

        executable = run_dir / "x_check.vvp"
        command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", "x_check_tb", "-o", executable,
                   *simulation.SRAM_MODELS, *simulation.CELL_MODELS, *design_files,
                   ROOT / "scripts" / "x_check_tb.sv"]
        status, compile_seconds = simulation.run(command, run_dir / "compile.log", COMPILE_TIMEOUT)
        if status != 0:
            raise SetupError(f"Icarus compile failed, see {run_dir / 'compile.log'}")
        log = run_dir / "run.log"
        status, run_seconds = simulation.run(["vvp", "-n", executable], log, RUN_TIMEOUT)
        text = log.read_text()
        figures, unknown_at_power_up, unknown_in_reset, misses = judge(text)
    except SetupError as error:
        print(f"{arguments.name}: ERROR {error}")
        return 2

    for line in text.splitlines():
        if line.startswith("XCHECK unknown cycle"):
            print(line)
    print(f"{subject}: {figures['cycles']} cycles after the release, {figures['samples']} samples, "
          f"{figures['tx_bytes']} host bytes, {figures['triggers']} laser triggers")
    print("unknown at power-up: " + (", ".join(unknown_at_power_up) or "none")
          + "; at the end of reset: " + (", ".join(unknown_in_reset) or "none"))
    print(f"compile {compile_seconds:.0f} s, run {run_seconds:.0f} s, log {log}")
    if misses:
        print(f"{arguments.name}: FAIL {subject}: " + "; ".join(misses))
        return 1
    if status != 0:
        print(f"{arguments.name}: ERROR the simulation exited with status {status}")
        return 2
    print(f"{arguments.name}: PASS {subject}, every control output known in every cycle after the release")
    return 0


if __name__ == "__main__":
    sys.exit(main())
