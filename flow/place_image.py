# Placement picture

import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file, *lef_files = sys.argv[1:]

# Read cell sizes from the LEFs
sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
print(f"place image: {len(sizes)} cell sizes from {len(lef_files)} LEF files")

# Read die, components and pins from the DEF
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
placed = re.findall(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components)
pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
pin_boxes = re.findall(r"\+ LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ PLACED \( (-?\d+) (-?\d+) \) (\S+)", pins, re.S)
print(f"place image: {len(placed)} components and {len(pin_boxes)} pins from {def_file}")

# Colour the cells by unit
units_shown = [
    ("u_path_builder", "#e8a33d"), ("u_segment_queue", "#c2d64f"), ("u_dictionary", "#4f9fd6"),
    ("u_path_buffer", "#9b6fd1"), ("u_packetizer", "#d65f5f"), ("u_timestamp", "#4fc2a6"),
    ("u_debug_link", "#d66fb0"), ("u_clock_reset", "#ffffff"), ("other", "#9a9a9a"),
]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("trenc")
layers = {name: layout.layer(index + 1, 0, name) for index, (name, _) in enumerate(units_shown)}
macro_layer = layout.layer(20, 0, "macro")
pin_layer = layout.layer(21, 0, "pin")
die_layer = layout.layer(22, 0, "die")


def add_box(layer, left, bottom, right, top_edge):
    top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge))


add_box(die_layer, *die)
for name, master, x, y, orientation in placed:
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / units
    bottom = float(y) / units
    if master.startswith("fakeregfile"):
        add_box(macro_layer, left, bottom, left + width, bottom + height)
        continue
    unit = next((unit for unit, _ in units_shown if name.startswith(unit)), "other")
    add_box(layers[unit], left, bottom, left + width, bottom + height)

# Draw pins enlarged so that they stay visible at this scale
for x1, y1, x2, y2, x, y, orientation in pin_boxes:
    centre_x = float(x) / units
    centre_y = float(y) / units
    add_box(pin_layer, centre_x - 0.6, centre_y - 0.6, centre_x + 0.6, centre_y + 0.6)

# Render
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.active_cellview().cell = view.active_cellview().layout().top_cell()


def show(layer_index, colour, pattern, frame=None):
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int((frame or colour)[1:], 16)
    properties.dither_pattern = pattern
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)


show(die_layer, "#000000", 1, "#808080")
for unit, colour in units_shown:
    show(layers[unit], colour, 0)
show(macro_layer, "#404040", 0, "#f0f0f0")
show(pin_layer, "#ffff00", 0)
view.max_hier()
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
width = 900
height = int(width * (die[3] - die[1] + 4) / (die[2] - die[0] + 4))
view.save_image_with_options(png_file, width, height, 0, 1, 0, db.DBox(), False)
print(f"place image: wrote {png_file} ({width} x {height})")
