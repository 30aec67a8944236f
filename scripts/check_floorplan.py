# Floorplan and scan check

import argparse
import os
import re
import sys

import odb

# Floorplan and scan targets, with the tolerances this check allows
UTILIZATION = 46.0
UTILIZATION_TOLERANCE = 0.5
ASPECT = 1.5
ASPECT_TOLERANCE = 0.01
SRAM_COUNT = 8
SRAM_CHANNEL = 100.0
SRAM_PAIR_GAP = 15.0
EAST_STRIP = 220.0
DOWNLINK_BAND = 90.0
SIZE_TOLERANCE = 5.0
STAGE_TOLERANCE = 0.1
SCAN_CHAINS = 8
CHAIN_SPREAD = 2
TOP_SIGNAL_LAYER = "Metal5"
CHIP_LAYER = "TopMetal2"
RESETS = ("rst_n", "axi_aresetn")

EDGES = [
    ("ul_in_", "east"),
    ("dl_out", "east"),
    ("ul_out_", "west"),
    ("dl_in", "west"),
    ("s_axi_", "north"),
    ("clk", "north"),
    ("rst_n", "north"),
    ("axi_", "north"),
    ("scan_", "north"),
    ("test_mode", "north"),
]
EDGE_LAYERS = {
    "east": {"Metal3", "Metal5"},
    "west": {"Metal3", "Metal5"},
    "north": {"Metal2", "Metal4"},
}

misses = []


def check(passed, text):
    print(("  ok    " if passed else "  MISS  ") + text)
    if not passed:
        misses.append(text)


