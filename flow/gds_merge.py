# rawc GDS merge and layout picture

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
macros = ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist"]

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in macros]
gds_files = [os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in macros
]

# Read the routed DEF with absolute LEF paths
# The technology file's LEF list counts from the DEF's folder, and a DEF read
# with a wrong list loses its vias with no more than a warning.
options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.read_lef_with_def = False
lefdef.lef_files = lef_files
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.produce_lef_pins = True
lefdef.produce_labels = True
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds merge: read {def_file}, top cell {top.name}, {layout.cells()} cells")

# Replace every cell and macro abstract with its layout from the kit
masters = set()
for lef in lef_files[1:]:
    with open(lef) as text:
        masters.update(re.findall(r"^MACRO\s+(\S+)", text.read(), re.M))
library = pya.Layout()
for gds in gds_files:
    library.read(gds)
replaced = 0
missing = []
for index in list(range(layout.cells())):
    cell = layout.cell(index)
    if cell is None or cell.name not in masters:
        continue
    source = library.cell(cell.name)
    if source is None:
        missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)
    replaced += 1
if missing:
    print(f"gds merge: no layout for {len(missing)} cells: {' '.join(sorted(missing)[:10])}")
    sys.exit(1)
print(f"gds merge: {replaced} cells taken from the kit's GDS")

layout.cleanup()
layout.write(gds_file)
print(f"gds merge: wrote {gds_file}")

# Draw the picture from the merged layout, two levels deep
# The TopMetal1 straps and the pin labels are hidden, since they would cover
# the cells and the signal routes.
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
hidden = 0
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in (125, 126) or properties.source_datatype == 25:
        properties.visible = False
        view.set_layer_properties(layer, properties)
        hidden += 1
    layer.next()
print(f"gds merge: {hidden} layers hidden in the picture")
view.max_hier_levels = 1
view.min_hier_levels = 0
view.zoom_fit()
width = 1000
box = top.dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"gds merge: wrote {png_file}, {width} x {height} px")
