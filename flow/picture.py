# Layout picture

import os
import pya

kit = os.environ["FLOW_HOME"] + "/platforms/asap7/lef/"
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
        "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef", "fakeregfile_128x64.lef"]

# Read the DEF with the cells' geometry from their LEF
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = [kit + lef for lef in lefs]
config.produce_cell_outlines = True
config.macro_resolution_mode = 1
config.produce_obstructions = True
options.lefdef_config = config
view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.set_config("grid-visible", "false")
view.set_config("ghost-cells-visible", "false")

# Show cells by threshold flavor, the macros and the M7 channels
styles = {
    "OUTLINE": ("#b0b0b0", 1, False),
    "RVTN.OBS": ("#4a7fd0", 0, True),
    "LVTN.OBS": ("#e0a030", 0, True),
    "SLVTN.OBS": ("#d04040", 0, True),
    "M4.OBS": ("#404040", 0, True),
    "M7.BLK": ("#30a030", 5, True),
}
view.clear_layers()
layout = view.active_cellview().layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    name = info.name
    if name not in styles:
        continue
    color, pattern, filled = styles[name]
    node = pya.LayerPropertiesNode()
    node.source = "%d/%d@1" % (info.layer, info.datatype)
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = pattern if filled else 1
    node.transparent = True
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
view.save_image(png_file, 1600, 1100)
print("picture: wrote " + png_file)
