#!/usr/bin/env python3
"""Nets of a SPEF whose resistors do not join every pin of the net."""
import argparse
import sys


def disconnected(path):
    broken = []
    nets = 0
    names = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == '*NAME_MAP':
                section = 'names'
                continue
            if section == 'names' and words[0].startswith('*') and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == '*D_NET':
                section = None
                net = words[1]
                pins = []
                parent = {}
                part = None
                nets += 1
            elif net is None:
                continue
            elif words[0] in ('*CONN', '*CAP', '*RES'):
                part = words[0]
            elif words[0] == '*END':
                def find(node):
                    while parent.get(node, node) != node:
                        node = parent[node]
                    return node
                if len(pins) > 1 and len({find(pin) for pin in pins}) > 1:
                    broken.append(names.get(net, net))
                net = None
            elif part == '*CONN' and words[0] in ('*I', '*P'):
                pins.append(words[1])
            elif part == '*RES' and len(words) >= 4:
                a, b = words[1], words[2]
                for node in (a, b):
                    parent.setdefault(node, node)
                ra, rb = a, b
                while parent[ra] != ra:
                    ra = parent[ra]
                while parent[rb] != rb:
                    rb = parent[rb]
                parent[ra] = rb
    return nets, broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('spef')
    args = parser.parse_args()
    nets, broken = disconnected(args.spef)
    if nets == 0:
        sys.exit(f'spef_connected: no net in {args.spef}')
    for name in broken:
        print(f'Open: {name}')
    print(f'Connected: {nets - len(broken)} of {nets} nets have every pin joined by resistors')
    return 1 if broken else 0


if __name__ == '__main__':
    sys.exit(main())
