# Picture of the routed layout from its GDS
# (klayout -zz -r views_picture.py -rd gds_file=islay_wfc.gds -rd png_file=routed.png)
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
layout = view.cellview(index).layout()
top = layout.top_cell()

# SRAM and logic cell outlines on layers of the picture's own
macros = layout.layer(1000, 0)
cells = layout.layer(1001, 0)
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13"):
        top.shapes(macros).insert(instance.bbox())
    elif name.startswith("sg13g2_") and not name.startswith("sg13g2_fill"):
        top.shapes(cells).insert(instance.bbox())

# Metal2 to Metal5, TopMetal1, then the cell and macro outlines, by GDS number
styles = [((10, 0), "#c04040", "#c04040", 2),
          ((30, 0), "#4060c0", "#4060c0", 2), ((50, 0), "#30a030", "#30a030", 1),
          ((67, 0), "#e0c060", "#e0c060", 1), ((126, 0), "#505050", "#505050", 1),
          ((1001, 0), "#203080", "#203080", 3), ((1000, 0), "#ffffff", "#000000", 1)]
view.clear_layers()
for (layer, datatype), fill, frame, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@%d" % (layer, datatype, index + 1)
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = 2 if layer == 1000 else 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1100, 700)
