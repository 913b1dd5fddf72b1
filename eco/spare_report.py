#!/usr/bin/env python3
"""Figures of the spare-cell stage for its run record."""
import argparse
import collections
import math
import re

PLACED = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)')


def read_components(path):
    cells = {}
    units = 1000
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = int(line.split()[3])
            elif line.startswith('COMPONENTS'):
                inside = True
            elif line.startswith('END COMPONENTS'):
                break
            elif inside:
                match = PLACED.match(line)
                if match:
                    name, master, x, y, _ = match.groups()
                    cells[name] = (master, int(x) / units, int(y) / units)
    if not cells:
        raise SystemExit(f'spare_report: no placed components in {path}')
    return cells


def read_liberty(path):
    cells = {}
    unit = None
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', line)
            if match:
                unit = match.group(1)
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                name = match.group(1)
                cells[name] = {}
            match = re.match(r'\s*(area|cell_leakage_power)\s*:\s*([0-9.eE+-]+)', line)
            if match and name and match.group(1) not in cells[name]:
                cells[name][match.group(1)] = float(match.group(2))
    scale = {'pW': 1e-6, 'nW': 1e-3, 'uW': 1.0}
    if unit not in scale:
        raise SystemExit(f'spare_report: unknown leakage unit in {path}')
    return cells, scale[unit]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--before-patch', required=True, help='DEF that the line time-out ECO started from')
    parser.add_argument('--patched', required=True, help="the line time-out ECO's routed DEF")
    parser.add_argument('--spares', required=True, help="the spare stage's DEF")
    parser.add_argument('--liberty', required=True)
    parser.add_argument('--core-area', type=float, required=True, help='um2')
    parser.add_argument('--reach', type=float, default=100.0, help='um')
    args = parser.parse_args()

    before = read_components(args.before_patch)
    patched = read_components(args.patched)
    spared = read_components(args.spares)
    library, to_uw = read_liberty(args.liberty)

    added = {name: cell for name, cell in spared.items() if name not in patched}
    kinds = collections.Counter(cell[0] for cell in added.values())
    print(f'{"added cell":24} {"count":>6} {"area um2":>10} {"leakage uW":>11}')
    total_area = total_leakage = 0.0
    for kind, count in sorted(kinds.items()):
        if kind not in library or 'area' not in library[kind]:
            raise SystemExit(f'spare_report: {kind} is not in {args.liberty}')
        area = count * library[kind]['area']
        leakage = count * library[kind].get('cell_leakage_power', 0.0) * to_uw
        total_area += area
        total_leakage += leakage
        print(f'{kind:24} {count:6d} {area:10.1f} {leakage:11.3f}')
    print(f'{"total":24} {sum(kinds.values()):6d} {total_area:10.1f} {total_leakage:11.3f}')
    print(f'utilization added: {100.0 * total_area / args.core_area:.2f} points of the core')

    patch = {name: cell for name, cell in patched.items() if name not in before}
    used = collections.Counter(cell[0] for cell in patch.values())
    spares = [cell for name, cell in added.items() if name.startswith('spare_')]
    print()
    print(f'{"kind used by the patch":24} {"patch":>6} {"spares within":>14}')
    short = 0
    for kind, count in sorted(used.items(), key=lambda item: (-item[1], item[0])):
        sites = [(x, y) for master, x, y in patch.values() if master == kind]
        near = sum(1 for master, x, y in spares if master == kind and
                   any(math.hypot(x - px, y - py) <= args.reach for px, py in sites))
        mark = '' if near >= count else '  short'
        short += near < count
        print(f'{kind:24} {count:6d} {near:14d}{mark}')
    print(f'kinds short within {args.reach:.0f} um: {short} of {len(used)}')


if __name__ == '__main__':
    main()
