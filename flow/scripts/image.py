# Layout picture from the DEF and LEFs, for klayout -zz
import os
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["IMAGE_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_labels = False
options.lefdef_config.produce_lef_labels = False
options.lefdef_config.produce_pin_names = False

view = pya.LayoutView()
view.load_layout(os.environ["IMAGE_DEF"], options, "", True)
view.max_hier()
view.zoom_fit()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.save_image(os.environ["IMAGE_PNG"], int(os.environ.get("IMAGE_WIDTH", "1600")), int(os.environ.get("IMAGE_HEIGHT", "1000")))
