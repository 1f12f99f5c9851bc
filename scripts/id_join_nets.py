"""Join the ECO's routed nets to the edited layout

Reads the edited DEF (released wiring on every net but the ECO's) and the DEF
of the routing session (flow/id_eco_route.tcl), and writes the edited DEF with
each of the ECO's nets given its routed wiring. Every other statement of the
edited DEF is kept as it is. A net whose connections differ between the two,
or that has no wiring, stops it.
"""

import argparse
import re
import sys


def nets(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.S | re.M)
    if not match:
        sys.exit("id_join_nets: no NETS section")
    entries = [item for item in match.group(2).split(";\n") if item.strip()]
    return match, entries


def name_of(entry):
    return re.match(r"\s*-\s+(\S+)", entry).group(1)


def connections(entry):
    head = re.split(r"\+ ROUTED", entry)[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("--touched", required=True, action="append")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    touched = set(line.strip() for path in args.touched for line in open(path) if line.strip())
    edited_text = open(args.edited).read()
    edited_match, edited = nets(edited_text)
    _, routed = nets(open(args.routed).read())
    routed_by_name = {name_of(entry): entry for entry in routed}

    joined = []
    count = 0
    for entry in edited:
        name = name_of(entry)
        if name in touched:
            new = routed_by_name.get(name)
            if new is None or "+ ROUTED" not in new:
                sys.exit("id_join_nets: %s has no wiring in %s" % (name, args.routed))
            if connections(new) != connections(entry):
                sys.exit("id_join_nets: %s has other connections in %s" % (name, args.routed))
            entry = new
            count += 1
        elif "+ ROUTED" in entry and routed_by_name.get(name, entry) != entry:
            sys.exit("id_join_nets: %s is routed in both" % name)
        joined.append(entry)
    if count != len(touched):
        sys.exit("id_join_nets: %d of the %d nets to route found" % (count, len(touched)))
    nets_text = "NETS %d ;\n%sEND NETS\n" % (len(joined), "".join(entry.rstrip() + " ;\n" for entry in joined))
    open(args.out, "w").write(edited_text[:edited_match.start()] + nets_text + edited_text[edited_match.end():])
    print("id_join_nets: wiring of %d nets joined to the edited layout" % count)


if __name__ == "__main__":
    main()
