# Placement picture

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_path, png_path = sys.argv[1], sys.argv[2]
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")

# Read cell sizes from the LEF abstracts
sizes = {}
for name in os.listdir(lef_dir):
    if not name.endswith(".lef"):
        continue
    macro = None
    with open(os.path.join(lef_dir, name)) as lef:
        for line in lef:
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                macro = found.group(1)
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and macro:
                sizes[macro] = (float(found.group(1)), float(found.group(2)))

# Read the die, the placed cells and the pins from the DEF
with open(def_path) as handle:
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components, re.S)
pins = re.search(r"\nPINS \d+ ;(.*?)END PINS", text, re.S).group(1)
pin_places = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins, re.S)

# Sort cells by kind, and registers by unit, since mapped gates lose their unit's name
groups = {
    "RAM": (0x808080, 0x404040), "logic": (0xd0d0d0, 0xd0d0d0),
    "unit 0": (0x1f77b4, 0x1f77b4), "unit 1": (0x17becf, 0x17becf),
    "unit 2": (0xd62728, 0xd62728), "unit 3": (0xff7f0e, 0xff7f0e),
    "slots": (0x9467bd, 0x9467bd), "shared": (0x2ca02c, 0x2ca02c),
    "taps": (0xe8e8e8, 0xe8e8e8), "pins": (0x000000, 0x000000), "die": (0x000000, 0x000000),
}


def group_of(name, master):
    name = name.replace("\\", "")
    if master.startswith("fakeram"):
        return "RAM"
    if master.startswith("TAPCELL"):
        return "taps"
    if not re.match(r"(SDF|DFF|ICG)", master):
        return "logic"
    found = re.match(r"u_unit(\d)/", name)
    if found:
        return "unit " + found.group(1)
    if name.startswith("u_slot"):
        return "slots"
    return "shared"


layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("mds")
layers = {group: layout.layer(index + 1, 0) for index, group in enumerate(groups)}
for name, master, x, y, orientation in placed:
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = float(x) / units, float(y) / units
    top.shapes(layers[group_of(name, master)]).insert(db.DBox(left, bottom, left + width, bottom + height))
for layer, x1, y1, x2, y2, x, y in pin_places:
    box = db.DBox(float(x1) / units, float(y1) / units, float(x2) / units, float(y2) / units)
    top.shapes(layers["pins"]).insert(box.moved(float(x) / units, float(y) / units).enlarged(0.3, 0.3))
top.shapes(layers["die"]).insert(db.DPath([db.DPoint(die[0], die[1]), db.DPoint(die[2], die[1]),
                                            db.DPoint(die[2], die[3]), db.DPoint(die[0], die[3]),
                                            db.DPoint(die[0], die[1])], 0.4))

# Draw and save
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, True)
view.max_hier()
for group, (fill, frame) in groups.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layers[group] + 1}/0@1"
    properties.source_layer_index = layers[group]
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0 if group in ("RAM", "pins", "die", "logic", "taps") else 2
    properties.name = group
    view.insert_layer(view.end_layers(), properties)
view.zoom_box(db.DBox(die[0] - 2, die[1] - 2, die[2] + 2, die[3] + 2))
view.save_image(png_path, 1000, int(1000 * (die[3] - die[1] + 4) / (die[2] - die[0] + 4)))
print(f"picture: {len(placed)} instances, {len(pin_places)} pins, written to {png_path}")
