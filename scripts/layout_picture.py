# Layout picture
import os
import re
import pya

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read the macro sizes from their LEF views
macro_size = {}
for name in ["fakeram7_64x256", "fakeram_256x64", "fakeram7_128x64"]:
    text = open(os.path.join(lef_dir, name + ".lef")).read()
    size_x, size_y = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    macro_size[name] = (float(size_x), float(size_y))

# Read the die, placed instances and blockages from the DEF
print(f"picture: reading {def_file}")
units = 1000.0
die = None
macros = []
cells = []
blockages = []
section = None
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        units = float(line.split()[3])
    elif line.startswith("DIEAREA"):
        numbers = [float(value) for value in re.findall(r"-?\d+", line)]
        die = [value / units for value in numbers[:4]]
    elif line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("BLOCKAGES"):
        section = "blockages"
    elif line.startswith("END"):
        section = None
    elif section == "components":
        match = re.search(r"^\s*-\s+\S+\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
        if match:
            master, x, y, orient = match.groups()
            x = float(x) / units
            y = float(y) / units
            if master in macro_size:
                size_x, size_y = macro_size[master]
                if orient in ("W", "E", "FW", "FE"):
                    size_x, size_y = size_y, size_x
                macros.append((x, y, size_x, size_y))
            else:
                cells.append((x, y))
    elif section == "blockages":
        match = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            blockages.append([float(value) / units for value in match.groups()])

# Bin the standard cells into tiles shaded by count
tile = 2.0
counts = {}
for x, y in cells:
    key = (int(x // tile), int(y // tile))
    counts[key] = counts.get(key, 0) + 1

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layer_die = layout.layer(1, 0)
layer_light = layout.layer(2, 0)
layer_dense = layout.layer(3, 0)
layer_macro = layout.layer(4, 0)
layer_keepout = layout.layer(5, 0)

# Draw boxes in microns
def add_box(layer, x1, y1, x2, y2):
    top.shapes(layer).insert(pya.DBox(x1, y1, x2, y2))

add_box(layer_die, *die)
for (column, row), count in counts.items():
    layer = layer_dense if count >= 12 else layer_light
    add_box(layer, column * tile, row * tile, (column + 1) * tile, (row + 1) * tile)
for x, y, size_x, size_y in macros:
    add_box(layer_macro, x, y, x + size_x, y + size_y)
for box in blockages:
    add_box(layer_keepout, *box)

# Render with fixed colours
view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.clear_layers()
for layer, colour, pattern in [(layer_die, 0x404040, 1), (layer_light, 0xc8d8c8, 0), (layer_dense, 0x80a080, 0),
                               (layer_macro, 0x3060c0, 0), (layer_keepout, 0xd03030, 5)]:
    node = pya.LayerPropertiesNode()
    info = layout.get_info(layer)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = pattern
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

print(f"picture: {len(macros)} macros, {len(cells)} cells, {len(blockages)} blockages, writing {out_file}")
view.save_image(out_file, int(width), int(height))
