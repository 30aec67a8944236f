# TopMetal2 wide-line spacing check

import argparse
import os
import sys

import klayout.db as kdb

# Kit rule TM2.bR, in um
WIDE_LINE = 5.0
WIDE_SPACE = 5.0
PARALLEL_RUN = 50.0

# Reach of the nearest-neighbour figure, in um
NEIGHBOUR_REACH = 100.0


def fail(message):
    print(f"topmetal2: FAIL {message}")
    sys.exit(1)


def layer_maps():
    maps = []
    if os.environ.get("FLOW_HOME"):
        maps.append(os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "sg13g2.map"))
    if os.environ.get("PDK_ROOT"):
        maps.append(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech",
                                 "sg13g2.map"))
    return maps


def drawing_layer(map_path, name):
    with open(map_path) as map_file:
        for line in map_file:
            fields = line.split()
            if len(fields) == 4 and fields[0] == name and "NET" in fields[1].split(","):
                return int(fields[2]), int(fields[3])
    return None


def spacing_pairs(lines, wide_lines, distance, metrics, run):
    return list(lines.separation_check(wide_lines, distance, False, metrics, None, run, None).each())


def count_shapes(top, index):
    in_top = top.shapes(index).size()
    total = 0
    shapes = top.begin_shapes_rec(index)
    while not shapes.at_end():
        total += 1
        shapes.next()
    return in_top, total - in_top


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell, if the GDS has several")
    parser.add_argument("--layer-map", help="layer map in place of the platform's or the kit's")
    args = parser.parse_args()

    # Find the layer numbers in the kit's layer map
    candidates = [args.layer_map] if args.layer_map else layer_maps()
    map_path = next((path for path in candidates if path and os.path.isfile(path)), None)
    if map_path is None:
        fail(f"no layer map found among {candidates}")
    top_metal2 = drawing_layer(map_path, "TopMetal2")
    top_metal1 = drawing_layer(map_path, "TopMetal1")
    if top_metal2 is None or top_metal1 is None:
        fail(f"{map_path} does not give TopMetal2 and TopMetal1 drawing layers")
    print(f"topmetal2: {map_path} gives TopMetal2 {top_metal2[0]}/{top_metal2[1]}, "
          f"TopMetal1 {top_metal1[0]}/{top_metal1[1]}")

    # Read the layout
    print(f"topmetal2: reading {args.gds}")
    layout = kdb.Layout()
    try:
        layout.read(os.path.abspath(args.gds))
    except (RuntimeError, OSError) as error:
        fail(f"{args.gds} cannot be read: {error}")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(f"{args.gds} has no cell {args.top}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(f"{args.gds} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    dbu = layout.dbu
    print(f"topmetal2: top cell {top.name}, {layout.cells()} cells, database unit {dbu} um")

    # Stop on a layout without the block's TopMetal1 supply stripes. Such a GDS was streamed
    # with another layer map, and its empty TopMetal2 would prove nothing.
    index = layout.find_layer(*top_metal1)
    stripes = sum(count_shapes(top, index)) if index is not None else 0
    if not stripes:
        fail(f"no TopMetal1 shape on {top_metal1[0]}/{top_metal1[1]}, so the layer map does not fit this GDS")
    print(f"topmetal2: {stripes} TopMetal1 shapes")

    # Count TopMetal2 shapes on every datatype, in the top cell and below it
    datatypes = {top_metal2[1]}
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == top_metal2[0]:
            datatypes.add(layout.get_info(index).datatype)
    for datatype in sorted(datatypes):
        index = layout.find_layer(top_metal2[0], datatype)
        in_top, below = count_shapes(top, index) if index is not None else (0, 0)
        print(f"topmetal2: TopMetal2 {top_metal2[0]}/{datatype}, {in_top} shapes in {top.name} "
              f"and {below} in its subcells")
    index = layout.find_layer(*top_metal2)

    # Measure TM2.bR between every TopMetal2 line and the wide ones. Each wide line is also
    # checked against the other polygons alone, because against the whole layer, as the kit's
    # deck checks it, two wide lines shield each other and pass at any spacing. IND regions get
    # no exemption, since the block has no inductor.
    metal = kdb.Region(top.begin_shapes_rec(index)) if index is not None else kdb.Region()
    metal.merge()
    half_width = round(WIDE_LINE / 2 / dbu)
    wide = metal.sized(-half_width).sized(half_width)
    space = round(WIDE_SPACE / dbu)
    reach = round(NEIGHBOUR_REACH / dbu)
    run = round(PARALLEL_RUN / dbu) + 1
    print(f"topmetal2: {metal.count()} merged TopMetal2 polygons, {wide.count()} parts of them wider than "
          f"{WIDE_LINE} um")
    violations = spacing_pairs(metal, wide, space, kdb.Metrics.Euclidian, run)
    neighbours = spacing_pairs(metal, wide, reach, kdb.Metrics.Projection, run)
    for polygon in metal.each():
        own = kdb.Region(polygon)
        own_wide = wide & own
        if own_wide.is_empty():
            continue
        others = metal.interacting(own_wide.sized(reach)) - own
        violations += spacing_pairs(own_wide, others, space, kdb.Metrics.Euclidian, run)
        neighbours += spacing_pairs(own_wide, others, reach, kdb.Metrics.Projection, run)

    # Report the nearest line beside a wide one. Projection metrics keep the corners of the long
    # reach from lengthening short runs.
    if neighbours:
        nearest = min(pair.distance() for pair in neighbours) * dbu
        print(f"topmetal2: nearest line beside a wide line over more than {PARALLEL_RUN} um is "
              f"{nearest:.3f} um away")
    else:
        print(f"topmetal2: no line runs beside a wide line for more than {PARALLEL_RUN} um "
              f"within {NEIGHBOUR_REACH} um")

    # Merge the pairs of both checks into one marker for each place
    markers = kdb.Region()
    for pair in violations:
        markers.insert(pair.polygon(1))
    markers.merge()
    print(f"topmetal2: {markers.count()} TM2.bR violations")
    for marker in list(markers.each())[:20]:
        box = marker.bbox()
        print(f"topmetal2: TM2.bR violation from ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) "
              f"to ({box.right * dbu:.2f}, {box.top * dbu:.2f})")
    if violations:
        closest = min(pair.distance() for pair in violations) * dbu
        fail(f"{markers.count()} TM2.bR violations, down to {closest:.3f} um beside a line wider than "
             f"{WIDE_LINE} um over more than {PARALLEL_RUN} um, against {WIDE_SPACE} um")
    print("topmetal2: PASS")


if __name__ == "__main__":
    main()
