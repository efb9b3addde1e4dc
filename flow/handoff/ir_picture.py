# rawc IR drop picture

import csv
import os
import re
import sys

import pya

TILE = 20.0
STEPS = 10
GAP = 120.0

# Read the die and the macro sizes
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
with open(def_file) as handle:
    head = handle.read(4096)
die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", head, re.M)
if not die:
    print(f"ir picture: FAILED, no DIEAREA in {def_file}")
    sys.exit(1)
width = int(die.group(1)) / 1000.0
height = int(die.group(2)) / 1000.0
sizes = {}
for name in os.listdir(kit):
    with open(os.path.join(kit, name)) as handle:
        size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", handle.read(), re.M)
    sizes[name[:-4]] = (float(size.group(1)), float(size.group(2)))

# Read the map and keep the worst drop of each tile
columns = int(width // TILE) + 1
rows = int(height // TILE) + 1
tiles = [[[0.0] * columns for _ in range(rows)] for _ in range(2)]
macros = []
with open(map_file, newline="") as handle:
    lines = [line for line in handle if not line.startswith("#") or "virus_power_mw" in line]
power = f"{float(re.search(r'virus_power_mw = ([\d.]+)', lines[0]).group(1)):.1f}"
for row in csv.DictReader(lines[1:]):
    x, y = float(row["x_um"]), float(row["y_um"])
    for panel, key in enumerate(("vdd_drop_mv", "vss_drop_mv")):
        tile = tiles[panel][int(y // TILE)]
        tile[int(x // TILE)] = max(tile[int(x // TILE)], float(row[key]))
    if row["cell"] in sizes:
        macros.append((x, y, *sizes[row["cell"]]))
worst = max(max(max(line) for line in panel) for panel in tiles)
top = max(1.0, float(int(worst) + 1))
print(f"ir picture: {columns} x {rows} tiles of {TILE:.0f} um, worst {worst:.2f} mV, scale 0 to {top:.0f} mV")

# Draw both rails side by side, one layer for each colour step
layout = pya.Layout()
layout.dbu = 0.01
cell = layout.create_cell("rawc_ir_drop")
steps = [layout.layer(100 + step, 0) for step in range(STEPS)]
outline = layout.layer(1, 0)
labels = layout.layer(2, 0)
for panel, name in enumerate(("VDD", "VSS")):
    left = panel * (width + GAP)
    for row_index, line in enumerate(tiles[panel]):
        for column, drop in enumerate(line):
            if drop <= 0.0:
                continue
            step = min(STEPS - 1, int(drop / top * STEPS))
            box = pya.DBox(left + column * TILE, row_index * TILE,
                           left + min(width, (column + 1) * TILE), min(height, (row_index + 1) * TILE))
            cell.shapes(steps[step]).insert(box)
    cell.shapes(outline).insert(pya.DBox(left, 0, left + width, height))
    for x, y, macro_width, macro_height in macros:
        cell.shapes(outline).insert(pya.DBox(left + x, y, left + x + macro_width, y + macro_height))
    cell.shapes(labels).insert(pya.DText(f"{name} drop, virus power {power} mW", left, height + 30))

# Draw the colour scale under the panels
for step in range(STEPS):
    x = step * 2 * (width + GAP) / STEPS
    cell.shapes(steps[step]).insert(pya.DBox(x, -140, x + 2 * (width + GAP) / STEPS - 20, -60))
    cell.shapes(labels).insert(pya.DText(f"{step * top / STEPS:.1f} mV", x, -230))

# Colour the steps from blue to red and save
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("default-text-size", "40")
view.set_config("text-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("grid-show-ruler", "false")
index = view.create_layout(True)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell_name = "rawc_ir_drop"
for step in range(STEPS):
    fraction = step / (STEPS - 1)
    red = int(255 * min(1.0, max(0.0, 2 * fraction - 0.5) * 2))
    green = int(255 * min(1.0, 2 - abs(4 * fraction - 2)))
    blue = int(255 * min(1.0, max(0.0, 1.5 - 2 * fraction) * 2))
    properties = pya.LayerPropertiesNode()
    properties.source = f"{100 + step}/0@1"
    properties.fill_color = properties.frame_color = (red << 16) | (green << 8) | blue
    properties.dither_pattern = 0
    properties.width = 0
    view.insert_layer(view.end_layers(), properties)
for source in ("1/0@1", "2/0@1"):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.frame_color = 0x000000
    properties.fill_color = 0x000000
    properties.dither_pattern = 1
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier_levels = 1
view.zoom_box(pya.DBox(-60, -300, 2 * width + GAP + 60, height + 120))
picture_width = 1000
picture_height = int(round(picture_width * (height + 420) / (2 * width + GAP + 120)))
view.save_image(png_file, picture_width, picture_height)
print(f"ir picture: wrote {png_file}, {picture_width} x {picture_height} px")
