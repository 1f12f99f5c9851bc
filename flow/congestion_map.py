# Congestion map of the global route

import argparse
import os
import re
import sys
import time

import numpy as np
import pya

start = time.time()

parser = argparse.ArgumentParser(description="Draw the global route's usage per gcell from its route guides")
parser.add_argument("--guides", required=True, help="route guides written by the global router")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the same layout")
parser.add_argument("--platform", required=True, help="kit folder that holds lef/")
parser.add_argument("--out", required=True, help="PNG to write")
parser.add_argument("--width", type=int, default=900, help="picture width in pixels")
parser.add_argument("--layers", default="M2-M7", help="signal routing layers, as FIRST-LAST")
parser.add_argument("--patch-share", type=float, default=0.5,
                    help="tracks taken by a pin or via patch that no wire of its net and layer reaches")
parser.add_argument("--show", default="worst", help="map to draw: worst, horizontal, vertical or a layer")
parser.add_argument("--box", action="append", default=[], metavar="NAME=X1,Y1,X2,Y2",
                    help="another box to report, corners in um")
parser.add_argument("--worst", type=int, default=10, help="number of worst gcells to list")
arguments = parser.parse_args()
asked_boxes = []
for text in arguments.box:
    match = re.fullmatch(r"([^=]+)=(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)", text)
    if not match:
        print(f"congestion_map: FAIL, box {text} is not NAME=X1,Y1,X2,Y2")
        sys.exit(1)
    asked_boxes.append((match.group(1), tuple(round(float(value) * 1000) for value in match.groups()[1:])))


def fail(message):
    print(f"congestion_map: FAIL, {message}")
    sys.exit(1)


tech_lef = f"{arguments.platform}/lef/asap7_tech_1x_201209.lef"
for path in (arguments.guides, arguments.def_file, tech_lef):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    if os.path.getsize(path) == 0:
        fail(f"{path} is empty")

# Read each metal layer's direction, pitch, offset and width, and the fixed vias
metals = {}
vias = {}
with open(tech_lef) as text:
    layer = None
    via = None
    for line in text:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer = {"name": words[1], "type": None, "direction": None, "pitch": None, "offset": [0.0], "width": None}
            continue
        if words[0] == "VIA" and len(words) >= 2:
            via = {"name": words[1], "rects": [], "layer": None}
            continue
        if via is not None:
            if words[0] == "LAYER":
                via["layer"] = words[1]
            elif words[0] == "RECT":
                corners = [round(float(value) * 1000) for value in words[1:5]]
                via["rects"].append((via["layer"], *corners))
            elif words[0] == "END" and words[1:2] == [via["name"]]:
                vias[via["name"]] = via["rects"]
                via = None
            continue
        if layer is None:
            continue
        if words[0] == "END" and words[1:2] == [layer["name"]]:
            if layer["type"] == "ROUTING":
                metals[layer["name"]] = layer
            layer = None
        elif words[0] == "TYPE":
            layer["type"] = words[1]
        elif words[0] == "DIRECTION":
            layer["direction"] = words[1]
        elif re.match(r"PITCH\s+[\d.]+(\s+[\d.]+)?\s*;", line.strip()) and layer["pitch"] is None:
            layer["pitch"] = [float(value) for value in words[1:-1]]
        elif re.match(r"OFFSET\s+-?[\d.]+(\s+-?[\d.]+)?\s*;", line.strip()):
            layer["offset"] = [float(value) for value in words[1:-1]]
        elif re.match(r"WIDTH\s+[\d.]+\s*;", line.strip()) and layer["width"] is None:
            layer["width"] = float(words[1])
if not metals:
    fail(f"no routing layers in {tech_lef}")
metal_names = list(metals)
match = re.fullmatch(r"(\w+)-(\w+)", arguments.layers)
if not match or match.group(1) not in metals or match.group(2) not in metals:
    fail(f"routing layers {arguments.layers} are not two layers of {tech_lef}")
first, last = metal_names.index(match.group(1)), metal_names.index(match.group(2))
routing = metal_names[first:last + 1]
horizontal = [name for name in routing if metals[name]["direction"] == "HORIZONTAL"]
vertical = [name for name in routing if metals[name]["direction"] == "VERTICAL"]
if arguments.show not in ["worst", "horizontal", "vertical"] + routing:
    fail(f"--show {arguments.show} is neither worst, horizontal, vertical nor one of {' '.join(routing)}")
