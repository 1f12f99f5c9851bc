# Picture of the routed clock trees

import re
import sys
import time

import pya

start = time.time()

# Trees with their roots (a cell's Y pin, or a port) and colours
trees = [
    ("clk_samp", ("cell", "u_clocks.u_samp_mux.u_mux"), 0x1f5fbf),
    ("clk_dec", ("cell", "u_clocks.u_dec_mux.u_mux"), 0xe8700a),
    ("clk_log", ("cell", "u_clocks.u_log_mux.u_mux"), 0x1a9640),
    ("pclk", ("port", "pclk"), 0x8e3cb8),
]
tree_names = [tree[0] for tree in trees]
colours = {name: colour for name, _, colour in trees}
colours["sram"] = 0xe0109a
colours["rec_clk"] = 0x000000
macro_masters = ("fakeregfile_64x64", "fakeregfile_32x46", "fakeram7_256x32")

# Find the cells that a clock passes through, and the pin it enters by
def passes_clock(master, pin):
    if re.match(r"ICG", master):
        return pin == "CLK"
    return bool(re.match(r"(BUF|INV|CKINV|HB\d)", master)) and pin == "A"

# Read the placed instances and each net's connections from the DEF
die = None
instances = {}
nets = []
net_index = {}
section = None
header = None
connection = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
with open(def_file) as text:
    for line in text:
        if section == "NETS":
            if line.startswith("      NEW"):
                continue
            if line.startswith("    - "):
                header = [line]
            elif header is not None:
                header.append(line)
            else:
                if line.startswith("END NETS"):
                    section = None
                continue
            if "+" in line or ";" in line:
                joined = "".join(header)
                name = joined.split()[1]
                pins = joined[joined.index(" ", 6):].split("+")[0]
                net_index[name] = len(nets)
                nets.append((name, connection.findall(pins)))
                header = None
            continue
        if section == "COMPONENTS":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                instances[name] = (master, int(x), int(y), orient)
            continue
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            section = "COMPONENTS"
        elif line.startswith("NETS"):
            section = "NETS"
if die is None or not instances or not nets:
    print(f"clock_picture: FAIL, {def_file} lacks its die, components or nets")
    sys.exit(1)
print(f"clock_picture: read {def_file}, {len(instances)} instances, {len(nets)} nets ({time.time() - start:.1f} s)")

