import pya

# COLOURS
clock_colours = {
    "clk_core": 0xd62728,
    "clk_half": 0x1f5fbf,
    "clk_quarter": 0x2a9d2a,
    "clk_ring": 0xe08a00,
}
macro_colour = 0xb9a6d6
macro_frame = 0x5b3f8c
shade_colours = [0xeeeeee, 0xdcdcdc, 0xc8c8c8, 0xb4b4b4, 0xa0a0a0]
text_colour = 0x202020
background = 0xffffff

# Layers in drawing order, lowest first.
stack = [("shade_%d" % level, colour) for level, colour in enumerate(shade_colours)]
stack += [("macro", macro_colour), ("die", 0x000000)]
stack += [("tree_" + clock, colour) for clock, colour in clock_colours.items()]
stack += [("plate", macro_colour), ("label", text_colour), ("text", text_colour)]

# GEOMETRY
boxes = []
lines = []
with open(geometry) as file:
    for number, text in enumerate(file, 1):
        fields = text.split(None, 6)
        if len(fields) < 6 or fields[0] not in ("box", "line"):
            raise RuntimeError("%s:%d: unparsed line %r" % (geometry, number, text))
        kind, name = fields[0], fields[1]
        x0, y0, x1, y1 = (float(value) for value in fields[2:6])
        if kind == "box":
            boxes.append((name, x0, y0, x1, y1, fields[6].strip() if len(fields) > 6 else ""))
        else:
            lines.append((name, x0, y0, x1, y1))

unknown = {box[0] for box in boxes} - {"die", "macro", "cell"}
if unknown:
    raise RuntimeError("%s: unknown box class %s" % (geometry, ", ".join(sorted(unknown))))
die = [box for box in boxes if box[0] == "die"]
macros = [box for box in boxes if box[0] == "macro"]
cells = [box for box in boxes if box[0] == "cell"]
if len(die) != 1 or len(macros) != 10 or not cells or not lines:
    raise RuntimeError("%s: expected one die, ten macros, cells and clock lines" % geometry)
die_x0, die_y0, die_x1, die_y1 = die[0][1:5]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("wfm_tile_readme")
layers = {}
for index, (name, colour) in enumerate(stack):
    layers[name] = layout.layer(index + 1, 0)


def add_box(name, x0, y0, x1, y1):
    top.shapes(layers[name]).insert(pya.DBox(x0, y0, x1, y1))


def add_text(string, x, y, size, layer, centred=False):
    text = pya.DText(string, pya.DTrans(pya.DVector(x, y)))
    text.size = size
    if centred:
        text.halign = pya.DText.HAlignCenter
        text.valign = pya.DText.VAlignCenter
    top.shapes(layers[layer]).insert(text)


# Measured on the view's sans-serif font, with the gap at the text origin.
def text_width(string, size):
    return size * (0.2 + sum(1.1 if character.isupper() else 0.8 for character in string))


# CELL DENSITY
# Cell area in 2 um bins, each cell counted in the bin of its centre.
bin_size = 2.0
columns = int((die_x1 - die_x0) / bin_size) + 1
rows = int((die_y1 - die_y0) / bin_size) + 1
density = [[0.0] * columns for row in range(rows)]
for name, x0, y0, x1, y1, label in cells:
    column = min(int(((x0 + x1) / 2 - die_x0) / bin_size), columns - 1)
    row = min(int(((y0 + y1) / 2 - die_y0) / bin_size), rows - 1)
    density[row][column] += (x1 - x0) * (y1 - y0)
thresholds = [0.05, 0.2, 0.35, 0.5, 0.65]
for row in range(rows):
    for column in range(columns):
        share = density[row][column] / (bin_size * bin_size)
        level = sum(1 for threshold in thresholds if share >= threshold) - 1
        if level >= 0:
            x = die_x0 + column * bin_size
            y = die_y0 + row * bin_size
            add_box("shade_%d" % level, x, y, min(x + bin_size, die_x1), min(y + bin_size, die_y1))

# MACROS AND DIE
# A label goes one word a line, at the largest size up to 4 um that fits the
# macro's width. It stands on a plate of the macro's colour above the clock
# lines, so that it stays legible where they cross.
for name, x0, y0, x1, y1, label in macros:
    add_box("macro", x0, y0, x1, y1)
    words = label.split()
    size = min(4.0, 0.9 * (x1 - x0) / text_width(max(words, key=len), 1.0))
    plate_height = len(words) * size * 1.5 + 0.5
    add_box("plate", x0, (y0 + y1 - plate_height) / 2, x1, (y0 + y1 + plate_height) / 2)
    for index, word in enumerate(words):
        offset = (len(words) - 1) / 2.0 - index
        add_text(word, (x0 + x1) / 2, (y0 + y1) / 2 + offset * size * 1.5, size, "label", centred=True)
add_box("die", die_x0, die_y0, die_x1, die_y1)

# CLOCK TREES
for name, x0, y0, x1, y1 in lines:
    if name not in layers:
        raise RuntimeError("%s: unknown class %s" % (geometry, name))
    top.shapes(layers[name]).insert(pya.DPath([pya.DPoint(x0, y0), pya.DPoint(x1, y1)], 0.4))

# LEGEND
legend = [("tree_" + clock, clock) for clock in clock_colours]
legend += [("macro", "SRAM macro"), ("shade_3", "standard cells")]
size = 3.5
swatch = 4.0
x = die_x0
y = die_y0 - 4.0 - swatch
for name, string in legend:
    add_box(name, x, y, x + swatch, y + swatch)
    add_text(string, x + swatch + 1.5, y + (swatch - size) / 2, size, "text")
    x += swatch + 1.5 + text_width(string, size) + 4.0

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#%06x" % background)
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "2")
view.set_config("text-color", "#%06x" % text_colour)
view.clear_layers()
# The view draws the last entry of its layer list on top. A text is drawn
# in the text colour and its origin mark in the frame colour, which is set
# to the colour behind the text to hide the mark.
for index, (name, colour) in enumerate(stack):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0@1" % (index + 1)
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    properties.width = 1
    if name == "die":
        properties.dither_pattern = 1
        properties.width = 2
    elif name == "macro":
        properties.frame_color = macro_frame
    elif name in ("plate", "label"):
        properties.frame_color = macro_colour
    elif name == "text":
        properties.frame_color = background
    view.insert_layer(view.end_layers(), properties)

width = 900
height = 700
area = pya.DBox(die_x0, y, max(die_x1, x), die_y1).enlarged(pya.DVector(3.0, 3.0))
if area.width() / area.height() < width / height:
    area = area.enlarged(pya.DVector((area.height() * width / height - area.width()) / 2, 0))
else:
    area = area.enlarged(pya.DVector(0, (area.width() * height / width - area.height()) / 2))
view.save_image_with_options(png, width, height, 0, 3, 0, area, False)
print("readme picture: wrote %s, %d x %d, %d cells, %d clock tree lines" % (png, width, height, len(cells), len(lines)))
