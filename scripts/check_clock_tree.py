#!/usr/bin/env python3

import argparse
import os
import re
import sys

from openroad_check import Report, run_openroad

# LIMITS
CORE_SKEW = 0.6            # ns, every core_clk sink at slow
CORE_INSERTION = 3.5       # ns, latest core_clk sink at slow
REGISTER_SPREAD = 0.4      # ns, core_clk registers at slow
MACRO_EARLY = 0.2          # ns, SRAM clock pins ahead of the earliest register
ADC_INSERTION = {"slow": 1.0, "fast": 0.85}   # ns, adc_clk pin to the capture registers
ADC_CAPTURE = re.compile(r"^u_core\.u_afe\.capture_q\[(\d+)\]_reg/")
ADC_BITS = 24
MACROS = 14

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "clock_latency.tcl")


def spread(values):
    return min(values), max(values), max(values) - min(values)


def describe(sinks, count=3):
    ordered = sorted(sinks, key=lambda sink: sink["latency"])
    early = ", ".join("%s %.3f" % (sink["pin"], sink["latency"]) for sink in ordered[:count])
    late = ", ".join("%s %.3f" % (sink["pin"], sink["latency"]) for sink in ordered[-count:])
    return early, late


def check_core_clock(report, sinks):
    registers = [sink for sink in sinks if sink["clock"] == "core_clk" and not sink["macro"]]
    macros = [sink for sink in sinks if sink["clock"] == "core_clk" and sink["macro"]]
    macro_instances = {sink["pin"].rsplit("/", 1)[0] for sink in macros}
    if not registers or len(macro_instances) != MACROS:
        report.unmeasured("core_clk sinks", "%d registers and clock pins of %d SRAMs found, %d expected"
                          % (len(registers), len(macro_instances), MACROS))
        return

    register_low, register_high, register_spread = spread([sink["latency"] for sink in registers])
    macro_low, macro_high, _ = spread([sink["latency"] for sink in macros])
    low, high, skew = spread([sink["latency"] for sink in registers + macros])
    report.figure("core_clk registers: %d sinks, insertion %.3f to %.3f ns"
                  % (len(registers), register_low, register_high))
    report.figure("core_clk SRAM clock pins: %d pins on %d macros, insertion %.3f to %.3f ns"
                  % (len(macros), len(macro_instances), macro_low, macro_high))
    early, late = describe(registers)
    report.figure("earliest registers: " + early)
    report.figure("latest registers: " + late)

    report.item("core_clk skew", skew <= CORE_SKEW,
                "%.3f ns over %d sinks (limit %.1f ns)" % (skew, len(registers) + len(macros), CORE_SKEW))
    report.item("core_clk insertion", high <= CORE_INSERTION,
                "%.3f ns latest (limit %.1f ns)" % (high, CORE_INSERTION))
    report.item("register spread", register_spread <= REGISTER_SPREAD,
                "%.3f ns (limit %.1f ns)" % (register_spread, REGISTER_SPREAD))
    ahead = register_low - macro_low
    report.item("SRAM clock early", ahead <= MACRO_EARLY,
                "earliest SRAM pin %.3f ns %s the earliest register (limit %.1f ns ahead)"
                % (abs(ahead), "ahead of" if ahead >= 0 else "after", MACRO_EARLY))


def check_adc_clock(report, sinks, corner):
    name = "adc_clk insertion %s" % corner
    capture = {}
    for sink in sinks:
        match = ADC_CAPTURE.match(sink["pin"])
        if sink["clock"] == "adc_clk" and match:
            capture[int(match.group(1))] = sink["latency"]
    if sorted(capture) != list(range(ADC_BITS)):
        report.unmeasured(name, "adc_clk reaches %d of the %d capture registers" % (len(capture), ADC_BITS))
        return
    low, high, skew = spread(list(capture.values()))
    latest = max(capture, key=capture.get)
    report.item(name, high <= ADC_INSERTION[corner],
                "%.3f to %.3f ns over the capture registers, latest capture_q[%d] (limit %.2f ns)"
                % (low, high, latest, ADC_INSERTION[corner]))


def main():
    parser = argparse.ArgumentParser(
        description="Clock insertion and skew at the clock sinks, one corner per openroad session.")
    parser.add_argument("database")
    parser.add_argument("--spef-slow", default="")
    parser.add_argument("--spef-fast", default="")
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--parasitics", choices=["auto", "placement"], default="auto")
    parser.add_argument("--work", default="build/checks/clock_tree")
    parser.add_argument("--timeout", type=int, default=3600)
    arguments = parser.parse_args()

    report = Report("clock tree check")
    print("database %s, mode constraints %s" % (arguments.database, arguments.sdc))
    for corner, spef in (("slow", arguments.spef_slow), ("fast", arguments.spef_fast)):
        data, reason = run_openroad(SCRIPT, {
            "CHECK_ODB": os.path.abspath(arguments.database), "CHECK_CORNER": corner,
            "CHECK_SDC": arguments.sdc, "CHECK_SPEF": os.path.abspath(spef) if spef else "",
            "CHECK_PARASITICS": arguments.parasitics}, arguments.work, corner, arguments.timeout)
        print("%s corner:" % corner)
        if data is None:
            report.unmeasured("%s session" % corner, reason)
            continue
        report.figure("parasitics " + data["parasitics"])
        report.item("%s parasitics" % corner, data["unannotated_clock_nets"] == 0,
                    "%d clock nets without parasitics%s" % (data["unannotated_clock_nets"],
                    (" (" + ", ".join(data["unannotated_examples"]) + ")") if data["unannotated_examples"] else ""))
        if corner == "slow":
            check_core_clock(report, data["sinks"])
        else:
            fast = [sink["latency"] for sink in data["sinks"] if sink["clock"] == "core_clk"]
            if fast:
                report.figure("core_clk: %d sinks, insertion %.3f to %.3f ns, not judged at fast"
                              % ((len(fast),) + spread(fast)[:2]))
        check_adc_clock(report, data["sinks"], corner)
    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
