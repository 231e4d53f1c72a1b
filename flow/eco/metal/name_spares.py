#!/usr/bin/env python3
import argparse
import json
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--netlist', required=True, help="the layout's netlist")
    parser.add_argument('--assign', required=True, help='spares taken')
    parser.add_argument('--out', required=True, help='copy with each spare flop named after its register')
    args = parser.parse_args()

    text = open(args.netlist).read()
    for item in json.load(open(args.assign))['flops']:
        spare = item['spare']
        register = item['flop'].replace('\\', '')
        pattern = re.compile(r'(\s)' + re.escape(spare) + r' \(')
        if len(pattern.findall(text)) != 1:
            sys.exit(f'spare flop {spare} is not in {args.netlist} once')
        text = pattern.sub(lambda match: match.group(1) + '\\' + register + ' (', text)
        print(f'{spare} named {register}')
    open(args.out, 'w').write(text)


if __name__ == '__main__':
    main()
