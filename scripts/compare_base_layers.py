#!/usr/bin/env python3
# Base layer comparison of two GDS

import argparse
import heapq
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Every layer under M1 in the ASAP7 stack is compared, markers included,
# because a cell that is moved, resized or given another Vt changes one of
# them. V0 is compared too, because the router starts at M2 and no via of the
# flow holds V0, so only the cell layouts carry it. Texts (the pin labels on
# 1/251 and 3/251) are not shapes and are left out.
BASE_LAYERS = [
    "well", "fin", "Active", "Gate", "Dummy", "GCut", "Nselect", "Pselect",
    "SDT", "LISD", "LIG", "V0", "LVT", "SLVT", "SRAMVT", "SRAMDRC", "P_SUB",
]
METAL_LAYERS = ["M%d" % level for level in range(1, 10)] + ["V%d" % level for level in range(1, 10)]
ANNOTATION_LAYERS = ["BOUNDARY", "TEXT", "Die Area"]
PURPOSES = {"drawing", "pin", "label", "net", "blockage"}
LOCATIONS_SHOWN = 5


def say(report, text):
    print(text, flush=True)
    report.append(text)


def read_layer_names(path):
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name") or ""
        match = re.match(r"\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*$", name)
        if not match:
            continue
        words = match.group(3).split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            words = words[:-1]
        names.setdefault(int(match.group(1)), " ".join(words))
    return names


