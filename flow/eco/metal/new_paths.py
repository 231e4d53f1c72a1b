#!/usr/bin/env python3
import argparse
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--timing', required=True, help="sign-off's timing folder")
    parser.add_argument('--endpoints', nargs='+', required=True, help='data pins of the new and changed registers')
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    lines = [f'{"endpoint":<36} {"mode":<6} {"corner":<6} {"setup ps":>9} {"hold ps":>9}  worst setup start']
    for mode in ('func', 'shift'):
        for corner in ('SS', 'TT', 'FF'):
            path = os.path.join(args.timing, mode, corner, 'sta.tsv')
            if not os.path.exists(path):
                sys.exit(f'no timing table {path}')
            found = {}
            for line in open(path):
                fields = line.rstrip('\n').split('\t')
                if fields[0] == 'slack' and fields[5] in args.endpoints:
                    kind = fields[2]
                    found.setdefault((fields[5], kind), (float(fields[4]) * 1000, fields[6]))
            for endpoint in args.endpoints:
                if (endpoint, 'setup') not in found or (endpoint, 'hold') not in found:
                    sys.exit(f'{endpoint} has no slack in {path}')
                setup, start = found[(endpoint, 'setup')]
                hold, _ = found[(endpoint, 'hold')]
                lines.append(f'{endpoint:<36} {mode:<6} {corner:<6} {setup:9.1f} {hold:9.1f}  {start}')
    open(args.report, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
