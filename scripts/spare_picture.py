# Picture of a routed layout with its spare cell groups: the cell rows from the GDS, the M5 straps and wires, the
# macros and the spare groups drawn from the DEF's components. Run by KLayout in batch mode.
import os
import re
import sys

import pya

gds_path = os.environ["PICTURE_GDS"]
def_path = os.environ["PICTURE_DEF"]
png_path = os.environ["PICTURE_PNG"]
width = int(os.environ.get("PICTURE_WIDTH", "700"))

# SIZES
sizes = {}
for path in os.environ["LEF_FILES"].split():
    macro = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro is not None:
                sizes[macro] = (float(words[1]), float(words[3]))

# LAYOUT
view = pya.LayoutView()
index = view.load_layout(gds_path, True)
layout = view.cellview(index).layout()
top = layout.top_cell()
macro_layer = layout.layer(pya.LayerInfo(1001, 0))
spare_layer = layout.layer(pya.LayerInfo(1000, 0))

# MACROS AND SPARE GROUPS
text = open(def_path).read()
found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if not found:
    sys.exit(f"spare picture: no units in {def_path}")
units = int(found.group(1))
groups = {}
macros = 0
for match in re.finditer(r"^\s*- (\S+) (\S+)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    name, master, orient = match.group(1), match.group(2), match.group(5)
    x, y = int(match.group(3)) / units, int(match.group(4)) / units
    if master not in sizes:
        sys.exit(f"spare picture: no LEF size of {master}")
    w, h = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        w, h = h, w
    box = pya.DBox(x, y, x + w, y + h)
    if master.startswith("fakeram"):
        top.shapes(macro_layer).insert(box)
        macros += 1
    group = re.match(r"(spare_c\d+_r\d+)_", name)
    if group:
        groups[group.group(1)] = groups.get(group.group(1), pya.DBox()) + box
if not groups:
    sys.exit(f"spare picture: no spare cells in {def_path}")
for box in groups.values():
    top.shapes(spare_layer).insert(box.enlarged(0.8, 0.8))

# VIEW
# Cell outlines in grey, M5 in green, macros in blue, spare groups in red (each drawn 0.8 um larger than its cells).
view.clear_layers()
for source, colour, dither in (("100/0@1", 0x3A3A3A, 0), ("50/0@1", 0x2F6F4F, 1), ("1001/0@1", 0x3060C0, 0),
                               ("1000/0@1", 0xFF3030, 0)):
    node = pya.LayerPropertiesNode()
    node.source = source
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = dither
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
box = top.dbbox()
view.save_image(png_path, width, int(width * box.height() / box.width()))
print(f"spare picture: {len(groups)} groups and {macros} macros in {png_path}")
