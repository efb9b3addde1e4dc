# rawc spare groups picture

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lefs = [os.path.join(platform, "lef", "sg13g2_stdcell.lef")] + [
    os.path.join(kit, "sg13g2_sram", "lef", f"{name}.lef")
    for name in ("RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]

# Read the cell sizes and the placed design
sizes = {}
for path in lefs:
    with open(path) as text:
        for master, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text.read(), re.S):
            sizes[master] = (float(width), float(height))
with open(def_file) as text:
    design = text.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", design).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", design).groups()]
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", design, re.M)
print(f"spare picture: {len(placed)} cells read from {def_file}")

# Draw the die, the macros, the cells and the spares on layers of their own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("rawc")
numbers = {kind: number for number, kind in enumerate(("die", "macro", "cell", "spare", "status", "reach", "label"), 1)}
layers = {kind: layout.layer(number, 0) for kind, number in numbers.items()}
corners = [pya.DPoint(die[0], die[1]), pya.DPoint(die[2], die[1]), pya.DPoint(die[2], die[3]), pya.DPoint(die[0], die[3])]
top.shapes(layers["die"]).insert(pya.DPath(corners + corners[:1], 2.0))
name = re.compile(r"^spare_(.+?)_(?:[a-z0-9]+|tie_hi|tie_lo)_\d+$")
groups = {}
for instance, master, x, y, orient in placed:
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    box = pya.DBox(left, bottom, left + width, bottom + height)
    match = name.match(instance)
    if match:
        groups[match.group(1)] = groups.get(match.group(1), pya.DBox()) + box
        kind = "spare"
    else:
        kind = "macro" if master.startswith("RM_") else "cell"
    top.shapes(layers[kind]).insert(box)

# Frame each group and name it, keeping the name inside the die
# The status groups get a colour of their own, and the reach groups their
# number alone, to keep the picture legible.
margin = 12.0
size = 22.0
for group, box in sorted(groups.items()):
    frame = "status" if group.startswith("status_") else "reach" if group.startswith("reach_") else "spare"
    top.shapes(layers[frame]).insert(box.enlarged(margin, margin))
    if frame == "reach":
        group = group[6:]
    width = 0.62 * size * len(group)
    x = min(max(box.center().x - width / 2, die[0] + 4), die[2] - 4 - width)
    y = box.top + margin + 4 if box.top < die[3] - 80 else box.bottom - margin - size - 4
    label = pya.DText(group, pya.DTrans(pya.DVector(x, y)))
    label.size = size
    top.shapes(layers["label"]).insert(label)
print(f"spare picture: {len(groups)} groups framed")

# Render
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
for kind, (fill, frame, pattern) in {"die": (0x808080, 0x808080, 0), "macro": (0x2E4A6B, 0x6A8BB0, 0),
                                     "cell": (0x707070, 0x707070, 0), "spare": (0xFFC000, 0xFFC000, 0),
                                     "status": (0xFF3030, 0xFF3030, 0), "reach": (0x30D0FF, 0x30D0FF, 0),
                                     "label": (0xFFFFFF, 0xFFFFFF, 0)}.items():
    properties = pya.LayerPropertiesNode()
    properties.source = f"{numbers[kind]}/0@1"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.transparent = kind in ("spare", "status", "reach")
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.text_visible = True
view.default_text_size = size
view.apply_text_trans = True
view.text_color = 0xFFFFFF
view.zoom_box(pya.DBox(*die).enlarged(10, 10))
width = 1200
height = int(round(width * (die[3] - die[1] + 20) / (die[2] - die[0] + 20)))
view.save_image(png_file, width, height)
print(f"spare picture: wrote {png_file}, {width} x {height} px")
