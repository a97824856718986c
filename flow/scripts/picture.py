# Picture of a placed layout from the facts that export_placed.py writes
# (klayout -zz -r picture.py -rd facts=placed.json -rd png_file=placed.png)
import json

import pya

with open(facts) as handle:
    data = json.load(handle)

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("islay_wfc")
styles = [("die", "#ffffff", "#404040", 1), ("cells", "#9ab0c8", "#9ab0c8", 0),
          ("blockages", "#f0d080", "#c09020", 2), ("macros", "#d8d8d8", "#303030", 0),
          ("straps", "#c05050", "#c05050", 0), ("pins", "#000000", "#000000", 0)]
layers = {name: layout.layer(index, 0) for index, (name, _, _, _) in enumerate(styles)}


def add(name, box):
    top.shapes(layers[name]).insert(pya.DBox(*box))


add("die", data["die"])
for box in data["cell_boxes"]:
    add("cells", box)
for box in data["blockages"]:
    add("blockages", box)
for macro in data["macros"]:
    add("macros", macro["box"])
for box in data["top_straps"]:
    add("straps", box)
for pin in data["pins"]:
    x0, y0, x1, y1 = pin["box"]
    grow = 6.0
    add("pins", [x0 - grow, y0 - grow, x1 + grow, y1 + grow])

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
for number, (name, fill, frame, dither) in enumerate(styles):
    node = pya.LayerPropertiesNode()
    node.source = "%d/0@%d" % (number, index + 1)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.transparent = name == "straps"
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 760)
