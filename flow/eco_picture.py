# Picture of the release 2.1 ECO: the routed layout around the new cells

import re

import pya

# Sizes of the kit's cells, from the LEF of each flavour
sizes = {}
for flavour in ("R", "L", "SL"):
    text = open(f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef").read()
    for name, size_x, size_y in re.findall(r"MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S):
        sizes[name] = (float(size_x), float(size_y))

# Find the new cells and the released read-path registers in the DEF
new_cells = []
registers = []
for line in open(def_file):
    match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \)", line)
    if not match:
        continue
    name, master, x, y = match.groups()
    if "id_eco" in name or re.match(r"u_apb\.u_bus\.(prdata\\\[\d+\\\]|pslverr)\$", name):
        cell_width, cell_height = sizes[master]
        box = pya.DBox(int(x) / 1000, int(y) / 1000, int(x) / 1000 + cell_width, int(y) / 1000 + cell_height)
        (new_cells if "id_eco" in name else registers).append(box)
if not new_cells:
    raise SystemExit(f"eco_picture: no new cell in {def_file}")

# Draw M2 to M5 pale, the read-path registers grey and the new cells red
layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
marks = {}
for number in (1000, 1001):
    marks[number] = layout.layer(number, 0)
for box in new_cells:
    top.shapes(marks[1000]).insert(box)
for box in registers:
    top.shapes(marks[1001]).insert(box)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
colours = {20: 0xc6dbef, 30: 0xc7e9c0, 40: 0xfdd0a2, 50: 0xfcbba1}
for number, colour in colours.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
for number, colour in ((1001, 0x404040), (1000, 0xd01010)):
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
area = pya.DBox()
for box in new_cells + registers:
    area += box
view.zoom_box(area.enlarged(2.0, 2.0))
view.save_image(out, int(width), int(height))
print(f"eco_picture: {len(new_cells)} new cells and {len(registers)} registers outlined, {area}; wrote {out}")
