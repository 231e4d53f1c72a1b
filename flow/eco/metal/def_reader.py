import re

COMPONENT = re.compile(r'^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)')
PIN = re.compile(r'\(\s*(\S+)\s+(\S+)\s*\)')


def unescape(name):
    return name.replace('\\', '')


def read_def(path):
    """components, nets with their pins, and the database units of a DEF"""
    components = {}
    nets = {}
    units = 1000
    section = None
    net = None
    with open(path) as text:
        for line in text:
            if section is None:
                if line.startswith('UNITS DISTANCE MICRONS'):
                    units = int(line.split()[3])
                elif line.startswith('COMPONENTS '):
                    section = 'components'
                elif line.startswith('NETS '):
                    section = 'nets'
                continue
            if line.startswith('END COMPONENTS') or line.startswith('END NETS'):
                section = None
                continue
            if section == 'components':
                match = COMPONENT.match(line)
                if match:
                    name, master, _, x, y, orient = match.groups()
                    components[unescape(name)] = (master, int(x), int(y), orient)
            else:
                stripped = line.strip()
                if stripped.startswith('- '):
                    net = unescape(stripped.split()[1])
                    nets[net] = []
                    stripped = stripped[2 + len(stripped.split()[1]):]
                if net is None or stripped.startswith('+ ROUTED') or stripped.startswith('NEW'):
                    continue
                head = stripped.split('+')[0]
                for inst, pin in PIN.findall(head):
                    if inst != '*' and not inst[0].isdigit():
                        nets[net].append((unescape(inst), pin))
                if stripped.endswith(';'):
                    net = None
    return components, nets, units
