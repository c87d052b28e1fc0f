import os
import re
import sys
import time

import pya

# Run as: klayout -zz -r flow/fill_gds.py -rd stream_file=... -rd gds_file=... -rd top=...
#         -rd cell_report=... -rd report=... -rd picture=...

start = time.time()

MACRO = re.compile(r"RM_IHPSG13_")
# Pad fillers and corners are left out: they carry no Metal2, and metal fill may go between
# their buses as anywhere else.
PAD = re.compile(r"sg13g2_IOPad|bondpad_")
SEALRING_CELL = "sealring"
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

# FILL PATTERNS
# Each pattern is one cell, stepped from the die origin over the free area. A pattern lies at
# least its own spacing from the shapes of its layers and never over a blocked instance.
# Activ squares are crossed by a GatPoly bar, as in the kit's own fill, and stay 1.2 um off every
# cell, so no device layer is drawn over a cell. Metal1 fill is centred between the rails of a
# row (rows start on whole rows of 3.78 um from the die origin), so it also lands in filler cells.
# Metal2 to Metal5 fill runs along each layer's routing direction (Metal2 and Metal4 upright),
# because routed wires leave long gaps that way and few across.
FILLS = [
    {"name": "activ", "shapes": {(1, 22): [(0.7, 0.5, 4.9, 4.5)], (5, 22): [(0.45, 1.8, 5.15, 3.2)]},
     "box": (0.0, 0.0, 5.6, 5.0), "step": (5.6, 5.0), "offset": (0.0, 0.0),
     "keep_off": [(1, 23), (5, 23)], "space": 1.2, "blocked": "all"},
    {"name": "metal1", "shapes": {(8, 22): [(0.0, 0.0, 5.0, 2.0)]},
     "box": (0.0, 0.0, 5.0, 2.0), "step": (6.2, 3.78), "offset": (0.0, 0.89),
     "keep_off": [(8, 0), (8, 2), (8, 23)], "space": 0.6, "blocked": "macros and pads"},
    {"name": "metal2", "shapes": {(10, 22): [(0.0, 0.0, 2.0, 5.0)]},
     "box": (0.0, 0.0, 2.0, 5.0), "step": (2.8, 6.0), "offset": (0.0, 0.0),
     "keep_off": [(10, 0), (10, 2), (10, 23)], "space": 1.0, "blocked": "macros and pads"},
    # Routed Metal2 leaves gaps too narrow for the bars, so 1 um squares, 0.5 um off every shape
    # (the kit's own fill keeps 0.42 um), follow in a second pass.
    {"name": "metal2_small", "shapes": {(10, 22): [(0.0, 0.0, 1.0, 1.0)]},
     "box": (0.0, 0.0, 1.0, 1.0), "step": (1.6, 1.6), "offset": (0.0, 0.0),
     "keep_off": [(10, 0), (10, 2), (10, 22), (10, 23)], "space": 0.5, "blocked": "macros and pads"},
    {"name": "metal3", "shapes": {(30, 22): [(0.0, 0.0, 5.0, 2.0)]},
     "box": (0.0, 0.0, 5.0, 2.0), "step": (6.2, 3.2), "offset": (0.0, 0.0),
     "keep_off": [(30, 0), (30, 2), (30, 23)], "space": 1.0, "blocked": "macros and pads"},
    {"name": "metal4", "shapes": {(50, 22): [(0.0, 0.0, 2.0, 5.0)]},
     "box": (0.0, 0.0, 2.0, 5.0), "step": (3.2, 6.2), "offset": (0.0, 0.0),
     "keep_off": [(50, 0), (50, 2), (50, 23)], "space": 1.0, "blocked": "macros and pads"},
    {"name": "metal5", "shapes": {(67, 22): [(0.0, 0.0, 5.0, 2.0)]},
     "box": (0.0, 0.0, 5.0, 2.0), "step": (6.2, 3.2), "offset": (0.0, 0.0),
     "keep_off": [(67, 0), (67, 2), (67, 23)], "space": 1.0, "blocked": "pads"},
    {"name": "topmetal1", "shapes": {(126, 22): [(0.0, 0.0, 8.0, 8.0)]},
     "box": (0.0, 0.0, 8.0, 8.0), "step": (11.0, 11.0), "offset": (0.0, 0.0),
     "keep_off": [(126, 0), (126, 2), (126, 23)], "space": 3.5, "blocked": "pads"},
    {"name": "topmetal2", "shapes": {(134, 22): [(0.0, 0.0, 8.0, 8.0)]},
     "box": (0.0, 0.0, 8.0, 8.0), "step": (11.0, 11.0), "offset": (0.0, 0.0),
     "keep_off": [(134, 0), (134, 2), (134, 23)], "space": 3.5, "blocked": "pads"},
]

