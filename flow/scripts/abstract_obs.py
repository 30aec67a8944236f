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
unexpected = [layer for layer in obstructions if layer not in SIGNAL_LAYERS + [SUPPLY_LAYER]]
if unexpected:
    fail(f"obstruction on {', '.join(unexpected)}")

# Collect the supply stripes
stripes = []
for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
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

# Obstruct the signal layers over the whole die. The tool stops at the lowest shape, which
# would leave a strip along the south edge open to the chip's router.
width, height = (float(value) for value in re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M).groups())
cover = {layer: [(0.0, 0.0, width, height)] for layer in SIGNAL_LAYERS}

# Cover TopMetal1 between, above and below the stripes
cover[SUPPLY_LAYER] = []
x = 0.0
for x_low, y_low, x_high, y_high in stripes:
    if x_low > x:
        cover[SUPPLY_LAYER].append((x, 0.0, x_low, height))
    cover[SUPPLY_LAYER].append((x_low, 0.0, x_high, y_low))
    cover[SUPPLY_LAYER].append((x_low, y_high, x_high, height))
    x = max(x, x_high)
if x < width:
    cover[SUPPLY_LAYER].append((x, 0.0, width, height))

# Write the new obstruction block in place of the old one
block = "  OBS\n"
for layer, rects in cover.items():
    block += f"    LAYER {layer} ;\n"
    block += "".join(f"     RECT  {x_low:.6g} {y_low:.6g} {x_high:.6g} {y_high:.6g} ;\n"
                     for x_low, y_low, x_high, y_high in rects)
block += "  END\n"
with open(target, "w") as lef:
    lef.write(text.replace(match.group(0), block))
print(f"abstract_obs: {len(stripes)} supply stripes, {SUPPLY_LAYER} obstructed in {len(cover[SUPPLY_LAYER])} "
      f"pieces around them, {', '.join(SIGNAL_LAYERS)} over the die, {FREE_LAYER} free, written {target}")
