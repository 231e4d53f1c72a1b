#!/usr/bin/env python3
import argparse
import json
import re
import sys

# a used spare this near a fault that the router left is given up
REACH = 1.0
# faults this near a branch's pin that name its old net belong to the pin
TAP_REACH = 0.3


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--drc', required=True, help="router's report of the faults it left")
    parser.add_argument('--assign', required=True, help='spares taken')
    parser.add_argument('--spares', required=True, help='unused spares of the start layout')
    parser.add_argument('--exclude', required=True, help='spares given up, appended to')
    parser.add_argument('--branches', help='branch nets, their old nets and the segments that they end on')
    args = parser.parse_args()

    faults = []
    for entry in re.split(r'(?=violation type:)', open(args.drc).read()):
        box = re.search(r'bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)', entry)
        if box:
            faults.append((tuple(float(number) for number in box.groups()), set(re.findall(r'net:(\S+)', entry))))

    # Where a branch ends, the scratch layout lacks the old net's segment under
    # the branch's pin, so the router sees a short between the two, and short
    # ends of the old net beside it. Such faults lie on the pin and name the
    # old net; in the spliced layout the segment is back and they are gone.
    taps = []
    if args.branches:
        for line in open(args.branches):
            fields = line.split()
            if len(fields) == 7:
                units = 1000.0
                taps.append((fields[0], fields[1], tuple(int(value) / units for value in fields[3:])))
    real = []
    for (x1, y1, x2, y2), nets in faults:
        beside = [tap for tap in taps if tap[1] in nets and
                  tap[2][0] - TAP_REACH <= x2 and x1 <= tap[2][2] + TAP_REACH and
                  tap[2][1] - TAP_REACH <= y2 and y1 <= tap[2][3] + TAP_REACH]
        if not beside:
            real.append((x1, y1, x2, y2))
    if not real:
        print(f'route: no fault left, {len(faults)} where branches end on their old nets')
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
