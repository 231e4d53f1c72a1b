#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import Counter, defaultdict

from def_reader import read_def

OUTPUTS = ('Y', 'QN', 'Q', 'CON', 'SN', 'H', 'L')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='def_file', required=True, help='routed start layout')
    parser.add_argument('--json', required=True, help='unused spare cells, written')
    args = parser.parse_args()

    components, nets, units = read_def(args.def_file)
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    tie_nets = {net for net, pins in nets.items()
                if any(components.get(inst, ('',))[0].startswith('TIE') for inst, _ in pins)}

    # The port or clock gate that a clock net starts from, through buffers and
    # inverters. The tree's buffers are missing from the components read, so
    # the trace goes by pins alone.
    def clock_root(net):
        while net is not None:
            pins = nets.get(net, [])
            port = [pin for inst, pin in pins if inst == 'PIN']
            if port:
                return port[0]
            driver = [(inst, pin) for inst, pin in pins if pin in OUTPUTS + ('GCLK',)]
            if not driver:
                return None
            inst, pin = driver[0]
            if pin != 'Y' or (inst, 'A') not in pin_net:
                return inst
            net = pin_net[(inst, 'A')]
        return None

    spares = []
    for name, (master, x, y, orient) in sorted(components.items()):
        if not name.startswith('spare_') or master.startswith('TIE') or 'lockup' in name:
            continue
        group = re.sub(r'(_flop)?_\d+(_\d+)?$', '', name)
        if master.startswith('SDFH'):
            kind = 'flop'
            used = pin_net.get((name, 'D')) not in tie_nets
        else:
            kind = 'gate'
            outputs = [pin_net[(name, pin)] for pin in OUTPUTS if (name, pin) in pin_net]
            used = any(len(nets[net]) > 1 for net in outputs)
        if not used:
            spares.append({'name': name, 'master': master, 'kind': kind, 'group': group,
                           'x': x / units, 'y': y / units, 'orient': orient})
            if kind == 'flop':
                spares[-1]['clock'] = clock_root(pin_net.get((name, 'CLK')))

    json.dump(spares, open(args.json, 'w'), indent=1)

    count = defaultdict(Counter)
    for spare in spares:
        count[spare['group']][re.sub(r'_ASAP7_75t_[A-Z]+$', '', spare['master'])] += 1
    for group in sorted(count):
        mix = ', '.join(f'{number} {master}' for master, number in sorted(count[group].items()))
        print(f'{group}: {sum(count[group].values())} unused ({mix})')
    if not spares:
        sys.exit('no unused spare cell in the start layout')


if __name__ == '__main__':
    main()
