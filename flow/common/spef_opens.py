#!/usr/bin/env python3
"""Nets of a SPEF file whose resistor network leaves a pin unconnected."""

import argparse
import collections
import sys


def read_nets(path):
    names = {}
    section = None
    net = None
    pins = []
    edges = []
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == '*NAME_MAP':
                section = 'map'
            elif section == 'map' and len(fields) == 2 and key[1:].isdigit():
                names[key] = fields[1]
            elif key == '*D_NET':
                net = names.get(fields[1], fields[1])
                pins = []
                edges = []
                section = 'net'
            elif key in ('*CONN', '*CAP', '*RES'):
                section = key
            elif key == '*END':
                yield net, pins, edges
                net = None
                section = None
            elif section == '*CONN' and key in ('*I', '*P'):
                pins.append(fields[1])
            elif section == '*RES' and len(fields) >= 4:
                edges.append((fields[1], fields[2]))


def open_pins(pins, edges):
    neighbours = collections.defaultdict(set)
    for a, b in edges:
        neighbours[a].add(b)
        neighbours[b].add(a)
    reached = {pins[0]}
    stack = [pins[0]]
    while stack:
        node = stack.pop()
        for other in neighbours[node] - reached:
            reached.add(other)
            stack.append(other)
    return [pin for pin in pins if pin not in reached]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('spef')
    parser.add_argument('--list', help='write the open nets here, one a line')
    args = parser.parse_args()

    checked = 0
    opens = []
    for net, pins, edges in read_nets(args.spef):
        # A net with wires but no pin in its *CONN section is one that the
        # extractor could not order from a pin (the slice's clk net after a
        # repair round: 'cannot order clk'); its wires reach no pin at all.
        if not pins and edges:
            checked += 1
            opens.append((net, ['every pin']))
            continue
        if len(pins) < 2:
            continue
        checked += 1
        missing = open_pins(pins, edges) if edges else pins[1:]
        if missing:
            opens.append((net, missing))

    if checked == 0:
        print(f'no net with two or more pins in {args.spef}')
        return 1
    if args.list:
        with open(args.list, 'w') as out:
            out.writelines(f'{net}\n' for net, _ in opens)
    for net, missing in opens:
        if missing == ['every pin']:
            print(f'open: {net}, its wires start from no pin')
        else:
            print(f'open: {net}, {len(missing)} pins not reached: {" ".join(missing[:4])}')
    print(f'{checked} nets checked, {len(opens)} open')
    return 1 if opens else 0


if __name__ == '__main__':
    sys.exit(main())
