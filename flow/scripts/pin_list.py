#!/usr/bin/env python3
# Pin list from the DEF

import csv
import re
import sys

source, target = sys.argv[1], sys.argv[2]


def fail(message):
    sys.exit(f"pin_list: FAIL {message}")


# Read the die and the PINS section, up to the components
header = []
with open(source) as def_file:
    for line in def_file:
        header.append(line)
        if line.startswith("END PINS"):
            break
text = "".join(header)
units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M).groups()]
section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.S | re.M)
if not section:
    fail(f"no PINS section in {source}")

# Find each signal port's shape, layer and centre
pins = []
for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
    name = entry.split()[0]
    if "+ SPECIAL" in entry:
        continue
    direction = re.search(r"\+ DIRECTION (\w+)", entry).group(1).lower()
    ports = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+"
                       r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
    if len(ports) != 1:
        fail(f"{name} has {len(ports)} placed shapes, expected one")
    layer, *shape, x, y, orient = ports[0]
    if orient != "N":
        fail(f"{name} is turned to {orient}")
    x_low, y_low, x_high, y_high = (int(value) for value in shape)
    box = (int(x) + x_low, int(y) + y_low, int(x) + x_high, int(y) + y_high)
    if box[0] == die[0]:
        edge, along = "west", (box[1] + box[3]) / 2
    elif box[2] == die[2]:
        edge, along = "east", (box[1] + box[3]) / 2
    elif box[3] == die[3]:
        edge, along = "north", (box[0] + box[2]) / 2
    elif box[1] == die[1]:
        edge, along = "south", (box[0] + box[2]) / 2
    else:
        fail(f"{name} does not touch the die edge")
    pins.append({"port": name, "direction": direction, "edge": edge, "along": along, "layer": layer,
                 "x_um": (box[0] + box[2]) / 2 / units, "y_um": (box[1] + box[3]) / 2 / units})
if not pins:
    fail(f"no signal pins in {source}")

# Number the pins along each edge, south to north or west to east
with open(target, "w", newline="") as csv_file:
    writer = csv.writer(csv_file, lineterminator="\n")
    writer.writerow(["port", "direction", "edge", "order", "layer", "x_um", "y_um"])
    for edge in ["north", "east", "south", "west"]:
        placed = sorted((pin for pin in pins if pin["edge"] == edge), key=lambda pin: (pin["along"], pin["port"]))
        for order, pin in enumerate(placed, 1):
            writer.writerow([pin["port"], pin["direction"], edge, order, pin["layer"],
                             f"{pin['x_um']:.3f}", f"{pin['y_um']:.3f}"])
        if placed:
            print(f"pin_list: {edge} edge, {len(placed)} pins")
print(f"pin_list: {len(pins)} signal pins written to {target}")
