#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db

FILL_LAYERS = {
    "Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30,
    "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134,
}
FILL_DATATYPE = 22
TOPMETAL2 = (134, 0)
WIDE_LINE = 5.0                       # um, TM2.bR: a line wider than this
WIDE_SPACE = 5.0                      # um, needs this space beside it
WIDE_RUN = 50.0                       # um, over a parallel run longer than this
EDGE_SEAL = (39, 0)
SEALRING_CELL = "sealring"
RING_MARGIN = 50.0                    # um, from the die edge to the outer edge of the ring
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NOT_A_VIA = {"(", ")", "NEW", "+", ";", "-", "MASK", "RECT", "VIRTUAL", "DO", "*"} | ORIENTATIONS


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        return None
    return match.group(1)


def def_components(text):
    masters = collections.Counter()
    for statement in section(text, "COMPONENTS").split(";"):
        tokens = statement.split()
        if len(tokens) >= 3 and tokens[0] == "-":
            masters[tokens[2]] += 1
    return masters


# A via stands right after a point, possibly as an array: ( x y ) NAME [DO n BY m STEP dx dy].
def def_vias(text):
    vias = collections.Counter()
    for name in ("SPECIALNETS", "NETS"):
        body = section(text, name)
        if body is None:
            continue
        tokens = body.split()
        for index in range(1, len(tokens)):
            if tokens[index - 1] != ")" or tokens[index] in NOT_A_VIA:
                continue
            if not re.match(r"[A-Za-z_]", tokens[index]):
                continue
            count = 1
            if index + 4 < len(tokens) and tokens[index + 1] == "DO" and tokens[index + 3] == "BY":
                count = int(tokens[index + 2]) * int(tokens[index + 4])
            vias[tokens[index]] += count
    return vias


def main():
    parser = argparse.ArgumentParser(description="Sanity check of a streamed and filled chip GDS.")
    parser.add_argument("gds")
    parser.add_argument("def_file")
    parser.add_argument("--top", default="undercroft")
    args = parser.parse_args()

    failures = []

    def report(check, problems, passed):
        if problems:
            failures.append(check)
            for problem in problems[:20]:
                print(f"FAIL {check}: {problem}")
            if len(problems) > 20:
                print(f"FAIL {check}: {len(problems) - 20} more")
        else:
            print(f"ok   {check}: {passed}")

    text = open(args.def_file).read()
    layout = db.Layout()
    layout.read(args.gds)

    # TOP CELL
    tops = [cell.name for cell in layout.top_cells()]
    report("top", [] if tops == [args.top] else [f"top cells are {' '.join(tops)}, not {args.top}"],
           f"one top cell, {args.top}")
    top = layout.cell(args.top)
    if top is None:
        return 1

    placed = collections.Counter()
    for instance in top.each_inst():
        placed[instance.cell.name] += instance.size()

    # CELLS
    # Every master of the DEF must have a layout with shapes, placed as often as the DEF says.
    masters = def_components(text)
    problems = []
    for master, count in sorted(masters.items()):
        cell = layout.cell(master)
        if cell is None:
            problems.append(f"{master} has no cell")
        elif cell.bbox().empty():
            problems.append(f"{master} has no layout")
        elif placed[master] != count:
            problems.append(f"{master} placed {placed[master]} times, {count} in the DEF")
    report("cells", problems, f"{len(masters)} masters, {sum(masters.values())} instances, each with a layout")

    # VIAS
    vias = def_vias(text)
    problems = []
    if not vias:
        problems.append("the DEF routes no via")
    for via, count in sorted(vias.items()):
        cell = layout.cell(f"VIA_{via}")
        if cell is None or cell.bbox().empty():
            problems.append(f"{via} has no layout ({count} in the DEF)")
        elif placed[f"VIA_{via}"] != count:
            problems.append(f"{via} placed {placed[f'VIA_{via}']} times, {count} in the DEF")
    report("vias", problems, f"{len(vias)} via types, {sum(vias.values())} vias")

    # SEAL RING
    # One ring on EdgeSeal around the die, with every instance inside it.
    die = top.bbox()
    problems = []
    index = layout.find_layer(*EDGE_SEAL)
    ring = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    if placed[SEALRING_CELL] != 1:
        problems.append(f"{placed[SEALRING_CELL]} seal ring instances")
    polygons = list(ring.each())
    if len(polygons) != 1 or polygons[0].holes() != 1:
        problems.append(f"EdgeSeal is not one closed ring ({len(polygons)} polygons)")
    else:
        hole = db.Polygon(list(polygons[0].each_point_hole(0))).bbox()
        inside = db.Box()
        for instance in top.each_inst():
            if instance.cell.name != SEALRING_CELL and not instance.cell.name.startswith("FILL_"):
                inside += instance.bbox()
        if not hole.contains(inside.p1) or not hole.contains(inside.p2):
            problems.append(f"instances reach {inside} outside the ring's inner edge {hole}")
        edge = ring.bbox()
        margin = int(round(RING_MARGIN / layout.dbu))
        if not die.contains(edge.p1) or not die.contains(edge.p2) or edge.left > die.left + margin \
                or edge.bottom > die.bottom + margin or edge.right < die.right - margin \
                or edge.top < die.top - margin:
            problems.append(f"ring {edge} is not within {RING_MARGIN} um of the die edge {die}")
    report("seal ring", problems, f"closed EdgeSeal ring at the edge of the {die.width() * layout.dbu:.2f} x "
           f"{die.height() * layout.dbu:.2f} um die")

    # FILL
    problems = []
    for name, layer in FILL_LAYERS.items():
        index = layout.find_layer(layer, FILL_DATATYPE)
        if index is None or top.begin_shapes_rec(index).at_end():
            problems.append(f"no {name} fill")
    report("fill", problems, f"fill on {' '.join(FILL_LAYERS)}")

    # TOPMETAL2 BESIDE WIDE LINES
    # The kit's recommended rule TM2.bR. Its deck checks the wide lines against the rest of the
    # layer and so passes two wide lines side by side, such as the core ring's two rails; here
    # every space under the limit with a long enough run counts where either side is a wide line.
    index = layout.find_layer(*TOPMETAL2)
    metal = db.Region(top.begin_shapes_rec(index)).merged() if index is not None else db.Region()
    half_width = int(round(WIDE_LINE / 2 / layout.dbu))
    wide = metal.sized(-half_width).sized(half_width) & metal
    spaces = metal.space_check(int(round(WIDE_SPACE / layout.dbu)), min_projection=int(round(WIDE_RUN / layout.dbu)) + 1)
    problems = []
    if metal.is_empty():
        problems.append("no TopMetal2 shapes")
    for pair in spaces.each():
        beside_wide = [not (wide & db.Region(edge.bbox().enlarged(1, 1))).is_empty() for edge in (pair.first, pair.second)]
        if not any(beside_wide):
            continue
        box = pair.bbox()
        problems.append(f"space {pair.distance() * layout.dbu:.2f} um beside a line wider than {WIDE_LINE} um "
                        f"at ({box.center().x * layout.dbu:.2f}, {box.center().y * layout.dbu:.2f})")
    report("wide line space", problems, f"TopMetal2 lines wider than {WIDE_LINE} um have {WIDE_SPACE} um of space "
           f"over runs of more than {WIDE_RUN} um")

    if failures:
        print(f"check_gds: FAILED ({' '.join(failures)})")
        return 1
    print("check_gds: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
