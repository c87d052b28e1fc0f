#!/usr/bin/env python3
"""Checks that the board load of every output pad lies inside its Liberty delay tables.

Sign-off holds the output pads' own pins (listed under [[timing.macro_pin]]) to the range of their
delay tables, but judges the bond pads on the same nets against the design-wide slew limit and
refuses to list them. This check stands in for those bond pads: for each output pad master in
the final netlist and each corner's I/O library, the load that the SDC sets on the outputs must
lie within the load index of every timing table of the pad's 'pad' pin. Anything that cannot be
read fails the check.
"""
import argparse
import re
import sys


def parse_load(sdc_path):
    loads = []
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(r"\s*set_load\s+([0-9.]+)\s+\[all_outputs\]", line)
            if match:
                loads.append(float(match.group(1)))
    if len(loads) != 1:
        raise ValueError(f"{sdc_path}: expected one 'set_load VALUE [all_outputs]', found {len(loads)}")
    return loads[0]


def output_pad_masters(netlist_path):
    masters = {}
    with open(netlist_path) as netlist:
        for line in netlist:
            match = re.match(r"\s*(sg13g2_IOPadOut\w+)\s+\S+", line)
            if match:
                masters[match.group(1)] = masters.get(match.group(1), 0) + 1
    if not masters:
        raise ValueError(f"{netlist_path}: no output pad instance found")
    return masters


def block(text, start):
    """The text between the brace that opens at or after start and its closing brace."""
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:position]
    raise ValueError("unbalanced braces")


def load_ranges(lib_path, master):
    """(unit in pF, [(table name, low, high), ...]) for the pad pin's timing tables of master."""
    with open(lib_path) as lib:
        text = lib.read()
    unit = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(\w+)\s*\)", text)
    if not unit:
        raise ValueError(f"{lib_path}: no capacitive_load_unit")
    scale = float(unit.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit.group(2).lower()]
    templates = {}
    for match in re.finditer(r"lu_table_template\s*\(\s*(\w+)\s*\)", text):
        body = block(text, match.end())
        variables = dict(re.findall(r"variable_(\d)\s*:\s*(\w+)\s*;", body))
        templates[match.group(1)] = variables
    cell = re.search(r"cell\s*\(\s*%s\s*\)" % re.escape(master), text)
    if not cell:
        raise ValueError(f"{lib_path}: no cell {master}")
    cell_body = block(text, cell.end())
    pin = re.search(r"pin\s*\(\s*pad\s*\)", cell_body)
    if not pin:
        raise ValueError(f"{lib_path}: {master} has no pin pad")
    pin_body = block(cell_body, pin.end())
    ranges = []
    for table in re.finditer(r"(cell_rise|cell_fall|rise_transition|fall_transition)\s*\(\s*(\w+)\s*\)", pin_body):
        name, template = table.groups()
        variables = templates.get(template)
        if not variables:
            raise ValueError(f"{lib_path}: {master} table {name} uses unknown template {template}")
        axis = [number for number, variable in variables.items() if variable == "total_output_net_capacitance"]
        if len(axis) != 1:
            raise ValueError(f"{lib_path}: template {template} has no load axis")
        body = block(pin_body, table.end())
        index = re.search(r"index_%s\s*\(\s*\"([^\"]+)\"\s*\)" % axis[0], body)
        if not index:
            raise ValueError(f"{lib_path}: {master} table {name} has no index_{axis[0]}")
        values = [float(value) * scale for value in index.group(1).split(",")]
        ranges.append((name, min(values), max(values)))
    if not ranges:
        raise ValueError(f"{lib_path}: {master} pin pad has no delay or transition table")
    return ranges


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="final Verilog netlist")
    parser.add_argument("sdc", help="the constraints file that sets the board load")
    parser.add_argument("libs", nargs="+", help="the I/O Liberty file of each corner")
    args = parser.parse_args()
    failures = 0
    try:
        load = parse_load(args.sdc)
        masters = output_pad_masters(args.netlist)
        for lib in args.libs:
            corner = lib.rsplit("/", 1)[-1]
            for master, count in sorted(masters.items()):
                for name, low, high in load_ranges(lib, master):
                    inside = low <= load <= high
                    failures += not inside
                    verdict, relation = ("PASS", "within") if inside else ("FAIL", "outside")
                    print(f"{verdict} {master} x{count} {name} {corner}: {load:g} pF {relation} {low:g} to {high:g} pF")
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL {error}")
        print("pad load check: FAIL (could not read its inputs)")
        return 1
    print(f"pad load check: {'PASS' if failures == 0 else f'FAIL ({failures} tables)'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
