#!/usr/bin/env python3
"""Compare the outline and the pins of two builds' abstract views (LEF).

A chip takes sswd_lp in place of sswd_compact without a change only if the
two abstracts agree on the macro's name, class, origin and size, and on every
pin: its name, direction, use and the layer and rectangle of every port
shape. Obstructions are not compared: they follow each build's own routing.

Usage: compare_lef.py REFERENCE.lef CANDIDATE.lef
Prints one line per difference (at most 20 of each kind) and a verdict line,
'compare_lef: PASS' or 'compare_lef: FAIL'; exits 1 on any difference, on a
file that cannot be read, or on a file with no macro or no pin.
"""
import sys


def parse(path):
    """Return (header, pins) of the file's one macro: header holds the
    macro's name, FOREIGN, CLASS, ORIGIN and SIZE statements; pins maps a
    pin's name to (direction, use, sorted port shapes)."""
    header = {}
    pins = {}
    macros = 0
    with open(path) as handle:
        lines = [line.split('#', 1)[0].strip() for line in handle]
    index = 0
    while index < len(lines):
        words = lines[index].rstrip(';').split()
        index += 1
        if not words:
            continue
        if words[0] == 'MACRO':
            macros += 1
            header['MACRO'] = ' '.join(words[1:])
        elif macros and words[0] in ('FOREIGN', 'CLASS', 'ORIGIN', 'SIZE') and 'PIN' not in header:
            header[words[0]] = ' '.join(words[1:])
        elif macros and words[0] == 'PIN':
            name = words[1]
            direction = use = None
            shapes = []
            layer = None
            while index < len(lines):
                inner = lines[index].rstrip(';').split()
                index += 1
                if not inner:
                    continue
                if inner[0] == 'END' and len(inner) > 1 and inner[1] == name:
                    break
                if inner[0] == 'DIRECTION':
                    direction = inner[1]
                elif inner[0] == 'USE':
                    use = inner[1]
                elif inner[0] == 'LAYER':
                    layer = inner[1]
                elif inner[0] in ('RECT', 'POLYGON'):
                    values = tuple(round(float(value), 4) for value in inner[1:] if value not in ('MASK',))
                    shapes.append((layer, inner[0], values))
            else:
                raise ValueError(f'{path}: pin {name} has no END')
            if name in pins:
                raise ValueError(f'{path}: pin {name} appears twice')
            pins[name] = (direction, use, tuple(sorted(shapes)))
    if macros != 1:
        raise ValueError(f'{path}: {macros} macros, expected one')
    if not pins:
        raise ValueError(f'{path}: no pin')
    for key in ('MACRO', 'SIZE'):
        if key not in header:
            raise ValueError(f'{path}: no {key} statement')
    return header, pins


def main():
    if len(sys.argv) != 3:
        print(__doc__.strip())
        return 2
    reference_path, candidate_path = sys.argv[1:]
    try:
        reference_header, reference_pins = parse(reference_path)
        candidate_header, candidate_pins = parse(candidate_path)
    except (OSError, ValueError) as error:
        print(f'compare_lef: cannot read: {error}')
        print('compare_lef: FAIL')
        return 1
    differences = []
    for key in sorted(set(reference_header) | set(candidate_header)):
        if reference_header.get(key) != candidate_header.get(key):
            differences.append(f'outline: {key} {reference_header.get(key)} against {candidate_header.get(key)}')
    missing = sorted(set(reference_pins) - set(candidate_pins))
    extra = sorted(set(candidate_pins) - set(reference_pins))
    for name in missing[:20]:
        differences.append(f'pin {name}: missing from {candidate_path}')
    for name in extra[:20]:
        differences.append(f'pin {name}: not in {reference_path}')
    changed = [name for name in sorted(set(reference_pins) & set(candidate_pins))
               if reference_pins[name] != candidate_pins[name]]
    for name in changed[:20]:
        differences.append(f'pin {name}: {reference_pins[name]} against {candidate_pins[name]}')
    for line in differences:
        print(f'compare_lef: {line}')
    shapes = sum(len(pin[2]) for pin in reference_pins.values())
    print(f'compare_lef: {reference_path} and {candidate_path}: size {reference_header["SIZE"]} against '
          f'{candidate_header["SIZE"]}, {len(reference_pins)} and {len(candidate_pins)} pins, {shapes} port shapes '
          f'in the first; {len(missing)} missing, {len(extra)} extra, {len(changed)} changed')
    print('compare_lef: ' + ('FAIL' if differences else 'PASS'))
    return 1 if differences else 0


if __name__ == '__main__':
    sys.exit(main())
