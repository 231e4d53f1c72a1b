#!/usr/bin/env python3
import argparse
import json
import re
import sys

# a used spare this near a fault that the router left is given up
REACH = 1.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--drc', action='append', required=True, help="router's report of the faults it left")
    parser.add_argument('--assign', required=True, help='spares taken')
    parser.add_argument('--spares', required=True, help='unused spares of the start layout')
    parser.add_argument('--exclude', required=True, help='spares given up, appended to')
    parser.add_argument('--branches', help='branch nets, their old nets and where they meet')
    args = parser.parse_args()

    faults = []
    for entry in re.split(r'(?=violation type:)', ''.join(open(path).read() for path in args.drc)):
        box = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', entry)
        if box:
            faults.append((tuple(float(number) for number in box.groups()), set(re.findall(r'net:(\S+)', entry))))

    # The scratch layout lacks the old shapes where a branch meets its old
    # net, so the router sees shorts between the two there, and short ends
    # and small areas of the old net where its shapes were taken out. A
    # fault that names no net but branched old nets and their branches is
    # such a one: the start layout was clean, and in the spliced layout the
    # old shapes are back.
    branched = set()
    if args.branches:
        for line in open(args.branches):
            fields = line.split()
            if len(fields) == 7:
                branched.update(fields[:2])
    real = [box for box, nets in faults if not nets or not nets <= branched]
    if not real:
        print(f'route: no fault left, {len(faults)} where branches meet their old nets')
        return 0
    faults = real
    where = {spare['name']: (spare['x'], spare['y']) for spare in json.load(open(args.spares))}
    assignment = json.load(open(args.assign))
    used = [item['spare'] for item in assignment['cells'] + assignment['flops']]
    given_up = set()
    for x1, y1, x2, y2 in faults:
        for name in used:
            x, y = where[name]
            # a spare's origin is its lower left corner, and its height is one row
            if x - REACH <= x2 and x1 <= x + 1.0 + REACH and y - REACH <= y2 and y1 <= y + 0.27 + REACH:
                given_up.add(name)
    if not given_up:
        print(f'route: {len(faults)} faults left, none near a spare that the patch took')
        return 2
    with open(args.exclude, 'a') as out:
        out.write(''.join(f'{name}\n' for name in sorted(given_up)))
    print(f'route: {len(faults)} faults left beside {", ".join(sorted(given_up))}, which the next assignment leaves out')
    return 1


if __name__ == '__main__':
    sys.exit(main())