# Read each master's size, class and pin directions from the kit's LEFs
flavours = sorted({master.rsplit("_", 1)[1] for master, _, _, _ in instances.values() if "_ASAP7_75t_" in master})
lef_files = [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
lef_files += [f"{platform}/lef/{name}.lef" for name in macro_masters]
masters = {}
for path in lef_files:
    master = None
    pin = None
    with open(path) as text:
        for line in text:
            match = re.match(r"MACRO\s+(\S+)\s*$", line)
            if match:
                master = {"size": None, "class": "", "outputs": set()}
                masters[match.group(1)] = master
                continue
            if master is None:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "CLASS" and not master["class"]:
                master["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE" and master["size"] is None:
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and words[1] == "OUTPUT" and pin is not None:
                master["outputs"].add(pin)
    print(f"clock_picture: read {path}")
missing = sorted({master for master, _, _, _ in instances.values() if master not in masters})
if missing:
    print(f"clock_picture: FAIL, masters without a LEF: {' '.join(missing)}")
    sys.exit(1)

def is_macro_clock(name, pin):
    return masters[instances[name][0]]["class"] == "BLOCK" and re.fullmatch(r"[a-z]*clk", pin) is not None

# Index the net on each pin
net_of = {}
for index, (_, ends) in enumerate(nets):
    for end in ends:
        net_of[end] = index

# Walk each tree from its root through buffers, inverters, delay cells and
# clock gates. Every other pin ends the walk, so the clk_samp tree stops at
# the divider flops and does not run into the divided trees.
owner = {}
members = {}
for tree, (kind, root), _ in trees:
    first = net_of.get(("PIN", root) if kind == "port" else (root, "Y"))
    if first is None:
        print(f"clock_picture: FAIL, no net on the {tree} root ({kind} {root}) in {def_file}")
        sys.exit(1)
    tree_nets = []
    cells = []
    sinks = {"register": 0, "sram": 0, "other": 0}
    queue = [first]
    while queue:
        index = queue.pop()
        if index in owner:
            print(f"clock_picture: FAIL, net {nets[index][0]} is reached from both {owner[index]} and {tree}")
            sys.exit(1)
        owner[index] = tree
        tree_nets.append(index)
        for name, pin in nets[index][1]:
            if name == "PIN":
                continue
            master = instances[name][0]
            outputs = masters[master]["outputs"]
            if pin in outputs:
                continue
            if passes_clock(master, pin):
                cells.append(name)
                queue += [net_of[(name, output)] for output in outputs if (name, output) in net_of]
            elif is_macro_clock(name, pin):
                sinks["sram"] += 1
            elif pin == "CLK":
                sinks["register"] += 1
            else:
                sinks["other"] += 1
    members[tree] = (tree_nets, cells, sinks)

# Walk the nets behind the correlator's datapath gates, one gate at a time.
# A build without these gates leaves the list empty and the picture as it was.
datapath_gates = sorted(name for name, (master, _, _, _) in instances.items()
                        if "u_datapath_gate" in name and master.startswith("ICG"))
gated_nets = set()
gated_cells = set()
gated_sinks = {"register": 0, "sram": 0, "other": 0}
gated_tree = None
for gate in datapath_gates:
    clock_net = net_of.get((gate, "CLK"))
    tree = owner.get(clock_net)
    if tree is None:
        print(f"clock_picture: FAIL, datapath gate {gate} is on no clock tree")
        sys.exit(1)
    if gated_tree not in (None, tree):
        print(f"clock_picture: FAIL, datapath gates on both {gated_tree} and {tree}")
        sys.exit(1)
    gated_tree = tree
    queue = [net_of[(gate, output)] for output in sorted(masters[instances[gate][0]]["outputs"])
             if (gate, output) in net_of]
    if not queue:
        print(f"clock_picture: FAIL, datapath gate {gate} drives no net")
        sys.exit(1)
    registers = 0
    while queue:
        index = queue.pop()
        if index in gated_nets:
            print(f"clock_picture: FAIL, net {nets[index][0]} is reached from two datapath gates")
            sys.exit(1)
        gated_nets.add(index)
        for name, pin in nets[index][1]:
            if name == "PIN":
                continue
            master = instances[name][0]
            outputs = masters[master]["outputs"]
            if pin in outputs:
                continue
            if passes_clock(master, pin):
                gated_cells.add(name)
                queue += [net_of[(name, output)] for output in outputs if (name, output) in net_of]
            elif is_macro_clock(name, pin):
                gated_sinks["sram"] += 1
            elif pin == "CLK":
                gated_sinks["register"] += 1
                registers += 1
            else:
                gated_sinks["other"] += 1
    _, x, y, _ = instances[gate]
    print(f"clock_picture: datapath gate {gate} at ({x / 1000:.3f}, {y / 1000:.3f}) um,"
          f" clock from {nets[clock_net][0]}, {registers} register clock pins behind it")

# Pick out the SRAM clock leaves, the nets to a macro clock pin and their drivers
leaf_nets = set()
leaf_cells = set()
for tree in tree_names:
    for index in members[tree][0]:
        ends = nets[index][1]
        if any(name != "PIN" and is_macro_clock(name, pin) for name, pin in ends):
            leaf_nets.add(index)
            leaf_cells.update(name for name, pin in ends
                              if name != "PIN" and pin in masters[instances[name][0]]["outputs"])

# Find the forwarded clock by its port
rec_clk_net = net_of.get(("PIN", "rec_clk"))
if rec_clk_net is None:
    print(f"clock_picture: FAIL, no net reaches the rec_clk port in {def_file}")
    sys.exit(1)
rec_clk_drivers = {name for name, pin in nets[rec_clk_net][1]
                   if name != "PIN" and pin in masters[instances[name][0]]["outputs"]}

# Report each tree, failing on an empty one
counts = {"sram": (0, 0, 0)}
for tree in tree_names:
    tree_nets, cells, sinks = members[tree]
    buffers = [name for name in cells if not instances[name][0].startswith("ICG")]
    gates = len(cells) - len(buffers)
    leaves = sum(1 for index in tree_nets if index in leaf_nets)
    leaf_buffers = sum(1 for name in cells if name in leaf_cells)
    port_nets = tree_nets.count(rec_clk_net)
    port_buffers = sum(1 for name in buffers if name in rec_clk_drivers)
    counts[tree] = (len(tree_nets) - leaves - port_nets, len(buffers) - leaf_buffers - port_buffers, gates)
    counts["sram"] = (counts["sram"][0] + leaves, counts["sram"][1] + leaf_buffers, 0)
    print(f"clock_picture: {tree} tree, {len(tree_nets)} nets, {len(buffers)} buffers, {gates} clock gates,"
          f" {sinks['register']} register and {sinks['sram']} SRAM clock pins, {sinks['other']} other pins;"
          f" SRAM leaves {leaves} nets, {leaf_buffers} buffers")
    if sinks["register"] + sinks["sram"] == 0:
        print(f"clock_picture: FAIL, the {tree} tree reaches no clock pin")
        sys.exit(1)
print(f"clock_picture: rec_clk port net {nets[rec_clk_net][0]}, in the {owner.get(rec_clk_net, 'no')} tree")

# Count the gated branch apart from the rest of its tree
if datapath_gates:
    gated_leaves = len(gated_nets & leaf_nets)
    gated_buffers = sum(1 for name in gated_cells
                        if not instances[name][0].startswith("ICG") and name not in leaf_cells)
    inner_gates = sum(1 for name in gated_cells if instances[name][0].startswith("ICG"))
    counts["gated"] = (len(gated_nets) - gated_leaves - (rec_clk_net in gated_nets), gated_buffers,
                       len(datapath_gates) + inner_gates)
    tree_nets, buffers, gates = counts[gated_tree]
    counts[gated_tree] = (tree_nets - counts["gated"][0], buffers - gated_buffers, gates - counts["gated"][2])
    tree_registers = members[gated_tree][2]["register"]
    share = 100 * gated_sinks["register"] / tree_registers
    print(f"clock_picture: behind the {len(datapath_gates)} datapath gates, {len(gated_nets)} nets,"
          f" {gated_buffers} buffers, {inner_gates} further clock gates, {gated_sinks['register']} of the"
          f" {tree_registers} register clock pins of {gated_tree} ({share:.1f}%), {gated_sinks['sram']} SRAM"
          f" and {gated_sinks['other']} other pins")

# Give each drawn net its colour, the SRAM leaves and the port's net their own
style_of = {index: tree for index, tree in owner.items()}
if datapath_gates:
    colours["gated"] = 0xd62728
style_of.update({index: "gated" for index in gated_nets})
style_of.update({index: "sram" for index in leaf_nets})
style_of[rec_clk_net] = "rec_clk"
wanted = {nets[index][0]: key for index, key in style_of.items()}

# Read the routed wires of those nets, leaving out vias and patches
wires = {key: [] for key in colours}
section = None
route = None
key = None
with open(def_file) as text:
    for line in text:
        if section != "NETS":
            if line.startswith("NETS"):
                section = "NETS"
            continue
        if line.startswith("END NETS"):
            break
        if line.startswith("    - "):
            name = line.split()[1]
            key = wanted.get(name)
            route = [] if key is not None else None
        if route is None:
            continue
        route.append(line)
        if not line.rstrip().endswith(";"):
            continue
        joined = " ".join(route)
        route = None
        if "ROUTED" not in joined:
            print(f"clock_picture: net {name} has no routing")
            continue
        for statement in re.split(r"\bNEW\b", joined.split("+ ROUTED", 1)[1].split(";")[0]):
            words = statement.split()
            if not words or "RECT" in words:
                continue
            layer = words[0]
            points = []
            x = y = None
            for point in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
                x = x if point[0] == "*" else int(point[0])
                y = y if point[1] == "*" else int(point[1])
                points.append(pya.Point(x, y))
            if len(points) > 1:
                wires[key].append((layer, points))
print("clock_picture: wire segments by colour: " + ", ".join(f"{key} {len(value)}" for key, value in wires.items())
      + f" ({time.time() - start:.1f} s)")

# Compare the routed length behind the gates with the rest of their tree
if datapath_gates:
    length = {key: sum(abs(head.x - tail.x) + abs(head.y - tail.y)
                       for _, points in wires[key] for head, tail in zip(points, points[1:])) / 1000
              for key in ("gated", gated_tree)}
    print(f"clock_picture: routed length behind the datapath gates {length['gated']:.0f} um,"
          f" rest of {gated_tree} outside its SRAM leaves {length[gated_tree]:.0f} um")

# Build the drawing: faint cells, macros, wires by tree, buffers as dots
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sswd_clocks")
layer_names = ["cells", "macro", "die", "text", "label"]
for key in colours:
    layer_names += [f"{key}_thin", f"{key}_thick", f"{key}_dot"]
if datapath_gates:
    layer_names.append("gate_mark")
layer = {key: layout.layer(index + 1, 0) for index, key in enumerate(layer_names)}

def cell_box(master, x, y, orient):
    width, height = (round(value * 1000) for value in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)

# Draw the logic cells faintly, leaving out fill, taps, end caps and macros
left_out = ("CORE SPACER", "CORE WELLTAP", "ENDCAP", "BLOCK")
for name, (master, x, y, orient) in instances.items():
    if not masters[master]["class"].startswith(left_out):
        top.shapes(layer["cells"]).insert(cell_box(master, x, y, orient))

# Draw the trunks on M5 to M7 thicker than the branches below them
for key, paths in wires.items():
    for metal, points in paths:
        thick = metal in ("M5", "M6", "M7")
        for head, tail in zip(points, points[1:]):
            top.shapes(layer[f"{key}_{'thick' if thick else 'thin'}"]).insert(pya.Edge(head, tail))

# Mark each buffer and clock gate with a dot in its tree's colour
dot = 900

def draw_dot(key, centre):
    top.shapes(layer[f"{key}_dot"]).insert(pya.Polygon.ellipse(pya.Box(centre, centre).enlarged(dot // 2, dot // 2), 16))

for tree in tree_names:
    for name in members[tree][1]:
        key = "rec_clk" if name in rec_clk_drivers else "sram" if name in leaf_cells else tree
        if key == tree and (name in gated_cells or name in datapath_gates):
            key = "gated"
        draw_dot(key, cell_box(*instances[name]).center())

# Frame each datapath gate with a square
mark = 3600

def draw_mark(centre):
    top.shapes(layer["gate_mark"]).insert(pya.Box(centre, centre).enlarged(mark // 2, mark // 2))

for name in datapath_gates:
    draw_mark(cell_box(*instances[name]).center())

# Write text as polygons, so that it scales with the picture
font = pya.TextGenerator.default_generator()

def write(text, size, x, y, target="text", rotate=False, centre=True, fit=None):
    shapes = font.text(text, layout.dbu, size)
    if fit is not None and shapes.bbox().width() > fit:
        size *= fit / shapes.bbox().width()
        shapes = font.text(text, layout.dbu, size)
    shapes = shapes.sized(round(size * 15))
    box = shapes.bbox()
    dx = -box.center().x if centre else -box.left
    shapes.move(dx, -box.center().y)
    angle = 90 if rotate else 0
    shapes.transform(pya.ICplxTrans(1.0, angle, False, x, y))
    top.shapes(layer[target]).insert(shapes)

# Name each macro by its generate index or its wrapper
macro_count = 0
for name, (master, x, y, orient) in sorted(instances.items()):
    if masters[master]["class"] != "BLOCK":
        continue
    path = name.replace("\\", "").split(".")
    generate = [re.match(r"g_(\w+)\[(\d+)\]", part) for part in path]
    generate = [match for match in generate if match]
    if generate:
        label = f"{generate[-1].group(1)} {generate[-1].group(2)}"
    else:
        label = re.sub(r"(\D)(\d)", r"\1 \2", [part for part in path if part.startswith("u_")][-2][2:])
    box = cell_box(master, x, y, orient)
    top.shapes(layer["macro"]).insert(box)
    rotate = box.height() > box.width()
    write(label, 3.0, box.center().x, box.center().y, "label", rotate, fit=0.8 * max(box.width(), box.height()))
    macro_count += 1
top.shapes(layer["die"]).insert(die)

# Lay out the legend below the die, two columns
text_size = 3.2
swatch = 5000
row_pitch = 4600
column_pitch = die.width() // 2
entries = []
for key in tree_names + ["sram"]:
    nets_drawn, buffers, gates = counts[key]
    label = key if key in tree_names else "SRAM clock leaves"
    label += f": {nets_drawn} nets, {buffers} buffers" + (f", {gates} clock gates" if gates else "")
    entries.append((key, label))
entries.append(("rec_clk", "rec_clk port's net and its driver"))
top_row = die.bottom - 3000 - swatch // 2
for position, (key, label) in enumerate(entries):
    x = die.left + (position % 2) * column_pitch
    y = top_row - (position // 2) * row_pitch
    top.shapes(layer[f"{key}_thick"]).insert(pya.Edge(x, y, x + swatch, y))
    draw_dot(key, pya.Point(x + swatch // 2, y))
    write(label, text_size, x + swatch + 1500, y, centre=False)
y = top_row - ((len(entries) + 1) // 2) * row_pitch

# Give the gated branch a row of its own, since its label is long
if datapath_gates:
    x = die.left
    nets_drawn, buffers, gates = counts["gated"]
    top.shapes(layer["gated_thick"]).insert(pya.Edge(x, y, x + swatch, y))
    draw_dot("gated", pya.Point(x + swatch // 2, y))
    draw_mark(pya.Point(x + swatch // 2, y))
    write(f"{gated_tree} behind the correlator's {gates} clock gates (framed): {nets_drawn} nets, {buffers} buffers",
          text_size, x + swatch + 1500, y, centre=False)
    y -= row_pitch
    write(f"{gated_sinks['register']} of the {tree_registers} {gated_tree} register clock pins"
          f" ({round(share)}%) are behind the gates", text_size, die.left, y, centre=False)
    y -= row_pitch
write("routed clock wires, thicker on M5 to M7, with buffers and clock gates as dots", text_size, die.left, y, centre=False)
write(f"{macro_count} SRAM macros outlined, standard cells in grey", text_size, die.left, y - row_pitch, centre=False)

# Draw on white: faint cells, outlined macros, coloured wires and dots
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = {
    "cells": (0xececec, 0xececec, 0, 0),
    "macro": (0xf6f6f6, 0xa0a0a0, 0, 1),
    "die": (0xffffff, 0x000000, 1, 1),
    "label": (0xa8a8a8, 0xa8a8a8, 0, 0),
    "text": (0x000000, 0x000000, 0, 0),
}

# Tint the branches towards white, so that the trunks stand out
def tint(colour, share):
    channels = [(colour >> shift) & 0xff for shift in (16, 8, 0)]
    channels = [round(value * share + 255 * (1 - share)) for value in channels]
    return (channels[0] << 16) | (channels[1] << 8) | channels[2]

for key, colour in colours.items():
    styles[f"{key}_thin"] = (tint(colour, 0.55), tint(colour, 0.55), 0, 1)
    styles[f"{key}_thick"] = (colour, colour, 0, 2)
    styles[f"{key}_dot"] = (colour, colour, 0, 1)
order = ["die", "cells", "macro", "label"]
order += [f"{key}_thin" for key in colours] + [f"{key}_thick" for key in colours] + [f"{key}_dot" for key in colours]
if datapath_gates:
    styles["gate_mark"] = (0x000000, 0x000000, 1, 2)
    order.append("gate_mark")
order += ["text"]
for key in order:
    fill, outline, dither, line_width = styles[key]
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer[key]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = outline
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
target = top.bbox().enlarged(1500, 1500).to_dtype(layout.dbu)
height = round(int(width) * target.height() / target.width())
view.save_image_with_options(out, int(width), height, 0, 3, 0, target, False)
print(f"clock_picture: wrote {out}, {width} x {height} px ({time.time() - start:.1f} s)")