def read_layout(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError("%s has %d top cells, expected one" % (path, len(tops)))
    return layout, tops[0]


def flat_region(layout, top, layer, datatype, scale, window=None):
    # flat shapes in A0 units, all of them or those in the window
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    to_a0 = db.ICplxTrans(scale)
    if window is None:
        return db.Region(top.begin_shapes_rec(index), to_a0)
    query = window.transformed(to_a0.inverted()).enlarged(1, 1)
    return db.Region(top.begin_shapes_rec_overlapping(index, query), to_a0) & db.Region(window)


def empty_cell_placements(layout, top):
    placements = []
    to_um = db.CplxTrans(layout.dbu)
    iterator = top.begin_instances_rec()
    while not iterator.at_end():
        child = iterator.inst_cell()
        if child.is_empty():
            placement = to_um * iterator.trans() * iterator.inst_trans() * to_um.inverted()
            placements.append("%s at (%.4f, %.4f) um, R%d%s" % (
                child.name, placement.disp.x, placement.disp.y, round(placement.angle),
                " mirrored" if placement.is_mirror() else ""))
        iterator.next()
    return sorted(placements)


def box_order(box):
    return (box.bottom, box.left)


def first_boxes(region):
    boxes = (polygon.bbox() for polygon in region.each())
    return heapq.nsmallest(LOCATIONS_SHOWN, boxes, key=box_order)


def compare(arguments, report):
    names = read_layer_names(arguments.layer_map)
    say(report, "layer map %s" % arguments.layer_map)
    missing = [name for name in BASE_LAYERS + METAL_LAYERS if name not in names.values()]
    if missing:
        raise RuntimeError("layer map lacks %s" % ", ".join(missing))

    # read both layouts
    layout_a0, top_a0 = read_layout(arguments.a0)
    say(report, "A0 %s, top %s" % (arguments.a0, top_a0.name))
    layout_b0, top_b0 = read_layout(arguments.b0)
    say(report, "B0 %s, top %s" % (arguments.b0, top_b0.name))

    # B0 is brought to the grid of A0 if their units differ
    scale_b0 = layout_b0.dbu / layout_a0.dbu
    dbu = layout_a0.dbu

    # sort the carried layers
    carried = sorted({(info.layer, info.datatype)
                      for layout in (layout_a0, layout_b0)
                      for info in (layout.get_info(index) for index in layout.layer_indexes())})
    compared = []
    for layer, datatype in carried:
        name = names.get(layer)
        if name in BASE_LAYERS:
            compared.append((layer, datatype, name))
        elif name in METAL_LAYERS or name in ANNOTATION_LAYERS:
            say(report, "skip %d/%d %s" % (layer, datatype, name))
        else:
            raise RuntimeError("layer %d/%d is not in the layer map's stack" % (layer, datatype))
    if not compared:
        raise RuntimeError("neither layout carries a base layer")

    # Flatten one tile at a time to bound the memory, because the top's fin
    # layer alone holds about 29 million shapes.
    extent = top_a0.bbox() + top_b0.bbox().transformed(db.ICplxTrans(scale_b0))
    step = round(arguments.tile / dbu)
    tiles = [db.Box(x, y, min(x + step, extent.right), min(y + step, extent.top))
             for x in range(extent.left, extent.right, step)
             for y in range(extent.bottom, extent.top, step)]
    say(report, "%d tiles of %g um" % (len(tiles), arguments.tile))

    # XOR each base layer
    differing = []
    polygons_a0 = 0
    for layer, datatype, name in compared:
        count_a0 = flat_region(layout_a0, top_a0, layer, datatype, 1.0).count()
        count_b0 = flat_region(layout_b0, top_b0, layer, datatype, scale_b0).count()
        polygons_a0 += count_a0
        pieces = 0
        area = 0
        lowest = []
        for tile in tiles:
            difference = (flat_region(layout_a0, top_a0, layer, datatype, 1.0, tile)
                          ^ flat_region(layout_b0, top_b0, layer, datatype, scale_b0, tile))
            if difference.is_empty():
                continue
            pieces += difference.count()
            area += difference.area()
            lowest = heapq.nsmallest(LOCATIONS_SHOWN, lowest + first_boxes(difference), key=box_order)
        if pieces == 0:
            say(report, "same %d/%d %s: %d and %d shapes" % (layer, datatype, name, count_a0, count_b0))
            continue
        differing.append("%d/%d %s" % (layer, datatype, name))
        say(report, "DIFF %d/%d %s: %d and %d shapes, %d areas differ, %.6f um2" % (
            layer, datatype, name, count_a0, count_b0, pieces, area * dbu * dbu))
        for box in lowest:
            say(report, "  at (%.3f, %.3f) to (%.3f, %.3f) um" % (
                box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    if polygons_a0 == 0:
        raise RuntimeError("A0 has no shape on a base layer")

    # The kit's SRAM has no layout in the GDS, so its placements stand in for
    # its base layers.
    placements_a0 = empty_cell_placements(layout_a0, top_a0)
    placements_b0 = empty_cell_placements(layout_b0, top_b0)
    if placements_a0 == placements_b0:
        say(report, "same placements of cells without layout: %d" % len(placements_a0))
    else:
        differing.append("placements of cells without layout")
        only_a0 = sorted(set(placements_a0) - set(placements_b0))
        only_b0 = sorted(set(placements_b0) - set(placements_a0))
        say(report, "DIFF placements of cells without layout: %d and %d" % (len(placements_a0), len(placements_b0)))
        for placement in only_a0[:LOCATIONS_SHOWN]:
            say(report, "  A0 only %s" % placement)
        for placement in only_b0[:LOCATIONS_SHOWN]:
            say(report, "  B0 only %s" % placement)

    if differing:
        say(report, "FAIL base layers differ on %s" % ", ".join(differing))
        return 1
    say(report, "PASS base layers equal on %d layers" % len(compared))
    return 0


def main():
    parser = argparse.ArgumentParser(description="XOR the base layers of an A0 and a B0 GDS")
    parser.add_argument("a0")
    parser.add_argument("b0")
    parser.add_argument("--layer-map", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--report", help="copy of the output")
    parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
    arguments = parser.parse_args()

    # A check that cannot run exits with 2, never with the pass or fail status.
    report = []
    try:
        status = compare(arguments, report)
    except Exception as error:
        say(report, "ERROR %s" % error)
        status = 2
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
