#!/usr/bin/env python3
import argparse
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True)
    parser.add_argument('--lowest', type=int, default=6, help='lowest held metal; vias from the one below it are held too')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    metals = '|'.join(f'M{number}' for number in range(args.lowest, 10))
    vias = '|'.join(str(number) for number in range(args.lowest - 1, 9))
    held_shape = re.compile(rf'(?:ROUTED|NEW)\s+(?:{metals})\b|\b(?:VIA(?:{vias})\d|via(?:{vias})_)\w*', re.I)

    held = set()
    in_nets = False
    net = None
    for line in open(args.def_file):
        if line.startswith('NETS '):
            in_nets = True
            continue
        if line.startswith('END NETS'):
            break
        if not in_nets:
            continue
        stripped = line.strip()
        if stripped.startswith('- '):
            net = stripped.split()[1].replace('\\', '')
        if net and held_shape.search(stripped):
            held.add(net)
        if stripped.endswith(';'):
            net = None
    with open(args.out, 'w') as out:
        out.write(''.join(f'{name}\n' for name in sorted(held)))
    print(f'{len(held)} nets have wires or vias on M{args.lowest} or above')


if __name__ == '__main__':
    main()
