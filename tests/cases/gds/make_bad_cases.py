#!/usr/bin/env python3
import sys

import klayout.db as db

# BROKEN COPIES
# Each copy of the filled GDS carries one fault of a bad stream-out:
#   gds_no_sram      merged without the SRAM layouts, so the macros stay empty
#   gds_no_vias      streamed with the LEFs out of reach, so every via is dropped
#   gds_no_sealring  written before the seal ring was added
#   gds_ring_space   the core ring's outer TopMetal2 rail widened by 1 um on the south side, so the
#                    two rails stand 4 um apart


def broken_copy(source, target, damage):
    layout = db.Layout()
    layout.read(source)
    damage(layout)
    layout.write(target)
    print(f"wrote {target}")


def clear_srams(layout):
    for cell in list(layout.each_cell()):
        if cell.name.startswith("RM_IHPSG13_") and cell.parent_cells() > 0:
            layout.prune_subcells(cell.cell_index(), -1)
            cell.clear_shapes()


def drop_vias(layout):
    layout.delete_cells([cell.cell_index() for cell in layout.each_cell() if cell.name.startswith("VIA_")])


def drop_sealring(layout):
    layout.delete_cell(layout.cell("sealring").cell_index())


def narrow_ring_gap(layout):
    top = layout.top_cell()
    index = layout.find_layer(134, 0)
    rails = [shape.bbox() for shape in top.shapes(index).each()
             if shape.bbox().width() > 2000 / layout.dbu and shape.bbox().height() == int(round(10 / layout.dbu))]
    outer = min(rails, key=lambda box: box.bottom)
    top.shapes(index).insert(db.Box(outer.left, outer.top, outer.right, outer.top + int(round(1 / layout.dbu))))


source, folder = sys.argv[1], sys.argv[2]
broken_copy(source, f"{folder}/gds_no_sram.gds", clear_srams)
broken_copy(source, f"{folder}/gds_no_vias.gds", drop_vias)
broken_copy(source, f"{folder}/gds_no_sealring.gds", drop_sealring)
broken_copy(source, f"{folder}/gds_ring_space.gds", narrow_ring_gap)
