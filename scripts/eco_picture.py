#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = "/opt/orfs/flow/platforms/asap7"
CELL_LEFS = [f"{PLATFORM}/lef/asap7sc7p5t_28_{corner}_1x_220121a.lef" for corner in ("R", "L", "SL")]
WIRE_WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.024, "M5": 0.024,
              "M6": 0.032, "M7": 0.032, "M8": 0.04, "M9": 0.04}
WIRE_COLOR = {"M1": 0x4080ff, "M2": 0x00e000, "M3": 0xff40ff, "M4": 0x00e0e0,
              "M5": 0xffd000, "upper": 0xa0a0a0}
CELL_COLOR = 0xff3030
CELL_FILL = 0xa01818
VIA_COLOR = 0xd0d0d0
DIM_LAYERS = {"BOUNDARY": 0x383838, "M1": 0x282828}


def fail(message):
    sys.exit(f"eco_picture: {message}")


def read_names(path):
    with open(path) as handle:
        return {line.strip().replace("\\", "") for line in handle if line.strip()}


def read_gds_layers(lyp):
    layers = {}
    text = open(lyp).read()
    for name, source in re.findall(r"<name>\d+\s*/\s*\d+\s+(\S+) drawing</name>\s*<source>(\d+/\d+)@", text):
        layers.setdefault(name.upper(), source)
    return layers


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def def_statements(handle, end_word):
    statement = []
    for line in handle:
        if line.startswith(end_word):
            return
        statement.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(statement)
            statement = []


def parse_route(tokens, scale):
    wires, patches, vias = [], [], []
    layer, points, last = None, [], None
    position = 0

    def flush():
        if layer and len(points) > 1:
            wires.append((layer, points[:]))

    while position < len(tokens):
        token = tokens[position]
        if token in ("ROUTED", "FIXED", "COVER", "NEW"):
            flush()
            layer, points = tokens[position + 1], []
            position += 2
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = last[0] if values[0] == "*" else int(values[0]) / scale
            y = last[1] if values[1] == "*" else int(values[1]) / scale
            last = (x, y)
            points.append(last)
            position = close + 1
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) / scale for value in tokens[position + 2:position + 6])
            patches.append((layer, db.DBox(last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2)))
            position += 7
        elif token in ("MASK", "TAPERRULE", "STYLE", "SHAPE"):
            position += 2
        elif token == "VIRTUAL":
            position += 1
        elif token == "+":
            flush()
            layer, points = None, []
            position += 1
        else:
            if layer and last and token not in ("TAPER", ";") and not token.isdigit():
                vias.append(last)
            position += 1
    flush()
    return wires, patches, vias


