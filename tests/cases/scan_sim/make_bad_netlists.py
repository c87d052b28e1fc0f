#!/usr/bin/env python3

import argparse
import os
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "scan_sim"))
import netlist as nl
import scan_sim

CONTROLLER = "u_core.u_clkrst.u_test_clock."


def middle_flop(netlist, index):
    chain = nl.trace_chain(netlist, index)
    if chain.error or not chain.flops:
        sys.exit(f"chain {index} of the good netlist does not trace: {chain.error or 'empty'}")
    return chain.flops[len(chain.flops) // 2].name


def main():
    parser = argparse.ArgumentParser(description="Broken copies of a netlist that the scan simulation must reject.")
    parser.add_argument("design", help="database (.odb) or netlist (.v)")
    parser.add_argument("out", help="folder for the broken netlists")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    design = args.design
    if design.endswith(".odb"):
        design = scan_sim.write_netlist(design, args.out)
    text = open(design).read()
    masters = set()
    for line in text.splitlines():
        words = line.split()
        if words and words[0].startswith("RM_IHPSG13_"):
            masters.add(words[0])
    netlist = nl.parse(design, scan_sim.pin_directions(scan_sim.model_files(masters)))

    # LINK CUT
    # The middle register of chain 5 takes its scan data from a tie cell.
    flop = middle_flop(netlist, 5)
    broken = nl.edit(text, {flop: {"SCD": "bad_link_low"}}, ["bad_link_low"],
                     [" sg13g2_tielo bad_link_tie (.L_LO(bad_link_low));"])
    with open(os.path.join(args.out, "link_cut.v"), "w") as stream:
        stream.write(broken)
    print(f"link_cut: SCD of {flop} tied low")

    # SCAN ENABLE CUT
    # The middle register of chain 2 never sees the scan enable, so it captures in every shift.
    flop = middle_flop(netlist, 2)
    broken = nl.edit(text, {flop: {"SCE": "bad_enable_low"}}, ["bad_enable_low"],
                     [" sg13g2_tielo bad_enable_tie (.L_LO(bad_enable_low));"])
    with open(os.path.join(args.out, "scan_enable_cut.v"), "w") as stream:
        stream.write(broken)
    print(f"scan_enable_cut: SCE of {flop} tied low")

    # SECOND CAPTURE PULSE SUPPRESSED
    # Group 2's gate enable is masked with count[0] of the controller, which is 0 at group 2's
    # shift pulses and at the first capture pulse and 1 at the second.
    gate = "u_core.u_clkrst.u_group_gate_2.u_cell"
    count = netlist.net(CONTROLLER + "count[0]_reg", "Q")
    enable = netlist.net(gate, "GATE")
    if count is None or enable is None:
        sys.exit("the controller's count[0] register or group 2's gate enable is missing")
    cell = (f" sg13g2_nor2b_1 bad_capture_mask (.A({nl.escape(count)}), .B_N({nl.escape(enable)}), "
            ".Y(bad_capture_enable));")
    broken = nl.edit(text, {gate: {"GATE": "bad_capture_enable"}}, ["bad_capture_enable"], [cell])
    with open(os.path.join(args.out, "capture_pulse.v"), "w") as stream:
        stream.write(broken)
    print("capture_pulse: group 2's second capture pulse suppressed")


if __name__ == "__main__":
    main()
