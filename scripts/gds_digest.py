"""Digest of a GDS by its shapes

Hashes every cell of a GDS by name, with its shapes on each layer and its
instances, in a fixed order, so that two streams of one layout give the same
digest whatever their write times. With --expect, the digest must equal the
given one.
"""

import argparse
import hashlib
import sys

import klayout.db as db


def digest(path):
    layout = db.Layout()
    layout.read(path)
    total = hashlib.sha256()
    shapes = 0
    layers = sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                layout.get_info(index).datatype))
    for cell in sorted(layout.each_cell(), key=lambda cell: cell.name):
        total.update(("cell %s\n" % cell.name).encode())
        for index in layers:
            info = layout.get_info(index)
            items = sorted(str(shape) for shape in cell.shapes(index).each())
            shapes += len(items)
            if items:
                total.update(("layer %d/%d\n" % (info.layer, info.datatype)).encode())
                total.update("\n".join(items).encode())
        instances = sorted("%s %s %s" % (layout.cell(inst.cell_index).name, inst.cplx_trans,
                                         (inst.a, inst.b, inst.na, inst.nb) if inst.is_regular_array() else "")
                           for inst in cell.each_inst())
        total.update("\n".join(instances).encode())
    return total.hexdigest(), layout.cells(), shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--expect")
    args = parser.parse_args()
    value, cells, shapes = digest(args.gds)
    print("gds_digest: %s %s (%d cells, %d shapes)" % (args.gds, value, cells, shapes))
    if args.expect:
        if value != args.expect:
            print("gds_digest: FAIL %s has not the shapes of %s..." % (args.gds, args.expect[:8]))
            sys.exit(1)
        print("gds_digest: PASS the shapes match %s..." % args.expect[:8])


if __name__ == "__main__":
    main()
