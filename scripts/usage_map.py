#!/usr/bin/env python3
"""picture of the global router's use of each grid cell, its fullest layer"""

import argparse
import struct
import sys
import zlib


def colour(use):
    # blue to green to yellow up to 80 %, then red from 90 % and white above 100 %
    if use > 1.0:
        return (255, 255, 255)
    if use >= 0.9:
        return (230, 30, 30)
    if use >= 0.8:
        return (250, 150, 30)
    level = max(0.0, use) / 0.8
    return (int(200 * level), int(80 + 120 * level), int(160 * (1 - level)))


def write_png(path, width, height, pixels):
    rows = b''.join(b'\x00' + bytes(v for pixel in row for v in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack('>I', len(data)) + kind + data + struct.pack('>I', zlib.crc32(kind + data) & 0xffffffff)

    with open(path, 'wb') as out:
        out.write(b'\x89PNG\r\n\x1a\n')
        out.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b'IDAT', zlib.compress(rows, 9)))
        out.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--map', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--scale', type=float, default=5.0, help='pixels per micron')
    args = parser.parse_args()

    cells = []
    macros = []
    with open(args.map) as data:
        header = data.readline().split()
        if header != ['x0', 'y0', 'x1', 'y1', 'use']:
            sys.exit(f'{args.map}: unexpected header {header}')
        for number, line in enumerate(data, 2):
            words = line.split()
            try:
                if words and words[0] == 'macro' and len(words) == 5:
                    macros.append(tuple(float(w) for w in words[1:]))
                elif len(words) == 5:
                    cells.append(tuple(float(w) for w in words))
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f'{args.map}:{number}: line not understood: {line.rstrip()!r}')
    if not cells:
        sys.exit(f'{args.map}: no grid cells')

    width = int(max(c[2] for c in cells) * args.scale) + 1
    height = int(max(c[3] for c in cells) * args.scale) + 1
    pixels = [[(0, 0, 0)] * width for _ in range(height)]
    for x0, y0, x1, y1, use in cells:
        shade = colour(use)
        for py in range(int(y0 * args.scale), min(height, int(y1 * args.scale))):
            row = pixels[height - 1 - py]
            for px in range(int(x0 * args.scale), min(width, int(x1 * args.scale))):
                row[px] = shade
    for x0, y0, x1, y1 in macros:
        for px in range(int(x0 * args.scale), min(width, int(x1 * args.scale) + 1)):
            for py in (int(y0 * args.scale), min(height - 1, int(y1 * args.scale))):
                pixels[height - 1 - py][px] = (0, 0, 0)
        for py in range(int(y0 * args.scale), min(height, int(y1 * args.scale) + 1)):
            for px in (int(x0 * args.scale), min(width - 1, int(x1 * args.scale))):
                pixels[height - 1 - py][px] = (0, 0, 0)
    write_png(args.out, width, height, pixels)
    print(f'{args.out}: {len(cells)} grid cells, {len(macros)} macros')


if __name__ == '__main__':
    main()