def read(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as config:
            for line in config:
                found = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
                if found:
                    settings[found.group(1)] = found.group(2)
    return settings


def overlaps(first, second):
    return (first.xMin() < second.xMax() and second.xMin() < first.xMax()
            and first.yMin() < second.yMax() and second.yMin() < first.yMax())


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_microns(block, box):
    return [microns(block, value) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def is_buffer(inst):
    return re.match(r"^sg13g2_(buf_\d+|dlygate\w+)$", inst.getMaster().getName()) is not None


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    for port in net.getBTerms():
        if port.getIoType() == "INPUT":
            return port
    return None


def port_behind(net):
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        if not is_buffer(inst):
            return None
        net = inst.findITerm("A").getNet()
    return None


def clock_root(net):
    while net is not None:
        source = driver(net)
        if source is None:
            return None
        if isinstance(source, odb.dbBTerm):
            return source.getName()
        inst = source.getInst()
        name = inst.getMaster().getName()
        if re.match(r"^sg13g2_(buf|inv)_\d+$", name):
            net = inst.findITerm("A").getNet()
        elif "gcp" in name:
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


def data_loads(net):
    flops = []
    for term in net.getITerms():
        if term.isOutputSignal():
            continue
        inst = term.getInst()
        if is_buffer(inst):
            flops += data_loads(inst.findITerm("X").getNet())
        elif term.getMTerm().getName() == "D":
            flops.append(inst)
    return flops


# Scan inputs, lockup latches and scan output ports that a net reaches through buffers
def scan_successors(net):
    found = []
    for term in net.getITerms():
        if term.isOutputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if pin == "SCD":
            found.append(("flop", inst))
        elif pin == "D" and inst.getMaster().getName().startswith("sg13g2_dllrq"):
            found.append(("latch", inst))
        elif is_buffer(inst) or (inst.getName().startswith("scan_out_gate") and pin == "A"):
            found += scan_successors(inst.findITerm("X").getNet())
    for port in net.getBTerms():
        if port.getName().startswith("scan_out"):
            found.append(("port", port))
    return found


def check_outline(floorplan, settings):
    print("outline")
    core = floorplan.getCoreArea()
    cells = 0
    for inst in floorplan.getInsts():
        cells += inst.getMaster().getWidth() * inst.getMaster().getHeight()
    utilization = 100.0 * cells / (core.dx() * core.dy())
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization at floorplan {utilization:.2f}%, target {UTILIZATION} +- {UTILIZATION_TOLERANCE}")
    check(float(settings.get("CORE_UTILIZATION", 0)) == UTILIZATION,
          f"flow setting CORE_UTILIZATION = {settings.get('CORE_UTILIZATION')}")
    aspect = core.dy() / core.dx()
    check(abs(aspect - ASPECT) <= ASPECT_TOLERANCE,
          f"core aspect {aspect:.4f} (east and west over north and south), target {ASPECT}")
    die = floorplan.getDieArea()
    check(abs(die.dy() / die.dx() - ASPECT) <= ASPECT_TOLERANCE,
          f"die aspect {die.dy() / die.dx():.4f}, die {microns(floorplan, die.dx()):.2f} x "
          f"{microns(floorplan, die.dy()):.2f} um")
    check(float(settings.get("CORE_ASPECT_RATIO", 0)) == ASPECT,
          f"flow setting CORE_ASPECT_RATIO = {settings.get('CORE_ASPECT_RATIO')}")


def check_srams(block, settings):
    print("SRAM column")
    core = box_microns(block, block.getCoreArea())
    srams = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: [int(part) if part.isdigit() else part
                                     for part in re.split(r"(\d+)", inst.getName())])
    check(len(srams) == SRAM_COUNT, f"{len(srams)} SRAMs, target {SRAM_COUNT}")
    if len(srams) != SRAM_COUNT:
        return []
    boxes = [box_microns(block, inst.getBBox()) for inst in srams]
    lefts = {round(box[0], 3) for box in boxes}
    check(len(lefts) == 1, f"one column, left edges at {sorted(lefts)}")
    strip = core[2] - boxes[0][2]
    check(abs(strip - EAST_STRIP) <= SIZE_TOLERANCE, f"east strip {strip:.2f} um, target {EAST_STRIP}")
    for number, inst in enumerate(srams):
        wanted = "MX" if number % 2 == 0 else "R0"
        check(inst.getOrient() == wanted and inst.isFixed(),
              f"{inst.getName()} {inst.getOrient()} {inst.getPlacementStatus()}, pins toward its channel")
    for pair in range(SRAM_COUNT // 2):
        lower, upper = boxes[2 * pair], boxes[2 * pair + 1]
        channel = upper[1] - lower[3]
        check(abs(channel - SRAM_CHANNEL) <= SIZE_TOLERANCE,
              f"pair {pair} channel {channel:.2f} um, target {SRAM_CHANNEL}")
        if pair < SRAM_COUNT // 2 - 1:
            gap = boxes[2 * pair + 2][1] - upper[3]
            check(abs(gap - SRAM_PAIR_GAP) <= SIZE_TOLERANCE / 2,
                  f"pair gap {pair} {gap:.2f} um, target {SRAM_PAIR_GAP}")
    check(boxes[0][1] >= core[1] + DOWNLINK_BAND,
          f"column bottom {boxes[0][1]:.2f} um above the downlink band at {core[1] + DOWNLINK_BAND:.2f}")
    for key, target in (("SRAM_CHANNEL", SRAM_CHANNEL), ("SRAM_PAIR_GAP", SRAM_PAIR_GAP),
                        ("EAST_STRIP", EAST_STRIP), ("DOWNLINK_BAND", DOWNLINK_BAND)):
        check(float(settings.get(key, 0)) == target, f"flow setting {key} = {settings.get(key)}")
    return srams


def check_keepouts(block, srams, legal):
    print("keep-outs")
    gaps = []
    for pair in range(len(srams) // 2 - 1):
        below = srams[2 * pair + 1].getBBox()
        above = srams[2 * pair + 2].getBBox()
        gaps.append(odb.Rect(below.xMin(), below.yMax(), below.xMax(), above.yMin()))
    blocked = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
    for number, gap in enumerate(gaps):
        covered = any(box.xMin() <= gap.xMin() and box.yMin() <= gap.yMin() and box.xMax() >= gap.xMax()
                      and box.yMax() >= gap.yMax() for box in blocked)
        check(covered, f"pair gap {number} under a placement blockage")
    macro_boxes = [inst.getBBox() for inst in srams]
    rows_under = [row.getName() for row in block.getRows()
                  if any(overlaps(row.getBBox(), box) for box in macro_boxes)]
    check(not rows_under, f"{len(rows_under)} placement rows under an SRAM {rows_under[:3]}")
    if not legal:
        print("  --    cells over SRAMs and gaps are judged after legalization")
        return
    intruders = [inst.getName() for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(inst.getBBox(), box) for box in macro_boxes + gaps)]
    check(not intruders, f"{len(intruders)} cells over an SRAM or a pair gap {intruders[:5]}")


def check_downlink(block):
    print("downlink band")
    core = block.getCoreArea()
    band_top = core.yMin() + DOWNLINK_BAND * block.getDbUnitsPerMicron()
    stage_1 = []
    for bit in range(160):
        port = block.findBTerm(f"dl_in[{bit}]")
        stage_1 += data_loads(port.getNet()) if port and port.getNet() else []
    stage_2 = []
    for inst in stage_1:
        stage_2 += data_loads(inst.findITerm("Q").getNet())
    check(len(stage_1) == 160 and len(stage_2) == 160,
          f"downlink stages of {len(stage_1)} and {len(stage_2)} flops found from dl_in")
    for number, stage in ((1, stage_1), (2, stage_2)):
        if not stage:
            continue
        centers = [(inst.getBBox().xMin() + inst.getBBox().xMax()) / 2 for inst in stage]
        target = core.xMin() + core.dx() * number / 3
        outside = [inst.getName() for inst in stage if inst.getBBox().yMax() > band_top]
        spread = max(abs(center - target) for center in centers) / core.dx()
        check(not outside, f"stage {number}: {len(outside)} flops above the band {outside[:3]}")
        check(spread <= STAGE_TOLERANCE,
              f"stage {number}: flops within {100 * spread:.1f}% of the width from {number}/3, "
              f"limit {100 * STAGE_TOLERANCE:.0f}%")


def edge_of(block, pin_box):
    die = block.getDieArea()
    distances = {
        "west": pin_box.xMin() - die.xMin(),
        "east": die.xMax() - pin_box.xMax(),
        "south": pin_box.yMin() - die.yMin(),
        "north": die.yMax() - pin_box.yMax(),
    }
    return min(distances, key=distances.get)


def check_pins(block, srams):
    print("pins")
    core = block.getCoreArea()
    band_top = core.yMin() + DOWNLINK_BAND * block.getDbUnitsPerMicron()
    wrong_edge, wrong_layer, out_of_band, unplaced = [], [], [], []
    for port in block.getBTerms():
        if port.getSigType() in ("POWER", "GROUND"):
            continue
        name = port.getName()
        wanted = next((edge for prefix, edge in EDGES if name.startswith(prefix)), None)
        pins = port.getBPins()
        if not pins or not pins[0].getPlacementStatus() in ("FIRM", "LOCKED", "PLACED", "COVER"):
            unplaced.append(name)
            continue
        for pin in pins:
            for box in pin.getBoxes():
                edge = edge_of(block, box)
                if edge != wanted:
                    wrong_edge.append(f"{name} {edge}")
                if box.getTechLayer().getName() not in EDGE_LAYERS.get(wanted, ()):
                    wrong_layer.append(f"{name} {box.getTechLayer().getName()}")
                if name.startswith("dl_") and box.yMax() > band_top:
                    out_of_band.append(name)
    check(not unplaced, f"{len(unplaced)} ports unplaced {unplaced[:5]}")
    check(not wrong_edge, f"{len(wrong_edge)} pins off their edge {wrong_edge[:5]}")
    check(not wrong_layer, f"{len(wrong_layer)} pins off their layers {wrong_layer[:5]}")
    check(not out_of_band, f"{len(out_of_band)} downlink pins above the band {out_of_band[:5]}")
    if len(srams) != SRAM_COUNT:
        return
    for pair in range(SRAM_COUNT // 2):
        low = srams[2 * pair].getBBox().yMax()
        high = srams[2 * pair + 1].getBBox().yMin()
        inputs = [2 * pair, 2 * pair + 1]
        names = [f"ul_in_valid[{i}]" for i in inputs]
        names += [f"ul_in_data[{bit}]" for i in inputs for bit in range(32 * i, 32 * i + 32)]
        away = [name for name in names
                if not low <= block.findBTerm(name).getBPins()[0].getBBox().yCenter() <= high]
        check(not away, f"ul_in of inputs {inputs[0]} and {inputs[1]} at the height of channel {pair}"
              f" {away[:3]}")


def check_layers(block, settings):
    print("routing layers")
    tech = block.getTech()
    top = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
    check(settings.get("MAX_ROUTING_LAYER") == TOP_SIGNAL_LAYER,
          f"flow setting MAX_ROUTING_LAYER = {settings.get('MAX_ROUTING_LAYER')}")
    stored = block.getMaxRoutingLayer()
    check(0 < stored <= top, f"database routing layers up to level {stored}, {TOP_SIGNAL_LAYER} is level {top}")
    chip_shapes = 0
    high_signal = []
    for net in block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is not None and layer.getName() == CHIP_LAYER:
                    chip_shapes += 1
                if layer is not None and not supply and layer.getRoutingLevel() > top:
                    high_signal.append(net.getName())
        wire = net.getWire()
        if wire is not None and not supply:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            segments = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                        odb.dbWireDecoder.VWIRE)
            while True:
                step = decoder.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                if step in segments and decoder.getLayer().getRoutingLevel() > top:
                    high_signal.append(net.getName())
                    break
    for port in block.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() == CHIP_LAYER:
                    chip_shapes += 1
                elif port.getSigType() not in ("POWER", "GROUND") and box.getTechLayer().getRoutingLevel() > top:
                    high_signal.append(port.getName())
    check(chip_shapes == 0, f"{chip_shapes} shapes on {CHIP_LAYER}")
    check(not high_signal, f"{len(high_signal)} signals above {TOP_SIGNAL_LAYER} {high_signal[:5]}")


def check_scan(block, settings):
    print("scan chains")
    check(int(settings.get("SCAN_CHAINS", 0)) == SCAN_CHAINS, f"flow setting SCAN_CHAINS = {settings.get('SCAN_CHAINS')}")
    flops = {inst.getName(): inst for inst in block.getInsts() if inst.findITerm("SCD") is not None}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.findITerm("CLK") is not None and inst.findITerm("D") is not None
             and inst.findITerm("SCD") is None]
    check(not plain, f"{len(plain)} flops without scan {plain[:5]}")
    first_stages = {name for name, inst in flops.items()
                    if port_behind(inst.findITerm("D").getNet()) in RESETS}
    on_chain = set()
    lengths = []
    for chain in range(SCAN_CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length, latches, faults = 0, 0, []
        previous_domain, previous_name, ended = None, None, False
        while net is not None:
            successors = scan_successors(net)
            if len(successors) != 1:
                faults.append(f"{len(successors)} scan successors after {previous_name or 'scan_in'}")
                break
            kind, item = successors[0]
            if kind == "port":
                ended = item.getName() == f"scan_out[{chain}]"
                if not ended:
                    faults.append(f"ends on {item.getName()}")
                break
            if kind == "latch":
                latches += 1
                net = item.findITerm("Q").getNet()
                previous_domain = "lockup"
                continue
            domain = clock_root(item.findITerm("CLK").getNet())
            if previous_domain not in (None, "lockup", domain):
                faults.append(f"{previous_name} to {item.getName()} changes clock without a lockup latch")
            if item.getName() in on_chain:
                faults.append(f"{item.getName()} on the chain twice")
                break
            on_chain.add(item.getName())
            length += 1
            previous_domain, previous_name = domain, item.getName()
            net = item.findITerm("Q").getNet()
        if previous_name in first_stages:
            faults.append(f"ends on the first synchronizer stage {previous_name}")
        check(ended and not faults,
              f"chain {chain}: {length} flops, {latches} lockup latches {'; '.join(faults)}")
        lengths.append(length)
    missing = sorted(set(flops) - on_chain)
    check(not missing, f"{len(missing)} of {len(flops)} scan flops on no chain {missing[:5]}")
    spread = max(lengths) - min(lengths)
    check(spread <= CHAIN_SPREAD, f"chain lengths {min(lengths)} to {max(lengths)}, spread limit {CHAIN_SPREAD}")


def break_sram(block):
    inst = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                  key=lambda inst: inst.getName())[0]
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x - 20 * block.getDbUnitsPerMicron(), y)
    print(f"moved {inst.getName()} 20 um west, in memory only")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--floorplan", required=True, help="database after the floorplan stage")
    parser.add_argument("--placed", required=True, help="placed database")
    parser.add_argument("--config", nargs="+", default=["flow/config.mk", "flow/place.mk", "flow/route.mk"],
                        help="flow settings")
    parser.add_argument("--global-placement", action="store_true",
                        help="the placed database is not legalized yet")
    parser.add_argument("--move-sram", action="store_true", help="move one SRAM before checking")
    arguments = parser.parse_args()

    settings = read_settings(arguments.config)
    floorplan = read(arguments.floorplan)
    placed = read(arguments.placed)
    if arguments.move_sram:
        break_sram(placed)
    print(f"checking {arguments.placed}")

    check_outline(floorplan, settings)
    srams = check_srams(placed, settings)
    check_keepouts(placed, srams, not arguments.global_placement)
    check_downlink(placed)
    check_pins(placed, srams)
    check_layers(placed, settings)
    check_scan(placed, settings)

    if misses:
        print(f"FLOORPLAN CHECK FAILED: {len(misses)} misses")
        sys.stdout.flush()
        os._exit(1)
    print("FLOORPLAN CHECK PASSED")


main()