def read_def(path, marked_names, net_names, sizes):
    scale, cells, routes = 1000.0, {}, {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                for statement in def_statements(handle, "END COMPONENTS"):
                    words = statement.replace("(", " ").replace(")", " ").split()
                    name = words[1].replace("\\", "")
                    if "PLACED" not in words and "FIXED" not in words:
                        continue
                    at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
                    x, y = int(words[at + 1]) / scale, int(words[at + 2]) / scale
                    width, height = sizes.get(words[2], (0.0, 0.0))
                    if words[at + 3] in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    cells[name] = (db.DBox(x, y, x + width, y + height), name in marked_names)
            elif line.startswith("NETS"):
                for statement in def_statements(handle, "END NETS"):
                    words = statement.replace("(", " ( ").replace(")", " ) ").split()
                    name = words[1].replace("\\", "")
                    if name in net_names and "+" in words:
                        routes[name] = parse_route(words[words.index("+"):], scale)
    return cells, routes


def short_label(name):
    return name.split(".")[-1].split("$")[0]


arguments = argparse.ArgumentParser(description="Picture of a metal ECO area from the final GDS and DEF.")
arguments.add_argument("--gds", required=True)
arguments.add_argument("--def", dest="def_file", required=True)
arguments.add_argument("--cells", required=True)
arguments.add_argument("--nets", required=True)
arguments.add_argument("--area", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
arguments.add_argument("--out", required=True)
arguments.add_argument("--width", type=int, default=1200)
arguments.add_argument("--lyp", default=f"{PLATFORM}/KLayout/asap7.lyp")
arguments.add_argument("--lef", action="append", default=None)
options = arguments.parse_args()

lefs = options.lef or CELL_LEFS
for path in [options.gds, options.def_file, options.cells, options.nets, options.lyp] + lefs:
    if not os.path.isfile(path):
        fail(f"missing input {path}")

# inputs
area = db.DBox(*options.area)
if options.area[0] >= options.area[2] or options.area[1] >= options.area[3]:
    fail("area must have X0 < X1 and Y0 < Y1")
if options.width < 200:
    fail("width must be at least 200 pixels")
marked_names = read_names(options.cells)
net_names = read_names(options.nets)
gds_layers = read_gds_layers(options.lyp)
sizes = read_macro_sizes(lefs)
cells, routes = read_def(options.def_file, marked_names, net_names, sizes)

for name in sorted(marked_names - cells.keys()):
    print(f"eco_picture: warning: cell {name} not in DEF", file=sys.stderr)
for name in sorted(net_names - routes.keys()):
    print(f"eco_picture: warning: net {name} has no routing in DEF", file=sys.stderr)
shown = {name: box for name, (box, marked) in cells.items() if marked and box.overlaps(area)}
if not shown:
    fail("no marked cell inside the area, picture would be empty")

# picture geometry
pixel = area.width() / options.width
band = 70 * pixel
view_box = db.DBox(area.left, area.bottom, area.right, area.top + band)
pixels_high = round(view_box.height() / pixel)

view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-font", "2")
index = view.load_layout(options.gds, False)
layout = view.cellview(index).layout()
top = view.cellview(index).cell
view.max_hier()

# overlay layers
layer_numbers = itertools.count(1001)


def overlay_layer(name):
    return layout.layer(db.LayerInfo(next(layer_numbers), 0, name))


def text(string, x, y, size):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.size = size * pixel
    top.shapes(label_layer).insert(label)


cell_layer = overlay_layer("marked cells")
label_layer = overlay_layer("labels")
band_layer = overlay_layer("legend band")
backdrop_layer = overlay_layer("label backdrop")
leader_layer = overlay_layer("label leaders")
via_layer = overlay_layer("vias")
wire_layers = {metal: overlay_layer(f"ECO {metal}") for metal in ("M1", "M2", "M3", "M4", "M5", "upper")}

# wires and cells
# everything is clipped to the area, otherwise long wires run on into the legend band
regions = {layer: db.Region() for layer in list(wire_layers.values()) + [via_layer]}
for name, (wires, patches, vias) in routes.items():
    for layer_name, points in wires:
        width = max(WIRE_WIDTH.get(layer_name, 0.04), 3 * pixel)
        path = db.DPath([db.DPoint(*point) for point in points], width, width / 2, width / 2)
        regions[wire_layers.get(layer_name, wire_layers["upper"])].insert(path.to_itype(layout.dbu))
    for layer_name, box in patches:
        regions[wire_layers.get(layer_name, wire_layers["upper"])].insert(box.to_itype(layout.dbu))
    for x, y in vias:
        regions[via_layer].insert(db.DBox(x, y, x, y).enlarged(1.5 * pixel, 1.5 * pixel).to_itype(layout.dbu))
clip = db.Region(area.to_itype(layout.dbu))
for layer, region in regions.items():
    top.shapes(layer).insert(region & clip)
for name, box in shown.items():
    grow_x, grow_y = max(0, 4 * pixel - box.width() / 2), max(0, 4 * pixel - box.height() / 2)
    shown[name] = box.enlarged(grow_x, grow_y) & area
    top.shapes(cell_layer).insert(shown[name])

# labels
# labels in a spare cluster would cover each other and the cells, so each one is pushed up or
# down a line until it is clear of both and a leader is drawn back to its cell
label_size = 13
placed = list(shown.values())
for name, box in sorted(shown.items(), key=lambda item: -item[1].center().y):
    string = short_label(name)
    x, y = box.right + 6 * pixel, box.center().y - label_size * pixel / 2
    for step in [0] + [sign * count for count in range(1, 40) for sign in (1, -1)]:
        candidate = db.DBox(x, y + step * label_size * 1.5 * pixel, x + 0.95 * label_size * pixel * len(string),
                            y + (step * 1.5 + 1) * label_size * pixel)
        inside = area.bottom < candidate.bottom and candidate.top < area.top
        if inside and not any(candidate.overlaps(other) for other in placed):
            break
    placed.append(candidate)
    top.shapes(backdrop_layer).insert(candidate.enlarged(2 * pixel, 2 * pixel))
    text(string, candidate.left, candidate.bottom, label_size)
    if step:
        leader = db.DPath([box.center(), db.DPoint(candidate.left - 2 * pixel, candidate.center().y)], pixel)
        top.shapes(leader_layer).insert(leader)

# legend and title
top.shapes(band_layer).insert(db.DBox(area.left, area.top, area.right, area.top + band))
title = (f"{top.name} metal ECO, ({area.left:g}, {area.bottom:g}) to ({area.right:g}, {area.top:g}) um,"
         f" {len(shown)} marked cells, {len(routes)} nets")
text(title, area.left + 10 * pixel, area.top + 42 * pixel, min(16, options.width / (0.85 * len(title))))
legend = [("marked cell", cell_layer)] + [(metal, wire_layers[metal]) for metal in ("M1", "M2", "M3", "M4", "M5")]
legend += [("M6 and up", wire_layers["upper"]), ("via", via_layer)]
left = area.left + 10 * pixel
for string, layer in legend:
    top.shapes(layer).insert(db.DBox(left, area.top + 10 * pixel, left + 14 * pixel, area.top + 24 * pixel))
    text(string, left + 20 * pixel, area.top + 11 * pixel, 12)
    left += (34 + 11 * len(string)) * pixel

# layer properties
view.clear_layers()


def add_layer(layer, color, fill=False, line_width=1):
    if isinstance(layer, int):
        info = layout.get_info(layer)
        layer = f"{info.layer}/{info.datatype}"
    properties = lay.LayerPropertiesNode()
    properties.source = f"{layer}@1"
    properties.frame_color = color
    properties.fill_color = color
    properties.width = line_width
    properties.dither_pattern = 0 if fill else 1
    view.insert_layer(view.end_layers(), properties)


for name, color in DIM_LAYERS.items():
    if name in gds_layers:
        add_layer(gds_layers[name], color)
add_layer(band_layer, 0x101010, fill=True)
add_layer(cell_layer, CELL_FILL, fill=True)
for metal in ("upper", "M1", "M2", "M3", "M4", "M5"):
    add_layer(wire_layers[metal], WIRE_COLOR[metal], fill=True)
add_layer(via_layer, VIA_COLOR, fill=True)
add_layer(backdrop_layer, 0x000000, fill=True)
add_layer(leader_layer, 0xb0b0b0)
add_layer(cell_layer, CELL_COLOR, line_width=2)
add_layer(label_layer, 0xffffff)

# render
view.zoom_box(view_box)
view.save_image(options.out, options.width, pixels_high)
print(f"eco_picture: wrote {options.out} ({len(shown)} cells, {len(routes)} nets)")
