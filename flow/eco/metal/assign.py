#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter

from def_reader import read_def


# a spare of a wider master serves with the extra inputs on one of the used
# nets: new pin -> spare pins
WIDER = {
    'INVx1': [('NAND2x1', {'A': ['A', 'B']}), ('NOR2x1', {'A': ['A', 'B']})],
    'AND2x2': [('AND3x1', {'A': ['A'], 'B': ['B', 'C']}), ('AND4x1', {'A': ['A'], 'B': ['B', 'C', 'D']}),
               ('AND5x1', {'A': ['A'], 'B': ['B', 'C', 'D', 'E']})],
    'AND3x1': [('AND4x1', {'A': ['A'], 'B': ['B'], 'C': ['C', 'D']}),
               ('AND5x1', {'A': ['A'], 'B': ['B'], 'C': ['C', 'D', 'E']})],
    'AND4x1': [('AND5x1', {'A': ['A'], 'B': ['B'], 'C': ['C'], 'D': ['D', 'E']})],
    'OR2x2': [('OR3x1', {'A': ['A'], 'B': ['B', 'C']})],
}
# a wider spare stands this far nearer to be taken before an exact one, in um
WIDER_PENALTY = 10.0


# masters are matched by function and drive, whatever their threshold voltage
def base(master):
    return re.sub(r'_ASAP7_75t_[A-Z]+$', '', master)


