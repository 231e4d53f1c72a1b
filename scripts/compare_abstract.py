#!/usr/bin/env python3
import argparse
import sys


class AbstractError(Exception):
    pass


def read_abstract(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise AbstractError(f"{path}: {error.strerror}")

    units = 1000.0
    macros = {}
    macro = None
    pin = None
    layer = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "DATABASE" and len(words) >= 3 and words[1] == "MICRONS":
            units = float(words[2])
        elif keyword == "MACRO":
            macro = {"size": None, "origin": (0, 0), "class": "", "pins": {}}
            macros[words[1]] = macro
        elif macro is None:
            continue
        elif keyword == "OBS":
            pin = None
            layer = None
        elif keyword == "PIN":
            pin = {"direction": "", "use": "", "shapes": []}
            macro["pins"][words[1]] = pin
        elif keyword == "CLASS" and pin is None and not macro["class"]:
            macro["class"] = " ".join(words[1:])
        elif keyword == "SIZE" and pin is None:
            macro["size"] = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif keyword == "ORIGIN" and pin is None:
            macro["origin"] = (round(float(words[1]) * units), round(float(words[2]) * units))
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise AbstractError(f"{path}:{number}: a shape before any layer")
            try:
                points = tuple(round(float(word) * units) for word in words[1:])
            except ValueError:
                raise AbstractError(f"{path}:{number}: a shape that can't be read: {line.strip()}")
            pin["shapes"].append((layer, keyword, points))
        elif keyword == "END" and len(words) > 1 and words[1] in macro["pins"]:
            pin = None
            layer = None
    if len(macros) != 1:
        raise AbstractError(f"{path} holds {len(macros)} macros, not one")
    name, macro = next(iter(macros.items()))
    if macro["size"] is None or not macro["pins"]:
        raise AbstractError(f"{path}: macro {name} has no size or no pins")
    for pin in macro["pins"].values():
        pin["shapes"].sort()
    return name, macro, units


def pin_edge(pin, size):
    """edge of a signal pin, its place along that edge, and its shapes' sizes"""
    width, height = size
    boxes = []
    for layer, kind, points in pin["shapes"]:
        if kind != "RECT":
            return None
        boxes.append((layer, min(points[0], points[2]), min(points[1], points[3]),
                      max(points[0], points[2]), max(points[1], points[3])))
    if not boxes:
        return None
    x0 = min(box[1] for box in boxes)
    y0 = min(box[2] for box in boxes)
    x1 = max(box[3] for box in boxes)
    y1 = max(box[4] for box in boxes)
    sizes = sorted((layer, bx1 - bx0, by1 - by0) for layer, bx0, by0, bx1, by1 in boxes)
    if x0 <= 0:
        return "west", y0, sizes
    if x1 >= width:
        return "east", y0, sizes
    if y0 <= 0:
        return "south", x0, sizes
    if y1 >= height:
        return "north", x0, sizes
    return None


def order_checks(macro, reference, units, check, failures, say):
    pins = macro["pins"]
    reference_pins = reference["pins"]
    signals = sorted(name for name, pin in reference_pins.items() if pin["use"] not in ("POWER", "GROUND"))
    missing = sorted(set(signals) - set(pins))
    extra = sorted(name for name, pin in pins.items()
                   if pin["use"] not in ("POWER", "GROUND") and name not in reference_pins)
    check(not missing and not extra, f"{len(signals) - len(missing)} of {len(signals)} signal pins present"
          + (f", missing {', '.join(missing[:8])}" if missing else "")
          + (f", not in the reference {', '.join(extra[:8])}" if extra else ""))

    edges = {}
    reference_edges = {}
    unplaced = []
    differing = []
    for name in signals:
        if name not in pins:
            continue
        have = pin_edge(pins[name], macro["size"])
        want = pin_edge(reference_pins[name], reference["size"])
        if have is None or want is None:
            unplaced.append(name)
            continue
        edges.setdefault(have[0], []).append((have[1], name))
        reference_edges.setdefault(want[0], []).append((want[1], name))
        if have[0] != want[0]:
            differing.append(f"{name} on the {have[0]} edge against {want[0]}")
        if have[2] != want[2]:
            differing.append(f"{name} shapes differ in layer or size")
        for key in ("direction", "use"):
            if pins[name][key] != reference_pins[name][key]:
                differing.append(f"{name} {key} {pins[name][key]} against {reference_pins[name][key]}")
    check(not unplaced, f"{len(unplaced)} signal pins off the outline or not rectangles"
          + (f": {', '.join(unplaced[:8])}" if unplaced else ""))
    check(not differing, f"{len(signals) - len(missing) - len(unplaced) - len({d.split()[0] for d in differing})} "
          f"signal pins on the reference's edge with its direction, use, layers and sizes"
          + (f", not {'; '.join(differing[:8])}" if differing else ""))
    for edge in ("west", "north", "east", "south"):
        order = [name for _, name in sorted(edges.get(edge, []))]
        reference_order = [name for _, name in sorted(reference_edges.get(edge, []))]
        first = next((index for index, (a, b) in enumerate(zip(order, reference_order)) if a != b), None)
        check(order == reference_order, f"{edge} edge: {len(order)} pins in the reference's order"
              + (f", first difference at place {first + 1}: {order[first]} against {reference_order[first]}"
                 if first is not None else ""))
    if failures:
        say(f"{len(failures)} abstract checks failed")
    return bool(failures)


def main():
    parser = argparse.ArgumentParser(description="an abstract against a reference, pin for pin and outline")
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--report")
    parser.add_argument("--order", action="store_true",
                        help="an outline of its own: pins on the reference's edges in its order, of its layers and sizes")
    args = parser.parse_args()
    lines = []

    def say(text):
        lines.append(text)
        print(text)

    def finish(failed):
        if args.report:
            with open(args.report, "w") as handle:
                handle.write("\n".join(lines) + "\n")
        return 1 if failed else 0

    try:
        name, macro, units = read_abstract(args.abstract)
        reference_name, reference, _ = read_abstract(args.reference)
    except AbstractError as error:
        say(f"FAIL: {error}")
        return finish(True)

    failures = []

    def check(passed, message):
        say(f"{'pass' if passed else 'FAIL'}: {message}")
        if not passed:
            failures.append(message)

    say(f"{args.abstract} against {args.reference}")
    check(name == reference_name, f"macro {name}, reference {reference_name}")
    check(macro["class"] == reference["class"], f"class {macro['class']}, reference {reference['class']}")
    def outline(macro):
        width, height = (value / units for value in macro["size"])
        x, y = (value / units for value in macro["origin"])
        return f"{width:g} x {height:g} um from ({x:g}, {y:g})"

    if args.order:
        say(f"note: outline {outline(macro)}, reference {outline(reference)}")
        return finish(order_checks(macro, reference, units, check, failures, say))
    check(macro["size"] == reference["size"] and macro["origin"] == reference["origin"],
          f"outline {outline(macro)}, reference {outline(reference)}")

    pins = macro["pins"]
    reference_pins = reference["pins"]
    missing = sorted(set(reference_pins) - set(pins))
    extra = sorted(set(pins) - set(reference_pins))
    check(not missing and not extra, f"{len(pins)} pins, reference {len(reference_pins)}"
          + (f", missing {', '.join(missing[:8])}" if missing else "")
          + (f", not in the reference {', '.join(extra[:8])}" if extra else ""))

    differing = []
    for pin in sorted(set(pins) & set(reference_pins)):
        have = pins[pin]
        want = reference_pins[pin]
        for key in ("direction", "use"):
            if have[key] != want[key]:
                differing.append(f"{pin} {key} {have[key]} against {want[key]}")
        if have["shapes"] != want["shapes"]:
            shapes = "; ".join(f"{layer} {' '.join(f'{value / units:g}' for value in points)}"
                               for layer, _, points in have["shapes"])
            wanted = "; ".join(f"{layer} {' '.join(f'{value / units:g}' for value in points)}"
                               for layer, _, points in want["shapes"])
            differing.append(f"{pin} shapes {shapes} against {wanted}")
    common = len(set(pins) & set(reference_pins))
    check(not differing, f"{common - len({item.split()[0] for item in differing})} of {common} pins equal in "
          "direction, use, layer and shape" + (f", not {', '.join(differing[:8])}" if differing else ""))

    if failures:
        say(f"{len(failures)} abstract checks failed")
    return finish(bool(failures))


if __name__ == "__main__":
    sys.exit(main())
