"""Design description of a build with the patched copy of release 2.1

Reads a build's design description and writes one that takes the RTL, the
bench, its cases and the reference model from the patched copy, and runs the
bench's extra tests named on the command line as well.
"""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", help="the build's design description")
    parser.add_argument("copy", help="the patched copy, relative to the project's root")
    parser.add_argument("--test", action="append", default=[], help="an extra bench test (plusargs)")
    args = parser.parse_args()
    design = json.load(open(args.source))

    def moved(paths):
        return ["%s/%s" % (args.copy, path) for path in paths]

    design["files"] = moved(design["files"])
    design["model"] = "%s/%s" % (args.copy, design["model"])
    bench = design["bench"]
    bench["files"] = moved(bench["files"])
    bench["inc"] = moved(bench["inc"])
    bench["data"] = moved(bench["data"])
    for test in args.test:
        if test in bench["plusargs"]:
            sys.exit("id_design: %s is already a bench run" % test)
        bench["plusargs"].append(test)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print("id_design: RTL, bench, cases and model from %s; extra runs: %s"
          % (args.copy, ", ".join(args.test) or "none"), file=sys.stderr)


if __name__ == "__main__":
    main()
