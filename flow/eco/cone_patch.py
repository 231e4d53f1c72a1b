#!/usr/bin/env python3

import argparse
import fnmatch
import json
import random
import re
import sys
from collections import defaultdict

PATTERNS = 8192
# a net seen at either value fewer times than this is never taken as equal to another
RARE = 24


# liberty

def liberty_cells(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            if name in cells:
                continue
            cell = {'inputs': [], 'outputs': {}, 'kind': 'comb'}
            if re.search(r'\bff\s*\(', body):
                cell['kind'] = 'flop'
            elif re.search(r'\blatch\s*\(', body):
                cell['kind'] = 'latch'
            elif 'clock_gating_integrated_cell' in body:
                cell['kind'] = 'clockgate'
            for pin in re.finditer(r'\n\s*pin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*(\w+)', pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == 'output':
                    cell['outputs'][pin.group(1)] = function.group(1) if function else None
                elif direction and direction.group(1) == 'input':
                    cell['inputs'].append(pin.group(1))
            if cell['kind'] == 'comb' and not cell['outputs']:
                continue
            if cell['kind'] == 'comb' and all(f in ('0', '1') for f in cell['outputs'].values()):
                cell['kind'] = 'tie'
            cells[name] = cell
    return cells


def block(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError('unbalanced braces')


def compile_function(function):
    # every function of the kit is a parenthesized sum of products
    expression = function.replace('!', '~').replace('*', '&').replace('+', '|')
    expression = re.sub(r'\b([A-Za-z_][A-Za-z0-9_]*)\b', r'v["\1"]', expression)
    return compile(expression, function, 'eval')


# structural verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\(\*.*?\*\)|[()\[\]{}.,;:#=]")


def tokens(text):
    text = re.sub(r'//[^\n]*', ' ', text)
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    for token in TOKEN.findall(text):
        if not token.startswith('(*'):
            yield token


def net_name(token):
    if token.startswith('\\'):
        return token[1:].replace('[', '\\[').replace(']', '\\]')
    return token


class Netlist:
    def __init__(self, path):
        self.ports = {}
        self.instances = {}
        stream = list(tokens(open(path).read()))
        position = 0
        buses = {}

        def expect(value):
            nonlocal position
            if stream[position] != value:
                raise ValueError(f'{path}: expected {value}, found {stream[position]} at token {position}')
            position += 1

        def range_width():
            nonlocal position
            if stream[position] != '[':
                return None
            high = int(stream[position + 1])
            low = int(stream[position + 3])
            position += 5
            return (high, low)

        def reference():
            nonlocal position
            if stream[position] == '{':
                position += 1
                nets = []
                while stream[position] != '}':
                    nets.extend(reference())
                    if stream[position] == ',':
                        position += 1
                position += 1
                return nets
            token = stream[position]
            position += 1
            if "'" in token:
                width, value = token.split("'")
                bits = bin(int(value[1:].replace('_', ''), {'b': 2, 'h': 16, 'd': 10}[value[0].lower()]))[2:]
                bits = bits.zfill(int(width))
                return ['1\'b' + bit for bit in bits]
            name = net_name(token)
            if position < len(stream) and stream[position] == '[':
                index = stream[position + 1]
                if stream[position + 2] == ':':
                    high, low = int(index), int(stream[position + 3])
                    position += 5
                    step = -1 if high >= low else 1
                    return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
                position += 3
                return [f'{name}[{index}]']
            if name in buses:
                high, low = buses[name]
                step = -1 if high >= low else 1
                return [f'{name}[{bit}]' for bit in range(high, low + step, step)]
            return [name]

        while stream[position] != 'module':
            position += 1
        position += 2
        depth = 0
        while True:
            token = stream[position]
            position += 1
            if token == '(':
                depth += 1
            elif token == ')':
                depth -= 1
            elif token == ';' and depth == 0:
                break

        while stream[position] != 'endmodule':
            token = stream[position]
            if token in ('input', 'output', 'inout', 'wire'):
                position += 1
                width = range_width()
                while True:
                    name = net_name(stream[position])
                    position += 1
                    if width:
                        buses[name] = width
                    if token != 'wire':
                        self.ports[name] = (token, width)
                    if stream[position] == ',':
                        position += 1
                        continue
                    expect(';')
                    break
            elif token == 'assign':
                raise ValueError(f'{path}: assign statements are not expected')
            else:
                master = token
                position += 1
                if stream[position] == '#':
                    raise ValueError(f'{path}: parameters are not expected on {master}')
                name = net_name(stream[position])
                position += 1
                expect('(')
                pins = {}
                while stream[position] != ')':
                    expect('.')
                    pin = stream[position]
                    position += 1
                    expect('(')
                    pins[pin] = reference() if stream[position] != ')' else []
                    expect(')')
                    if stream[position] == ',':
                        position += 1
                expect(')')
                expect(';')
                self.instances[name] = (master, pins)

        self.port_bits = {}
        for name, (direction, width) in self.ports.items():
            if width:
                high, low = width
                step = -1 if high >= low else 1
                for bit in range(high, low + step, step):
                    self.port_bits[f'{name}[{bit}]'] = direction
            else:
                self.port_bits[name] = direction


# simulation

class Simulation:
    def __init__(self, netlist, cells, sources, constants):
        self.netlist = netlist
        self.cells = cells
        self.value = {}
        self.level = {}
        self.origin = {}
        self.registers = {}
        self.sinks = []
        mask = (1 << PATTERNS) - 1
        self.mask = mask
        drivers = {}
        pending = defaultdict(list)
        remaining = {}

        for port, direction in netlist.port_bits.items():
            if direction == 'input':
                key = 'port:' + port
                self.value[port] = constants.get(port, sources(key))
                self.origin[port] = key
            else:
                self.sinks.append(('port:' + port, port))

        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                # macro: outputs are free, inputs are observed
                for pin, nets in pins.items():
                    width = len(nets)
                    for index, net in enumerate(nets):
                        key = f'macro:{name}:{pin}[{width - 1 - index}]'
                        if pin.endswith('_out'):
                            self.value[net] = sources(key)
                            self.origin[net] = key
                        elif not net.startswith("1'b"):
                            self.sinks.append((key, net))
                continue
            kind = cell['kind']
            if kind == 'tie':
                for pin, function in cell['outputs'].items():
                    for net in pins.get(pin, []):
                        self.value[net] = mask if function == '1' else 0
                        self.origin[net] = 'const:' + function
                continue
            if kind in ('flop', 'latch', 'clockgate'):
                state = sources(f'{kind}:{name}')
                for pin, function in cell['outputs'].items():
                    for net in pins.get(pin, []):
                        inverted = function is not None and function.startswith('IQN')
                        self.value[net] = (mask ^ state) if inverted else state
                        self.origin[net] = f'{kind}:{name}:' + ('QN' if inverted else 'Q')
                if kind == 'flop':
                    data = pins.get('D', [None])[0]
                    self.registers[name] = data
                continue
            inputs = [net for pin in cell['inputs'] for net in pins.get(pin, [])]
            missing = [net for net in set(inputs) if not net.startswith("1'b")]
            remaining[name] = len(missing)
            for net in missing:
                pending[net].append(name)
            for pin in cell['outputs']:
                for net in pins.get(pin, []):
                    drivers[net] = name

        self.value["1'b0"] = 0
        self.value["1'b1"] = mask

        # nets that nothing drives read 0
        for name, count in list(remaining.items()):
            master, pins = netlist.instances[name]
            for pin in cells[master]['inputs']:
                for net in pins.get(pin, []):
                    if net not in self.value and net not in drivers:
                        self.value[net] = 0
                        self.origin[net] = 'undriven'

        ready = [net for net in self.value]
        waiting = dict(remaining)
        compiled = {}
        order = []
        queue = list(ready)
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name in pending.get(net, []):
                waiting[name] -= 1
                if waiting[name] == 0:
                    order.append(name)
                    master, pins = netlist.instances[name]
                    self.evaluate(name, master, pins, compiled)
                    for pin in cells[master]['outputs']:
                        queue.extend(pins.get(pin, []))
        unevaluated = [name for name, count in waiting.items() if count > 0]
        if unevaluated:
            raise ValueError(f'{len(unevaluated)} gates were never evaluated, such as {unevaluated[0]} (a loop?)')
        self.drivers = drivers
        self.order = order

    def evaluate(self, name, master, pins, compiled):
        cell = self.cells[master]
        values = {}
        level = 0
        for pin in cell['inputs']:
            nets = pins.get(pin, [])
            values[pin] = self.value[nets[0]] if nets else 0
            if nets:
                level = max(level, self.level.get(nets[0], 0))
        for pin, function in cell['outputs'].items():
            if function is None:
                raise ValueError(f'{master} has no function on {pin}')
            key = (master, pin)
            if key not in compiled:
                compiled[key] = compile_function(function)
            result = eval(compiled[key], {}, {'v': values}) & self.mask
            for net in pins.get(pin, []):
                self.value[net] = result
                self.level[net] = level + 1
                self.origin.setdefault(net, 'gate')


def pattern_source(seed, values=()):
    generator = random.Random(seed)
    cache = {}
    group_bias = {}
    segments = 64
    width = PATTERNS // segments

    # Bits of one bus or register array share a bias in each segment, so that
    # wide compares such as a counter at full scale come true often enough.
    def bias(group, segment):
        key = (group, segment)
        if key not in group_bias:
            group_bias[key] = generator.choice([0, 0, 3, -3, 6, -6])
        return group_bias[key]

    def source(key):
        if key in cache:
            return cache[key]
        group = re.sub(r'\\?\[\d+\\?\]', '', key)
        index = re.findall(r'\[(\d+)\\?\]', key)
        listed = [numbers for pattern, numbers in values if fnmatch.fnmatchcase(group, pattern)]
        value = 0
        for segment in range(segments):
            # a quarter of the segments hold a listed bus at one of its values
            if listed and index and segment % 4 == 1:
                number = listed[0][(segment // 4) % len(listed[0])]
                word = (1 << width) - 1 if (number >> int(index[-1])) & 1 else 0
                value |= word << (segment * width)
                continue
            word = generator.getrandbits(width)
            level = bias(group, segment)
            for _ in range(abs(level)):
                other = generator.getrandbits(width)
                word = word | other if level > 0 else word & other
            value |= word << (segment * width)
        cache[key] = value
        return value
    return source


# patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--old', required=True, help='netlist of the start database')
    parser.add_argument('--new', required=True, help='netlist of the changed RTL')
    parser.add_argument('--lib', action='append', required=True)
    parser.add_argument('--constant', action='append', default=[], help='PORT=0 or PORT=1')
    parser.add_argument('--ignore-output', action='append', default=[], help='output ports left out, such as scan_out*')
    parser.add_argument('--scan-map', default='', help='flop master, scan flop master, ...')
    parser.add_argument('--prefix', default='eco_')
    parser.add_argument('--spare', default='spare_*', help='names of spare cells, which the new netlist lacks')
    parser.add_argument('--tcl', help='patch as Tcl lists')
    parser.add_argument('--report', help='summary as JSON')
    parser.add_argument('--patch', help='patch as JSON')
    parser.add_argument('--values', action='append', default=[],
                        help='PATTERN=V1,V2: registers of a bus that a quarter of the patterns hold at these values')
    parser.add_argument('--cones', help='file of next states given by hand for some registers')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--group', type=int, default=8, help='least registers that share a difference net')
    parser.add_argument('--fanout', type=int, default=8, help='registers a buffer of a difference net drives')
    parser.add_argument('--cover-levels', type=int, default=8,
                        help='deepest old nets that a difference may be built from')
    parser.add_argument('--levels', type=int, default=1000,
                        help='gate levels by which an old net may lie deeper than the new one it stands for')
    args = parser.parse_args()
    sys.setrecursionlimit(100000)

    cells = liberty_cells(args.lib)
    mask = (1 << PATTERNS) - 1
    constants = {}
    for item in args.constant:
        port, value = item.split('=')
        constants[port] = mask if value == '1' else 0

    old = Netlist(args.old)
    new = Netlist(args.new)
    values = [(item.split('=')[0], [int(number, 0) for number in item.split('=')[1].split(',')]) for item in args.values]
    source = pattern_source(args.seed, values)
    old_sim = Simulation(old, cells, source, constants)
    new_sim = Simulation(new, cells, source, constants)

    # old nets by value, the least loaded first, and the free ones by origin
    loads = defaultdict(int)
    for master, pins in old.instances.values():
        cell = cells.get(master)
        for pin, nets in pins.items():
            if cell is None or pin in cell['inputs']:
                for net in nets:
                    loads[net] += 1
    by_value = {}
    by_origin = {}
    for net, value in sorted(old_sim.value.items(), key=lambda item: (loads[item[0]], item[0])):
        if net.startswith("1'b"):
            continue
        origin = old_sim.origin.get(net, 'gate')
        if origin != 'gate' and origin != 'undriven':
            by_origin.setdefault(origin, net)
        if (origin == 'gate' or origin.startswith(('port', 'flop', 'macro'))) and not rare(value, mask):
            by_value.setdefault(value, []).append(net)

    # what the new registers reach
    tainted = set()
    added_names = set(new_sim.registers) - set(old_sim.registers)
    for net, origin in new_sim.origin.items():
        if origin.startswith('flop:') and origin.split(':')[1] in added_names:
            tainted.add(net)
    for name in new_sim.order:
        master, pins = new.instances[name]
        cell = cells[master]
        if any(net in tainted for pin in cell['inputs'] for net in pins.get(pin, [])):
            for pin in cell['outputs']:
                tainted.update(pins.get(pin, []))

    changed = []
    added = []
    for name, data in sorted(new_sim.registers.items()):
        if name not in old_sim.registers:
            added.append(name)
        elif new_sim.value[data] != old_sim.value[old_sim.registers[name]] or data in tainted:
            changed.append(name)
    removed = sorted(name for name in set(old_sim.registers) - set(new_sim.registers)
                     if not fnmatch.fnmatchcase(name, args.spare))

    old_sinks = dict(old_sim.sinks)
    sink_changes = []
    for key, net in new_sim.sinks:
        if key.startswith('port:') and any(fnmatch.fnmatchcase(key[5:], pattern) for pattern in args.ignore_output):
            continue
        if key in old_sinks and (new_sim.value[net] != old_sim.value[old_sinks[key]] or net in tainted):
            sink_changes.append(key)

    # cut points, then the gates in front of them
    new_origin = new_sim.origin
    resolved = {}
    owner = {'name': None}
    owners = {}
    new_cells = []
    new_nets = set()
    inverters = {}

    # An old net stands for a new one only where it reads no register, port
    # or macro pin that the new net does not read. Equal values on the
    # patterns alone let a net take a term that is rarely true, such as a
    # register write decode, into a cone that has none.
    old_support = {}
    new_support = {}

    def support(sim, net, memo):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in memo:
                pending.pop()
                continue
            origin = sim.origin.get(current, 'gate')
            if origin != 'gate':
                memo[current] = frozenset() if origin.startswith(('const', 'undriven')) else \
                    frozenset([origin.rsplit(':', 1)[0] if origin.startswith('flop:') else origin])
                pending.pop()
                continue
            master, pins = sim.netlist.instances[sim.drivers[current]]
            inputs = [item for pin in cells[master]['inputs'] for item in pins.get(pin, []) if not item.startswith("1'b")]
            missing = [item for item in inputs if item not in memo]
            if missing:
                pending.extend(missing)
                continue
            memo[current] = frozenset().union(*(memo[item] for item in inputs))
            pending.pop()
        return memo[net]

    def match(net, value, depth):
        if rare(value, mask):
            return None
        for candidate in by_value.get(value, []):
            if old_sim.level.get(candidate, 0) > depth:
                continue
            if support(old_sim, candidate, old_support) <= support(new_sim, net, new_support):
                return candidate
        return None

    def resolve(net):
        if net in resolved:
            return resolved[net]
        if net.startswith("1'b"):
            resolved[net] = net
            return net
        origin = new_origin.get(net, 'gate')
        if origin.startswith('flop:') and origin.split(':')[1] in added:
            resolved[net] = f'{args.prefix}q{added.index(origin.split(":")[1])}'
            new_nets.add(resolved[net])
            return resolved[net]
        if origin.startswith('const:'):
            resolved[net] = "1'b" + origin.split(':')[1]
            return resolved[net]
        if origin != 'gate' and origin in by_origin:
            resolved[net] = by_origin[origin]
            return resolved[net]
        value = new_sim.value[net]
        depth = new_sim.level.get(net, 0) + args.levels
        if net in tainted:
            # what a new register reaches has no equal in the old netlist
            depth = -1
        equal = match(net, value, depth)
        if equal is not None:
            resolved[net] = equal
            return resolved[net]
        target = match(net, mask ^ value, depth)
        if target is not None:
            if target not in inverters:
                cell_name = f'{args.prefix}{len(new_cells)}'
                out = f'{args.prefix}n{len(new_cells)}'
                new_cells.append((cell_name, 'INVx1_ASAP7_75t_R', {'A': target}, {'Y': out}))
                owners[cell_name] = owner['name']
                new_nets.add(out)
                inverters[target] = out
            resolved[net] = inverters[target]
            return resolved[net]
        name = new_sim.drivers.get(net)
        if name is None:
            raise ValueError(f'net {net} has no driver and no match')
        master, pins = new.instances[name]
        cell = cells[master]
        connections = {}
        outputs = {}
        cell_name = f'{args.prefix}{len(new_cells)}'
        for pin in cell['outputs']:
            if pins.get(pin):
                outputs[pin] = f'{args.prefix}n{len(new_cells)}_{pin}'
        slot = len(new_cells)
        new_cells.append(None)
        owners[cell_name] = owner['name']
        for pin, out in outputs.items():
            resolved[pins[pin][0]] = out
            new_nets.add(out)
        for pin in cell['inputs']:
            if pins.get(pin):
                connections[pin] = resolve(pins[pin][0])
        new_cells[slot] = (cell_name, master, connections, outputs)
        return resolved[net]

    def add_cell(master, connections, output_pin):
        cell_name = f'{args.prefix}{len(new_cells)}'
        out = f'{args.prefix}n{len(new_cells)}'
        new_cells.append((cell_name, master, connections, {output_pin: out}))
        owners[cell_name] = owner['name']
        new_nets.add(out)
        return out

    # a difference that is the AND of two nets of the new register's cone, either of them inverted
    def pair_net(difference, register):
        cone = []
        pending = [new_sim.registers[register]]
        seen = set()
        while pending and len(cone) < 4000:
            net = pending.pop()
            if net in seen or net.startswith("1'b"):
                continue
            seen.add(net)
            value = new_sim.value[net]
            if not rare(value, mask):
                cone.append((net, value))
            driver = new_sim.drivers.get(net)
            if driver:
                master, pins = new.instances[driver]
                for pin in cells[master]['inputs']:
                    pending.extend(pins.get(pin, []))
        literals = []
        for net, value in cone:
            for inverted in (0, 1):
                literal = mask ^ value if inverted else value
                if difference & ~literal & mask == 0:
                    literals.append((net, inverted, literal))
        for first in range(len(literals)):
            for second in range(first + 1, len(literals)):
                if literals[first][2] & literals[second][2] == difference:
                    inputs = []
                    for net, inverted, value in (literals[first], literals[second]):
                        source = resolve(net)
                        if inverted:
                            source = add_cell('INVx1_ASAP7_75t_R', {'A': source}, 'Y')
                        inputs.append(source)
                    return add_cell('AND2x2_ASAP7_75t_R', {'A': inputs[0], 'B': inputs[1]}, 'Y')
        return None

    # A difference that is the AND of shallow nets of the old register's cone
    # is built as a balanced tree over them, so that it comes no later than
    # the old next state.
    def cover_net(difference, registers):
        cone = {}
        pending = [old_sim.registers[register] for register in registers]
        while pending and len(cone) < 20000:
            net = pending.pop()
            if net in cone or net.startswith("1'b"):
                continue
            cone[net] = old_sim.level.get(net, 0)
            driver = old_sim.drivers.get(net)
            if driver:
                master, pins = old.instances[driver]
                for pin in cells[master]['inputs']:
                    pending.extend(pins.get(pin, []))
        for limit in range(1, args.cover_levels + 1):
            literals = []
            for net, level in sorted(cone.items()):
                origin = old_sim.origin.get(net, 'gate')
                if level > limit or not (origin == 'gate' or origin.startswith(('port', 'flop', 'macro'))):
                    continue
                value = old_sim.value[net]
                for inverted in (0, 1):
                    literal = mask ^ value if inverted else value
                    if difference & ~literal & mask == 0 and literal != mask:
                        literals.append((net, inverted, literal))
            current = mask
            chosen = []
            while current != difference and len(chosen) < 48:
                best = min(literals, key=lambda item: bin(current & item[2]).count('1'), default=None)
                if best is None or current & best[2] == current:
                    break
                chosen.append(best)
                current &= best[2]
            if current != difference:
                continue
            layer = []
            for net, inverted, value in chosen:
                layer.append(add_cell('INVx1_ASAP7_75t_R', {'A': net}, 'Y') if inverted else net)
            while len(layer) > 1:
                upper = []
                for first in range(0, len(layer), 4):
                    part = layer[first:first + 4]
                    if len(part) == 1:
                        upper.append(part[0])
                        continue
                    master = {2: 'AND2x2_ASAP7_75t_R', 3: 'AND3x1_ASAP7_75t_R', 4: 'AND4x1_ASAP7_75t_R'}[len(part)]
                    upper.append(add_cell(master, dict(zip('ABCD', part)), 'Y'))
                layer = upper
            return layer[0]
        return None

    # Registers whose next state moves from the old one by the same difference
    # share one difference net and take a gate each, so the old cones stay.
    groups = defaultdict(list)
    for name in changed:
        old_data = old_sim.registers[name]
        difference = new_sim.value[new_sim.registers[name]] ^ old_sim.value[old_data]
        if difference and not rare(difference, mask) and new_sim.registers[name] not in tainted:
            groups[difference].append(name)
    grouped = {}
    for difference, names in groups.items():
        if len(names) < args.group:
            continue
        owner['name'] = names[0]
        net = cover_net(difference, names)
        if net is None:
            for candidate, value in new_sim.value.items():
                if value == difference and not candidate.startswith("1'b"):
                    net = resolve(candidate)
                    break
        if net is None:
            net = pair_net(difference, names[0])
        if net is None:
            first = names[0]
            net = add_cell('XOR2x2_ASAP7_75t_R', {'A': resolve(new_sim.registers[first]),
                                                  'B': old_sim.registers[first]}, 'Y')
        # the difference net drives a buffer for each few registers
        loads = [net] * len(names)
        if len(names) > args.fanout:
            loads = []
            for first in range(0, len(names), args.fanout):
                buffer = add_cell('BUFx4_ASAP7_75t_R', {'A': net}, 'Y')
                loads.extend([buffer] * min(args.fanout, len(names) - first))
        for name, load in zip(names, loads):
            old_data = old_sim.registers[name]
            old_value = old_sim.value[old_data]
            owner['name'] = name
            if old_value & difference == 0:
                grouped[name] = add_cell('OR2x2_ASAP7_75t_R', {'A': old_data, 'B': load}, 'Y')
            elif (mask ^ old_value) & difference == 0:
                inverse = add_cell('INVx1_ASAP7_75t_R', {'A': load}, 'Y')
                grouped[name] = add_cell('AND2x2_ASAP7_75t_R', {'A': old_data, 'B': inverse}, 'Y')
            else:
                grouped[name] = add_cell('XOR2x2_ASAP7_75t_R', {'A': old_data, 'B': load}, 'Y')

    # Next states given by hand: gates on nets of the old netlist, named by a
    # pin that they reach, and on the new registers' outputs. Each must equal
    # the new netlist's next state in every pattern.
    given = {}
    cell_reconnects = []
    kept_loads = set()
    if args.cones:
        names = {}
        values = {}
        compiled_cones = {}
        for fields in [line.split('#')[0].split() for line in open(args.cones)]:
            if not fields:
                continue
            kind = fields[0]
            if kind == 'from':
                name, (cell, pin) = fields[1], fields[2].rsplit('/', 1)
                if cell not in old.instances or not old.instances[cell][1].get(pin):
                    raise ValueError(f'{args.cones}: the old netlist has no pin {fields[2]}')
                names[name] = old.instances[cell][1][pin][0]
                values[name] = old_sim.value[names[name]]
            elif kind == 'register':
                name, register = fields[1], fields[2]
                if register not in added:
                    raise ValueError(f'{args.cones}: {register} is not a new register')
                output = [nets[0] for pin, nets in new.instances[register][1].items() if pin in ('Q', 'QN') and nets][0]
                names[name] = resolve(output)
                values[name] = new_sim.value[output]
            elif kind == 'gate':
                master, name = fields[1] + '_ASAP7_75t_R', fields[2]
                inputs = dict(item.split('=') for item in fields[3:])
                pin, function = next(iter(cells[master]['outputs'].items()))
                if master not in compiled_cones:
                    compiled_cones[master] = compile_function(function)
                values[name] = eval(compiled_cones[master], {}, {'v': {key: values[net] for key, net in inputs.items()}}) & mask
                names[name] = f'{args.prefix}n{len(new_cells)}'
                new_cells.append((f'{args.prefix}{len(new_cells)}', master,
                                  {key: names[net] for key, net in inputs.items()}, {pin: names[name]}))
                new_nets.add(names[name])
            elif kind == 'cell':
                # a gate of the old netlist with inputs moved to new nets, whose
                # output may reach only registers with a given next state
                cell, name = fields[1], fields[2]
                inputs = dict(item.split('=') for item in fields[3:])
                if cell not in old.instances or cells.get(old.instances[cell][0], {}).get('kind') != 'comb':
                    raise ValueError(f'{args.cones}: the old netlist has no gate {cell}')
                master, pins = old.instances[cell]
                pin, function = next(iter(cells[master]['outputs'].items()))
                if sorted(inputs) != sorted(cells[master]['inputs']):
                    raise ValueError(f'{args.cones}: {cell} needs the inputs {" ".join(cells[master]["inputs"])}')
                output = pins[pin][0]
                for other, (other_master, other_pins) in old.instances.items():
                    for other_pin, nets in other_pins.items():
                        if output in nets and other != cell:
                            if old_sim.registers.get(other) != output:
                                raise ValueError(f'{args.cones}: {cell} drives {other}/{other_pin}, not a register')
                            kept_loads.add(other)
                if master not in compiled_cones:
                    compiled_cones[master] = compile_function(function)
                values[name] = eval(compiled_cones[master], {}, {'v': {key: values[net] for key, net in inputs.items()}}) & mask
                names[name] = output
                cell_reconnects.extend((cell, key, names[net]) for key, net in inputs.items() if names[net] != pins[key][0])
            elif kind == 'next':
                register, name = fields[1], fields[2]
                if register not in new_sim.registers:
                    raise ValueError(f'{args.cones}: no register {register}')
                wrong = bin(values[name] ^ new_sim.value[new_sim.registers[register]]).count('1')
                if wrong:
                    raise ValueError(f'{args.cones}: {name} differs from the next state of {register} in {wrong} patterns')
                given[register] = names[name]
                print(f'{register}: next state given by hand, equal in all {PATTERNS} patterns')
            else:
                raise ValueError(f'{args.cones}: unknown line {" ".join(fields)}')

    if kept_loads - set(given):
        raise ValueError(f'{args.cones}: no next state given for {" ".join(sorted(kept_loads - set(given)))}')

    # a register whose next state stays on its old net keeps its D pin
    reconnect = []
    for name in changed:
        owner['name'] = name
        net = given.get(name) or grouped.get(name) or resolve(new_sim.registers[name])
        if net != old_sim.registers[name]:
            reconnect.append((name, 'D', net))
    reconnect.extend(cell_reconnects)
    scan_map = dict(zip(args.scan_map.split()[0::2], args.scan_map.split()[1::2]))

    # the port or clock gate that a clock net starts from, through buffers and inverters
    def clock_root(net):
        while net not in new.port_bits:
            origin = new_sim.origin.get(net, '')
            if origin.startswith(('clockgate:', 'flop:', 'latch:')):
                return origin.split(':')[1].replace('\\', '')
            driver = new_sim.drivers.get(net)
            if driver is None or not new.instances[driver][0].startswith(('BUF', 'INV', 'HB')):
                return driver
            net = new.instances[driver][1]['A'][0]
        return net

    flops = []
    for name in added:
        master, pins = new.instances[name]
        base = master.split('_ASAP7')[0]
        scan_master = scan_map.get(base, base) + master[len(base):]
        clock = pins['CLK'][0]
        owner['name'] = name
        # registers of the same clock, for the clock leaf and the scan chain
        peers = sorted(other for other, (other_master, other_pins) in new.instances.items()
                       if other in old_sim.registers and other_pins.get('CLK', [None])[0] == clock)
        flops.append((name, scan_master, given.get(name) or resolve(new_sim.registers[name]), f'{args.prefix}q{added.index(name)}',
                      peers[:4000], clock_root(clock)))
    for key in sink_changes:
        print(f'an observed point changed: {key}', file=sys.stderr)

    # the new flops' outputs must exist before use
    used = {net for cell in new_cells for net in cell[2].values()} | {item[2] for item in reconnect}
    summary = {
        'changed_registers': changed,
        'added_registers': added,
        'removed_registers': removed,
        'changed_outputs': sink_changes,
        'new_cells': len(new_cells),
        'new_cells_by_master': dict(sorted(count_masters(new_cells).items())),
        'patterns': PATTERNS,
        'owners': owners,
    }
    if args.report:
        json.dump(summary, open(args.report, 'w'), indent=1)
    if args.patch:
        json.dump({'cells': [{'name': name, 'master': master, 'inputs': connections, 'outputs': outputs}
                             for name, master, connections, outputs in new_cells],
                   'flops': [{'name': name, 'master': master, 'data': data, 'output': output, 'clock': clock}
                             for name, master, data, output, peers, clock in flops],
                   'reconnect': [{'register': name, 'pin': pin, 'net': net} for name, pin, net in reconnect]},
                  open(args.patch, 'w'), indent=1)
    if args.tcl:
        with open(args.tcl, 'w') as out:
            out.write('set eco_cells {\n')
            for name, master, connections, outputs in new_cells:
                out.write(f'  {{{name} {master} {tcl_pairs(connections)} {tcl_pairs(outputs)}}}\n')
            out.write('}\n')
            out.write('set eco_flops {\n')
            for name, master, data, output, peers, clock in flops:
                out.write(f'  {{{{{name}}} {master} {{{data}}} {{{output}}} {{{" ".join("{" + p + "}" for p in peers)}}}}}\n')
            out.write('}\n')
            out.write('set eco_reconnect {\n')
            for name, pin, net in reconnect:
                out.write(f'  {{{{{name}}} {pin} {{{net}}}}}\n')
            out.write('}\n')
    print(json.dumps({key: value for key, value in summary.items() if key in ('new_cells', 'added_registers')}))
    print(f'{len(changed)} registers changed, {len(sink_changes)} outputs changed')
    if removed:
        print(f'{len(removed)} registers of the old netlist are gone, such as {removed[0]}', file=sys.stderr)
        return 1
    if sink_changes:
        return 1
    return 0


def rare(value, mask):
    ones = bin(value).count('1')
    return ones < RARE or PATTERNS - ones < RARE


def count_masters(new_cells):
    counts = defaultdict(int)
    for cell in new_cells:
        counts[cell[1]] += 1
    return counts


def tcl_pairs(pairs):
    return '{' + ' '.join(f'{pin} {{{net}}}' for pin, net in pairs.items()) + '}'


if __name__ == '__main__':
    sys.exit(main())
