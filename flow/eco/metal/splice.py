#!/usr/bin/env python3
import argparse
import re
import sys


def sections(path):
    """the text of a DEF, its VIAS entries and its NETS entries by name"""
    text = open(path).read()
    vias = {}
    match = re.search(r'^VIAS \d+ ;\n(.*?)^END VIAS\n', text, re.S | re.M)
    if match:
        for entry in re.findall(r'^\s*- .*?;\s*$', match.group(1), re.S | re.M):
            vias[entry.split()[1]] = entry
    nets = {}
    match = re.search(r'^NETS \d+ ;\n(.*?)^END NETS\n', text, re.S | re.M)
    for entry in re.findall(r'^\s*- .*?;\s*$', match.group(1), re.S | re.M):
        nets[entry.split()[1]] = entry
    return text, vias, nets


STATEMENT = re.compile(r'(?:^|\+ ROUTED|NEW)\s+(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)(\S*)')
POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)\s*\)')


def points_of(coordinates):
    points = []
    x = y = None
    for first, second in POINT.findall(coordinates):
        x = x if first == '*' else int(first)
        y = y if second == '*' else int(second)
        points.append((x, y))
    return points


def branch_points(routing, layer):
    """points of a routing on a layer: path ends, and vias that land on it"""
    found = []
    level = int(layer[1:])
    for statement in re.split(r'\s+NEW\s+', ' ' + routing.strip()):
        match = re.match(r'\s*(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)(\S*)', statement)
        if not match:
            continue
        on, coordinates, via = match.groups()
        points = points_of(coordinates)
        via_layers = re.match(r'VIA(\d)(\d)', via) if via else None
        if on == layer:
            found.extend([points[0], points[-1]])
        elif via_layers and int(via_layers.group(2)) == level:
            found.append(points[-1])
    return found


def statements(routing):
    """the routing statements of a net, each without its NEW or ROUTED"""
    text = re.sub(r'^.*?\+ ROUTED', '', routing, count=1, flags=re.S) if '+ ROUTED' in routing else routing
    return [part.strip().rstrip(';').strip() for part in re.split(r'\s+NEW\s+', ' ' + text.strip()) if part.strip()]


def normal(statement):
    """a statement with its repeated coordinates written out"""
    match = re.match(r'(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)(.*)', statement)
    if not match:
        return statement
    return (match.group(1), tuple(points_of(match.group(2))), match.group(3).strip())


def outside_pin(routing, layer, box):
    """a branch's routing without its wires and patches that lie on the pin,
    which only double the old segment there"""
    kept = []
    for statement in re.split(r'\s+NEW\s+', ' ' + routing.strip()):
        match = re.match(r'\s*(M\d+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*)+)(\S*)', statement)
        if match and match.group(1) == layer and not match.group(3).upper().startswith('VIA'):
            points = points_of(match.group(2))
            if all(box[0] <= x <= box[2] and box[1] <= y <= box[3] for x, y in points):
                continue
        kept.append(statement.strip())
    return '\n      NEW '.join(kept)


