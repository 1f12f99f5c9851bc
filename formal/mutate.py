#!/usr/bin/env python3
# Mutated copies of the RTL from a mutant's text

import argparse
import os
import re
import sys

# The sign-off's wording of the mutants that this script rebuilds
SITE = re.compile(r"^(?P<file>[^:]+):(?P<line>\d+): (?P<path>[\w.\[\]]+?)(\[(?P<bit>\d+)\])? "
                  r"(?P<change>inverted|stuck at [01]) "
                  r"(in '(?P<expression>.*)'(?=, in the logic of|$)|at pin (?P<pin>\w+) of (?P<cell>[\w.]+))")
WIDTH = re.compile(r"bit (?P<bit>\d+) of (?P<width>\d+)\)")


def log(message):
    print(f"mutate: {message}", flush=True)


def fail(message):
    log(f"FAIL, {message}")
    sys.exit(1)


def read_modules(files):
    """Module name to (file, text) for every RTL file"""
    modules = {}
    for path in files:
        with open(path) as handle:
            text = handle.read()
        names = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(names) != 1:
            fail(f"{path} holds {len(names)} modules, expected one")
        modules[names[0]] = (path, text)
    return modules


def instance_module(text, instance):
    """The module of an instance, parameterized or not"""
    pattern = re.compile(r"\b(\w+)\s*(#\s*\((?:[^()]|\([^()]*\))*\)\s*)?\b" + re.escape(instance) + r"\s*\(")
    found = [match for match in pattern.finditer(text) if match.group(1) not in ("module", "input", "output", "wire")]
    if len(found) != 1:
        fail(f"instance {instance} found {len(found)} times")
    return found[0].group(1), found[0].start(1)


def mutated_form(signal, bit, width, change):
    if width == 1:
        return {"inverted": f"(~{signal})", "stuck at 1": "1'b1", "stuck at 0": "1'b0"}[change]
    mask = f"{width}'d{1 << bit}"
    return {"inverted": f"({signal} ^ {mask})", "stuck at 1": f"({signal} | {mask})",
            "stuck at 0": f"({signal} & ~{mask})"}[change]


def apply_change(text, site):
    """Edit the one line that the text names and return the new module text"""
    lines = text.split("\n")
    number = int(site["line"]) - 1
    signal = site["path"].split(".")[-1]
    bit = int(site["bit"]) if site["bit"] is not None else 0
    width = int(site["width"]) if site["width"] is not None else 1
    replacement = mutated_form(signal, bit, width, site["change"])
    if site["expression"] is not None:
        expression = site["expression"]
        line = lines[number]
        if line.count(expression) != 1:
            fail(f"line {number + 1} does not hold '{expression}' exactly once: {line.strip()}")
        uses = re.findall(r"\b" + re.escape(signal) + r"\b", expression)
        if len(uses) != 1:
            fail(f"'{expression}' uses {signal} {len(uses)} times")
        changed = re.sub(r"\b" + re.escape(signal) + r"\b", replacement, expression)
        lines[number] = line.replace(expression, changed)
        log(f"line {number + 1}: '{expression}' becomes '{changed}'")
    else:
        # Find the pin in the port list of the cell that starts on this line
        pin = re.compile(r"\.\s*" + re.escape(site["pin"]) + r"\s*\(\s*" + re.escape(signal) + r"\s*\)")
        for index in range(number, min(number + 40, len(lines))):
            if pin.search(lines[index]):
                lines[index] = pin.sub(f".{site['pin']} ({replacement})", lines[index])
                log(f"line {index + 1}: pin {site['pin']} takes {replacement} for {signal}")
                break
            if ");" in lines[index]:
                fail(f"pin {site['pin']} of {site['cell']} not found after line {number + 1}")
        else:
            fail(f"pin {site['pin']} not found after line {number + 1}")
    return "\n".join(lines)


