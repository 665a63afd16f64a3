# Shimmy-CSI placement picture
import os

import klayout.db as db
import klayout.lay as lay

tech = os.environ["TECH_LEF"]
lefs = [tech] + os.environ["CELL_LEFS"].split() + [os.environ["MACRO_LEF"]]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = [os.path.abspath(path) for path in lefs]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.cell_outline_layer = "OUTLINE"
options.lefdef_config.produce_special_routing = False

# Load the DEF and draw it to fit
view = lay.LayoutView()
view.load_layout(os.environ["DEF"], options, True)
view.set_config("text-visible", "false")
view.max_hier()

# Show the cell and memory outlines only
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    props.visible = props.source_name == "OUTLINE" or "OUTLINE" in props.source
    view.set_layer_properties(layer, props)
    layer.next()
view.zoom_fit()
view.save_image(os.environ["PNG"], 1200, 1600)
print("image: wrote " + os.environ["PNG"])
