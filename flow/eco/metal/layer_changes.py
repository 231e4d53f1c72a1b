#!/usr/bin/env python3
import argparse
import re
from collections import Counter, defaultdict

VIA = re.compile(r'^(?:VIA(\d)(\d)|via(\d)_(\d))', re.I)


def shapes(path):
    """routing statements of each regular and special net, by layer"""
    by_net = defaultdict(lambda: defaultdict(set))
    section = None
    net = None
    with open(path) as text:
        for line in text:
            if line.startswith('NETS ') or line.startswith('SPECIALNETS '):
                section = line.split()[0]
                continue
            if line.startswith('END NETS') or line.startswith('END SPECIALNETS'):
                section = None
                continue
            if section is None:
                continue
            stripped = line.strip()
            if stripped.startswith('- '):
                net = (section, stripped.split()[1].replace('\\', ''))
            for match in re.finditer(r'(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|NEW)\s+(M\d)\s+(.*?)(?=\s+NEW\s|$)', stripped):
                layer, body = match.groups()
                by_net[net][layer].add(body.strip().rstrip(';').strip())
                for token in body.split():
                    via = VIA.match(token)
                    if via:
                        low = next(group for group in via.groups() if group)
                        by_net[net][f'V{low}'].add(f'{body.strip()}')
            if stripped.endswith(';'):
                net = None
    return by_net


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--start', required=True)
    parser.add_argument('--final', required=True)
    parser.add_argument('--report', required=True)
    args = parser.parse_args()

    start = shapes(args.start)
    final = shapes(args.final)
    changed = Counter()
    nets_by_layer = defaultdict(set)
    for net in set(start) | set(final):
        for layer in set(start.get(net, {})) | set(final.get(net, {})):
            if start.get(net, {}).get(layer, set()) != final.get(net, {}).get(layer, set()):
                changed[layer] += 1
                nets_by_layer[layer].add(net[1])
    order = sorted(changed, key=lambda layer: (layer[0] == 'V', int(layer[1:])))
    lines = ['layer  nets whose shapes differ between the start and the final layout']
    for layer in order:
        lines.append(f'{layer:<6} {changed[layer]}')
    held = [layer for layer in order if (layer[0] == 'M' and int(layer[1:]) >= 6) or (layer[0] == 'V' and int(layer[1:]) >= 5)]
    lines.append('held layers (V5 to V8, M6 to M9) with a change: ' + (', '.join(held) if held else 'none'))
    open(args.report, 'w').write('\n'.join(lines) + '\n')
    print('\n'.join(lines))


if __name__ == '__main__':
    main()
