"""Design description of the ECO's sign-off, with the bench of the patched copy"""

import json
import sys


def main():
    source, copy = sys.argv[1], sys.argv[2]
    design = json.load(open(source))

    # Point the bench at the copy; the RTL, the model and the specification stay
    bench = design["bench"]
    bench["files"] = ["%s/%s" % (copy, path) for path in bench["files"]]
    bench["inc"] = ["%s/%s" % (copy, path) for path in bench["inc"]]
    bench["data"] = ["%s/%s" % (copy, path) for path in bench["data"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    print("eco_design: bench files, includes and data from %s" % copy, file=sys.stderr)


if __name__ == "__main__":
    main()
