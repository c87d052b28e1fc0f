#!/usr/bin/env python3

import argparse
import os
import re
import sys

from openroad_check import Report, run_openroad

ADC_BITS = 24
INPUT_PAD = "sg13g2_IOPadIn"
CAPTURE = "u_core.u_afe.capture_q\\[%d\\]_reg"
MUX_OUTPUT = "u_core.u_clkrst.u_adc_clock_mux.u_cell/X"

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "adc_capture.tcl")


def bit_problems(bit, index):
    if not bit["pad"]:
        return ["no pad on the port"]
    problems = []
    if bit["master"] != INPUT_PAD:
        problems.append("pad %s is %s" % (bit["pad"], bit["master"]))
    loads = bit["loads"]
    if len(loads) != 1:
        problems.append("pad output %s has %d loads: %s" % (bit["net"], len(loads), ", ".join(
            "%s/%s (%s)" % (load["inst"], load["pin"], load["master"]) for load in loads) or "none"))
        return problems
    load = loads[0]
    if not load["sequential"] or load["pin"] != "D":
        problems.append("pad output drives %s/%s (%s), not a register's D pin"
                        % (load["inst"], load["pin"], load["master"]))
        return problems
    if load["inst"] != CAPTURE % index:
        problems.append("pad output drives %s, not capture_q[%d]" % (load["inst"], index))
    clock = load.get("clock")
    if not clock or clock["driver"] != MUX_OUTPUT:
        problems.append("register clock comes from %s" % (clock["driver"] if clock else "nothing"))
    else:
        inverters = sum(1 for cell in clock["passed"] if "_inv_" in cell)
        if inverters % 2:
            problems.append("register clock passes %d inverters" % inverters)
    return problems


def main():
    parser = argparse.ArgumentParser(description="Structure from the ADC data pads to the capture registers.")
    parser.add_argument("database")
    parser.add_argument("--work", default="build/checks/adc_capture")
    parser.add_argument("--timeout", type=int, default=900)
    arguments = parser.parse_args()

    report = Report("ADC capture check")
    print("database %s" % arguments.database)
    data, reason = run_openroad(SCRIPT, {"CHECK_ODB": os.path.abspath(arguments.database)},
                                arguments.work, "adc_capture", arguments.timeout)
    if data is None:
        report.unmeasured("ADC capture", reason)
        return report.verdict()

    # CLOCK MUX
    mux = data["mux"]
    pads = data["pads"]
    if not mux["found"]:
        report.item("adc_clk mux", False, "%s is missing" % mux["name"])
    else:
        a0, select = mux["A0"], mux["S"]
        ok = (pads["adc_clk"] and a0["driver"] == pads["adc_clk"] and not a0["passed"]
              and pads["test_mode"] and select["driver"] == pads["test_mode"])
        report.item("adc_clk mux", ok,
                    "%s (%s): A0 from %s%s, S from %s through %d buffers; test_mode low selects A0"
                    % (mux["name"], mux["master"], a0["driver"] or "nothing",
                       " through " + ", ".join(a0["passed"]) if a0["passed"] else " directly",
                       select["driver"] or "nothing", len(select["passed"])))

    # PAD TO REGISTER
    bits = {}
    for bit in data["bits"]:
        match = re.match(r"^adc_data\[(\d+)\]$", bit["port"])
        if match:
            bits[int(match.group(1))] = bit
    if sorted(bits) != list(range(ADC_BITS)):
        report.unmeasured("adc_data ports", "found bits %s" % sorted(bits))
        return report.verdict()
    levels = set()
    faulty = 0
    for index in range(ADC_BITS):
        problems = bit_problems(bits[index], index)
        if problems:
            faulty += 1
            print("     adc_data[%d]: %s" % (index, "; ".join(problems)))
        else:
            levels.add(len(bits[index]["loads"][0]["clock"]["passed"]))
    if faulty:
        report.item("pad to register", False, "%d of the %d ADC inputs break the capture structure, listed above"
                    % (faulty, ADC_BITS))
    else:
        report.item("pad to register", True,
                    "each of the %d pad outputs drives only the D pin of its capture register, "
                    "clocked from the adc_clk mux through %s buffers"
                    % (ADC_BITS, " or ".join(str(level) for level in sorted(levels))))
    return report.verdict()


if __name__ == "__main__":
    sys.exit(main())
