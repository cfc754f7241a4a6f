# Layout picture from a DEF

import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [path for path in lef_files.split() if path]
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.macro_resolution_mode = 1

# Keep the power grid's wires on layers of their own, which are not drawn,
# so that the signal routing stays visible
config.special_routing_suffix = ".SPECIAL"
config.special_routing_datatype = 5

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Drop the die outline, draw the macros on a layer of their own and
# flatten, so that only shapes are drawn and no cell frames or names
for layer in layout.layer_indexes():
    if layout.get_info(layer).name == "OUTLINE":
        top.shapes(layer).clear()
macros = layout.layer(pya.LayerInfo(1000, 0, "MACRO"))
for instance in top.each_inst():
    box = instance.bbox()
    if box.width() * layout.dbu > 5.0 and box.height() * layout.dbu > 5.0:
        top.shapes(macros).insert(box)
top.flatten(-1, True)
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
if outline is not None:
    for shape in list(top.shapes(outline).each()):
        if shape.bbox().width() * layout.dbu > 5.0 and shape.bbox().height() * layout.dbu > 5.0:
            top.shapes(outline).erase(shape)

# Keep cell outlines, pins and the upper metal, so the picture shows the
# floorplan rather than every via
colors = {"OUTLINE": 0x3060c0, "MACRO": 0x909090, "M5": 0xd08020, "M6": 0x20a040,
          "M7": 0xc02060, "M8": 0x8040c0, "M9": 0x404040}
order = ["OUTLINE", "MACRO", "M5", "M6", "M7", "M8", "M9"]

# Draw marked boxes over the rest where a file of them is given, one line
# "color x0 y0 x1 y1" each in hex and um, with the cell outlines paled
marks = globals().get("marks", "")
if marks:
    colors["OUTLINE"] = 0xc8d4e8
    with open(marks) as handle:
        for line in handle:
            color, *corners = line.split()
            name = "MARK" + color
            if name not in colors:
                colors[name] = int(color, 16)
                order.append(name)
            x0, y0, x1, y1 = [round(float(value) / layout.dbu) for value in corners]
            top.shapes(layout.layer(pya.LayerInfo(2000 + order.index(name), 0, name))).insert(pya.Box(x0, y0, x1, y1))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.clear_layers()

# Insert the metal after the outlines and macros, since the view paints
# later layers over earlier ones and the macros would hide the top's M7
# crossing them
layers = [layer for layer in layout.layer_indexes()
          if layout.get_info(layer).name in colors and layout.get_info(layer).layer >= 0]
layers.sort(key=lambda layer: order.index(layout.get_info(layer).name))
for layer in layers:
    info = layout.get_info(layer)
    name = info.name
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@%d" % (info.layer, info.datatype, index + 1)
    node.fill_color = colors[name]
    node.frame_color = colors[name]
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)

# Follow the die's aspect ratio, or that of a region given in um
# (region="x0 y0 x1 y1")
view.max_hier()
view.zoom_fit()
region = globals().get("region", "")
if region:
    x0, y0, x1, y1 = [float(value) for value in region.split()]
    view.zoom_box(pya.DBox(x0, y0, x1, y1))
    pixels_high = int(int(width) * (y1 - y0) / (x1 - x0))
else:
    box = top.bbox()
    pixels_high = int(int(width) * box.height() / box.width())
view.save_image(png_file, int(width), pixels_high)
print("Wrote " + png_file)