# Fill stays this far inside the seal ring's inner edge.
SEALRING_MARGIN = 5.0

# DENSITY RULES
# Global minimum and maximum over the die, as the kit's density deck counts them.
DENSITY = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], 35.0, 55.0),
    ("GatPoly", [(5, 0), (5, 22)], [], 15.0, None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], 35.0, 60.0),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], 35.0, 60.0),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], 35.0, 60.0),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], 35.0, 60.0),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], 35.0, 60.0),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], 25.0, 70.0),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], 25.0, 70.0),
]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def um(value):
    return int(round(value / layout.dbu))


def dbox(coordinates):
    return pya.Box(*[um(value) for value in coordinates])


def layer_region(cell, layer, skipped):
    index = layout.find_layer(*layer)
    if index is None:
        return pya.Region()
    shapes = cell.begin_shapes_rec(index)
    if skipped:
        shapes.unselect_cells(skipped)
    return pya.Region(shapes)


# READ
layout = pya.Layout()
layout.read(stream_file)
chip = layout.cell(top)
if chip is None or len(layout.top_cells()) != 1:
    fail(f"{stream_file} must hold exactly one top cell, {top}")
die = layout.cell(top).bbox()

# INSTANCE CLASSES
macro_boxes = pya.Region()
pad_boxes = pya.Region()
cell_boxes = pya.Region()
macro_cells = set()
pad_cells = set()
sealring = None
for instance in chip.each_inst():
    name = instance.cell.name
    if name == SEALRING_CELL:
        sealring = instance.cell
        continue
    if name.startswith("VIA_"):
        continue
    cell_boxes.insert(instance.bbox())
    if MACRO.match(name):
        macro_boxes.insert(instance.bbox())
        macro_cells.add(instance.cell_index)
    elif PAD.match(name):
        pad_boxes.insert(instance.bbox())
        pad_cells.add(instance.cell_index)
if sealring is None:
    fail("no seal ring in the streamed layout")
cell_boxes.merge()
macro_boxes.merge()
pad_boxes.merge()

# FILL AREA
# The inside of the seal ring, from the holes of its EdgeSeal ring.
edge_seal = layer_region(chip, (39, 0), [])
inner = pya.Region()
for polygon in edge_seal.merged().each():
    for hole in range(polygon.holes()):
        inner.insert(pya.Polygon(list(polygon.each_point_hole(hole))))
if inner.is_empty():
    fail("the seal ring has no inner edge on EdgeSeal")
fill_area = inner.sized(-um(SEALRING_MARGIN))

