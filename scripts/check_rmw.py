#!/usr/bin/env python3

import argparse
import re
import sys

import simulation
from simulation import ROOT, SetupError

LIMIT = 10
BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 600


# Compiled at -O0 (simulation.verilator_build): the run takes about a minute.
def build(run_dir, patch, jobs):
    bench = simulation.design()["bench"]
    sources = simulation.source_copy(run_dir, patch)
    bench_files = [ROOT / name for name in bench["files"]]
    simulation.require(simulation.SRAM_MODELS + simulation.CELL_MODELS + bench_files)
    pads = simulation.directional_pads(run_dir)
    return simulation.verilator_build(run_dir, "rmw_monitor", "rmw_bench",
                                      [pads, *sources, *bench_files, ROOT / "scripts" / "rmw_monitor.sv"],
                                      jobs, bench.get("timescale", "1ns/1ps"), BUILD_TIMEOUT)


def judge(log_text):
    """Returns the figures and the list of misses read from the monitor's summary."""
    figures = {}
    for line in log_text.splitlines():
        if line.startswith("RMW ") and not line.startswith("RMW MISS") and not line.startswith("RMW histogram"):
            words = line.split()[1:]
            for name, value in zip(words[0::2], words[1::2]):
                figures[name] = float(value)
    if "RMW done" not in log_text:
        raise SetupError("the monitor printed no summary (the run stopped early or crashed)")
    needed = ["reads", "matched", "min", "max", "late", "reread", "open_late", "odd_spacing", "period_ns"]
    absent = [name for name in needed if name not in figures]
    if absent:
        raise SetupError("summary lacks " + ", ".join(absent))

    misses = []
    if figures["matched"] == 0:
        misses.append("no state read was written back")
    if figures["max"] > LIMIT or figures["late"] > 0:
        misses.append(f"latency above {LIMIT} cycles in {int(figures['late'])} updates, "
                      f"maximum {int(figures['max'])}")
    if figures["reread"] > 0 or figures["open_late"] > 0:
        misses.append(f"{int(figures['reread'] + figures['open_late'])} reads never written back")
    if figures["odd_spacing"] > 0:
        misses.append(f"{int(figures['odd_spacing'])} accesses off the core_clk grid")
    if figures.get("shift_writes", 0) == 0:
        misses.append("no correlator shift write was seen, so the run did not reach the estimates")
    if not re.search(r"^BENCH PASS$", log_text, flags=re.M):
        misses.append("the bench did not pass, so the workload may be incomplete")
    return figures, misses


def main():
    parser = argparse.ArgumentParser(description="state read-modify-write latency over a testbench run")
    parser.add_argument("--out", default="build/sim_checks/rmw")
    parser.add_argument("--patch", help="RTL patch applied to a copy before the build")
    parser.add_argument("--test", default="workload")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--name", default="check-rmw")
    arguments = parser.parse_args()

    run_dir = (ROOT / arguments.out).resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    try:
        executable, build_seconds = build(run_dir, arguments.patch, arguments.jobs)
        period = simulation.design()["clocks"][0]["period_ns"]
        log = run_dir / f"run.{arguments.test}.log"
        status, run_seconds = simulation.run([executable, f"+test={arguments.test}", f"+period_ns={period}"],
                                             log, RUN_TIMEOUT)
        text = log.read_text()
        figures, misses = judge(text)
    except SetupError as error:
        print(f"{arguments.name}: ERROR {error}")
        return 2

    for line in text.splitlines():
        if line.startswith("RMW MISS") or line.startswith("RMW histogram") or line.startswith("BENCH"):
            print(line)
    print(f"reads {int(figures['reads'])}, written back {int(figures['matched'])}, "
          f"shift writes {int(figures.get('shift_writes', 0))} "
          f"({int(figures.get('shift_writes_between', 0))} inside a read-modify-write)")
    print(f"build {build_seconds:.0f} s, run {run_seconds:.0f} s, log {log}")
    summary = (f"count {int(figures['matched'])} min {int(figures['min'])} max {int(figures['max'])} "
               f"cycles (limit {LIMIT}), test {arguments.test}")
    if misses:
        print(f"{arguments.name}: FAIL {summary}: " + "; ".join(misses))
        return 1
    if status != 0:
        print(f"{arguments.name}: ERROR the simulation exited with status {status}")
        return 2
    print(f"{arguments.name}: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
