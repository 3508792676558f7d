#!/usr/bin/env python3
"""Compare two LEF abstracts of one macro, and hand on the final one's obstructions.

The top is placed and globally routed on the partition's early abstract and detail-routed with
the final one's obstructions added to the macro (the routed partition's wires reach closer to its
edges than its placement did). This check passes only if both abstracts give the macro the same
class, size and pins (name, direction, use, and every port shape with its layer); it prints each
difference and exits 1 on any, and 2 if a file can't be read, holds no macro or has a line it
can't parse. Obstructions may differ; their differences are counted on NOTE lines, and
--obstructions FILE writes the final abstract's obstructions, one 'LAYER x1 y1 x2 y2' line each in
nanometres, for the route stage.

usage: check_abstract_match.py EARLY.lef FINAL.lef [--macro NAME] [--obstructions FILE]
"""
import argparse
import re
import sys
from collections import Counter


def nm(value):
    """A coordinate in whole nanometres."""
    return int(round(float(value) * 1000))


def parse(path, macro):
    """Return {'class', 'size', 'pins': {name: (dir, use, Counter(shapes))}, 'obs': Counter}."""
    with open(path) as handle:
        text = handle.read()
    blocks = re.findall(r'^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1\s*$', text, re.S | re.M)
    if not blocks:
        raise ValueError(f'{path}: no MACRO block')
    if macro is None:
        if len(blocks) != 1:
            raise ValueError(f'{path}: {len(blocks)} macros; name one with --macro')
        name, body = blocks[0]
    else:
        found = [b for b in blocks if b[0] == macro]
        if not found:
            raise ValueError(f'{path}: no MACRO {macro}')
        name, body = found[0]
    result = {'name': name, 'class': None, 'size': None, 'pins': {}, 'obs': Counter()}
    match = re.search(r'^\s*CLASS\s+([^;]+);', body, re.M)
    result['class'] = match.group(1).split() if match else None
    match = re.search(r'^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;', body, re.M)
    if not match:
        raise ValueError(f'{path}: MACRO {name} has no SIZE')
    result['size'] = (nm(match.group(1)), nm(match.group(2)))

    def shapes(section, where):
        found = Counter()
        layer = None
        for raw in section.splitlines():
            line = raw.strip()
            if not line or line in ('PORT', 'END') or line.startswith('CLASS'):
                continue
            words = line.rstrip(';').split()
            if words[0] == 'LAYER':
                layer = words[1]
            elif words[0] in ('RECT', 'POLYGON'):
                if layer is None:
                    raise ValueError(f'{path}: {where}: shape before any LAYER: {line}')
                found[(layer, words[0], tuple(nm(v) for v in words[1:]))] += 1
            else:
                raise ValueError(f'{path}: {where}: unparsed line: {line}')
        return found

    for pin, pin_body in re.findall(r'^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$', body, re.S | re.M):
        direction = re.search(r'^\s*DIRECTION\s+(\S+)\s*;', pin_body, re.M)
        use = re.search(r'^\s*USE\s+(\S+)\s*;', pin_body, re.M)
        ports = ''.join(re.findall(r'^\s*PORT\s*\n(.*?)^\s*END\s*$', pin_body, re.S | re.M))
        result['pins'][pin] = (direction.group(1) if direction else None,
                               use.group(1) if use else None, shapes(ports, f'PIN {pin}'))
    obs = re.search(r'^\s*OBS\s*\n(.*?)^\s*END\s*$', body, re.S | re.M)
    if obs:
        result['obs'] = shapes(obs.group(1), 'OBS')
    return result


def compare(early, final):
    differences = []
    if early['name'] != final['name']:
        differences.append(f"macro name {early['name']} against {final['name']}")
    for key in ('class', 'size'):
        if early[key] != final[key]:
            differences.append(f'{key} {early[key]} against {final[key]}')
    for pin in sorted(set(early['pins']) | set(final['pins'])):
        if pin not in final['pins']:
            differences.append(f'pin {pin} only in the early abstract')
        elif pin not in early['pins']:
            differences.append(f'pin {pin} only in the final abstract')
        else:
            a, b = early['pins'][pin], final['pins'][pin]
            if a[:2] != b[:2]:
                differences.append(f'pin {pin}: direction/use {a[:2]} against {b[:2]}')
            if a[2] != b[2]:
                differences.append(f'pin {pin}: shapes differ ({sum((a[2] - b[2]).values())} only early, '
                                   f'{sum((b[2] - a[2]).values())} only final)')
    return differences


def obstruction_notes(early, final):
    only_early, only_final = early['obs'] - final['obs'], final['obs'] - early['obs']
    notes = [f'obstruction only in the early abstract: {shape}' for shape in sorted(only_early)[:5]]
    notes += [f'obstruction only in the final abstract: {shape}' for shape in sorted(only_final)[:5]]
    notes.append(f'{sum(only_early.values())} obstruction shapes only in the early abstract, '
                 f'{sum(only_final.values())} only in the final one')
    return notes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('early')
    parser.add_argument('final')
    parser.add_argument('--macro')
    parser.add_argument('--obstructions', help="write the final abstract's obstructions here")
    args = parser.parse_args()
    try:
        early = parse(args.early, args.macro)
        final = parse(args.final, args.macro)
    except (OSError, ValueError) as error:
        print(f'ERROR {error}')
        return 2
    differences = compare(early, final)
    for line in differences:
        print(f'DIFF {line}')
    for line in obstruction_notes(early, final):
        print(f'NOTE {line}')
    if args.obstructions and not differences:
        with open(args.obstructions, 'w') as handle:
            for (layer, kind, coords), count in sorted(final['obs'].items()):
                if kind != 'RECT':
                    print(f'ERROR {args.final}: obstruction {kind} on {layer} is not a rectangle')
                    return 2
                handle.write(f'{layer} {" ".join(str(v) for v in coords)}\n')
    pins = len(early['pins'])
    obs = sum(early['obs'].values())
    if differences:
        print(f'FAIL abstracts of {early["name"]} differ in {len(differences)} items')
        return 1
    print(f'PASS abstracts of {early["name"]} match: size {early["size"][0] / 1000} x '
          f'{early["size"][1] / 1000} um, {pins} pins; {obs} obstruction shapes in the early one, '
          f'{sum(final["obs"].values())} in the final one')
    return 0


if __name__ == '__main__':
    sys.exit(main())
