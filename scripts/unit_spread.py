"""Where the cells of some units lie, by area, in named boxes of a placed DEF

Reads the COMPONENTS of a DEF and the cell sizes of the kit's LEF, and for
each instance prefix prints the share of its cell area whose centre lies in
each box (first box that holds it), and the rest. Used to judge where the
placer put a unit, for example the decoder's layer buffer against the
decoder channel's ends.
"""

import argparse
import re
import sys
from pathlib import Path

CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", Path(path).read_text(), re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--unit", action="append", required=True, metavar="NAME=PREFIX",
                        help="a unit and the instance prefix of its cells")
    parser.add_argument("--box", action="append", required=True, metavar="NAME=X1,Y1,X2,Y2",
                        help="a box in um; a cell counts in the first box that holds its centre")
    args = parser.parse_args()

    sizes = lef_sizes([Path(args.platform) / "lef" / name for name in CELL_LEFS])
    units = [text.split("=", 1) for text in args.unit]
    boxes = []
    for text in args.box:
        match = re.fullmatch(r"([^=]+)=(-?[\d.]+),(-?[\d.]+),(-?[\d.]+),(-?[\d.]+)", text)
        if not match:
            sys.exit("unit_spread: box %s is not NAME=X1,Y1,X2,Y2" % text)
        boxes.append((match.group(1), *[float(value) for value in match.groups()[1:]]))

    text = Path(args.def_file).read_text()
    units_per_um = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
    area = {name: {} for name, _ in units}
    found = 0
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.M):
        name, master, x, y, orient = match.groups()
        name = name.replace("\\", "")
        unit = next((unit for unit, prefix in units if name.startswith(prefix)), None)
        if unit is None or master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        cx = int(x) / units_per_um + width / 2
        cy = int(y) / units_per_um + height / 2
        where = next((box[0] for box in boxes if box[1] <= cx < box[3] and box[2] <= cy < box[4]), "elsewhere")
        area[unit][where] = area[unit].get(where, 0.0) + width * height
        found += 1
    if found == 0:
        sys.exit("unit_spread: no cell of the units found in %s" % args.def_file)
    for unit, _ in units:
        total = sum(area[unit].values())
        if total == 0:
            sys.exit("unit_spread: no cell of %s found" % unit)
        shares = ", ".join("%s %.1f%%" % (where, 100 * area[unit].get(where, 0.0) / total)
                           for where in [box[0] for box in boxes] + ["elsewhere"])
        print("unit_spread: %s %.1f um2: %s" % (unit, total, shares))
    return 0


if __name__ == "__main__":
    sys.exit(main())
