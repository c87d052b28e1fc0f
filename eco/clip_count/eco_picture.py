# Draws the clip count ECO's layout picture: the final GDS with every cell that the ECO added
# outlined, over the whole chip and around the new logic.
#   klayout -zz -r eco/clip_count/eco_picture.py -rd gds_file=... -rd cells=... -rd picture=... -rd zoom_picture=...
import os

import pya

MARK_LAYER = (1000, 0)
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23

layout = pya.Layout()
layout.read(gds_file)
top = layout.top_cell()
mark = layout.layer(*MARK_LAYER)
boxes = []
with open(cells) as handle:
    for line in handle:
        name, master, x0, y0, x1, y1 = line.split()
        box = pya.DBox(float(x0), float(y0), float(x1), float(y1))
        boxes.append(box)
        top.shapes(mark).insert(box)
if not boxes:
    raise SystemExit("no ECO cells in " + cells)
marked = os.path.join(os.path.dirname(picture), "eco_marked.gds")
layout.write(marked)

view = pya.LayoutView()
view.load_layout(marked, False)
view.load_layer_props(os.path.join(os.environ["KLAYOUT_PATH"], "tech", "sg13g2.lyp"))
view.set_config("text-visible", "false")
layers = view.begin_layers()
while not layers.at_end():
    if layers.current().source_datatype in (FILL_DATATYPE, NOFILL_DATATYPE):
        hidden = layers.current().dup()
        hidden.visible = False
        view.set_layer_properties(layers, hidden)
    layers.next()
outline = pya.LayerPropertiesNode()
outline.source = "%d/%d@1" % MARK_LAYER
outline.frame_color = 0xFF00FF
outline.fill_color = 0xFF00FF
outline.dither_pattern = 0
outline.width = 2
view.insert_layer(view.end_layers(), outline)
view.max_hier()

die = top.dbbox()
view.zoom_fit()
view.save_image(picture, 1600, int(1600 * die.height() / die.width()))

area = boxes[0]
for box in boxes[1:]:
    area = area + box
view.zoom_box(area.enlarged(pya.DVector(40.0, 40.0)))
view.save_image(zoom_picture, 1600, int(1600 * (area.height() + 80.0) / (area.width() + 80.0)))
print("%d ECO cells marked; pictures %s and %s" % (len(boxes), picture, zoom_picture))
