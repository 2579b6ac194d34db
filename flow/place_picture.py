import sys

import klayout.db as kdb
import klayout.lay as klay

PALETTE = [0x1f77b4, 0xff7f0e, 0x2ca02c, 0xd62728, 0x9467bd, 0x8c564b, 0xe377c2,
           0x17becf, 0xbcbd22, 0x393b79, 0xad494a, 0x637939, 0x7b4173, 0x3182bd]
LOGIC_COLOUR = 0xb0b0b0
MACRO_COLOUR = 0x404040

boxes_name, picture_name = sys.argv[1], sys.argv[2]

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("placement")
boxes = {}
die = None
with open(boxes_name) as boxes_file:
    for line in boxes_file:
        group, *numbers = line.split()
        box = kdb.Box(*[int(number) for number in numbers])
        if group == "die":
            die = box
        else:
            boxes.setdefault(group, []).append(box)

# LAYERS
# Units get colours in order of size, plain logic and macros fixed ones.
units = sorted((group for group in boxes if group not in ("logic", "macro")),
               key=lambda group: -len(boxes[group]))
colours = {group: PALETTE[index % len(PALETTE)] for index, group in enumerate(units)}
colours["logic"] = LOGIC_COLOUR
colours["macro"] = MACRO_COLOUR

view = klay.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(layout, False)
view.clear_layers()
order = ["macro", "logic"] + units
for index, group in enumerate(order + ["die"]):
    layer = layout.layer(index + 1, 0)
    if group == "die":
        top.shapes(layer).insert(die)
    else:
        for box in boxes.get(group, []):
            top.shapes(layer).insert(box)
    properties = klay.LayerPropertiesNode()
    properties.source = f"{index + 1}/0"
    properties.name = group
    if group == "die":
        properties.frame_color = 0x000000
        properties.dither_pattern = 1
    else:
        properties.fill_color = colours[group]
        properties.frame_color = colours[group]
        properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
view.zoom_fit()
height = 480
width = max(120, round(height * die.width() / die.height()))
view.save_image(picture_name, width, height)

# LEGEND
for group in order:
    if group in boxes:
        print(f"picture            {group:<16} #{colours[group]:06x} {len(boxes[group])} cells")
