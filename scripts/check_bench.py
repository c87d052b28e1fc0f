#!/usr/bin/env python3

import argparse
import concurrent.futures
import sys
from pathlib import Path

import simulation
from simulation import ROOT, SetupError

BUILD_TIMEOUT = 1800
RUN_TIMEOUT = 900


# The chip's top with its core instance given LANES correlator lanes, as a copy in run_dir.
def with_lanes(run_dir, sources, lanes):
    top = next((source for source in sources if source.name == "undercroft.sv"), None)
    if top is None:
        raise SetupError("no undercroft.sv among the RTL files")
    text = top.read_text()
    instance = "    undercroft_core u_core ("
    if text.count(instance) != 1:
        raise SetupError(f"{top} does not hold the line '{instance.strip()}' once")
    target = run_dir / "lanes" / "undercroft.sv"
    target.parent.mkdir(parents=True, exist_ok=True)
    target.write_text(text.replace(instance, f"    undercroft_core #(.LANES({lanes})) u_core ("))
    return [target if source == top else source for source in sources]


# Compiled at -O0 (simulation.verilator_build): the longest run (clip) still ends within a few
# minutes.
def build(run_dir, lanes, patch, jobs):
    bench = simulation.design()["bench"]
    sources = simulation.source_copy(run_dir, patch)
    bench_files = [ROOT / name for name in bench["files"]]
    simulation.require(simulation.SRAM_MODELS + simulation.CELL_MODELS + bench_files)
    if lanes is not None:
        sources = with_lanes(run_dir, sources, lanes)
    design_files = [simulation.directional_pads(run_dir), *sources]
    return simulation.verilator_build(run_dir, bench["top"], "bench", [*design_files, *bench_files],
                                      jobs, bench.get("timescale", "1ns/1ps"), BUILD_TIMEOUT)


def run_one(executable, run_dir, test, period_ns):
    log = run_dir / f"{test}.log"
    status, seconds = simulation.run([executable, f"+test={test}", f"+period_ns={period_ns}"], log, RUN_TIMEOUT)
    lines = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("- ")]
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    passed = status == 0 and not failures and bool(lines) and lines[-1].strip() == "BENCH PASS"
    if not passed and not failures:
        failures = [f"no BENCH PASS (exit status {status}, last line '{lines[-1] if lines else ''}')"]
    return test, passed, failures, seconds


def main():
    parser = argparse.ArgumentParser(description="chip bench runs on a variant of the design")
    parser.add_argument("--lanes", type=int, help="correlator lanes of the core in place of its default")
    parser.add_argument("--patch", help="RTL patch applied to a copy before the build")
    parser.add_argument("--runs", required=True, help="bench runs, comma separated")
    parser.add_argument("--name", default="check-bench")
    parser.add_argument("--out", required=True)
    parser.add_argument("-j", type=int, default=4)
    arguments = parser.parse_args()

    run_dir = (ROOT / arguments.out).resolve()
    run_dir.mkdir(parents=True, exist_ok=True)
    subject = (f"the chip at {arguments.lanes} lanes" if arguments.lanes else "the chip") + \
        (f" with {Path(arguments.patch).name}" if arguments.patch else "")
    period_ns = simulation.design()["clocks"][0]["period_ns"]
    tests = arguments.runs.split(",")
    try:
        executable, build_seconds = build(run_dir, arguments.lanes, arguments.patch, arguments.j)
        with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.j) as pool:
            results = list(pool.map(lambda test: run_one(executable, run_dir, test, period_ns), tests))
    except SetupError as error:
        print(f"{arguments.name}: ERROR {error}")
        return 2

    print(f"{subject}: built in {build_seconds:.0f} s")
    for test, passed, failures, seconds in results:
        print(f"  {test}: {'BENCH PASS' if passed else failures[0]} ({seconds:.0f} s)")
    failed = [test for test, passed, _, _ in results if not passed]
    if failed:
        first = next(failures[0] for test, passed, failures, _ in results if not passed)
        print(f"{arguments.name}: FAIL {subject}: {', '.join(failed)}: {first}")
        return 1
    print(f"{arguments.name}: PASS {subject}, runs {', '.join(tests)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