def rename(text, names, suffix):
    """Rename every module of the design in a text"""
    pattern = re.compile(r"\b(" + "|".join(sorted(names, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: match.group(1) + suffix, text)


def main():
    parser = argparse.ArgumentParser(description="Write the RTL with one mutant applied")
    parser.add_argument("--list", required=True, help="file of number|unit instance|text lines")
    parser.add_argument("--number", required=True, type=int)
    parser.add_argument("--top", default="sswd")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--root", default=".", help="folder that the text's file names start from")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Find the mutant's line in the list
    entries = {}
    with open(args.list) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                number, unit, text = line.rstrip("\n").split("|", 2)
                entries[int(number)] = (unit, text)
    if args.number not in entries:
        fail(f"mutant {args.number} is not in {args.list}")
    args.unit, args.text = entries[args.number]

    match = SITE.match(args.text)
    if match is None:
        fail(f"cannot read the mutant's text: {args.text}")
    site = match.groupdict()
    width = WIDTH.search(args.text)
    site["width"] = width.group("width") if width else None
    if width and site["bit"] is not None and width.group("bit") != site["bit"]:
        fail("the bit of the signal and the bit of the pin differ")
    modules = read_modules(args.rtl)

    # Walk the instance path from the top to the mutated module
    path = site["path"].split(".")[:-1]
    chain = [args.top]
    for instance in path:
        module, _ = instance_module(modules[chain[-1]][1], instance)
        if module not in modules:
            fail(f"{instance} is a {module}, which is not in the RTL")
        chain.append(module)
    mutated = chain[-1]
    if os.path.abspath(modules[mutated][0]) != os.path.abspath(os.path.join(args.root, site["file"])):
        fail(f"{site['path']} lies in {modules[mutated][0]}, the text names {site['file']}")
    unit_path = args.unit.split(".") if args.unit else []
    if path[:len(unit_path)] != unit_path:
        fail(f"the mutant at {site['path']} is not inside unit {args.unit}")
    unit_depth = len(unit_path)
    log(f"mutant {args.number}: {site['change']} {site['path']}"
        + (f"[{site['bit']}]" if site["bit"] is not None else "") + f" in {mutated}, unit {chain[unit_depth]}")

    # Give each module on the path a copy of its own, mutated at the end
    suffix = f"_mutant{args.number}"
    copies = {}
    for depth in range(len(chain) - 1, -1, -1):
        module = chain[depth]
        text = modules[module][1]
        if depth == len(chain) - 1:
            text = apply_change(text, site)
        if depth + 1 < len(chain):
            child = chain[depth + 1]
            _, start = instance_module(text, path[depth])
            text = text[:start] + child + suffix + text[start + len(child):]
        text = re.sub(r"^(\s*module\s+)" + module + r"\b", r"\g<1>" + module + suffix, text, count=1, flags=re.M)
        copies[module] = text

    # Write the unit's copies, which stand beside the unchanged RTL
    os.makedirs(args.out, exist_ok=True)
    unit_file = os.path.join(args.out, "unit.v")
    with open(unit_file, "w") as handle:
        handle.write(f"// Generated by formal/mutate.py: mutant {args.number}, {args.text}\n")
        for module in chain[unit_depth:]:
            handle.write(copies[module] + "\n")
    log(f"wrote {unit_file}: {', '.join(module + suffix for module in chain[unit_depth:])}")

    # Write whole designs for side-by-side simulation. The modules off the
    # path are renamed copies, so that both designs can share one simulation.
    names = set(modules)
    designs = (("original", "_original", {}), (f"mutant{args.number}", f"{suffix}_copy", copies))
    for tag, plain, replaced in designs:
        design_file = os.path.join(args.out, f"design_{tag}.v")
        with open(design_file, "w") as handle:
            handle.write(f"// Generated by formal/mutate.py: the whole design as {args.top}_{tag}\n")
            for module, (_, text) in sorted(modules.items()):
                if replaced and module == args.top:
                    continue
                handle.write(rename(text, names, plain) + "\n")
            for module, text in replaced.items():
                handle.write(rename(text, names - {module}, plain) + "\n")
        log(f"wrote {design_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
