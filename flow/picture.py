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
# to M7 and the outline are shown, solid, in colours strong enough to read
# at 800 pixels. The kit's pale colours washed the picture out.
colours = {30: 0x2e7d32, 40: 0x1565c0, 50: 0xef6c00, 60: 0x6a1b9a, 70: 0xc62828, 235: 0x000000}
for layer in view.each_layer():
    layer.visible = layer.source_layer in colours
    if layer.visible:
        layer.fill_color = colours[layer.source_layer]
        layer.frame_color = colours[layer.source_layer]
        layer.dither_pattern = 1
        layer.transparent = False

width = 800
box = view.active_cellview().cell.dbbox()
height = int(width * box.height() / box.width())
view.save_image_with_options(png, width, height, 0, 0, 0, box, False)
print(f"picture: wrote {png}, {width} x {height}")
