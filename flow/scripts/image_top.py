# Routed layout picture of txe_top, signal routing on M2 to M7 only, for klayout -zz
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False
options.lefdef_config.produce_special_routing = False

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, "", True)
layout = view.cellview(0).layout()

# The rails put M1 on every row, which hides the routing, so only the signal layers are drawn.
shown = {"M2", "M3", "M4", "M5", "M6", "M7"}
layers = view.begin_layers()
while not layers.at_end():
    properties = layers.current()
    info = layout.get_info(properties.layer_index()) if properties.layer_index() >= 0 else None
    properties.visible = info is not None and info.name in shown
    view.set_layer_properties(layers, properties)
    layers.next()

# Outlines of the partitions and the SRAMs, so that the floorplan reads at a glance. The macros come in
# as empty cells, so their boxes are drawn from the LEF sizes and the DEF placements.
import re

sizes = {}
for lef in os.environ["IMAGE_LEFS"].split():
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))
            macro = None

top = layout.top_cell()
outline = layout.layer(pya.LayerInfo(1000, 0, "outline"))
labels = layout.layer(pya.LayerInfo(1001, 0, "labels"))
units = 1000.0
placement = re.compile(r"^\s*-\s+(\S+)\s+(txe_port|fakeram\S*|fakeregfile\S*)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
for line in open(os.environ["IMAGE_DEF"]):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    found = placement.match(line)
    if not found or found.group(2) not in sizes:
        continue
    name, macro, x, y, orient = found.groups()
    width, height = sizes[macro]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    scale = units * layout.dbu
    box = pya.Box(int(int(x) / scale), int(int(y) / scale),
                  int(int(x) / scale + width / layout.dbu), int(int(y) / scale + height / layout.dbu))
    top.shapes(outline).insert(box)
    if macro == "txe_port":
        text = pya.Text(name, pya.Trans(box.center().x, box.center().y))
        text.size = int(box.height() / 6)
        text.halign = 1
        text.valign = 1
        top.shapes(labels).insert(text)

for layer, color, width in ((outline, 0x000000, 3), (labels, 0x000000, 1)):
    properties = pya.LayerPropertiesNode()
    properties.source_layer_index = layer
    properties.frame_color = color
    properties.fill_color = 0xc8c8c8
    properties.dither_pattern = 1 if layer == outline else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "0.8")
view.set_config("ghost-cells-visible", "false")
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "1200")), int(os.environ.get("IMAGE_HEIGHT", "600")))
