"""Outline of a build, sized once from its synthesized netlist

Sums the standard-cell area as it will be after the scan swap (each plain
DFFHQN flop that goes on a chain counted at the area of its scan flop, the
synchronizers and the excluded registers kept plain, as the flow's scan swap
does), adds the macros, and sizes the core so that they fill the target share
of it: the given width-to-height ratio, rounded up to whole sites and whole
rows, with the pin margin on every side. The result is printed as the fixed
figures that the build's settings file then holds; the script is run once,
before the build's first layout, and its output is kept in the run record.
"""

import argparse
import fnmatch
import math
import re
import sys
from pathlib import Path

CELL_LEFS = ["asap7sc7p5t_28_%s_1x_220121a.lef" % flavour for flavour in ("L", "R", "SL")]
MACROS = ["fakeregfile_64x64", "fakeregfile_32x46", "fakeram7_256x32"]
PLAIN_FLOP = re.compile(r"^DFFHQN(x\d)_ASAP7_75t_(\w+)$")


def lef_sizes(paths):
    """Width and height in um of every MACRO in the LEF files."""
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size is None:
                sys.exit("derive_outline: no SIZE for %s in %s" % (match.group(1), path))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def instances(netlist):
    """(master, instance name) of every cell instance in a flat netlist."""
    text = Path(netlist).read_text()
    body = text.split("endmodule")[0]
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", body, re.M):
        master, name = match.groups()
        if master == "module":
            continue
        found.append((master, name.lstrip("\\")))
    return found


def kept_plain(name, prefixes, excluded):
    return any(name.startswith(prefix + ".") for prefix in prefixes) or \
        any(fnmatch.fnmatchcase(name, pattern) for pattern in excluded)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="the build's synthesized netlist")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--sync", required=True, help="synchronizer instances kept off the chains, one a line")
    parser.add_argument("--exclude", action="append", default=[], help="instances kept off the chains (glob)")
    parser.add_argument("--utilization", type=float, required=True, help="share of the core that cells and macros fill")
    parser.add_argument("--aspect", type=float, default=1.5, help="core width over height")
    parser.add_argument("--margin", type=float, default=1.08, help="die edge to core, um")
    parser.add_argument("--site", type=float, default=0.054, help="site width, um")
    parser.add_argument("--row", type=float, default=0.27, help="row height, um")
    args = parser.parse_args()

    lef = Path(args.platform) / "lef"
    sizes = lef_sizes([lef / name for name in CELL_LEFS] + [lef / ("%s.lef" % macro) for macro in MACROS])
    prefixes = [line.strip() for line in Path(args.sync).read_text().splitlines() if line.strip()]

    cell_area = macro_area = 0.0
    cells = macros = swapped = kept = 0
    for master, name in instances(args.netlist):
        if master not in sizes:
            sys.exit("derive_outline: no LEF size for %s (%s)" % (master, name))
        width, height = sizes[master]
        if master in MACROS:
            macro_area += width * height
            macros += 1
            continue
        flop = PLAIN_FLOP.match(master)
        if flop:
            if kept_plain(name, prefixes, args.exclude):
                kept += 1
            else:
                width, height = sizes["SDFH%s_ASAP7_75t_%s" % flop.groups()]
                swapped += 1
        cell_area += width * height
        cells += 1
    if cells == 0 or macros == 0:
        sys.exit("derive_outline: %d cells and %d macros read from %s" % (cells, macros, args.netlist))

    core_area = (cell_area + macro_area) / args.utilization
    width = math.sqrt(core_area * args.aspect)
    sites = math.ceil(width / args.site - 1e-9)
    rows = math.ceil(width / args.aspect / args.row - 1e-9)
    core_width = sites * args.site
    core_height = rows * args.row
    die_width = core_width + 2 * args.margin
    die_height = core_height + 2 * args.margin
    print("derive_outline: %d cells, %d flops swapped to scan, %d kept plain, %d macros" % (cells, swapped, kept, macros))
    print("derive_outline: cells after the scan swap %.1f um2, macros %.1f um2, together %.1f um2"
          % (cell_area, macro_area, cell_area + macro_area))
    print("derive_outline: core at %.0f%% and %.2f:1 %.1f um2: %.3f x %.3f um, rounded up to %d sites by %d rows"
          % (100 * args.utilization, args.aspect, core_area, width, width / args.aspect, sites, rows))
    print("derive_outline: core %.3f x %.3f um, utilization %.2f%%"
          % (core_width, core_height, 100 * (cell_area + macro_area) / (core_width * core_height)))
    print("derive_outline: die %.3f x %.3f um = %.1f um2 (margin %.2f um)"
          % (die_width, die_height, die_width * die_height, args.margin))
    print("set die_width %.3f" % die_width)
    print("set die_height %.3f" % die_height)
    return 0


if __name__ == "__main__":
    sys.exit(main())
