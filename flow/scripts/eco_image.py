# Picture of an ECO: the outline and SRAMs of the layout (grey), the wires of every net whose
# routing the ECO changed (blue), every cell that it added, resized or moved (red) and every
# cell that kept its place and size but changed connections (orange), from the DEF of the
# start and the DEF of the ECO.
#
#   eco_image.py START.def ECO.def PICTURE.png

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

start_def, eco_def, picture = sys.argv[1:4]


def read_def(path):
    """Components (name: master, x, y, orient), nets (name: routing text) and units."""
    components = {}
    nets = {}
    units = 1000
    die = None
    section = None
    current = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS" and words[0] == "-":
                match = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
                if match:
                    components[words[1]] = (words[2], int(match.group(1)), int(match.group(2)), match.group(3))
            elif section == "NETS":
                if words[0] == "-":
                    current = words[1]
                    text = [line]
                elif current is not None:
                    text.append(line)
                if current is not None and line.rstrip().endswith(";"):
                    nets[current] = "".join(text)
                    current = None
    if die is None or not components or not nets:
        raise SystemExit(f"eco_image: {path} has no die area, components or nets")
    return components, nets, units, die


def segments(routing):
    """Straight wire pieces of a net's routing, in DEF units."""
    pieces = []
    for statement in re.split(r"\b(?:ROUTED|NEW)\b", routing)[1:]:
        points = []
        previous = None
        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", statement):
            if previous is None and (x == "*" or y == "*"):
                break
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            points.append(point)
            previous = point
        pieces.extend(zip(points, points[1:]))
    return pieces


start_components, start_nets, units, die = read_def(start_def)
eco_components, eco_nets, eco_units, _ = read_def(eco_def)
if eco_units != units:
    raise SystemExit("eco_image: the two DEF files have different units")

def is_fill(master):
    return master.startswith(("sg13g2_fill", "sg13g2_decap"))


changed = [name for name, (master, x, y, orient) in eco_components.items()
           if not is_fill(master)
           and (name not in start_components or start_components[name] != (master, x, y, orient))]
removed = [name for name, (master, *_) in start_components.items()
           if not is_fill(master) and name not in eco_components]
rerouted = [name for name, routing in eco_nets.items() if start_nets.get(name) != routing]


def connections(nets):
    """Each instance's set of (pin, net), from the connection lists of the nets."""
    pins = {}
    for net, text in nets.items():
        head = re.split(r"\+\s*(?:ROUTED|USE|SOURCE|FIXED|COVER|NONDEFAULTRULE)", text)[0]
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance != "PIN":
                pins.setdefault(instance, set()).add((pin, net))
    return pins


# Cells that kept their place and size but changed connections, such as the spares used
start_pins = connections(start_nets)
eco_pins = connections(eco_nets)
reconnected = [name for name in eco_pins if name in start_pins and name not in changed
               and eco_pins[name] != start_pins[name]]
print(f"eco_image: {len(changed)} cells added, resized or moved, {len(removed)} removed, "
      f"{len(reconnected)} reconnected in place, {len(rerouted)} nets routed again")

layout = db.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("eco")
outline = layout.layer(1, 0, "outline")
macros = layout.layer(2, 0, "SRAM")
wires = layout.layer(3, 0, "rerouted nets")
cells = layout.layer(4, 0, "changed cells")
joined = layout.layer(5, 0, "reconnected cells")

# Sizes of the block macros, from the LEF files that LEF_FILES names
sizes = {}
for path in os.environ["LEF_FILES"].split():
    with open(path) as handle:
        macro = None
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 3 and words[0] == "CLASS" and words[1] != "BLOCK":
                sizes.pop(macro, None)
                macro = None

top.shapes(outline).insert(db.Box(*die))
shown_macros = 0
for name, (master, x, y, orient) in eco_components.items():
    if master in sizes:
        width, height = (int(size * units) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        top.shapes(macros).insert(db.Box(x, y, x + width, y + height))
        shown_macros += 1
if not shown_macros:
    raise SystemExit("eco_image: no block macro of LEF_FILES is placed in the ECO layout")
half = 3 * units
for name in changed:
    master, x, y, orient = eco_components[name]
    top.shapes(cells).insert(db.Box(x - half, y - half, x + half, y + half))
for name in reconnected:
    master, x, y, orient = eco_components[name]
    top.shapes(joined).insert(db.Box(x - half, y - half, x + half, y + half))
for name in rerouted:
    for (x1, y1), (x2, y2) in segments(eco_nets[name]):
        top.shapes(wires).insert(db.Path([db.Point(x1, y1), db.Point(x2, y2)], units))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("cell-box-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell_name = "eco"
for layer_index, color, dither in ((outline, 0x3060c0, 1), (macros, 0x909090, 2),
                                   (wires, 0x2060ff, 0), (joined, 0xff9000, 0), (cells, 0xd02020, 0)):
    info = layout.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}@1"
    properties.fill_color = color
    properties.frame_color = color
    properties.dither_pattern = dither
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(picture, 600, 900)
print(f"eco_image: {picture}")
