#!/usr/bin/env python3
"""track use of the routed layout around each group of spare cells"""

import argparse
import re
import sys
from collections import defaultdict

# preferred direction and track pitch in um of the signal layers (ASAP7)
LAYERS = {
    'M2': ('H', 0.036), 'M3': ('V', 0.036), 'M4': ('H', 0.048),
    'M5': ('V', 0.048), 'M6': ('H', 0.064), 'M7': ('V', 0.064),
}
METAL_ECO_LAYERS = ('M2', 'M3', 'M4', 'M5')
SPACING = {'M2': 0.018, 'M3': 0.018, 'M4': 0.024, 'M5': 0.024, 'M6': 0.032, 'M7': 0.032}

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)')
POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)')
SPARE = re.compile(r'^spare_(.+?)_(?:\d+_\d+|flop.*|tie.*)$')


def segments(text):
    """(layer, width or None, points) of every wiring statement in a net's text"""
    for piece in re.split(r'\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b', text):
        words = piece.split()
        if not words or words[0] not in LAYERS:
            continue
        width = None
        if len(words) > 1 and re.fullmatch(r'\d+', words[1]):
            width = int(words[1])
        head = piece.split('RECT')[0]
        points = []
        x = y = None
        for px, py in POINT.findall(head):
            x = x if px == '*' else int(px)
            y = y if py == '*' else int(py)
            points.append((x, y))
        yield words[0], width, points


def read_layout(path):
    units = 1000
    cells = {}
    wires = []
    section = None
    text = []
    with open(path) as layout:
        for line in layout:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith('COMPONENTS '):
                    section = 'components'
                elif line.startswith('SPECIALNETS '):
                    section = 'special'
                elif line.startswith('NETS '):
                    section = 'nets'
                continue
            if line.startswith('END '):
                section = None
                continue
            if section == 'components':
                match = COMPONENT.match(line)
                if match:
                    cells[match.group(1).replace('\\', '')] = (int(match.group(3)), int(match.group(4)))
                continue
            text.append(line)
            if line.rstrip().endswith(';'):
                statement = ' '.join(text)
                text = []
                for layer, width, points in segments(statement):
                    if len(points) < 2:
                        continue
                    wires.append((layer, width if section == 'special' else None, points))
    return units, cells, wires


def clip(low, high, first, second):
    return max(0.0, min(high, max(first, second)) - max(low, min(first, second)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='layout', required=True, help='routed layout')
    parser.add_argument('--margin', type=float, default=5.0, help='um around each group')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    units, cells, wires = read_layout(args.layout)
    groups = defaultdict(list)
    for name, place in cells.items():
        match = SPARE.match(name)
        if match and not name.startswith('spare_lockup'):
            groups[match.group(1)].append(place)
    if not groups:
        sys.exit(f'FAIL: no spare cells in {args.layout}')
    if not wires:
        sys.exit(f'FAIL: no routed wires in {args.layout}')

    lines = [f'track use within {args.margin:g} um of each group of spare cells, {args.layout}',
             f'{"group":<22} {"cells":>5} ' + ' '.join(f'{layer:>5}' for layer in LAYERS) + '  M2-M5']
    for group in sorted(groups):
        xs = [x / units for x, _ in groups[group]]
        ys = [y / units for _, y in groups[group]]
        x0, x1 = min(xs) - args.margin, max(xs) + args.margin
        y0, y1 = min(ys) - args.margin, max(ys) + args.margin
        used = defaultdict(float)
        for layer, width, points in wires:
            direction, pitch = LAYERS[layer]
            tracks = 1.0
            if width is not None:
                tracks = max(1.0, (width / units + SPACING[layer]) / pitch)
            for (ax, ay), (bx, by) in zip(points, points[1:]):
                ax, ay, bx, by = ax / units, ay / units, bx / units, by / units
                if ay == by and y0 <= ay <= y1:
                    used[layer] += tracks * clip(x0, x1, ax, bx)
                elif ax == bx and x0 <= ax <= x1:
                    used[layer] += tracks * clip(y0, y1, ay, by)
        shares = {}
        for layer, (direction, pitch) in LAYERS.items():
            length, across = (x1 - x0, y1 - y0) if direction == 'H' else (y1 - y0, x1 - x0)
            shares[layer] = used[layer] / (length * across / pitch)
        lower = sum(used[layer] for layer in METAL_ECO_LAYERS) / sum(
            ((x1 - x0) * (y1 - y0) / LAYERS[layer][1]) for layer in METAL_ECO_LAYERS)
        lines.append(f'{group:<22} {len(groups[group]):>5} ' +
                     ' '.join(f'{100 * shares[layer]:>4.0f}%' for layer in LAYERS) + f'  {100 * lower:>4.0f}%')
    with open(args.report, 'w') as report:
        report.write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