print(f"congestion_map: read {tech_lef}, routing on {' '.join(routing)},"
      f" horizontal {' '.join(horizontal)}, vertical {' '.join(vertical)}")

# Read the die, rows, tracks, gcell grid, vias, macros, blockages and the
# power grid from the DEF, leaving out the signal nets
die = None
row_ys = []
tracks = {}
grid = {}
components = []
blockages = []
placement_blockages = 0
special = []
section = None
with open(arguments.def_file) as text:
    for line in text:
        if section == "VIAS":
            if line.startswith("END VIAS"):
                section = None
                continue
            match = re.match(r"\s*- (\S+)(.*)", line)
            if match:
                via_name, body = match.groups()
                found = re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body)
                rects = [(layer, *(int(value) for value in corners)) for layer, *corners in found]
                rule = dict(re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL|ORIGIN|OFFSET) ([^+;]+)", body))
                if "CUTSIZE" in rule:
                    cut_width, cut_height = (int(value) for value in rule["CUTSIZE"].split())
                    bottom, _, top = rule["LAYERS"].split()
                    spacing_x, spacing_y = (int(value) for value in rule["CUTSPACING"].split())
                    enclosure = [int(value) for value in rule["ENCLOSURE"].split()]
                    cut_rows, cut_columns = (int(value) for value in rule.get("ROWCOL", "1 1").split())
                    origin = [int(value) for value in rule.get("ORIGIN", "0 0").split()]
                    offset = [int(value) for value in rule.get("OFFSET", "0 0 0 0").split()]
                    half_width = (cut_columns * cut_width + (cut_columns - 1) * spacing_x) / 2
                    half_height = (cut_rows * cut_height + (cut_rows - 1) * spacing_y) / 2
                    for index, layer in enumerate((bottom, top)):
                        x = origin[0] + offset[2 * index]
                        y = origin[1] + offset[2 * index + 1]
                        reach_x = half_width + enclosure[2 * index]
                        reach_y = half_height + enclosure[2 * index + 1]
                        rects.append((layer, round(x - reach_x), round(y - reach_y),
                                      round(x + reach_x), round(y + reach_y)))
                if not rects:
                    fail(f"unread via in {arguments.def_file}: {line.strip()}")
                vias[via_name] = rects
            continue
        if section == "COMPONENTS":
            if line.startswith("END COMPONENTS"):
                section = None
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name, master, int(x), int(y), orient))
            continue
        if section == "BLOCKAGES":
            if line.startswith("END BLOCKAGES"):
                section = None
                continue
            match = re.match(r"\s*- LAYER (\S+).*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                blockages.append((match.group(1), *(int(value) for value in match.groups()[1:])))
            elif re.match(r"\s*- PLACEMENT", line):
                placement_blockages += 1
            elif line.lstrip().startswith("- "):
                fail(f"unread blockage in {arguments.def_file}: {line.strip()}")
            continue
        if section == "SPECIALNETS":
            if line.startswith("END SPECIALNETS"):
                break
            special.append(line)
            continue
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
        elif line.startswith("ROW "):
            row_ys.append(int(line.split()[4]))
        elif line.startswith("TRACKS "):
            words = line.split()
            axis, origin, count, step, layer = words[1], int(words[2]), int(words[4]), int(words[6]), words[8]
            tracks.setdefault((layer, axis), []).append(origin + step * np.arange(count, dtype=np.int64))
        elif line.startswith("GCELLGRID "):
            words = line.split()
            grid.setdefault(words[1], []).append((int(words[4]), int(words[6])))
        elif line.startswith("VIAS "):
            section = "VIAS"
        elif line.startswith("COMPONENTS "):
            section = "COMPONENTS"
        elif line.startswith("BLOCKAGES "):
            section = "BLOCKAGES"
        elif line.startswith("SPECIALNETS "):
            section = "SPECIALNETS"
if die is None or not components:
    fail(f"{arguments.def_file} lacks its die or components")
print(f"congestion_map: read {arguments.def_file}, die {die[2] / 1000:.3f} x {die[3] / 1000:.3f} um,"
      f" {len(components)} components, {len(blockages)} routing and {placement_blockages} placement blockages"
      f" ({time.time() - start:.1f} s)")
if placement_blockages:
    print(f"congestion_map: the {placement_blockages} placement blockages hold back cells only and take no tracks")

# Read the macros' sizes and obstructions, a macro being a master with a LEF of its own
macros = {}
for master in sorted({component[1] for component in components}):
    path = f"{arguments.platform}/lef/{master}.lef"
    if not os.path.isfile(path):
        continue
    size = None
    obstructions = []
    with open(path) as text:
        inside = False
        layer = None
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and size is None:
                size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
            elif words[0] == "OBS":
                inside = True
            elif inside and words[0] == "LAYER":
                layer = words[1]
            elif inside and words[0] == "RECT":
                obstructions.append((layer, *(round(float(value) * 1000) for value in words[1:5])))
            elif inside and words[0] == "POLYGON":
                fail(f"{path} has an obstruction polygon, which this map does not read")
            elif inside and words[0] == "END":
                inside = False
    if size is None:
        fail(f"{path} has no SIZE")
    macros[master] = (size, obstructions)
    print(f"congestion_map: read {path}, obstructions on {' '.join(sorted({rect[0] for rect in obstructions}))}")

# Place each macro and its obstructions, orientation as in DEF
orientations = {"N": pya.Trans.R0, "S": pya.Trans.R180, "W": pya.Trans.R90, "E": pya.Trans.R270,
                "FN": pya.Trans.M90, "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FE": pya.Trans.M135}
placed_macros = []
obstructions = {name: [] for name in routing}
for name, master, x, y, orient in components:
    if master not in macros:
        continue
    (width, height), rects = macros[master]
    rotation = orientations[orient]
    outline = pya.Box(0, 0, width, height).transformed(rotation)
    shift = pya.Trans(x - outline.left, y - outline.bottom)
    placed_macros.append((name.replace("\\", ""), master, pya.Box(0, 0, width, height).transformed(shift * rotation)))
    for layer, *corners in rects:
        if layer in obstructions:
            box = pya.Box(*corners).transformed(shift * rotation)
            obstructions[layer].append((box.left, box.bottom, box.right, box.top))
for layer, *corners in blockages:
    if layer in obstructions:
        obstructions[layer].append(tuple(corners))
print(f"congestion_map: {len(placed_macros)} macros placed")

# Find the posterior columns and the channel between them
posterior = [macro for macro in placed_macros if macro[0].startswith("u_decoder.") and macro[1] == "fakeregfile_64x64"]
if not posterior:
    fail(f"no posterior macros (fakeregfile_64x64 under u_decoder) in {arguments.def_file}")
middle = sum(box.center().x for _, _, box in posterior) / len(posterior)
west_column = [box for _, _, box in posterior if box.center().x < middle]
east_column = [box for _, _, box in posterior if box.center().x >= middle]
if not west_column or not east_column:
    fail(f"the {len(posterior)} posterior macros do not stand in two columns")
bottom = min(box.bottom for _, _, box in posterior)
top = max(box.top for _, _, box in posterior)
channel = (max(box.right for box in west_column), bottom, min(box.left for box in east_column), top)
if channel[2] <= channel[0]:
    fail("the posterior columns overlap, leaving no channel")
if row_ys:
    ys = sorted(set(row_ys))
    row_pitch = min(b - a for a, b in zip(ys, ys[1:])) if len(ys) > 1 else 0
    core_y = (ys[0], ys[-1] + row_pitch)
else:
    core_y = (die[1], die[3])
band = (min(box.left for box in west_column), core_y[0], max(box.right for box in east_column), core_y[1])
print(f"congestion_map: posterior macros {len(west_column)} west and {len(east_column)} east,"
      f" channel {(channel[2] - channel[0]) / 1000:.3f} x {(channel[3] - channel[1]) / 1000:.3f} um")

# Parse the power grid's wires and vias into obstructions
special_wires = 0
special_vias = 0
statements = re.split(r"\bNEW\b|\+ ROUTED\b|\+ FIXED\b|\+ COVER\b", "".join(special))
for statement in statements[1:]:
    statement = statement.split(";")[0].split("+ USE")[0]
    words = statement.replace("(", " ( ").replace(")", " ) ").split()
    if len(words) < 2:
        continue
    layer = words[0]
    half = int(words[1]) // 2
    position = 2
    x = y = None
    while position < len(words):
        word = words[position]
        if word == "+" and words[position + 1:position + 2] in (["SHAPE"], ["MASK"], ["STYLE"]):
            position += 3
        elif word == "(":
            end = words.index(")", position)
            last_x, last_y = x, y
            x = x if words[position + 1] == "*" else int(words[position + 1])
            y = y if words[position + 2] == "*" else int(words[position + 2])
            if last_x is not None and layer in obstructions:
                across_x = half if x == last_x else 0
                across_y = half if y == last_y else 0
                obstructions[layer].append((min(x, last_x) - across_x, min(y, last_y) - across_y,
                                            max(x, last_x) + across_x, max(y, last_y) + across_y))
                special_wires += 1
            position = end + 1
        elif word in vias:
            repeat = (1, 1, 0, 0)
            if words[position + 1:position + 2] == ["DO"]:
                repeat = tuple(int(words[position + index]) for index in (2, 4, 6, 7))
                position += 7
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    for via_layer, *corners in vias[word]:
                        if via_layer in obstructions:
                            dx = x + column * repeat[2]
                            dy = y + row * repeat[3]
                            obstructions[via_layer].append((corners[0] + dx, corners[1] + dy,
                                                            corners[2] + dx, corners[3] + dy))
            special_vias += 1
            metal_layers = [via_layer for via_layer, *_ in vias[word] if via_layer in metals and via_layer != layer]
            layer = metal_layers[0] if metal_layers else layer
            position += 1
        else:
            fail(f"unread power grid wiring in {arguments.def_file}: {statement.strip()[:120]}")
print(f"congestion_map: power grid, {special_wires} wire segments on {arguments.layers} and {special_vias} vias"
      f" ({time.time() - start:.1f} s)")

# Read the route guides: a net's name, then its rects between brackets
layer_index = {name: index for index, name in enumerate(metal_names)}
guide_rects = []
net_names = 0
with open(arguments.guides) as text:
    state = "name"
    for number, line in enumerate(text, 1):
        words = line.split()
        if not words:
            continue
        if state == "rects" and len(words) == 5 and words[4] in layer_index:
            try:
                guide_rects.append((net_names, int(words[0]), int(words[1]), int(words[2]), int(words[3]),
                                    layer_index[words[4]]))
                continue
            except ValueError:
                pass
        if state == "rects" and words == [")"]:
            state = "name"
        elif state == "name" and len(words) == 1 and words[0] not in ("(", ")"):
            state = "open"
        elif state == "open" and words == ["("]:
            state = "rects"
            net_names += 1
        else:
            fail(f"unparsed guide line {number} of {arguments.guides}: {line.strip()}")
if state != "name":
    fail(f"{arguments.guides} ends inside a net")
if not guide_rects:
    fail(f"no guide rects in {arguments.guides}")
guide_rects = np.array(guide_rects, dtype=np.int64)
net, x1, y1, x2, y2, layer_of = guide_rects.T
print(f"congestion_map: read {arguments.guides}, {net_names} nets, {len(guide_rects)} rects"
      f" ({time.time() - start:.1f} s)")

# Take the gcell from the commonest rect side and check it against the DEF's grid
sides, counts = np.unique(np.concatenate([x2 - x1, y2 - y1]), return_counts=True)
gcell = int(sides[np.argmax(counts)])
for axis, lines in grid.items():
    step = max(lines)[1]
    if step != gcell:
        fail(f"gcell of {gcell} from the guides, but the DEF's {axis} grid steps by {step}")
columns = (die[2] - die[0]) // gcell
rows = (die[3] - die[1]) // gcell
outside = (x1 < die[0]) | (y1 < die[1]) | (x2 > die[2]) | (y2 > die[3]) | (x2 <= x1) | (y2 <= y1)
off_grid = ((x1 - die[0]) % gcell != 0) | ((y1 - die[1]) % gcell != 0)
off_grid |= ((x2 - die[0]) % gcell != 0) & (x2 != die[2])
off_grid |= ((y2 - die[1]) % gcell != 0) & (y2 != die[3])
if (outside | off_grid).any():
    bad = np.flatnonzero(outside | off_grid)[0]
    fail(f"{np.count_nonzero(outside | off_grid)} guide rects leave the die or the {gcell} grid,"
         f" such as {' '.join(map(str, guide_rects[bad, 1:5]))} {metal_names[layer_of[bad]]}")
column1 = (x1 - die[0]) // gcell
column2 = np.minimum(-(-(x2 - die[0]) // gcell), columns) - 1
row1 = (y1 - die[1]) // gcell
row2 = np.minimum(-(-(y2 - die[1]) // gcell), rows) - 1
print(f"congestion_map: gcell {gcell / 1000:.3f} um, {columns} x {rows} gcells, the last of each way to the die edge")


# Merge intervals on one line into disjoint ones
def merge(starts, ends):
    order = np.argsort(starts, kind="stable")
    starts, ends = starts[order], ends[order]
    reach = np.maximum.accumulate(ends)
    first = np.ones(len(starts), dtype=bool)
    first[1:] = starts[1:] > reach[:-1]
    groups = np.flatnonzero(first)
    return starts[groups], np.maximum.reduceat(ends, groups)


# Count demand per layer: a wire takes one track of every gcell edge it
# crosses, once per net and layer, and a gcell takes the mean of its two
# edges, so a passing wire counts whole and a wire's end gcell half. A patch
# that no wire of its net and layer reaches is a pin or via landing, and
# counts as a share of a track.
demand = {}
for name in routing:
    chosen = layer_of == layer_index[name]
    if metals[name]["direction"] == "HORIZONTAL":
        lane1, lane2, along1, along2, lanes, length = row1, row2, column1, column2, rows, columns
    else:
        lane1, lane2, along1, along2, lanes, length = column1, column2, row1, row2, columns, rows
    against = chosen & (lane1 != lane2)
    if against.any():
        bad = np.flatnonzero(against)[0]
        fail(f"{np.count_nonzero(against)} guide rects on {name} run against its direction,"
             f" such as {' '.join(map(str, guide_rects[bad, 1:5]))}")
    wire = chosen & (along2 > along1)
    patch = chosen & (along2 == along1)
    base = (net * lanes + lane1) * (length + 1)
    starts, ends = merge(base[wire] + along1[wire], base[wire] + along2[wire])
    crossings = np.zeros((lanes, length + 1))
    np.add.at(crossings, ((starts // (length + 1)) % lanes, starts % (length + 1)), 1)
    np.add.at(crossings, ((ends // (length + 1)) % lanes, ends % (length + 1)), -1)
    edges = np.cumsum(crossings, axis=1)[:, :length]
    layer_demand = 0.5 * (edges + np.concatenate([np.zeros((lanes, 1)), edges[:, :-1]], axis=1))
    keys = np.unique(base[patch] + along1[patch])
    found = np.searchsorted(starts, keys, side="right") - 1
    reached = (found >= 0) & (keys <= ends[np.maximum(found, 0)])
    lone = keys[~reached]
    lone_count = np.bincount(((lone // (length + 1)) % lanes) * length + lone % (length + 1), minlength=lanes * length)
    layer_demand += arguments.patch_share * lone_count.reshape(lanes, length)
    demand[name] = layer_demand if metals[name]["direction"] == "HORIZONTAL" else layer_demand.T
    print(f"congestion_map: {name} {np.count_nonzero(wire)} wire rects ({len(starts)} merged),"
          f" {np.count_nonzero(patch)} patches of which {len(lone)} lone")
unrouted = ~np.isin(layer_of, [layer_index[name] for name in routing])
unrouted_layers = " ".join(metal_names[index] for index in np.unique(layer_of[unrouted]))
print(f"congestion_map: {np.count_nonzero(unrouted)} rects on {unrouted_layers or 'no other layer'},"
      f" outside {arguments.layers}, not counted ({time.time() - start:.1f} s)")

# Count capacity per layer: the tracks of its direction in each gcell, less
# the length of each track that macros, routing blockages and the power grid
# cover there. A track counts as covered where a wire of the layer's width
# on it would touch the shape.
capacity = {}
for name in routing:
    metal = metals[name]
    across = "Y" if metal["direction"] == "HORIZONTAL" else "X"
    if metal["direction"] == "HORIZONTAL":
        low, high, start_along, end_along, lanes, length = die[1], die[3], die[0], die[2], rows, columns
    else:
        low, high, start_along, end_along, lanes, length = die[0], die[2], die[1], die[3], columns, rows
    if (name, across) in tracks:
        positions = np.unique(np.concatenate(tracks[(name, across)]))
        source = "DEF tracks"
    else:
        if metal["pitch"] is None:
            fail(f"{name} has neither DEF tracks nor a pitch in {tech_lef}")
        pick = -1 if metal["direction"] == "HORIZONTAL" else 0
        pitch = round(metal["pitch"][pick] * 1000)
        positions = np.arange(low + round(metal["offset"][pick] * 1000), high, pitch)
        source = "the technology's pitch"
    positions = positions[(positions >= low) & (positions < high)]
    half = round(metal["width"] * 1000) / 2
    shapes = np.array(obstructions[name], dtype=np.int64).reshape(-1, 4)
    if metal["direction"] == "HORIZONTAL":
        cross1, cross2, along_start, along_end = shapes[:, 1], shapes[:, 3], shapes[:, 0], shapes[:, 2]
    else:
        cross1, cross2, along_start, along_end = shapes[:, 0], shapes[:, 2], shapes[:, 1], shapes[:, 3]
    span = end_along - start_along
    along_start = np.clip(along_start - start_along, 0, span)
    along_end = np.clip(along_end - start_along, 0, span)
    first_track = np.searchsorted(positions, cross1 - half, side="right")
    last_track = np.searchsorted(positions, cross2 + half, side="left")
    hits = np.maximum(last_track - first_track, 0)
    owner = np.repeat(np.arange(len(shapes)), hits)
    track = first_track[owner] + np.arange(hits.sum()) - np.repeat(np.cumsum(hits) - hits, hits)
    starts, ends = track * (span + 1) + along_start[owner], track * (span + 1) + along_end[owner]
    keep = ends > starts
    starts, ends = merge(starts[keep], ends[keep]) if keep.any() else (np.zeros(1, np.int64), np.zeros(1, np.int64))
    covered_before = np.concatenate([[0], np.cumsum(ends - starts)[:-1]])
    bounds = np.minimum(np.arange(length + 1) * gcell, span)
    bounds[-1] = span
    queries = np.arange(len(positions))[:, None] * (span + 1) + bounds[None, :]
    found = np.searchsorted(starts, queries, side="right") - 1
    inside = np.maximum(found, 0)
    covered = np.where(found >= 0, covered_before[inside] + np.minimum(queries, ends[inside]) - starts[inside], 0)
    free = 1 - np.diff(covered, axis=1) / np.diff(bounds)[None, :]
    lane = np.minimum((positions - low) // gcell, lanes - 1)
    layer_capacity = np.zeros((lanes, length))
    np.add.at(layer_capacity, lane, free)
    capacity[name] = layer_capacity if metal["direction"] == "HORIZONTAL" else layer_capacity.T
    print(f"congestion_map: {name} {len(positions)} tracks from {source}, {len(shapes)} obstructions,"
          f" {100 * (1 - free.mean()):.1f}% of the track length covered")
print(f"congestion_map: capacity counted ({time.time() - start:.1f} s)")


# Divide demand by capacity, marking demand on no track as over
def usage_of(names):
    load = sum(demand[name] for name in names)
    room = sum(capacity[name] for name in names)
    ratio = np.divide(load, room, out=np.zeros_like(load), where=room > 0)
    ratio[(room <= 0) & (load > 0)] = np.inf
    return ratio, load, room


usage = {"H": usage_of(horizontal), "V": usage_of(vertical)}
worst = np.maximum(usage["H"][0], usage["V"][0])

# Report gcells near and over capacity, by direction
total = rows * columns
for direction in ("H", "V"):
    ratio, load, room = usage[direction]
    print(f"congestion_map: {direction} demand {load.sum():.0f} of {room.sum():.0f} tracks x gcells"
          f" ({100 * load.sum() / room.sum():.1f}%), gcells over 90%: {np.count_nonzero(ratio > 0.9)},"
          f" over 100%: {np.count_nonzero(ratio > 1.0)} of {total}")

# List the worst gcells with their centres, over the macros and off them
centre_x = die[0] + (np.arange(columns) + 0.5) * gcell
centre_y = die[1] + (np.arange(rows) + 0.5) * gcell
over_macro = np.zeros((rows, columns), dtype=bool)
for _, _, box in placed_macros:
    over_macro |= (((centre_y > box.bottom) & (centre_y < box.top))[:, None]
                   & ((centre_x > box.left) & (centre_x < box.right))[None, :])
for text, candidates in (("worst gcells", worst), ("worst gcells off the macros", np.where(over_macro, -1, worst))):
    print(f"congestion_map: {text} (centre in um, usage as demand/capacity tracks):")
    for flat in np.argsort(-candidates, axis=None, kind="stable")[:arguments.worst]:
        row, column = divmod(int(flat), columns)
        x = die[0] + (column + 0.5) * gcell if column < columns - 1 else (die[0] + column * gcell + die[2]) / 2
        y = die[1] + (row + 0.5) * gcell if row < rows - 1 else (die[1] + row * gcell + die[3]) / 2
        figures = ", ".join(f"{direction} {usage[direction][0][row, column]:.2f}"
                            f" ({usage[direction][1][row, column]:.1f}/{usage[direction][2][row, column]:.1f})"
                            for direction in ("H", "V"))
        heaviest = max(routing, key=lambda name: demand[name][row, column] / max(capacity[name][row, column], 0.5))
        print(f"congestion_map:   ({x / 1000:.2f}, {y / 1000:.2f}) {figures}, busiest layer {heaviest}"
              + (", over a macro" if over_macro[row, column] else ""))

# Report usage inside each box: the channel, the decoder band and any asked for
boxes = [("decoder channel", channel), ("decoder band", band)] + asked_boxes
channel_figures = {}
for label, (left, lower, right, upper) in boxes:
    inside = ((centre_y >= lower) & (centre_y < upper))[:, None] & ((centre_x >= left) & (centre_x < right))[None, :]
    count = np.count_nonzero(inside)
    if count == 0:
        fail(f"the {label} box holds no gcell centre")
    print(f"congestion_map: {label} x {left / 1000:.3f}-{right / 1000:.3f} y {lower / 1000:.3f}-{upper / 1000:.3f} um,"
          f" {count} gcells")
    for direction in ("H", "V"):
        ratio, load, room = usage[direction]
        values = ratio[inside]
        logic = ratio[inside & ~over_macro]
        print(f"congestion_map:   {label} {direction} mean {100 * values.mean():.1f}%,"
              f" p95 {100 * np.percentile(values, 95):.1f}%, max {100 * values.max():.1f}%"
              f" ({100 * logic.max() if logic.size else 0:.1f}% off the macros),"
              f" over 90% {np.count_nonzero(values > 0.9)}, over 100% {np.count_nonzero(values > 1.0)},"
              f" demand {load[inside].sum():.0f} of {room[inside].sum():.0f} tracks x gcells")
        if label == "decoder channel":
            channel_figures[direction] = (values.mean(), np.percentile(values, 95))
    print(f"congestion_map:   {label} by layer (demand/capacity tracks x gcells): " + ", ".join(
        f"{name} {demand[name][inside].sum():.0f}/{capacity[name][inside].sum():.0f}"
        f" ({100 * demand[name][inside].sum() / max(capacity[name][inside].sum(), 1):.0f}%)" for name in routing))

# Pick the map to draw
if arguments.show == "worst":
    shown, caption = worst, "worst of horizontal and vertical"
elif arguments.show in ("horizontal", "vertical"):
    shown = usage[arguments.show[0].upper()][0]
    caption = f"{arguments.show} layers {' '.join(horizontal if arguments.show == 'horizontal' else vertical)}"
else:
    shown, caption = usage_of([arguments.show])[0], f"layer {arguments.show}"

# Build the drawing: gcells by usage step, macros, channel, die
steps = [(0.0, 0.1, 0x313695), (0.1, 0.2, 0x4575b4), (0.2, 0.3, 0x74add1), (0.3, 0.4, 0xabd9e9),
         (0.4, 0.5, 0xe0f3f8), (0.5, 0.6, 0xfee090), (0.6, 0.7, 0xfdae61), (0.7, 0.8, 0xf46d43),
         (0.8, 0.9, 0xd73027), (0.9, 1.0, 0xa50026), (1.0, np.inf, 0xff00ff)]
layout = pya.Layout()
layout.dbu = 0.001
top_cell = layout.create_cell("sswd_congestion")
layer_names = [f"step{index}" for index in range(len(steps))] + ["macro", "channel", "die", "text"]
layer = {key: layout.layer(index + 1, 0) for index, key in enumerate(layer_names)}
bin_of = np.digitize(shown, [low for low, _, _ in steps[1:]], right=True)
for index in range(len(steps)):
    region = pya.Region()
    for row, column in zip(*np.nonzero(bin_of == index)):
        left = die[0] + column * gcell
        lower = die[1] + row * gcell
        right = die[2] if column == columns - 1 else left + gcell
        upper = die[3] if row == rows - 1 else lower + gcell
        region.insert(pya.Box(int(left), int(lower), int(right), int(upper)))
    top_cell.shapes(layer[f"step{index}"]).insert(region.merged())
for _, _, box in placed_macros:
    top_cell.shapes(layer["macro"]).insert(box)
dash = 1500
left, lower, right, upper = channel
for edge in (left, right):
    for y in range(lower, upper, 2 * dash):
        top_cell.shapes(layer["channel"]).insert(pya.Box(edge - 150, y, edge + 150, min(y + dash, upper)))
for edge in (lower, upper):
    for x in range(left, right, 2 * dash):
        top_cell.shapes(layer["channel"]).insert(pya.Box(x, edge - 150, min(x + dash, right), edge + 150))
die_box = pya.Box(*die)
top_cell.shapes(layer["die"]).insert(die_box)

# Write text as polygons, so that it scales with the picture
font = pya.TextGenerator.default_generator()


def write(text, size, x, y, centre=True):
    shapes = font.text(text, layout.dbu, size)
    shapes = shapes.sized(round(size * 15))
    box = shapes.bbox()
    shapes.move(-box.center().x if centre else -box.left, -box.center().y)
    shapes.move(x, y)
    top_cell.shapes(layer["text"]).insert(shapes)


# Lay out the scale and notes below the die
text_size = 3.2
swatch = 5000
row_pitch = 4600
y = die_box.bottom - 3000 - swatch // 2
step_pitch = die_box.width() // len(steps)
for index, (low, high, _) in enumerate(steps):
    x = die_box.left + index * step_pitch
    top_cell.shapes(layer[f"step{index}"]).insert(pya.Box(x, y - swatch // 2, x + swatch, y + swatch // 2))
    label = f"{100 * low:.0f}-{100 * high:.0f}%" if np.isfinite(high) else f">{100 * low:.0f}%"
    write(label, text_size * 0.8, x + swatch + 700, y, centre=False)
y -= row_pitch + 1000
notes = [
    f"global-route usage per {gcell / 1000:.2f} um gcell, demand over capacity, {caption}",
    "demand: one track per net and layer on each gcell edge crossed, lone pin and via patches "
    f"{arguments.patch_share:g} track",
    "capacity: tracks less the length covered by macros, routing blockages and the power grid",
    "macros outlined, decoder channel dashed: "
    f"H mean {100 * channel_figures['H'][0]:.0f}%, p95 {100 * channel_figures['H'][1]:.0f}%; "
    f"V mean {100 * channel_figures['V'][0]:.0f}%, p95 {100 * channel_figures['V'][1]:.0f}%",
]
for note in notes:
    write(note, text_size, die_box.left, y, centre=False)
    y -= row_pitch

# Draw on white: gcells filled, macros and the die outlined
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
styles = {f"step{index}": (colour, colour, 0, 0) for index, (_, _, colour) in enumerate(steps)}
styles["macro"] = (0x000000, 0x000000, 1, 2)
styles["channel"] = (0x000000, 0x000000, 0, 0)
styles["die"] = (0xffffff, 0x000000, 1, 1)
styles["text"] = (0x000000, 0x000000, 0, 0)
for key in [f"step{index}" for index in range(len(steps))] + ["die", "macro", "channel", "text"]:
    fill, outline, dither, line_width = styles[key]
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layer[key]).layer}/0@1"
    node.fill_color = fill
    node.frame_color = outline
    node.dither_pattern = dither
    node.width = line_width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
target = top_cell.bbox().enlarged(1500, 1500).to_dtype(layout.dbu)
height = round(arguments.width * target.height() / target.width())
os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
view.save_image_with_options(arguments.out, arguments.width, height, 0, 3, 0, target, False)
print(f"congestion_map: wrote {arguments.out}, {arguments.width} x {height} px ({time.time() - start:.1f} s)")
