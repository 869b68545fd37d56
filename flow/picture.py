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

# Optionally mark the cells whose names match the patterns of 'highlight' (the DEF's names with
# their escapes taken out), drawn over the rest in magenta
patterns = globals().get("highlight", "").split()
if patterns:
    import fnmatch
    import re
    top = layout.top_cell()
    marks = layout.layer(pya.LayerInfo(10000, 0, "HIGHLIGHT"))
    units = 1000.0
    marked = 0
    with open(def_file) as file:
        in_components = False
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if not match:
                    continue
                name, master, x, y, orient = match.groups()
                if not any(fnmatch.fnmatchcase(name.replace("\\", ""), p) for p in patterns):
                    continue
                cell = layout.cell(master)
                if cell is None:
                    continue
                box = cell.bbox()
                width, height = box.width(), box.height()
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                x0 = int(round(int(x) / units / layout.dbu))
                y0 = int(round(int(y) / units / layout.dbu))
                top.shapes(marks).insert(pya.Box(x0, y0, x0 + width, y0 + height))
                marked += 1
    node = pya.LayerPropertiesNode()
    node.source = "10000/0@1"
    node.fill_color = 0xd020d0
    node.frame_color = 0xd020d0
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
    print("picture: %d cells marked" % marked)

view.zoom_fit()
view.save_image(png_file, 1600, 1100)
print("picture: wrote " + png_file)