def split_segment(body, layer, point, name):
    """the net's routing with the straight segment on the layer through the point cut in two there"""
    for match in re.finditer(r'NEW (M\d+) (\(\s*[-\d*]+\s+[-\d*]+\s*\)) (\(\s*[-\d*]+\s+[-\d*]+\s*\))(?=\s*(?:\n|;|$))', body):
        if match.group(1) != layer:
            continue
        (x1, y1), (x2, y2) = points_of(match.group(2) + match.group(3))
        if point in ((x1, y1), (x2, y2)):
            return body
        inside = ((x1 == x2 == point[0] and min(y1, y2) < point[1] < max(y1, y2)) or
                  (y1 == y2 == point[1] and min(x1, x2) < point[0] < max(x1, x2)))
        if inside:
            halves = (f'NEW {layer} ( {x1} {y1} ) ( {point[0]} {point[1]} )\n'
                      f'      NEW {layer} ( {point[0]} {point[1]} ) ( {x2} {y2} )')
            return body[:match.start()] + halves + body[match.end():]
    sys.exit(f'net {name} has no segment on {layer} through {point} for its branch')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--layout', required=True, help='rewired layout, the touched nets without wires')
    parser.add_argument('--routed', required=True, help='scratch layout with the touched nets routed')
    parser.add_argument('--touched', required=True, help='touched nets, one a line')
    parser.add_argument('--branches', help='branch nets, the held nets that they join and where, one a line')
    parser.add_argument('--branch-routes', help='scratch layout with the branches routed')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    text, vias, nets = sections(args.layout)
    _, routed_vias, routed_nets = sections(args.routed)
    if args.branch_routes:
        _, branch_vias, branch_nets = sections(args.branch_routes)
        routed_vias = {**routed_vias, **branch_vias}
        routed_nets = {**routed_nets, **{name: entry for name, entry in branch_nets.items() if name.startswith('metal_branch_')}}
    touched = open(args.touched).read().split()

    def key(name):
        return next((candidate for candidate in (name, name.replace('[', '\\[').replace(']', '\\]'))
                     if candidate in nets), None)

    branches = {}
    if args.branches:
        for line in open(args.branches):
            if line.strip():
                branch, name, layer, *box = line.split()
                branches.setdefault(name, []).append((branch, layer, [int(value) for value in box]))

    # A held net keeps its wires and takes its branches' wires too. Where a
    # branch meets the old segment that its pin stood on, the segment is split
    # into two paths that end there, so that the joint is a path end, as
    # extraction needs, and the shapes stay as they were.
    for name, items in branches.items():
        layout_name = key(name)
        old = nets[layout_name]
        if '+ ROUTED' not in old:
            sys.exit(f'net {name} lost its wires')
        body = old.rstrip().rstrip(';').rstrip()
        paths = []
        for branch, layer, box in items:
            entry = routed_nets.get(branch)
            if entry is None or 'ROUTED' not in entry:
                sys.exit(f'branch {branch} of net {name} was not routed')
            routing = entry[entry.index('+ ROUTED') + len('+ ROUTED'):].rstrip().rstrip(';').rstrip()
            if layer == 'PIN':
                # A branch to one of the old net's load pins joins it there.
                # It may run up the old net's own stack of vias at the pin,
                # and a cut drawn twice reads as a short, so a wire or via that
                # the old net already has is left out.
                old_statements = {normal(statement) for statement in statements(body)}
                kept = [statement for statement in statements(routing) if normal(statement) not in old_statements]
                paths.append('\n      NEW ' + '\n      NEW '.join(kept))
                continue
            routing = outside_pin(routing, layer, box)
            paths.append('\n      NEW ' + routing.strip())
            joints = [point for point in branch_points(routing, layer)
                      if box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]]
            if not joints:
                sys.exit(f'branch {branch} of net {name} does not reach its pin on {layer}')
            for point in joints:
                body = split_segment(body, layer, point, name)
        text = text.replace(old, body + ''.join(paths) + ' ;', 1)

    replaced = 0
    for name in touched:
        if name in branches:
            continue
        layout_name = key(name)
        if layout_name is None or layout_name not in routed_nets:
            sys.exit(f'touched net {name} is missing from a layout')
        if 'ROUTED' not in routed_nets[layout_name]:
            sys.exit(f'touched net {name} was not routed')
        old = nets[layout_name]
        if 'ROUTED' in old:
            sys.exit(f'touched net {name} still has wires in the rewired layout')
        text = text.replace(old, routed_nets[layout_name], 1)
        replaced += 1

    # vias that the router made for the new wires
    missing = [name for name in routed_vias if name not in vias]
    if missing:
        match = re.search(r'^VIAS (\d+) ;\n', text, re.M)
        added = ''.join(routed_vias[name] + '\n' for name in missing)
        text = text.replace(match.group(0), f'VIAS {int(match.group(1)) + len(missing)} ;\n' + added, 1)
    open(args.out, 'w').write(text)
    print(f'spliced the wires of {replaced} nets, with {len(missing)} new vias')


if __name__ == '__main__':
    main()
