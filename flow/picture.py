import os

import pya

view = pya.LayoutView()
view.load_layout(gds, False)
view.load_layer_props(os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp"))
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

view.set_config("cell-box-visible", "false")

# The rails, fill and cell layers hide the routing at this size, so only M3
# to M7 and the outline are shown, without stipples.
for layer in view.each_layer():
    layer.visible = layer.source_layer in (30, 40, 50, 60, 70, 235)
    layer.dither_pattern = 1

width = 800
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"picture: wrote {png}, {width} x {height}")