def options(master):
    name = base(master)
    pins = None
    yield name, pins, 0.0
    for wider, mapping in WIDER.get(name, []):
        yield wider, mapping, WIDER_PENALTY


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='routed start layout')
    parser.add_argument('--patch', required=True, help='patch from the cone comparison')
    parser.add_argument('--spares', required=True, help='unused spare cells')
    parser.add_argument('--out', required=True, help='assignment, written as JSON')
    parser.add_argument('--tcl', help='assignment, written as Tcl lists')
    parser.add_argument('--exclude', help='spares not to take, one a line')
    parser.add_argument('--check', action='store_true', help='only report whether the spares suffice')
    args = parser.parse_args()

    patch = json.load(open(args.patch))
    spares = json.load(open(args.spares))
    if args.exclude:
        excluded = set(open(args.exclude).read().split())
        spares = [spare for spare in spares if spare['name'] not in excluded]

    # supply: every new gate needs a spare of its master or of a wider one
    free = Counter(base(spare['master']) for spare in spares if spare['kind'] == 'gate')
    short = Counter()
    for cell in sorted(patch['cells'], key=lambda cell: len(WIDER.get(base(cell['master']), []))):
        for name, _, _ in options(cell['master']):
            if free[name] > 0:
                free[name] -= 1
                break
        else:
            short[base(cell['master'])] += 1
    # a new register takes a spare flop of its own clock
    flop_spares = [spare for spare in spares if spare['kind'] == 'flop']
    clocks = Counter(spare.get('clock') for spare in flop_spares)
    for flop in patch['flops']:
        clock = flop.get('clock')
        if clock is None:
            continue
        if clocks[clock] > 0:
            clocks[clock] -= 1
        else:
            short[f'SDFHx1 on {clock}'] += 1
    if len(patch['flops']) > len(flop_spares):
        short['SDFHx1'] += len(patch['flops']) - len(flop_spares)
    if short:
        print('spares short: ' + ', '.join(f'{count} {master}' for master, count in sorted(short.items())))
        open(args.out, 'w').write(json.dumps({'short': sorted(short)}) + '\n')
        return 1
    if args.check:
        open(args.out, 'w').write(json.dumps({'short': []}) + '\n')
        return 0

    components, nets, units = read_def(args.def_file)

    def position(inst):
        master, x, y, orient = components[inst]
        return x / units, y / units

    # the old pins on the nets of each new cell, and the new cells that it meets
    new_names = [cell['name'] for cell in patch['cells']] + [flop['name'] for flop in patch['flops']]
    new_nets = {}
    for cell in patch['cells']:
        for net in list(cell['inputs'].values()) + list(cell['outputs'].values()):
            new_nets.setdefault(net, []).append(cell['name'])
    for flop in patch['flops']:
        new_nets.setdefault(flop['data'], []).append(flop['name'])
        new_nets.setdefault(flop['output'], []).append(flop['name'])
    for item in patch['reconnect']:
        new_nets.setdefault(item['net'], []).append('old:' + item['register'])

    def neighbours(name, cell_nets):
        points, others = [], []
        for net in cell_nets:
            if net.startswith("1'b"):
                continue
            for inst, pin in nets.get(net, []):
                if inst in components:
                    points.append(position(inst))
            for other in new_nets.get(net, []):
                if other.startswith('old:'):
                    if other[4:].replace('\\', '') in components:
                        points.append(position(other[4:].replace('\\', '')))
                elif other != name:
                    others.append(other)
        return points, others

    def settle(place):
        target = {}
        for _ in range(8):
            for cell in patch['cells']:
                points, others = neighbours(cell['name'], list(cell['inputs'].values()) + list(cell['outputs'].values()))
                points += [target.get(other) or place.get(other) for other in others if target.get(other) or place.get(other)]
                if points:
                    target[cell['name']] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
            for flop in patch['flops']:
                if flop['name'] in place:
                    continue
                points, others = neighbours(flop['name'], [flop['data'], flop['output']])
                points += [target[other] for other in others if other in target]
                if points:
                    target[flop['name']] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        return target

    # spare flops, the nearest to the settled places of the new flops, then
    # the gates settled again around them
    target = settle({})
    place = {}
    assignment = {'cells': [], 'flops': []}
    for flop in patch['flops']:
        if flop['name'] not in target:
            sys.exit(f'new flop {flop["name"]} has no placed neighbour')
        x, y = target[flop['name']]
        candidates = [spare for spare in flop_spares if flop.get('clock') in (None, spare.get('clock'))]
        if not candidates:
            sys.exit(f'no unused spare flop on clock {flop["clock"]} for {flop["name"]}')
        best = min(candidates, key=lambda spare: abs(spare['x'] - x) + abs(spare['y'] - y))
        flop_spares.remove(best)
        place[flop['name']] = (best['x'], best['y'])
        assignment['flops'].append({'flop': flop['name'], 'spare': best['name'], 'data': flop['data'],
                                    'output': flop['output'],
                                    'distance': round(abs(best['x'] - x) + abs(best['y'] - y), 2)})
    target = settle(place)
    missing = [cell['name'] for cell in patch['cells'] if cell['name'] not in target]
    if missing:
        sys.exit(f'new gates with no placed neighbour: {missing}')

    # closest pairs first, a wider spare counted as farther
    pairs = []
    gate_spares = [spare for spare in spares if spare['kind'] == 'gate']
    for cell in patch['cells']:
        x, y = target[cell['name']]
        for name, mapping, penalty in options(cell['master']):
            for spare in gate_spares:
                if base(spare['master']) == name:
                    gap = abs(spare['x'] - x) + abs(spare['y'] - y)
                    pairs.append((gap + penalty, gap, cell['name'], spare['name'], mapping))
    pairs.sort(key=lambda pair: pair[:4])
    taken = set()
    chosen = {}
    for score, gap, cell, spare, mapping in pairs:
        if cell not in chosen and spare not in taken:
            chosen[cell] = (spare, mapping, gap)
            taken.add(spare)
    by_name = {spare['name']: spare for spare in spares}
    for cell in patch['cells']:
        spare, mapping, gap = chosen[cell['name']]
        pins = {}
        for pin, net in cell['inputs'].items():
            for spare_pin in (mapping or {}).get(pin, [pin]):
                pins[spare_pin] = net
        for pin, net in cell['outputs'].items():
            pins[pin] = net
        assignment['cells'].append({'cell': cell['name'], 'master': base(cell['master']), 'spare': spare,
                                    'spare_master': base(by_name[spare]['master']), 'pins': pins,
                                    'distance': round(gap, 2),
                                    'target': [round(value, 2) for value in target[cell['name']]]})
    assignment['reconnect'] = patch['reconnect']
    json.dump(assignment, open(args.out, 'w'), indent=1)
    if args.tcl:
        with open(args.tcl, 'w') as out:
            out.write('set metal_flops {\n')
            for item in assignment['flops']:
                out.write(f'  {{{item["spare"]} {{{item["data"]}}} {{{item["output"]}}}}}\n')
            out.write('}\nset metal_cells {\n')
            for item in assignment['cells']:
                pins = ' '.join(f'{pin} {{{net}}}' for pin, net in item['pins'].items())
                out.write(f'  {{{item["spare"]} {{{pins}}}}}\n')
            out.write('}\nset metal_reconnect {\n')
            for item in assignment['reconnect']:
                out.write(f'  {{{{{item["register"]}}} {item["pin"]} {{{item["net"]}}}}}\n')
            out.write('}\n')

    count = Counter((item['spare_master'], by_name[item['spare']]['group']) for item in assignment['cells'])
    for (master, group), number in sorted(count.items()):
        print(f'{number} {master} from {group}')
    worst = max(assignment['cells'] + assignment['flops'], key=lambda item: item['distance'])
    print(f'{len(assignment["cells"])} gates and {len(assignment["flops"])} flops on spares, '
          f'farthest {worst["distance"]} um from its target ({worst.get("cell") or worst.get("flop")})')
    return 0


if __name__ == '__main__':
    sys.exit(main())
