# Picture of the routed layout from its GDS
# (klayout -zz -r views_picture.py -rd gds_file=islay_wfc.gds -rd png_file=routed.png)
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds_file, False)
layout = view.cellview(index).layout()

# Layers by GDS number: cell outlines, Metal1 to Metal5 and TopMetal1
styles = [((189, 0), "#c0c0c0", 0), ((8, 0), "#4060c0", 1), ((10, 0), "#c04040", 1),
          ((30, 0), "#40a040", 1), ((50, 0), "#c0a000", 1), ((67, 0), "#8040c0", 1),
          ((126, 0), "#404040", 5)]
for (layer, datatype), colour, dither in styles:
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@%d" % (layer, datatype, index + 1)
    node.fill_color = int(colour[1:], 16)
    node.frame_color = int(colour[1:], 16)
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, 1100, 700)
