"""Stream the final DEF to GDS with the kit's cells."""

import os
import re
import sys

import klayout.db as db

design, definition, output = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flavors = ["R", "L", "SL"]

# Read the DEF with the platform's technology and layer map. The LEF files are given with full
# paths, because a .lyt names them relative to the DEF's folder and a wrong folder drops the vias
# with a warning only.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavor}_1x_220121a.lef") for flavor in flavors]
lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_128x64")]
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(definition, options)
top = layout.cell(design)
print(f"gds: read {definition}, {top.child_cells()} cells used")

# Replace the cells' abstracts by their layouts; vias that the DEF made stay
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for flavor in flavors:
    path = os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavor}_220121a.gds")
    layout.read(path)
    print(f"gds: merged {path}")

# Keep only the design's tree, and stop on a cell without layout. The fakeram macros have no GDS
# in the kit and stay empty, as abstracts.
result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != design]
macros = [name for name in empty if re.match(r"fake(ram|regfile)", name)]
missing = [name for name in empty if name not in macros]
orphans = [cell.name for cell in result.each_cell() if cell.name != design and cell.parent_cells() == 0]
for name in macros:
    print(f"gds: {name} has no layout in the kit and is left as an empty cell")
for name in missing:
    print(f"gds: ERROR {name} has no layout")
for name in orphans:
    print(f"gds: ERROR {name} is placed nowhere")
if missing or orphans:
    sys.exit(1)

result.write(output)
print(f"gds: wrote {output}")
