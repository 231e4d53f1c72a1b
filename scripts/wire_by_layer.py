#!/usr/bin/env python3
"""routed signal wire length and via count by layer, from a DEF's NETS section"""

import argparse
import re
import sys

STATEMENT = re.compile(r"(?:\+\s*ROUTED|\+\s*FIXED|\bNEW)\s+(M\d+)\s+(.*?)(?=\+\s*ROUTED|\+\s*FIXED|\bNEW\b|;|$)")
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
VIA = re.compile(r"\)\s+([A-Za-z_][\w\[\]]*)\s*$")


class LayoutError(Exception):
    pass


def measure(path):
    units = None
    wires = {}
    vias = {}
    via_layers = {}
    section = None
    net_text = []
    nets = 0

    def finish_net():
        text = " ".join(net_text)
        for layer, body in STATEMENT.findall(text):
            head = body.split("RECT")[0]
            points = []
            x = y = None
            for px, py in POINT.findall(head):
                x = x if px == "*" else int(px)
                y = y if py == "*" else int(py)
                if x is None or y is None:
                    raise LayoutError(f"{path}: a point with no earlier coordinate in {head.strip()!r}")
                points.append((x, y))
            for (x0, y0), (x1, y1) in zip(points, points[1:]):
                wires[layer] = wires.get(layer, 0) + abs(x1 - x0) + abs(y1 - y0)
            via = VIA.search(head.strip())
            if via:
                vias[via.group(1)] = vias.get(via.group(1), 0) + 1
                via_layers.setdefault(via.group(1), layer)

    with open(path) as layout:
        for number, line in enumerate(layout, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            elif words[0] == "NETS" and section is None:
                section = "nets"
            elif section == "nets" and words[:2] == ["END", "NETS"]:
                if net_text:
                    finish_net()
                section = "done"
            elif section == "nets":
                if words[0] == "-":
                    if net_text:
                        finish_net()
                    net_text = [line.strip()]
                    nets += 1
                else:
                    net_text.append(line.strip())
    if units is None:
        raise LayoutError(f"{path}: no UNITS DISTANCE MICRONS")
    if section != "done" or nets == 0:
        raise LayoutError(f"{path}: no complete NETS section")
    if not wires:
        raise LayoutError(f"{path}: no routed wire")
    return units, nets, wires, vias, via_layers


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    args = parser.parse_args()
    try:
        units, nets, wires, vias, via_layers = measure(args.def_file)
    except (LayoutError, OSError) as error:
        print(f"FAIL: {error}")
        return 1
    print(f"{args.def_file}: {nets} signal nets")
    print(f"{'layer':6} {'wire (um)':>12}")
    for layer in sorted(wires, key=lambda name: int(name[1:])):
        print(f"{layer:6} {wires[layer] / units:12.0f}")
    print(f"{'total':6} {sum(wires.values()) / units:12.0f}")
    cuts = {}
    for via, count in vias.items():
        cuts[via_layers[via]] = cuts.get(via_layers[via], 0) + count
    print(f"{'from':6} {'vias':>12}")
    for layer in sorted(cuts, key=lambda name: int(name[1:])):
        print(f"{layer:6} {cuts[layer]:12d}")
    print(f"{'total':6} {sum(cuts.values()):12d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