# FILL
fill_counts = {}
for spec in FILLS:
    step_start = time.time()
    fill_cell = layout.create_cell(f"FILL_{spec['name'].upper()}")
    for (layer, datatype), boxes in spec["shapes"].items():
        index = layout.layer(layer, datatype)
        for box in boxes:
            fill_cell.shapes(index).insert(dbox(box))

    # The insides of blocked cells are not read, which saves flattening the SRAM arrays.
    space = um(spec["space"])
    if spec["blocked"] == "all":
        blocked = cell_boxes
        skipped = macro_cells | pad_cells
    elif spec["blocked"] == "macros and pads":
        blocked = macro_boxes + pad_boxes
        skipped = macro_cells | pad_cells
    else:
        blocked = pad_boxes
        skipped = pad_cells
    excluded = pya.Region()
    for layer in spec["keep_off"]:
        excluded += layer_region(chip, layer, list(skipped))
    excluded = excluded.merged().sized(space) + blocked.sized(space)

    origin = pya.Point(um(spec["offset"][0]), um(spec["offset"][1]))
    chip.fill_region(fill_area, fill_cell.cell_index(), dbox(spec["box"]),
                     pya.Vector(um(spec["step"][0]), 0), pya.Vector(0, um(spec["step"][1])),
                     origin, exclude_area=excluded)
    fill_counts[spec["name"]] = sum(parent.inst().size() for parent in fill_cell.each_parent_inst())
    if fill_counts[spec["name"]] == 0:
        fail(f"no {spec['name']} fill was placed")
    print(f"fill {spec['name']}: {fill_counts[spec['name']]} cells in {time.time() - step_start:.0f} s",
          flush=True)

# WRITE
save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(gds_file, save)
gds_bytes = os.path.getsize(gds_file)

# DENSITY
# Deep mode keeps the SRAM arrays hierarchical, which takes seconds where a flat merge takes
# many minutes.
store = pya.DeepShapeStore()
store.threads = 4
die_area = die.area()
densities = []
for name, layers, slits, low, high in DENSITY:
    total = pya.Region()
    filler = pya.Region()
    for layer in layers:
        index = layout.find_layer(*layer)
        if index is not None:
            shapes = pya.Region(chip.begin_shapes_rec(index), store)
            total += shapes
            if layer[1] == FILL_DATATYPE:
                filler += shapes
    for layer in slits:
        index = layout.find_layer(*layer)
        if index is not None:
            total -= pya.Region(chip.begin_shapes_rec(index), store)
    total_pct = 100.0 * total.area() / die_area
    filler_pct = 100.0 * filler.area() / die_area
    inside = total_pct >= low and (high is None or total_pct <= high)
    densities.append((name, total_pct - filler_pct, filler_pct, total_pct, low, high, inside))
    print(f"density {name}: {total_pct:.2f}% at {time.time() - start:.0f} s", flush=True)

# PICTURE
# Fill and labels are hidden, so that macros, pads and the seal ring show.
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(os.environ["KLAYOUT_PATH"], "tech", "sg13g2.lyp"))
view.set_config("text-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    if layers.current().source_datatype in (FILL_DATATYPE, NOFILL_DATATYPE):
        hidden = layers.current().dup()
        hidden.visible = False
        view.set_layer_properties(layers, hidden)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(picture, 1600, int(1600 * die.height() / die.width()))

# REPORT
sealring_box = sealring.bbox()
with open(report, "w") as out:
    with open(cell_report) as cells:
        out.write(cells.read())
    out.write("\n")
    out.write(f"gds                      {gds_file}, {gds_bytes / 1e6:.1f} MB\n")
    out.write(f"seal ring                {SEALRING_CELL}, {sealring_box.width() * layout.dbu:.2f} x "
              f"{sealring_box.height() * layout.dbu:.2f} um, fill {SEALRING_MARGIN:.1f} um inside it\n")
    for name, count in fill_counts.items():
        out.write(f"fill cells {name:<13} {count:8d}\n")
    out.write("\n")
    out.write("layer       drawn %   fill %   total %   rule %\n")
    for name, drawn, filler, total, low, high, inside in densities:
        bounds = f"{low:.0f} to {high:.0f}" if high is not None else f"{low:.0f} or more"
        out.write(f"{name:<10} {drawn:8.2f} {filler:8.2f} {total:9.2f}   {bounds:<10} "
                  f"{'inside' if inside else 'OUTSIDE'}\n")
    out.write(f"\nglobal densities over the die; 800 um windows are left to the kit's deck\n")
    out.write(f"run time                 {time.time() - start:.0f} s\n")
print(open(report).read())

outside = [row[0] for row in densities if not row[6]]
if outside:
    fail(f"global density outside the rule on {' '.join(outside)}")
