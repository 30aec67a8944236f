# Abstract antenna data

import argparse
import os
import re
import sys
from collections import defaultdict

import odb

RECT_OPCODE = 14

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True, help="final routed database of the revision")
parser.add_argument("--lef", required=True, help="abstract written by abstract_obs.py")
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"abstract_antenna: FAIL {message}")


def union_area(rects):
    # Wire segments overlap at their ends and under via pads, so count each point once
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for low, high in spans:
            if top is None or low >= top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def largest(areas):
    return max((area for area, layer in areas), default=0.0)


for path in (arguments.odb, arguments.lef):
    if not os.path.isfile(path):
        fail(f"no file {path}")
database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
block = database.getChip().getBlock()
if block is None:
    fail(f"no block in {arguments.odb}")
dbu = block.getDbUnitsPerMicron()
print(f"abstract_antenna: read {arguments.odb}, block {block.getName()}")

with open(arguments.lef) as lef:
    text = lef.read()
pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M)
if not pins:
    fail(f"no pins in {arguments.lef}")
if "ANTENNA" in text:
    fail(f"{arguments.lef} carries antenna statements already")


# Sum the kit's gate and diffusion figures of every cell pin on the net
def terminal_areas(net):
    gate = 0.0
    diffusion = 0.0
    gates = 0
    srams = 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() == "INPUT" and mterm.hasDefaultAntennaModel():
            area = largest(mterm.getDefaultAntennaModel().getGateArea())
            if area > 0:
                gate += area
                gates += 1
                if mterm.getMaster().getType() == "BLOCK":
                    srams += 1
        diffusion += largest(mterm.getDiffArea())
    return gate, diffusion, gates, srams


# Collect the net's metal by layer and its via cuts: the port, the cell pins and the routed wire
def wire_areas(net, bterm):
    metal = defaultdict(list)
    cuts = defaultdict(int)
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            metal[box.getTechLayer().getName()].append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for iterm in net.getITerms():
        for layer, rect in iterm.getGeometries():
            if layer.getType() == "ROUTING":
                metal[layer.getName()].append((rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        item = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(item):
                shape = item.shape
                if not shape.isVia():
                    metal[shape.getTechLayer().getName()].append(
                        (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
                    continue
                via = shape.getTechVia() or shape.getVia()
                frame = via.getBBox()
                dx = shape.xMin() - frame.xMin()
                dy = shape.yMin() - frame.yMin()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer.getType() == "CUT":
                        cuts[layer.getName()] += box.getDX() * box.getDY()
                    else:
                        metal[layer.getName()].append(
                            (box.xMin() + dx, box.yMin() + dy, box.xMax() + dx, box.yMax() + dy))

        # Add the router's minimum-area patches. The path iterator skips them and the decoder
        # cannot hand their offsets to Python, so the offsets are read from the raw wire data
        # (opcode 14 and three operands) and matched in order with the decoder's patches.
        offsets = [(wire.getData(index), wire.getData(index + 1), wire.getData(index + 2), wire.getData(index + 3))
                   for index in range(wire.length()) if wire.getOpcode(index) & 0x1F == RECT_OPCODE]
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        patches = 0
        point = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode == odb.dbWireDecoder.POINT:
                point = decoder.getPoint()[:2]
            elif opcode == odb.dbWireDecoder.POINT_EXT:
                point = decoder.getPoint_ext()[:2]
            elif opcode == odb.dbWireDecoder.RECT:
                if patches >= len(offsets) or point is None:
                    fail(f"net {net.getName()} has a patch that the raw wire data does not hold")
                x1, y1, x2, y2 = offsets[patches]
                if x1 >= x2 or y1 >= y2:
                    fail(f"net {net.getName()} has a patch of offsets {offsets[patches]}")
                metal[decoder.getLayer().getName()].append((point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
                patches += 1
        if patches != len(offsets):
            fail(f"net {net.getName()} has {patches} patches but {len(offsets)} in its raw wire data")
    order = {layer.getName(): index for index, layer in enumerate(database.getTech().getLayers())}
    metal_areas = [(name, union_area(rects) / dbu / dbu) for name, rects in metal.items()]
    cut_areas = [(name, area / dbu / dbu) for name, area in cuts.items()]
    return (sorted(metal_areas, key=lambda item: order[item[0]]),
            sorted(cut_areas, key=lambda item: order[item[0]]))


# Write the antenna statements of each signal pin in front of its first port
annotated = 0
unused_inputs = []
sram_pins = []
output = text
for name, body in pins:
    if re.search(r"^    USE (POWER|GROUND) ;", body, re.M):
        continue
    bterm = block.findBTerm(name)
    if bterm is None:
        fail(f"pin {name} of the abstract has no port in {arguments.odb}")
    net = bterm.getNet()
    if net is None:
        fail(f"port {name} has no net")
    gate, diffusion, gates, srams = terminal_areas(net)
    metal_areas, cut_areas = wire_areas(net, bterm)
    if not metal_areas:
        fail(f"port {name} has no metal")
    if "DIRECTION INPUT" in body and gates == 0:
        unused_inputs.append(name)
    if srams:
        sram_pins.append(name)

    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;" for layer, area in metal_areas]
    lines += [f"    ANTENNAPARTIALCUTAREA {area:.4f} LAYER {layer} ;" for layer, area in cut_areas]
    lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    lines.append("    ANTENNAMODEL OXIDE1 ;")
    lines.append(f"      ANTENNAGATEAREA {gate:.4f} ;")
    if "    PORT\n" not in body:
        fail(f"pin {name} has no PORT")
    annotated_body = body.replace("    PORT\n", "\n".join(lines) + "\n    PORT\n", 1)
    output = output.replace(f"  PIN {name}\n{body}  END {name}\n", f"  PIN {name}\n{annotated_body}  END {name}\n", 1)
    annotated += 1

# Check that every signal port of the block was written
signal_ports = [bterm.getName() for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
if annotated != len(signal_ports):
    fail(f"{annotated} pins annotated, but the block has {len(signal_ports)} signal ports")
if output.count("ANTENNAGATEAREA") != annotated:
    fail(f"{output.count('ANTENNAGATEAREA')} gate areas written for {annotated} pins")

with open(arguments.out, "w") as lef:
    lef.write(output)
print(f"abstract_antenna: {annotated} signal pins annotated, {len(sram_pins)} reach an SRAM pin, "
      f"{len(unused_inputs)} inputs reach no gate{': ' + ' '.join(unused_inputs) if unused_inputs else ''}")
print(f"abstract_antenna: written {arguments.out}")
