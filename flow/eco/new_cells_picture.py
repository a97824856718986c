# Picture of the command limit ECO's new cells on the block, from the facts that
# cmd_limit.tcl writes (klayout -zz -r new_cells_picture.py -rd facts=new_cells.json -rd png_file=F)
import json

import pya

with open(facts) as handle:
    data = json.load(handle)

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("islay_wfc")
styles = [("die", "#ffffff", "#404040", 1), ("macros", "#d8d8d8", "#303030", 0),
          ("regs", "#2060c0", "#2060c0", 0), ("out", "#20a040", "#20a040", 0),
          ("repair", "#e08020", "#e08020", 0), ("relays", "#d02020", "#d02020", 0),
          ("other", "#8040a0", "#8040a0", 0)]
layers = {name: layout.layer(index, 0) for index, (name, _, _, _) in enumerate(styles)}


def add(name, box):
    # A kind that the styles do not name is drawn as 'other', so that no cell is left out
    top.shapes(layers.get(name, layers["other"])).insert(pya.DBox(*box))


add("die", data["die"])
for macro in data["macros"]:
    add("macros", macro)

# Cells are drawn 8 um wide at least, so that single cells show at this scale
for cell in data["cells"]:
    x0, y0, x1, y1 = cell["box"]
    grow = max(0.0, (8.0 - (x1 - x0)) / 2)
    add(cell["kind"], [x0 - grow, y0 - grow, x1 + grow, y1 + grow])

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
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1200, 760)
