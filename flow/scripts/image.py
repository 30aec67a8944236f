# Layout picture

import os
import sys

import klayout.db as db
import klayout.lay as lay

definition, picture = sys.argv[1:3]

# Read the placed design over the kit's abstracts
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["LEF_FILES"].split()
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.load_layout(definition, options, True)

view.max_hier()

# Cells, blockages, pins and the upper grid by default, or the layers named in IMAGE_LAYERS
colors = {
    "OUTLINE": 0x3060c0,
    "PLACEMENT_BLK": 0xc04040,
    "Metal2": 0x4080ff,
    "Metal3": 0x30a060,
    "Metal4": 0xc04040,
    "Metal5": 0xd0a000,
    "TopMetal1": 0x40a040,
}
shown = os.environ.get("IMAGE_LAYERS", "OUTLINE PLACEMENT_BLK Metal5 TopMetal1").split()
for layer in view.each_layer():
    name = layer.source.split("@")[0].split(" ")[0]
    layer.visible = name in shown or name.endswith(".PIN")
    color = colors.get(name, 0x000000)
    layer.fill_color = color
    layer.frame_color = color
    layer.dither_pattern = {"OUTLINE": 1, "PLACEMENT_BLK": 1}.get(name, 2)
view.zoom_fit()
view.save_image(picture, 600, 900)
print(f"image: {picture}")
