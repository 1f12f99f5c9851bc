"""Hold every released net's wiring while the ECO's nets are routed

Reads the ECO's edited DEF, in which the nets that the ECO touched have no
wiring and every other net keeps its released wiring, and writes a DEF for a
routing session of its own in which each other routed net is a special net:
its connections as they are, and its wiring as special wiring of the same
shapes (paths with the layer's width, or the net's non-default rule, and
half-width extensions; vias; patches as rectangles). The router does not route special nets, so only the ECO's nets are
routed, around the released wires. Any wiring that this script cannot read
stops it.
"""

import argparse
import re
import sys


def read_tech(lef_path):
    """Default width of each routing layer, and the routing layers of each via"""
    widths = {}
    via_layers = {}
    layer = None
    routing = False
    via = None
    for line in open(lef_path):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and via is None:
            layer, routing = words[1], False
        elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
            routing = True
        elif words[0] == "WIDTH" and layer and routing and layer not in widths:
            widths[layer] = int(round(float(words[1]) * 1000))
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            via_layers[via] = []
        elif words[0] == "LAYER" and via is not None:
            via_layers[via].append(words[1])
        elif words[0] == "END" and len(words) == 2 and words[1] == via:
            via = None
        elif words[0] == "END" and len(words) == 2 and words[1] == layer:
            layer = None
    return widths, {name: [l for l in layers if l in widths] for name, layers in via_layers.items()}


def split_sections(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit("id_held_nets: no NETS section")
    return match


def net_entries(body):
    """Each net's statement, without its closing semicolon"""
    entries = []
    for item in body.split(";\n"):
        if item.strip():
            entries.append(item)
    return entries


def parse_rules(text):
    rules = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;\n(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    if section:
        for rule in section.group(1).split(";\n"):
            name = re.search(r"-\s+(\S+)", rule)
            if name:
                rules[name.group(1)] = {layer: int(width) for layer, width in
                                        re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule)}
    return rules


def convert(name, routed, widths, via_layers, rule):
    """Special paths and rectangles for one net's regular wiring"""
    out = []
    rects = []
    elements = re.split(r"\s*(?:\+ ROUTED|\bNEW)\s+", " " + routed)
    for element in elements:
        element = element.strip()
        if not element:
            continue
        tokens = re.findall(r"\([^)]*\)|\S+", element)
        layer = tokens.pop(0)
        taper = False
        while tokens and tokens[0] in ("TAPER",):
            taper = True
            tokens.pop(0)
        x = y = None
        points = []

        def width_of(layer):
            if layer not in widths:
                sys.exit("id_held_nets: %s: unknown layer %s" % (name, layer))
            if rule and not taper and layer in rule:
                return rule[layer]
            return widths[layer]

        def flush():
            if len(points) >= 2:
                width = width_of(layer)
                ext = width // 2
                out.append("%s %d %s" % (layer, width, " ".join("( %d %d %d )" % (px, py, ext)
                                                                 for px, py in points)))
        while tokens:
            token = tokens.pop(0)
            if token.startswith("("):
                values = token.strip("()").split()
                if len(values) != 2:
                    sys.exit("id_held_nets: %s: cannot read the point %s" % (name, token))
                x = x if values[0] == "*" else int(values[0])
                y = y if values[1] == "*" else int(values[1])
                points.append((x, y))
            elif token == "RECT":
                box = tokens.pop(0).strip("()").split()
                if len(box) != 4 or x is None:
                    sys.exit("id_held_nets: %s: cannot read a patch" % name)
                rects.append("%s ( %d %d ) ( %d %d )" % (layer, x + int(box[0]), y + int(box[1]),
                                                        x + int(box[2]), y + int(box[3])))
            elif token in via_layers:
                flush()
                out.append("%s 0 ( %d %d ) %s" % (layer, x, y, token))
                others = [l for l in via_layers[token] if l != layer]
                if len(others) != 1:
                    sys.exit("id_held_nets: %s: via %s does not join %s to one other layer" % (name, token, layer))
                layer = others[0]
                points = [(x, y)]
            else:
                sys.exit("id_held_nets: %s: cannot read %s" % (name, token))
        flush()
    return out, rects


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edited", help="the ECO's edited DEF")
    parser.add_argument("--touched", required=True, action="append",
                        help="file with nets to route, one name a line; may be given again")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    text = open(args.edited).read()
    widths, via_layers = read_tech(args.tech_lef)
    for via, layers in re.findall(r"^\s*- (\S+) .*?\+ LAYERS (\S+ \S+ \S+)", text, re.M):
        via_layers[via] = [l for l in layers.split() if l in widths]
    rules = parse_rules(text)
    touched = set(line.strip() for path in args.touched for line in open(path) if line.strip())

    nets = split_sections(text)
    kept = []
    held = []
    for entry in net_entries(nets.group(2)):
        head = re.match(r"\s*-\s+(\S+)", entry)
        if not head:
            sys.exit("id_held_nets: cannot read a net: %s" % entry[:80])
        name = head.group(1)
        routed = re.search(r"\+ ROUTED.*", entry, re.S)
        if name in touched or not routed:
            kept.append(entry)
            continue
        rule_name = re.search(r"\+ NONDEFAULTRULE (\S+)", entry)
        rule = rules.get(rule_name.group(1)) if rule_name else None
        if rule_name and rule is None:
            sys.exit("id_held_nets: %s: unknown rule %s" % (name, rule_name.group(1)))
        paths, rects = convert(name, routed.group(0), widths, via_layers, rule)
        connections = entry[:routed.start()]
        connections = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", connections).rstrip()
        wiring = ["+ ROUTED " + "\n      NEW ".join(paths)] if paths else []
        wiring += ["+ RECT " + rect for rect in rects]
        held.append("%s\n      %s" % (connections, "\n      ".join(wiring)))
    found = set(re.match(r"\s*-\s+(\S+)", entry).group(1) for entry in kept)
    missing = touched - found
    if missing:
        sys.exit("id_held_nets: touched nets not in the DEF: %s" % ", ".join(sorted(missing)[:5]))

    special = re.search(r"^SPECIALNETS (\d+) ;\n(.*?)^END SPECIALNETS\n", text, re.S | re.M)
    if not special:
        sys.exit("id_held_nets: no SPECIALNETS section")
    special_body = special.group(2) + "".join(entry.rstrip() + " ;\n" for entry in held)
    special_text = "SPECIALNETS %d ;\n%sEND SPECIALNETS\n" % (int(special.group(1)) + len(held), special_body)
    nets_text = "NETS %d ;\n%sEND NETS\n" % (len(kept), "".join(entry.rstrip() + " ;\n" for entry in kept))
    # Sections in their order: SPECIALNETS comes before NETS in the DEF
    if special.start() > nets.start():
        sys.exit("id_held_nets: SPECIALNETS after NETS")
    result = (text[:special.start()] + special_text + text[special.end():nets.start()] + nets_text
              + text[nets.end():])
    open(args.out, "w").write(result)
    print("id_held_nets: %d nets held as special, %d left to the router (%d touched)"
          % (len(held), len(kept), len(touched)))


if __name__ == "__main__":
    main()
