import re
import sys

import pya

# Run as: klayout -n sg13g2 -zz -r flow/stream_gds.py -rd def_file=... -rd views_file=...
#         -rd gds_file=... -rd top=...
# The technology name loads the kit's PCell library, which draws the seal ring.

# These cells of the kit's SRAM layouts carry no shapes.
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")
SEALRING_CELL = "sealring"


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


# VIEWS
lef_files = []
gds_files = []
with open(views_file) as views:
    for line in views:
        kind, path = line.split()
        (lef_files if kind == "lef" else gds_files).append(path)

# READ DEF
# LEF and map paths are given in full. Left to the technology file, they would be looked up
# beside the DEF, and a missing LEF drops every via with only a warning.
technology = pya.Technology.technology_by_name("sg13g2")
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lef_files
lefdef.map_file = technology.eff_path(lefdef.map_file)
lefdef.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    fail(f"{def_file} has no design named {top}")

via_cells = [cell.name for cell in layout.each_cell() if cell.name.startswith("VIA_")]
if not via_cells:
    fail("the DEF gave no via cells")

# MERGE CELL LAYOUTS
# The DEF reader leaves an empty cell for each LEF master. The kit's layouts fill them in.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

chip = pya.Layout()
chip.dbu = layout.dbu
chip_top = chip.create_cell(top)
chip_top.copy_tree(design)
layout = None

empty = [cell.name for cell in chip.each_cell()
         if cell.is_empty() and not EMPTY_ALLOWED.match(cell.name)]
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
if len(chip.top_cells()) != 1:
    fail(f"more than one top cell: {' '.join(cell.name for cell in chip.top_cells())}")

# SEAL RING
# The PCell's w is its height and l its width, each without the edge box around the ring.
# The kit's sealring.py passes them the other way round, which only a square die forgives.
outline = chip.layer(189, 4)
die = chip_top.bbox_per_layer(outline)
if die.empty():
    fail("the DEF gave no die area")

library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's PCell library SG13_dev is not loaded; run klayout with -n sg13g2")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() * chip.dbu - 2 * edge_box
height = die.height() * chip.dbu - 2 * edge_box
variant = chip.add_pcell_variant(library, declaration.id(), {"w": f"{height}u", "l": f"{width}u"})
sealring = chip.cell(chip.convert_cell_to_static(variant))
sealring.name = SEALRING_CELL
chip_top.insert(pya.CellInstArray(sealring.cell_index(), pya.Trans(die.p1)))
chip.cleanup()

if sealring.bbox().moved(die.p1) != die:
    fail(f"seal ring {sealring.bbox().moved(die.p1)} does not match the die {die}")

# WRITE
save = pya.SaveLayoutOptions()
save.write_context_info = False
chip.write(gds_file, save)

instances = sum(1 for _ in chip_top.each_inst())
print(f"streamed {top}: {len(list(chip.each_cell()))} cells, {instances} instances in the top cell, "
      f"{len(via_cells)} via cells, seal ring {die.width() * chip.dbu:.2f} x {die.height() * chip.dbu:.2f} um")
