#!/usr/bin/env python3
# Abstract obstructions

import re
import sys

source, target = sys.argv[1], sys.argv[2]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYER = "TopMetal1"
FREE_LAYER = "TopMetal2"

with open(source) as lef:
    text = lef.read()


def fail(message):
    sys.exit(f"abstract_obs: FAIL {message}")


# Split off the obstruction block
match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
if not match:
    fail(f"no OBS in {source}")
obstructions = {}
for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", match.group(1)):
    obstructions[layer] = [tuple(float(value) for value in rect.split()) for rect in
                           re.findall(r"RECT\s+([-\d. ]+?)\s*;", rects)]

# Check the layers
missing = [layer for layer in SIGNAL_LAYERS + [SUPPLY_LAYER] if layer not in obstructions]
if missing:
    fail(f"no obstruction on {', '.join(missing)}")
if FREE_LAYER in text.split("OBS")[0] or FREE_LAYER in obstructions:
    fail(f"shapes on {FREE_LAYER}, which belongs to the chip")
if len(obstructions[SUPPLY_LAYER]) != 1:
    fail(f"expected one {SUPPLY_LAYER} obstruction, found {len(obstructions[SUPPLY_LAYER])}")

# Collect the supply stripes
stripes = []
for pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
    name, body = pin
    if "USE POWER" not in body and "USE GROUND" not in body:
        continue
    for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT .*\n)+)", body):
        if layer != SUPPLY_LAYER:
            fail(f"supply pin {name} on {layer}")
        for rect in re.findall(r"RECT\s+([-\d. ]+?)\s*;", rects):
            stripes.append(tuple(float(value) for value in rect.split()))
if not stripes:
    fail(f"no supply pins on {SUPPLY_LAYER}")
stripes.sort()

# Cover TopMetal1 between, above and below the stripes
left, bottom, right, top = obstructions[SUPPLY_LAYER][0]
cover = []
x = left
for x_low, y_low, x_high, y_high in stripes:
    if x_low > x:
        cover.append((x, bottom, x_low, top))
    if y_low > bottom:
        cover.append((x_low, bottom, x_high, y_low))
    if y_high < top:
        cover.append((x_low, y_high, x_high, top))
    x = max(x, x_high)
if x < right:
    cover.append((x, bottom, right, top))

rect_lines = "".join(f"     RECT  {x_low:.6g} {y_low:.6g} {x_high:.6g} {y_high:.6g} ;\n"
                     for x_low, y_low, x_high, y_high in cover)
old = re.search(rf"    LAYER {SUPPLY_LAYER} ;\n(?:\s+RECT .*\n)+", match.group(1)).group(0)
block = match.group(0).replace(old, f"    LAYER {SUPPLY_LAYER} ;\n{rect_lines}")
with open(target, "w") as lef:
    lef.write(text.replace(match.group(0), block))
print(f"abstract_obs: {len(stripes)} supply stripes, {SUPPLY_LAYER} obstructed in {len(cover)} pieces "
      f"around them, {', '.join(SIGNAL_LAYERS)} whole, {FREE_LAYER} free, written {target}")
