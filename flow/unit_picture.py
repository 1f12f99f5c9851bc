# Picture of the placed block by unit

import re
import sys
import time

import pya

start = time.time()

# Units in floorplan order, grouped by region, with their colours
units = [
    ("u_frontend", "front end", 0x6baed6),
    ("u_correlator", "correlator", 0x2166ac),
    ("u_despreader", "despreader", 0x35b0b8),
    ("u_decoder", "decoder", 0xf08030),
    ("u_field", "field unit", 0x1a9850),
    ("u_apb", "APB", 0xa6d854),
    ("u_clocks", "clocks", 0x8e44ad),
    ("u_resets", "resets", 0xe7298a),
    ("clock_tree", "clock tree", 0x404040),
    ("other", "no unit found", 0xb0b0b0),
]
legend_rows = [
    ("west region", ["u_frontend", "u_correlator", "u_despreader"]),
    ("middle region", ["u_decoder"]),
    ("east region", ["u_field", "u_apb"]),
    ("clocks", ["u_clocks", "u_resets", "clock_tree"]),
    ("other", ["other"]),
]
unit_names = [unit[0] for unit in units]

# Read the floorplan settings, a derivative's own file last
settings = {}
for name in settings_file.split(","):
    with open(name) as text:
        for line in text:
            match = re.match(r"set\s+(\w+)\s+(.*\S)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
flavours = settings["flavours"].split()
west_share = float(settings["west_share"])
pin_channel = float(settings["pin_channel"])
row_height = float(settings["row_height"])

# Read each master's size, class and output pins from the kit's LEFs
lef_files = [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in flavours]
lef_files += [f"{platform}/lef/{name}.lef" for name in ("fakeregfile_64x64", "fakeregfile_32x46", "fakeram7_256x32")]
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
    print(f"unit_picture: read {path}")

# Read the die, the rows, the placed instances and the nets' connections from the DEF
die = None
rows = None
instances = {}
nets = []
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
                pins = joined[joined.index(" ", 6):].split("+")[0]
                ends = [(name, pin) for name, pin in connection.findall(pins) if name != "PIN"]
                nets.append((ends, "USE CLOCK" in joined))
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
            elif line.lstrip().startswith("- "):
                print(f"unit_picture: FAIL, unplaced or unread component line: {line.strip()}")
                sys.exit(1)
            continue
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = pya.Box(numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("ROW "):
            words = line.split()
            x, y = int(words[3]), int(words[4])
            count = int(words[7])
            step = int(words[11])
            row = pya.Box(x, y, x + count * step, y + round(row_height * 1000))
            rows = row if rows is None else rows + row
        elif line.startswith("COMPONENTS"):
            section = "COMPONENTS"
        elif line.startswith("NETS"):
            section = "NETS"
if die is None or rows is None or not instances or not nets:
    print(f"unit_picture: FAIL, {def_file} lacks its die, rows, components or nets")
    sys.exit(1)
missing = sorted({master for master, _, _, _ in instances.values() if master not in masters})
if missing:
    print(f"unit_picture: FAIL, masters without a LEF: {' '.join(missing)}")
    sys.exit(1)
clock_nets = sum(1 for _, clock in nets if clock)
print(f"unit_picture: read {def_file}, {len(instances)} instances, {len(nets)} nets, {clock_nets} of them clock nets"
      f" ({time.time() - start:.1f} s)")

# Give each logic cell the unit of its path, leaving out fill, taps and end caps
unit_of = {}
pending = []
physical = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
for name, (master, _, _, _) in instances.items():
    kind = masters[master]["class"]
    if kind.startswith(physical):
        continue
    prefix = name.split(".")[0]
    if prefix in unit_names:
        unit_of[name] = prefix
    else:
        pending.append(name)

# Index the nets each pending cell drives and reads
driven = {name: [] for name in pending}
read = {name: [] for name in pending}
for index, (ends, _) in enumerate(nets):
    for name, pin in ends:
        if name in driven:
            if pin in masters[instances[name][0]]["outputs"]:
                driven[name].append(index)
            else:
                read[name].append(index)

def counts_of(unit):
    return sum(1 for value in unit_of.values() if value == unit)

# Call a cell that drives a clock net part of the clock tree
for name in pending:
    if any(nets[index][1] for index in driven[name]):
        unit_of[name] = "clock_tree"
pending = [name for name in pending if name not in unit_of]
print(f"unit_picture: {counts_of('clock_tree')} clock-tree cells, {len(pending)} repair cells outside the units")

# Give each repair cell the unit that most of its loads belong to, then that of
# its driver, repeating so that chains of buffers are followed to their end
def majority(indices, name):
    votes = {}
    for index in indices:
        for other, _ in nets[index][0]:
            unit = unit_of.get(other)
            if other != name and unit is not None and unit != "clock_tree":
                votes[unit] = votes.get(unit, 0) + 1
    if not votes:
        return None
    return max(unit_names, key=lambda unit: votes.get(unit, 0))

for side, text in ((driven, "by their loads"), (read, "by their drivers")):
    before = len(pending)
    changed = True
    while changed and pending:
        changed = False
        for name in pending:
            unit = majority(side[name], name)
            if unit is not None:
                unit_of[name] = unit
                changed = True
        pending = [name for name in pending if name not in unit_of]
    print(f"unit_picture: {before - len(pending)} repair cells placed in a unit {text}")
for name in pending:
    unit_of[name] = "other"
counts = {unit: 0 for unit in unit_names}
for name, unit in unit_of.items():
    if masters[instances[name][0]]["class"] != "BLOCK":
        counts[unit] += 1
print("unit_picture: cells by unit: " + ", ".join(f"{label} {counts[key]}" for key, label, _ in units))

# Find the macros and name each by its generate index or its wrapper
macros = []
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
    macros.append((name, master, x, y, orient, label))
print(f"unit_picture: {len(macros)} macros: " + ", ".join(macro[5] for macro in macros))

# Build the drawing: cells by unit, macros, region edges, labels
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("sswd_units")
layer = {key: layout.layer(index + 1, 0) for index, key in enumerate(unit_names)}
for key in ("macro", "text", "region", "die"):
    layer[key] = layout.layer(len(layer) + 1, 0)

def cell_box(master, x, y, orient):
    width, height = (round(value * 1000) for value in masters[master]["size"])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return pya.Box(x, y, x + width, y + height)

for name, unit in unit_of.items():
    master, x, y, orient = instances[name]
    if masters[master]["class"] != "BLOCK":
        top.shapes(layer[unit]).insert(cell_box(master, x, y, orient))

# Write text as polygons, so that it scales with the picture
font = pya.TextGenerator.default_generator()

def write(text, size, x, y, rotate=False, centre=True, fit=None):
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
    top.shapes(layer["text"]).insert(shapes)

label_size = 3.6
text_size = 3.2
for name, master, x, y, orient, label in macros:
    box = cell_box(master, x, y, orient)
    top.shapes(layer["macro"]).insert(box)
    rotate = box.height() > box.width()
    write(label, label_size, box.center().x, box.center().y, rotate, fit=0.85 * max(box.width(), box.height()))

# Mark the region edges as at placement: the receiver's share of the core width,
# and the pin channel west of the log banks
receiver_east = rows.left + round(west_share * rows.width())
log_west = min(cell_box(*macro[1:5]).left for macro in macros if macro[0].startswith("u_field"))
field_west = log_west - round(pin_channel * 1000)
dash = 1500
for edge in (receiver_east, field_west):
    for y in range(rows.bottom, rows.top, 2 * dash):
        top.shapes(layer["region"]).insert(pya.Box(edge - 100, y, edge + 100, min(y + dash, rows.top)))
top.shapes(layer["die"]).insert(die)
region_names = [("west region", rows.left, receiver_east), ("middle region", receiver_east, field_west),
                ("east region", field_west, rows.right)]
for text, west, east in region_names:
    write(text, text_size, (west + east) // 2, die.top + 2600)
print(f"unit_picture: region edges at {receiver_east / 1000:.1f} and {field_west / 1000:.1f} um")

# Report the share of each unit's cell area that lies outside its region
region_of_unit = {"u_frontend": 0, "u_correlator": 0, "u_despreader": 0, "u_decoder": 1, "u_field": 2, "u_apb": 2}
outside = {}
for name, unit in unit_of.items():
    master, x, y, orient = instances[name]
    if unit not in region_of_unit or masters[master]["class"] == "BLOCK":
        continue
    box = cell_box(master, x, y, orient)
    _, west, east = region_names[region_of_unit[unit]]
    area = box.width() * box.height() / 1e6
    total, away = outside.get(unit, (0.0, 0.0))
    centre = (box.left + box.right) / 2
    outside[unit] = (total + area, away + (area if centre < west or centre >= east else 0.0))
for key, label, _ in units:
    if key in outside:
        total, away = outside[key]
        print(f"unit_picture: {label} outside its region: {away:.1f} of {total:.1f} um2 ({100 * away / total:.1f}%)")

# Lay out the legend below the die, one row per region
swatch = 3000
row_pitch = 4600
column_pitch = 50000
legend_left = die.left + 34000
y = die.bottom - 3000 - swatch // 2
labels = {key: label for key, label, _ in units}
for group, keys in legend_rows:
    keys = [key for key in keys if counts[key]]
    if not keys:
        continue
    write(group, text_size, die.left, y, centre=False)
    for column, key in enumerate(keys):
        x = legend_left + column * column_pitch
        top.shapes(layer[key]).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
        write(f"{labels[key]} ({counts[key]:,})", text_size, x + swatch + 1000, y, centre=False)
    y -= row_pitch
top.shapes(layer["macro"]).insert(pya.Box(legend_left, y - swatch // 2, legend_left + swatch, y + swatch // 2))
write(f"SRAM macros ({len(macros)}), named by instance", text_size, legend_left + swatch + 1000, y, centre=False)
write("macros", text_size, die.left, y, centre=False)
y -= row_pitch
write("cells by unit, repair cells counted with the unit they drive", text_size, die.left, y, centre=False)
y -= row_pitch
write("dashed lines at the region edges of the floorplan", text_size, die.left, y, centre=False)

# Draw on white, solid fill, with outlines for the macros and the die
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = {key: (colour, colour, 0, 0) for key, _, colour in units}
styles["macro"] = (0xe4e4e4, 0x000000, 0, 2)
styles["text"] = (0x000000, 0x000000, 0, 0)
styles["region"] = (0x909090, 0x909090, 0, 0)
styles["die"] = (0xffffff, 0x000000, 1, 1)
for key in ["die", "region"] + unit_names + ["macro", "text"]:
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
print(f"unit_picture: wrote {out}, {width} x {height} px ({time.time() - start:.1f} s)")
