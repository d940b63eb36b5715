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

view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "1200")), int(os.environ.get("IMAGE_HEIGHT", "600")))
