# rawc ECO picture

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

# Find the cells that the ECO added against the frozen layout
pattern = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
with open(start_def) as text:
    frozen = {name for name, master, x, y in pattern.findall(text.read()) if not master.startswith("sg13g2_fill")}
with open(def_file) as text:
    design = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
added = [(float(x) / units, float(y) / units) for name, master, x, y in pattern.findall(design)
         if name not in frozen and not master.startswith("sg13g2_fill")]
print(f"eco picture: {len(added)} added cells marked")

# The spares that a metal-only ECO took, from its table of spares: buffers
# in blue, spare flops in green and logic in red, like the added cells
taken = {"logic": [], "buffer": [], "flop": []}
if "spares_file" in globals() and spares_file:
    with open(spares_file) as text:
        for line in text.readlines()[1:]:
            words = line.split()
            if len(words) < 5:
                continue
            role = "flop" if words[1].startswith("sg13g2_sdfrbpq") else "buffer" if "_buffer_" in words[2] else "logic"
            taken[role].append((float(words[3]), float(words[4])))
    print("eco picture: " + ", ".join(f"{len(points)} spares for {role}" for role, points in taken.items()) + " marked")

# Dim the layout and mark each added cell with a square
view = pya.LayoutView()
view.load_layout(gds_file, False)
view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_layer in (125, 126) or properties.source_datatype == 25:
        properties.visible = False
    else:
        properties.transparent = True
        properties.dither_pattern = 1
    view.set_layer_properties(layer, properties)
    layer.next()
layout = view.cellview(0).layout()
top = layout.top_cell()
marker = layout.layer(pya.LayerInfo(255, 0, "eco"))
half = 6.0
for x, y in added + taken["logic"]:
    top.shapes(marker).insert(pya.DBox(x - half, y - half, x + half, y + half))
properties = pya.LayerPropertiesNode()
properties.source = "255/0@1"
properties.fill_color = 0xFF2020
properties.frame_color = 0xFF2020
properties.dither_pattern = 0
view.insert_layer(view.end_layers(), properties)
for datatype, role, colour in ((1, "buffer", 0x2060FF), (2, "flop", 0x20C040)):
    layer_index = layout.layer(pya.LayerInfo(255, datatype, role))
    for x, y in taken[role]:
        top.shapes(layer_index).insert(pya.DBox(x - half, y - half, x + half, y + half))
    properties = pya.LayerPropertiesNode()
    properties.source = f"255/{datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.min_hier_levels = 0
view.zoom_fit()
width = 1000
box = top.dbbox()
height = int(round(width * box.height() / box.width()))
view.save_image(png_file, width, height)
print(f"eco picture: wrote {png_file}, {width} x {height} px")
